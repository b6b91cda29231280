Runs
====

Each run that decided something has a record here. Slacks are at SS for setup and at the worse of SS and FF
for hold. Layout figures come from the flow's own reports, with estimated wires up to global routing and
extracted wires after it. Where sign-off timed the same layout, its figure follows in brackets. Up to route 5
the flow's final report timed both corners in one session, where the port budgets count from an earlier mean
clock arrival than sign-off's, so its worst setup slack (the scan outputs') reads lower than sign-off's. From
route 6 on the flow's final figures come from ``flow/corner_timing.tcl``, one corner and mode a session from
the routed DEF, which agrees with sign-off within a picosecond (``timing.rst``).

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
route 6a        clock tree, stopped     --         --         --                --        --     --
route 6b        clock tree, stopped     --         --         --                --        --     --
route 6c        clock tree, stopped     --         --         --                --        --     --
route 6         GDS                     +14.9      0          +10.0 (+9.8)      30        0      14,571 um2, 65%
                                        (+15.7)
route 7         GDS                     +26.5      0          +14.0             55        0      14,593 um2, 65%
route 8         GDS                     +10.4      0          +10.8 (+10.7)     50        0      14,586 um2, 65%
                                        (+8.9)
route 9         GDS                     +22.1      0          +12.0 (+11.8)     60        0      14,599 um2, 65%
                                        (+24.1)
route 10        GDS                     +8.3       0          +13.5 (+13.3)     2         0      14,568 um2, 65%
                                        (+6.1)
route 11a       GDS, rtl check failed   +25.6      0          +12.9             9         0      14,559 um2, 65%
route 11        GDS                     +25.0      0          +13.2 (+13.1)     6         0      14,563 um2, 65%
                                        (+25.0)
route 12        GDS                     +23.0      0          +14.3             2         0      14,611 um2, 65%
route 13        GDS                     +17.3      0          +11.2 (+11.2)     0         0      14,551 um2, 65%
                                        (+16.8)
route 14        GDS                     +23.7      0          +14.7             0         0      14,639 um2, 65%
eco1 a          GDS, ECO of route 13    +17.1      0          +5.4 (+4.6)       0         0      not kept
                                        (+17.5)
eco1            GDS, ECO of route 13    +17.1      0          +11.2 (+11.2)     0         0      14,570 um2, 65%
                                        (+17.5)
rf 1            GDS, derivative         +17.2      0          +13.4 (+13.3)     --        0      --
                                        (+18.4)
rf 2            GDS, derivative         +27.6      0          +12.4             --        0      --
rf 3            GDS, derivative         +28.4      0          +12.4             --        0      --
rf 4            GDS, derivative,        +28.4      0          +12.8 (+12.8)     37        0      11,336 um2, 66%
                frozen outline          (+27.4)
spare 1         GDS, spare stage on     +77.4      0          +3.3 (+3.4)       0 (c)     0      6,731 um2, 65%
                route g4                (+83.5)
==============  ======================  =========  =========  ================  ========  =====  ==================

Routes 6a to 6c stopped on faults of the new scan reorder script (``scan-chains.rst``). Route 6 stitches the
chains by clock gate and reorders them along the built tree. Route 7 is the RTL with the formatter fix of commit
a267202, and its whole sign-off run was stopped after the electrical check failed on the port ``core_rst_n``,
whose buffer the placement's setup repair had taken out. Route 8 keeps every port buffer from repair, which
also stopped the scan outputs' buffers from being upsized. Route 9 keeps only the input ports' buffers. Route 10
is the RTL with the sweeper fix of commit 9f28c94. Routes 11a and 11 choose each chain's last flop by the built
tree's clock arrival (``scan-chains.rst``); route 11a broke the next state of 26 registers
and one macro input, which sign-off's ``rtl`` check found. Routes 12 to 14 gate the macro clocks (commit 29be4f3)
and differ only in where each macro clock gate joins the tree (``clock-tree.rst``). Route 13 (commit f1a9902) is
the final layout of release 1.0. The rows eco1 a and eco1 are ECO 1 (release 1.1) on route 13, before and after
the script's hold round (``eco1.rst``); they start from route 13's routed database, so no global route runs.
The rows rf 1 to rf 4 are the derivative ``rmm_rf`` (``rf.rst``), whose figures are the flow's corner timing
with sign-off's in brackets. Routes rf 2 and rf 3 change which flops may end a scan chain, and rf 4 is rf 3 at
the frozen outline, signed off. Its overflow is the global router's last pass, which detailed routing cleared.

The grade's routes g1 to g4 are recorded in ``rf1200.rst``. Row spare 1 is release 1.4, the spare stage on route g4
(``spare.rst``), whose area is the cell area without fill, taps and decaps.

(a) A trial global route of the placed design. (b) At global route, since detailed routing did not close. (c) The
router's incremental pass over the new nets; route g4's own global route ended with 12 tracks.

Records
-------

================================  ==================================================================
record                            runs
================================  ==================================================================
``synthesis-channels.rst``        watch-channel count from the first synthesis
``placement.rst``                 placed
``clock-tree.rst``                tree 1, the tree of route 2 onwards, and the macro clock gates of
                                  routes 12 to 14
``routing.rst``                   route 1 and route 2
``signoff.rst``                   the whole sign-off runs on routes 2 to 13, what routes 3 to 11 changed,
                                  the rebuilds from a clean checkout and the release runs
``scan-chains.rst``               routes 6a to 6c, 6, 11a and 11: scan chains by clock gate, along the tree,
                                  and each chain's last flop by clock arrival
``timing.rst``                    the flow's timing against sign-off, and the worst paths (route 11)
``ir-drop.rst``                   power and IR drop by sign-off on route 13, and the earlier stand-in analysis
``eco1.rst``                      ECO 1 on route 13 (release 1.1): the changes, the frozen check, timing,
                                  power and IR before and after, and the trials on the way
``rf.rst``                        the derivative ``rmm_rf``: synthesis, the outline at its RTL freeze, the
                                  bumps, placement and routes rf 1 to rf 4 with their sign-off runs
``rf1200.rst``                    the grade ``rmm_rf_1200``: routes g1, g2 and g4 with their sign-off runs,
                                  the findings at their causes and the DRC draws on route g4
``spare.rst``                     release 1.4: the spare stage on route g4, the distance check, the frozen
                                  figures, the spare flops' leaves, and timing, power and IR against run g4
``history.rst``                   each release commit by commit, as the README told it up to the
                                  derivative's first sign-off, with the open items of that time
================================  ==================================================================

``signoff.csv`` holds the figures of the last whole sign-off run of each configuration (``rmm``,
``rmm_eco1``, ``rmm_rf``, ``rmm_rf_1200`` and ``rmm_rf_1200_spare``), written by its ``--record`` option.
