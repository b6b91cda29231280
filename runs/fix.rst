Release 1.5: two RTL mends on a new route
=========================================

Release 1.5 mends two faults of the RTL that every earlier release shares, and carries the mends on a new
route of the grade with release 1.4's pins and a new set of spare clusters. The mends are ``fix/rtl.patch``,
which make applies to the grade's RTL (``build/fix``) and to release 1.0's (``build/fix_base``). The layout
figures below come from run ``fix2`` (``signoff run signoff/rmm_rf_1200_fix.toml --record``) on the spare
layout of commit 36cc5d5 (DEF SHA-256 5e3bb157..., route 60d38494...) unless a row says otherwise. The release
run on 36cc5d5 held them within 2% (``signoff.rst``).

Lone records and the flush
--------------------------

At the joint limit of the traffic envelope with reads alone (D = 0, B = 706) the sink is busy for the whole
flush, and the specification's bound of 2,499.4 ns (0.943 ns) or 2,499.2 ns (0.833 ns) counts on two records
a beat. The formatter let a lone record leave after 3 cycles of waiting, and it counted every cycle, also
those in which the sweep was held by ``sweep_space`` and those taken by a response. The responses keep the
FIFO at the sweep's level there, so the sweep sends in short bursts and the odd record of each left alone
while 16 beats waited for the sink.

The mend lets a lone record leave alone only once the FIFO and the beat register hold at most 8 beats
(``space_lone``, registered like the space flags), or when its report's closing waits at the control queue's
head. The bench patch ``fix/bench.patch`` adds the runs ``flush_reads`` (6 cases) and ``flush_holdoff``
(40 cases, with the next boundary at the first sample that the holdoff allows), written from the issue's
traffic and the specification (``tb/README.rst``, Flush runs). ``make fix-flush`` and ``make fix-flush-case``
give, with the default seed:

========================  =================  ==================  ===================  ================
configuration             run                without the mends   with the mends       records lost
                                             (flush, ns)         (flush, ns)          without, with
========================  =================  ==================  ===================  ================
release 1.0, 0.943 ns     ``flush_reads``    2,509.7 to 2,543.9  2,343.5 to 2,350.9   0, 0
release 1.0, 0.943 ns     ``flush_holdoff``  2,512.7 to 2,537.9  2,341.6 to 2,351.3   12 of 40, 0
grade, 0.833 ns           ``flush_reads``    2,501.4 to 2,518.9  2,338.4 to 2,346.4   0, 0
grade, 0.833 ns           ``flush_holdoff``  2,497.9 to 2,523.0  2,338.7 to 2,357.5   0, 0
========================  =================  ==================  ===================  ================

Without the mends every case of ``flush_reads`` and 77 of the 80 of ``flush_holdoff`` closed over 2,500 ns,
with 68 to 90 rate-record beats carrying one record, and the holdoff case at 0.943 ns lost 1 to 6 records of
bin k in 12 of 40 cases. With them no case sent a beat with one record, and the sink found nothing valid at
only 6 to 8 export edges of each flush. At 0.833 ns no case lost a record without the mends either, also over
150 cases of another seed, so the grade's holdoff run fails on the flush time alone there.

The mutant check of run ``fix2`` left one mutant of the mend alive (27 of 30): the ``space_lone`` compare of
the cycles without a beat stuck at 0. A lone record in a quiet FIFO then waits for its report's closing, which
the interface allows, so no sign-off run sees it. The bench patch's run ``lone_records`` checks the
specification's rule instead. With the mends the row-0 sweep record and the eviction record of each case leave
within 26.9 ns and 17.1 ns at 0.943 ns (bounds 49.6 and 28.9 ns) and within 24.5 and 16.1 ns at 0.833 ns.
On ``tests/cases/fix/lone_level_stuck.patch``, which plants that mutant, all 16 records of each configuration
wait up to 988.6 ns, for their closings (``make fix-lone-case``). Both sign-off configurations with the mends
take the run as an extra bench, and the mutant check of release 1.0's configuration then caught 28 of 30, the
survivors being the two of earlier releases (the ring's ``read_pending`` and the sweeper's ``new_tag[4]``).

The write pointer at a core reset
---------------------------------

The core reset rises with its pin, at no relation to ``core_clk``, and the FIFO's write side took it through
logic into ``write_accept``, so each flop of ``write_pointer`` and ``write_gray``, which the core reset does
not clear, and the storage's write gate could sample the rise on its own. The mend takes the core reset into
the write side through a two-stage synchronizer of its own (``u_core_reset_write``), so that only its first
stage can sample the rise. A reading of the RTL of both configurations for the same path into any other state
that survives a core reset found none that matters: the bank and ring memories are cleared after every core
reset, and every other register that the reset's edge reaches is qualified by a register that the reset
clears.

``fix/fifo_reset_tb.sv`` (``make fifo-reset``, ``make fifo-reset-case``) runs two FIFOs with the same inputs,
one seeing the reset pin fall 20 to 400 fs before a write edge and one as long after it. At 450 fs after the
edge each state bit that differs between them is taken from one of them at random, and the mixed FIFO goes on
alone through a reset of 16 to 40 ns and 5 numbered beats:

=====================================  ============================  ============================
FIFO                                   without the mends             with the mends
=====================================  ============================  ============================
release 1.0, 64 beats, 0.943 ns        1,393 of 2,000 trials fail    2,000 pass
grade, 128 beats, 0.833 ns             1,351 of 2,000 trials fail    2,000 pass
=====================================  ============================  ============================

Without the mends the failures include 7 rows never written ahead of the new beats (``0x17`` left at ``0x1F``
with the Gray code of ``0x18``), and ``core_free`` reaching 255 of 128. With ``+unsplit``, where each FIFO
keeps its own state as a zero-delay simulation does, both pass without the mends, so the failures come from
the split.

The layout
----------

The grade's flow places and routes the mended RTL with the grade's settings and three changes, each found on
a layout of this release:

- The first route moved 292 of the 296 signal pins against release 1.4's LEF. Every pin is now placed where
  release 1.4's LEF has it (``RMM_PIN_LEF``, ``flow/pins.tcl``), and release 1.5's LEF equals release 1.4's.
- On the first spare layout (``fix_slack1``) hold at FF missed by 2.3 ps at ``desc_q[34]``, whose leaf
  ``clknet_leaf_98`` had taken ``spare24``'s flop 28.3 um from its nearest register. The stage's own timing
  fell from +4.07 to -0.94 ps. A spare flop farther than 5 um from the leaf's nearest register now takes its
  clock through a buffer of its own beside that register, and the stage's timing stayed at +3.48 ps.
- Sign-off then read hold at +0.7 ps (``fix_slack2``), at the descriptor inputs, where the flow read +2.0 ps.
  The routed hold repair's margin went from 3 to 6 ps, and sign-off read +3.0 ps (``fix_slack3``).

==========================  ===================  ===============  ========================
figure                      release 1.4          run ``fix2``     within 2% of release 1.4
                            (``spare1``)
==========================  ===================  ===============  ========================
setup at SS                 +83.5 ps             +67.1 ps         yes (-16.4 ps of 16.7)
hold at FF                  +3.4 ps              +6.0 ps          yes
power at SS, workload       48.35 mW             48.30 mW         yes
static IR drop, VDD         1.245%               1.256%           yes
static IR drop, VSS         1.649%               1.663%           yes
cells at synthesis          36,507               36,723
hold cells                  156                  151
==========================  ===================  ===============  ========================

The worst setup path is burst channel 4's ``match`` to its ``accumulator[13]``, with 40 ps kept in hand by the
repairs. Global routing ends with 1 track of overflow on 1 gcell edge, which has free tracks (route g4: 12),
and detailed routing is clean. The worst hold is the scan input of ``desc_q[53]`` from ``scan_in[5]``. Synthesis gave 216 more cells
for the 3 new flops and their logic. The record check compares a level only with its own rows, and the
specification bounds slack at zero, so the setup change is a comparison and no target.

Spare cells
-----------

The planner covers the new route with 35 places. Each cluster's 15 cells take the free sites nearest to its
place, and 11 clock buffers stand beside the leaves' registers. 2,012 fill cells gave way.

=========================  ==========  ================================================
master                     instances   role
=========================  ==========  ================================================
``SDFHx1_ASAP7_75t_R``     35          spare flop, D, SI and SE on the low tie
``NAND3x1_ASAP7_75t_R``    35          inputs high
``NOR3x1_ASAP7_75t_R``     35          inputs low
``XOR2xp5_ASAP7_75t_R``    35          inputs low
``NOR2xp67_ASAP7_75t_R``   70          inputs low
``AOI22xp5_ASAP7_75t_R``   35          inputs high
``OAI22xp5_ASAP7_75t_R``   35          inputs low
``BUFx2_ASAP7_75t_R``      46          35 spares, input low, and 11 clock buffers
``NAND2xp5_ASAP7_75t_R``   70          inputs high
``INVx1_ASAP7_75t_R``      70          input low
``TIEHIx1_ASAP7_75t_R``    35          high tie
``TIELOx1_ASAP7_75t_R``    35          low tie
all                        536         455 spare cells, 70 ties and 11 clock buffers
=========================  ==========  ================================================

Sign-off's frozen check against the route's DEF::

    PASS  frozen       7 of 7 items passed
            note: clock_tree: frozen.except allows 46 changes
    pass cells_added 536 (at most 536)
    pass cells_moved 0 (at most 0)
    pass cells_removed 0 (at most 0)
    pass cells_resized 0 (at most 0)

``make spare-distance`` on the routed DEF:

=====================  ======  =====================================================  ========  =======
region                 cells   worst cell                                             distance  limit
=====================  ======  =====================================================  ========  =======
west band              10,936  ``_38898_`` at (24.92, 108.41)                         14.5 um   15 um
formatter control      49      ``u_formatter.bytes_increment[19]``                    11.0 um   15 um
burst judgement        101     ``u_burst.g_channel[5].u_channel.match``               14.0 um   15 um
channel, open half     1,477   ``_57393_`` at (37.80, 100.31)                         24.5 um   25 um
channel, closed half   1,620   ``_39053_`` at (68.72, 115.97)                         39.0 um   40 um
elsewhere              27,748  ``_42628_`` at (59.59, 52.78)                          24.0 um   25 um
=====================  ======  =====================================================  ========  =======

What was not checked
--------------------

- DRC is sampled. Beside run ``fix2`` we ran 18 whole draws with the seeds that release 1.4's draws took
  (``signoff run signoff/rmm_rf_1200_fix.toml --only drc --seed N -j 3``, seeds 7, 9, 13, 27 to 30, 34, 39, 40,
  51 to 53, 59 and 63 to 66, 472 to 677 s each, two at a time), and every draw passed::

      $ python scripts/drc_windows.py --def .../spare/6_final.def --columns 16 --rows 12 \
          --lef fakeregfile_128x64.lef --lef fakeram7_64x256.lef fix2 fix_drc_s7 ... fix_drc_s66
      19 runs, 741 windows checked, 168 distinct of 192
      11 macros touch 92 windows; of the 24 not checked, 24 touch a macro

  The 24 windows never drawn, as (column, row) from the south-west corner, are (14,0) (5,1) (8,1) (14,1) (8,2)
  (14,2) (13,7) (14,7) (15,7) (14,8) (15,8) (5,9) (8,9) (13,9) (14,9) (5,10) (6,10) (8,10) (13,10) (14,10)
  (15,10) (6,11) (8,11) (13,11).
- The FIFO reset bench ran in Verilator only. The flush runs were built in the four-state simulator, where
  their cases were not all run.
- The export reset has the same kind of path: its rise reaches the output register's data gate through the
  FIFO's ``read_valid`` while it also clears ``m_axis_tvalid``, so at the first export edge the two can
  disagree and a beat already sent can be offered again. This was found by reading the RTL and not
  simulated, and no mend is made in this release.
