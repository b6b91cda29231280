Release 1.6: the export reset's mend on a new route
===================================================

Release 1.6 mends a fault of the export FIFO's read side that every earlier release shares, and carries the mend
on a new route of the grade with release 1.4's pins and a new set of spare clusters. The mend is
``reset/rtl.patch``, which make applies after release 1.5's ``fix/rtl.patch`` to the grade's RTL
(``build/reset``) and to release 1.0's (``build/fix_base``). The layout figures below come from run ``reset3``
(``signoff run signoff/rmm_rf_1200_reset.toml --record``) on the spare layout of commit e2b2227 (DEF SHA-256
7952d2be..., route 4e9cac7b...) unless a row says otherwise.

The output register at an export reset
--------------------------------------

The export reset rises with its pin, at no relation to ``export_clk``, and the FIFO's ``read_valid`` carried it
through logic into the output register's ``load``. That one signal drives the D input of ``m_axis_tvalid`` and
the enable of ``u_data_gate``, the clock gate of ``m_axis_tdata``, which no reset clears. With the pin inside the
setup and hold window of an edge E at which the register loads, the valid flag could take its load value while
the gate stayed shut, so the port offered the beat that the sink had just taken once more, and a ready sink took
it twice at E+1.

The mend takes the reset's rise into the read side (``read_valid``, the read pointer and the write pointer's
export synchronizer) through a two-stage synchronizer of its own (``u_export_reset_read``), and the release
directly: ``export_reset_read`` is ``export_reset`` and its synchronized copy. The release of ``export_reset``
comes from its synchronizer at an export edge, so the read side leaves the reset exactly as before, and it enters
the reset two edges late, with every flop and gate that the load and the storage's read reach fed from flops.
``m_axis_tvalid`` alone takes the rise, so it still falls at the first export edge. A new rise within two edges
of a release meets an empty export side, where ``read_valid`` and the read pointer's next value are the same
either way.

Two earlier forms of the mend failed the locked FIFO bench (``make g-fifo-bench``, five seeds), whose
``export_reset`` test times the FIFO around an export reset:

==========================================  ========================================================
form                                        locked FIFO bench, seed 1
==========================================  ========================================================
all three on a plain synchronized copy      118 and 82 errors: after the release a beat written
                                            into the empty FIFO loaded after e3
write pointer synchronizer on the direct    40 errors: in the two edges before the read side
reset, the rest on the synchronized copy    stopped, the cleared synchronizer made the FIFO look
                                            full of rows never written, and ``read_valid`` offered
                                            them
rise late, release direct (the mend)        pass, all five seeds
==========================================  ========================================================

The first form reached a layout that passed sign-off (run ``reset2``) before the FIFO bench ran, since the bench
is a project check that ``make signoff`` runs after the command. We ran the function checks first for the next
layout.

A reading of the export domain for other state that the export reset does not clear and that its rise reaches
through logic found the register files' read side in the grade: their read gates take ``read_enable``, which
comes from ``read_valid``, and their row from the read pointer's next value. Both now come from flops at every
edge. ``m_axis_tdata`` and the register files' read data are the only export state that no reset clears, and
``u_core_reset_export`` takes the core reset only. Beats that the read side moves in its last two edges reach
the output register with ``m_axis_tvalid`` held low and are dropped with the FIFO's contents.

``reset/export_reset_tb.sv`` (``make export-reset``, ``make export-reset-case``), written from the interface and
the integration notes by others than the mend's author, joins the export reset synchronizer, the FIFO and the
output register as ``rmm.sv`` does, twice. With the sink ready and the register loading at E, the pin falls 5 to
900 fs before E in one copy and as long after it in the other. At E + 0.95 ps every state bit in which the two
differ is taken from one of them at random (``m_axis_tdata`` whole in most trials, as its gate pulses or not,
bit by bit in the rest), and the mixed copy runs on through a reset of 16 to 40 ns and new traffic. At the port
it checks that no beat is transferred twice, that E to E+1 offers nothing or the FIFO's head, that
``m_axis_tvalid`` is 0 from the second export edge after the fall until the reset ends, and that the beats
written after the reset leave complete and in order.

=====================================  ============================  ============================
configuration                          without the mend              with the mend
=====================================  ============================  ============================
release 1.0 with release 1.5's         109 of 400 trials fail        400 pass
mends, 64 beats, 0.943 ns
grade with release 1.5's mends,        131 of 400 trials fail        400 pass
128 beats, 0.833 ns
=====================================  ============================  ============================

Without the mend every failing trial offered between E and E+1 a beat that was not the head, a beat already
sent or, where the data register split bit by bit, a torn one, and 71 and 85 transfers took a beat a second
time. With ``+unsplit``, where each copy keeps its own state as a zero-delay simulation does, both pass without
the mend. With the mend only ``m_axis_tvalid`` and the new synchronizer's first stage differ at E, and seed 2
passes too (228,328 and 523,278 checks). The benches of both reset mends share their clocks,
random draws and bookkeeping in ``fix/reset_bench.svh``, and ``make fifo-reset`` now builds its FIFOs with both
mends (2,000 trials pass on both, and both fail without the mends).

The layout
----------

The grade's flow places and routes the mended RTL with release 1.5's settings, pins and margins, and the spare
stage adds its clusters. Release 1.6's LEF equals release 1.5's and release 1.4's.

==========================  ===================  ===============  ========================
figure                      release 1.5          run ``reset3``   within 2% of release 1.5
                            (``fix2``)
==========================  ===================  ===============  ========================
setup at SS                 +67.1 ps             +62.4 ps         yes (-4.7 ps of 16.7)
hold at FF                  +6.0 ps              +4.1 ps          yes (-1.9 ps of 16.7)
power at SS, workload       48.30 mW             48.14 mW         yes
static IR drop, VDD         1.256%               1.246%           yes
static IR drop, VSS         1.663%               1.650%           yes
cells at synthesis          36,723               36,587
hold cells                  151                  481
==========================  ===================  ===============  ========================

The worst setup path runs from the slice ring's read data to burst channel 7's ``delta[15]``, and the worst
hold at FF is the input ``tod_ns[43]`` into ``u_input.tod_q[43]``. Global routing ends with 1 track over the
adjusted capacity on 1 gcell edge, which has free tracks, and detailed routing is clean.

The hold cells rose from 151 to 481 (96 on macro inputs and 201 before logic gates, against 13 and 4). Each bank's
macro clock gates take their clock two levels above the nearest register leaf (``RMM_MACRO_FEED_LEVELS``). This
tree is deeper than release 1.5's, so the gates of every bank but bank 2 hang on third-level buffers and their
macro pins arrive at 274 to 308 ps at SS, where release 1.5 fed every bank from a first-level buffer. Bank 2's
gates stay on a first-level buffer (186 ps), so the macro pins now spread over 123 ps at SS. The hold repair pads the inputs
of the late banks: 46 of the hold cells end at bank 7 and 38 at bank 6. Timing meets with the cells in place, so
the rule was left as it is.

Spare cells
-----------

The planner covers the new route with 34 places. Each cluster's 15 cells take the free sites nearest to its
place, and 10 clock buffers stand beside the leaves' registers. 1,947 fill cells gave way. Sign-off's frozen
check against the route's DEF::

    PASS  frozen       7 of 7 items passed
    pass cells_added 520 (at most 520)
    pass cells_moved 0 (at most 0)
    pass cells_removed 0 (at most 0)
    pass cells_resized 0 (at most 0)

``make spare-distance`` on the routed DEF:

=====================  ======  =====================================================  ========  =======
region                 cells   worst cell                                             distance  limit
=====================  ======  =====================================================  ========  =======
west band              10,819  ``input67`` at (2.38, 114.62)                          15.0 um   15 um
formatter control      100     ``u_formatter.frames_dropped[3]``                      14.5 um   15 um
burst judgement        104     ``u_burst.g_channel[3].u_channel.above_peak``          15.0 um   15 um
channel, open half     1,579   ``_38593_`` at (43.55, 100.31)                         23.0 um   25 um
channel, closed half   1,729   ``output320`` at (124.93, 2.29)                        38.5 um   40 um
elsewhere              27,560  ``load_slew6296`` at (87.32, 109.75)                   24.5 um   25 um
=====================  ======  =====================================================  ========  =======

What was not checked
--------------------

- DRC is sampled. Beside run ``reset3`` we ran 18 whole draws with release 1.5's seeds
  (``signoff run signoff/rmm_rf_1200_reset.toml --only drc --seed N -j 3``, seeds 7, 9, 13, 27 to 30, 34, 39, 40,
  51 to 53, 59 and 63 to 66, 459 to 765 s each, two at a time), and every draw passed::

      $ python scripts/drc_windows.py --def .../spare/6_final.def --columns 16 --rows 12 \
          --lef fakeregfile_128x64.lef --lef fakeram7_64x256.lef reset3 reset_drc_s7 ... reset_drc_s66
      19 runs, 741 windows checked, 169 distinct of 192
      11 macros touch 92 windows; of the 23 not checked, 22 touch a macro

  The 23 windows never drawn, as (column, row) from the south-west corner, are (14,0) (5,1) (8,1) (14,1) (8,2)
  (14,2) (15,4) (13,7) (14,7) (15,7) (14,8) (15,8) (5,9) (8,9) (14,9) (5,10) (8,10) (13,10) (14,10) (15,10)
  (6,11) (8,11) (13,11).
- The export reset bench mixes the state at the edge E alone. Later synchronizer samples, the release and a core
  reset during a trial are simulated with zero delay, and with the sink ready the register files' read gates
  never differ between the copies. That a torn write pointer, sampled while the core side clears it, never
  reaches ``read_valid`` rests on reading. The read side's reset holds it and gates ``read_valid`` from the edge
  after the sample.
- The bench's mixing list is written by hand, so a flop missing from it keeps the base copy's value.
- The export reset bench runs in Verilator in make. Run by hand in the four-state simulator (seed 1, 400 trials,
  ``-nospecify``), it passed both configurations with the mend (228,252 and 514,222 checks) and failed 105 and 138
  trials without it.
