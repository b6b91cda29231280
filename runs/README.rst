Runs
====

Each run that decided something has a record here. Slacks are at SS for setup and at the worse of SS and FF
for hold. Layout figures come from the flow's own reports, with estimated wires up to global routing and
extracted wires after it. Where sign-off timed the same layout, its figure follows in brackets. The flow's
port slacks after the tree count from a mean clock arrival taken with both corners loaded, which lies about
40 ps earlier than sign-off's, so its worst setup slack is the scan outputs' and reads lower than sign-off's.

==============  ======================  =========  =========  ================  ========  =====  ==================
run             stage reached           WNS (ps)   TNS (ps)   hold (ps)         overflow  DRC    cell area
==============  ======================  =========  =========  ================  ========  =====  ==================
placed          detailed placement      +97.1      0          not timed         0 (a)     --     62.1% of core
tree 1          clock tree and repair   +51.5      0          +8.7              --        --     67.9% of core
route 1         detailed route, open    +36.8 (b)  0          +10.0 (b)         9         1,027  about 69% of core
route 2         GDS                     -31.8      -230.9     +2.2 (+4.8)       14        0      15,377 um2, 68%
                                        (+12.8)
route 3         GDS                     -29.0      -181.5     +5.2 (+9.3)       17        0      15,488 um2, 69%
                                        (+11.8)
route 4         GDS                     -29.9      -149.5     +3.4 (+9.1)       12        0      15,489 um2, 69%
                                        (+11.5)
route 5         GDS                     -28.0      -156.0     +6.1 (+9.2)       12        0      15,495 um2, 69%
                                        (+11.7)
==============  ======================  =========  =========  ================  ========  =====  ==================

(a) A trial global route of the placed design. (b) At global route, since detailed routing did not close.

Records
-------

================================  ==================================================================
record                            runs
================================  ==================================================================
``synthesis-channels.rst``        watch-channel count from the first synthesis
``placement.rst``                 placed
``clock-tree.rst``                tree 1 and the tree of route 2 onwards
``routing.rst``                   route 1 and route 2
``signoff.rst``                   the whole sign-off runs on routes 2 to 5, and what routes 3 to 5 changed
================================  ==================================================================

``signoff.csv`` holds the figures of the last whole sign-off run, written by its ``--record`` option.
