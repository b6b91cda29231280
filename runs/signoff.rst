Whole sign-off runs
===================

We ran the whole sign-off on each routed layout, in both modes, one run at a time
(``signoff run signoff/rmm.toml --out build/signoff_runs/fullN``, 13 to 19 minutes each). The layouts are
those of the run table. The sixth run repeated the fifth layout, rebuilt with the same DEF and GDS, once the
IR drop rows stood in ``signoff/pending``, and its ``record`` check held the figures of the fifth. From the second run on, the power grid was fed at bump points (16 um pads, each rail
on a 50 um pitch) instead of along every M9 strap.

==================  ========  =======  ===============================================  ==============
run (layout)        verdict   passed   failed                                           setup / hold
==================  ========  =======  ===============================================  ==============
full1 (route 2)     FAIL      20       gatesim, equiv, rtl, structure, crossings,       +12.8 / +4.8 ps
                                       power, ir, parasitics, record
full2 (route 2)     FAIL      23       gatesim, crossings, power, ir, electrical        +12.8 / +4.8 ps
full3 (route 3)     FAIL      23       gatesim, crossings, power, ir, electrical        +11.8 / +9.3 ps
full4 (route 4)     FAIL      25       crossings, electrical, ir                        +11.5 / +9.1 ps
full5 (route 5)     FAIL      27       ir                                               +11.7 / +9.2 ps
full6 (route 5)     OPEN      28       none; ir is open on the pending list             +11.7 / +9.2 ps
full7 (route 6)     OPEN      26       none; power and ir open (the command refuses     +15.7 / +9.8 ps
                                       the locked bank offset)
full8 (route 7)     stopped   --       electrical (port buffer of ``core_rst_n``)       --
full9 (route 8)     OPEN      26       none; power and ir open                          +8.9 / +10.7 ps
full10 (route 9)    OPEN      26       none; power and ir open                          +24.1 / +11.8 ps
full11 (route 10)   OPEN      26       none; power and ir open                          +6.1 / +13.3 ps
full12 (route 11a)  stopped   --       rtl (scan output moved with functional loads)    --
full12 (route 11)   OPEN      26       none; power and ir open                          +25.0 / +13.1 ps
full13 (route 13)   PASS      29       none                                             +16.8 / +11.2 ps
==================  ========  =======  ===============================================  ==============

Names shared by a buffer and its net
------------------------------------

In the first run no check that reads the final netlist could start::

    ERROR rtl  error run: yosys exited with 1: final.v:235598: ERROR: Cannot add cell `\macro_clock_0'
      because a signal with the same name was already created at final.v:53728
    FAIL  parasitics  fail SS: 658 of 73772 loaded nets have no or partial parasitics: macro_clock_0, ...

The macros' clock buffers and the scan enable tree's buffers had the names of the nets that they drive (649
of them in the scan enable tree). Both now name their nets apart, and the second run read the netlist and the
parasitics of every net.

Slew at the scan enable pins
----------------------------

::

    fail slew/func/SS: 49 pins over; worst u_burst.g_channel[0].u_channel.event_time[28]$_DFF_P_/SE
      0.3581 ns (at most 0.32)

The scan enable tree is kept from the flow's repairs, and the constraints hold ``scan_en`` constant in both
modes, so the timer gave its nets no slew and no repair saw them. Sizing the tree after the clock tree with the
tree open to repair left 27 pins over (0.345 ns), and adding the routed repair left 18 (0.334 ns): both still
ran with the constant in place. Route 5 lifts the constant for these repairs, the worst scan enable pin reads
0.270 ns in the flow, and the fifth run passed ``electrical``.

Bench, crossings and power
--------------------------

The netlist simulations failed every run on the final netlist at the bench's check that ``scan_out`` is 0 in
functional mode, which the stitched chains do not keep. That also stopped the power and IR checks. The bench
no longer judges ``scan_out`` there (bench commit 147da2a), and from the fourth run on the simulations, the
workload and the power check pass. The crossings check passed in the fifth run, with the crossing entries of
the sign-off configuration that were being added at the time of that run.

IR drop
-------

::

    fail drop/VDD: 4.0949 % (at most 3), 25.8 mV at macro_clock_buffer_1 (68.904, 4.05)
    fail drop/VSS: 5.4719 % (at most 3), 34.5 mV at u_update.g_bank[2].u_bank.u_macro (62.3, 116.592)
    figures: power_mw=85.041

The macros draw 78.7 of the 85.0 mW at SS: each bank's Liberty internal power (5.8 mW) and the ring's
(3.0 mW) come on top of the specification's 3 mW and 5 mW. The worst drops lie in the bank rows, where the
cells next to the banks already see 21 to 26 mV. We took the sign-off run's own analysis of the fourth run
and changed the sheet resistance of layer groups, with the same sources and powers:

=============================================  ===========
change, VSS                                    worst drop
=============================================  ===========
none                                           5.47%
pads modelled as 10 points along each strap    5.44%
M4 and V4 at half resistance                   5.24%
M8 and M9 at half resistance                   4.83%
M5, M6 and M7 at half resistance               3.61%
M5 to M9 at half resistance                    3.10%
M5 to M9 and V5 to V7 at half resistance       3.00%
=============================================  ===========

So the drop is in the straps of M5 to M7, and the grid alone would need about twice their conductance and
more. A trial layout with wider straps (M5 0.312 um, M6 and M7 0.544 um, M7 on a 5.4 um pitch, M8 and M9
2.0 um on a 5.4 um pitch) routed with 109 spacing violations on M8 and M9 and was not taken further. The
flow's own estimate at the same bump points, with 3 mW and 5 mW for the macros and the default switching
activity, reads 2.25% on VDD and 2.18% on VSS (``6_ir_bumps.rpt``).

Locked macro offsets
--------------------

From the seventh run on the configuration includes the specification's new limits, whose bank offset
``power.macro_mw.fakeregfile_128x64`` is -2.7 mW. The power check stops on it, and the IR check with it::

    OPEN  power   0 of 1 items passed
          error run: power.macro_mw: fakeregfile_128x64 must be a macro of the layout, with a power above zero

Both items stand in ``signoff/pending`` as faults of the command, and ``make ir-drop`` gives the IR figure
(``ir-drop.rst``). Every other check passes in the seventh and the ninth to twelfth runs. The twelfth run,
on the final layout (route 11, each chain's last flop chosen by clock arrival, commit 527871a), took 18 min
45 s on 8 cores with ``--record`` and is recorded in ``signoff.csv``. Its first try, on route 11a, was stopped
once its ``rtl`` check had failed (``scan-chains.rst``), and the folder was reused.

On this session's machine the command is version 1.6d. We ran the two items again on route 10 alone
(``signoff run signoff/rmm.toml --only power,ir``, ``build/signoff_runs/pwr_retry``), and the same refusal
stopped both, so the ``tool:`` rows stay.

Corrected offsets and gated macro clocks
----------------------------------------

The lock then gave the macros offsets of +2.88 mW a bank and +4.88 mW for the ring, and the two pending rows
were removed. With the macro clocks gated (commit 29be4f3) and the gates fed with the registers around each
macro (commit f1a9902, route 13), the thirteenth run (``build/signoff_runs/full13``, commit 339578c, 20 min
24 s on 8 cores, ``--record``) passed every check::

    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  slack        42 of 42 items passed, 312 s
    PASS  power        4 of 4 items passed, 864 s
    PASS  drc          3 of 3 items passed, 1079 s
    PASS  ir           2 of 2 items passed, 1097 s
    figures: ... power_mw=38.461 period_ns=0.943 setup_slack_ns=0.016775 hold_slack_ns=0.011234 ...
    SIGNOFF PASS rmm: 29 passed; not applicable: frozen, antenna, levels, faults, record

The ``rebuilt`` check compares the committed LEF and Liberty models in ``views/`` with the ones built from
the same layout. The block draws 38.46 mW and the rails drop 1.63% and 2.19% (``ir-drop.rst``). The worst
setup path runs from bank 4's ``read_row_q[2]``, the last flop of chain 2, to ``scan_out[2]`` at SS, and the
worst hold (+11.2 ps at FF) is a scan hop from ``u_update.p3_from_w1`` to ``u_update.evict_stream[1]``. A power and IR run alone on route 12,
the first layout with the gates (``build/signoff_runs/pwr12``), had given the same power and drops.

Port buffer of ``core_rst_n``
-----------------------------

The eighth run, on route 7 (the formatter fix of commit a267202), failed ``electrical``::

    FAIL  electrical   12 of 13 items passed
          fail port_buffers: 1 ports meet logic with no buffer or pad between: core_rst_n

The placement's setup repair had removed the buffer behind ``core_rst_n``, so the port drove the reset
synchronizer directly. We stopped the run there. Route 8 kept every port buffer from repair, and the ninth run
passed ``electrical`` with setup at +8.9 ps, since the scan outputs' buffers could no longer be upsized.
Route 9 keeps only the input ports' buffers, and the tenth run gave +24.1 ps.

Not checked
-----------

The ``drc`` check ran on 51 of the die's 252 windows in each run. On route 9 we also ran it alone with
``--seed`` 2, 3 and 4 (``signoff run --only drc --seed N``, 8 to 9 minutes each), and all three passed. Keyed by
the centre of each window's M2 shapes, the four draws cover about 141 distinct windows, some 56% of the die.
On route 11 the same three seeds (``build/signoff_runs/drc_r11_s2`` to ``_s4``, 9 to 10 minutes each on 4
cores) passed as well, each on 51 windows; we did not count the distinct windows of those draws. On route 13
the seeds 2, 3 and 4 (``build/signoff_runs/drc_r13_s2`` to ``_s4``, 10 to 12 minutes each on 4 cores) passed
too. Keyed by the centre of each window's smallest layer box, the four draws of route 13 cover about 143
distinct windows, some 57% of the die, all clean. That key was loose: ``scripts/drc_windows.py``, which places
each window by its cut upper-metal boxes on the grid of 18 by 14 windows, counts 147 for the same four draws.

After release 1.1 we drew seeds 5 to 17 on both layouts (``build/signoff_runs/drc_r13_s5`` to ``_s17`` and
``drc_eco1_s5`` to ``_s17``, two runs side by side on 3 or 4 cores each, 500 to 741 s a run). All 26 passed.
Over the 17 draws of each layout, with the sign-off runs ``full13`` and ``eco1_release1`` as seed 1::

    $ python scripts/drc_windows.py --def .../base/6_final.def --lef fakeregfile_128x64.lef \
        --lef fakeram7_64x256.lef full13 drc_r13_s2 ... drc_r13_s17
    17 runs, 867 windows checked, 210 distinct of 252
    9 macros touch 80 windows; of the 42 not checked, 41 touch a macro

The ECO layout gives the same lines. The deck's draw seldom falls on the windows over the macros, which it reads
as black boxes, so 42 windows, most of them over the banks and the ring, have never been checked on either
layout. Timing through the macros rests on their typical-only views. Up to route 5 the flow's own port slacks differed from sign-off's by about 40 ps; from
route 6 on the flow's final timing agrees with sign-off's within about 2 ps (``timing.rst``).

Rebuild from a clean checkout
-----------------------------

``make signoff`` ran in a fresh clone of commit 889ae28 (route 13, the records of the thirteenth run) with an
empty build folder, in 27 min 40 s while the release run below shared the machine. The routed DEF came out
identical to that of route 13 (SHA-256 b0bfd6f1...), and so did the LEF and the three Liberty models against
``views/``. The command gave::

    PASS  rebuilt      4 of 4 items passed
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS rmm: 30 passed; not applicable: frozen, antenna, levels, faults

with the DRC deck on 51 of the die's 252 windows. Every project check passed: scan shift through all 16
chains (19,233 flops, 1,528 shift cycles), unknown outputs after reset on the RTL and the final netlist, the
cell audit (59,895 instances, none off the approved list, SLVT 0%), the clock tree at three corners in both
modes (core registers 436 ps insertion and 49 ps skew at worst, macros 416 ps and 19 ps), the update latency
(5 cycles against 7) and the hand-off views (18 items; slowest clock to output of the timing models 520.0 ps
at SS, 351.0 ps at TT and 253.3 ps at FF).

``make signoff`` ran last in a fresh clone of commit 4f952f7, which holds route 11 and the IR stand-in's new case,
with an empty build folder, in 20 min 33 s, with CI running beside it for its first minutes. The routed DEF came out identical to that of
route 11 (same SHA-256), the command gave SIGNOFF OPEN with 27 checks passing and only ``power`` and ``ir`` open,
and every project check passed, as in the rebuild of commit 9d9cc51 below. CI (``.ci/run`` in a fresh clone, empty
HOME) passed on 4f952f7 in 3 min 13 s.

``make signoff`` ran in a fresh clone of commit 9d9cc51 (route 11) with an empty build folder, in 26 min 19 s
while the release run below shared the machine. The routed DEF came out identical to that of route 11 (same
SHA-256), and the command gave::

    OPEN  power        0 of 1 items passed, 810 s
    OPEN  ir           0 of 1 items passed, 810 s
    SIGNOFF OPEN rmm (not signed off): 27 passed; open: power, ir; not applicable: frozen, antenna, rebuilt, levels, faults

with the ``record`` check holding every figure to ``signoff.csv`` and the DRC deck on 51 of the die's 252
windows. Every project check passed: scan shift through all 16 chains (19,233 flops, 1,528 shift cycles),
unknown outputs after reset on the RTL and the final netlist, the cell audit (59,354 instances, none off the
approved list, SLVT 0%), the clock tree at three corners in both modes (core registers 405 ps insertion and
31 ps skew at worst), the update latency (5 cycles against 7), the IR analysis (2.07% on VDD and 2.05% on VSS)
and the hand-off views (18 items; slowest clock to output of the timing models 523.2 ps at SS, 352.5 ps at TT
and 253.7 ps at FF, each corner's model written in a session of its own). CI (``.ci/run`` in a fresh clone of
the same commit, empty HOME) passed in 3 min 46 s.

Before it, ``make signoff`` ran in a fresh clone of commit 970e6fb (route 10) with an empty build folder on this
session's machine, in 16 min 53 s. The routed DEF came out identical to that of route 10 (same SHA-256), the
command gave SIGNOFF OPEN with 27 checks passing (``record`` among them) and only ``power`` and ``ir`` open, and
every project check passed, the hand-off check's Liberty corners among them (slowest clock to output 514.5 ps at
SS, 346.5 ps at TT and 249.9 ps at FF, each corner's model written in a session of its own).

In an earlier session ``make signoff`` ran in a fresh clone of commit 7abdc5b (route 9) with an empty build folder: synthesis, layout to GDS
with the flow's timing by corner and mode, the whole sign-off command and the project's own checks, in 28 min
6 s on 8 cores while another sign-off run shared the machine. The routed DEF came out identical to that of
route 9 (same SHA-256). The command gave::

    OPEN  power        0 of 1 items passed, 714 s
    OPEN  ir           0 of 1 items passed, 714 s
    SIGNOFF OPEN rmm (not signed off): 27 passed; open: power, ir; not applicable: frozen, antenna, rebuilt, levels, faults

with the ``record`` check holding every figure to ``signoff.csv`` and the DRC deck on 51 of the die's 252
windows. Every project check passed: scan shift through all 16 chains (19,232 flops, 1,528 shift cycles),
unknown outputs after reset on the RTL and the final netlist, the cell audit (60,292 instances, none off the
approved list, SLVT 0%), the clock tree at three corners in both modes (core registers 407 ps insertion and
36 ps skew at worst), the update latency (5 cycles against 7), the IR analysis (1.66% on VDD and 1.84% on VSS)
and the hand-off views (18 items).

The earlier rebuild, of commit 59af63e on route 5, gave SIGNOFF OPEN with 28 checks passing and only ``ir`` open,
in 15 min 27 s.

Release run
-----------

``signoff run signoff/rmm.toml --release`` on route 13 (``build/signoff_runs/release3``, commit 889ae28, 34 min
52 s on 5 cores beside the clean rebuild above), with the DRC deck on 51 of the 252 windows::

    PASS  power        4 of 4 items passed, 1027 s
    PASS  ir           2 of 2 items passed, 1332 s
    PASS  drc          3 of 3 items passed, 1768 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS rmm: 30 passed; not applicable: frozen, antenna, levels, faults

The release bars pass, and commit 889ae28 is release 1.0. CI (``.ci/run`` in a fresh clone of the same
commit, empty HOME) passed in 4 min 18 s.

Before the macro clocks were gated, the release run on route 11 failed on the two items that the pending list
then held:

``signoff run signoff/rmm.toml --release`` on route 11 (``build/signoff_runs/release2``, 33 min 7 s on 5 cores
beside the rebuild above), with the DRC deck on 51 of the 252 windows::

    ERROR power        0 of 1 items passed, 1037 s
          error run: power.macro_mw: fakeregfile_128x64 must be a macro of the layout, with a power above zero
    ERROR ir           0 of 1 items passed, 1037 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL rmm (not signed off): 27 passed; failed: power, ir; not applicable: frozen, antenna, rebuilt, levels, faults

A release allows nothing open, so the two items that the pending list held for the command's refusal of the
earlier lock's bank offset failed it. The release run on route 9
(``build/signoff_runs/release``, 30 min 48 s on 6 cores) had ended the same way.

ECO 1 (rmm_eco1)
----------------

``signoff/rmm_eco1.toml`` judges the ECO layout of release 1.1 with release 1.0's limits, its own frozen table
against route 13 and its own goals (``eco1.rst``).

========================  ========  =======  =============================================  ================
run (layout)              verdict   passed   failed                                         setup / hold
========================  ========  =======  =============================================  ================
eco1_a (eco1 a), --only   PARTIAL   21       goals (the bench's figures, not run)           +17.5 / +4.6 ps
eco1_full1 (eco1)         PASS      31       none                                           +17.5 / +11.2 ps
========================  ========  =======  =============================================  ================

``signoff run signoff/rmm_eco1.toml --record`` (``build/signoff_runs/eco1_full1``, commit 282c145, 25 min 19 s
on 8 cores), with the DRC deck on 51 of the 252 windows::

    PASS  frozen       7 of 7 items passed, 330 s
    PASS  gatesim      24 of 24 items passed, 1212 s
    PASS  ir           2 of 2 items passed, 1234 s
    PASS  drc          3 of 3 items passed, 1241 s
    PASS  mutants      2 of 2 items passed, 1364 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       1 of 1 items passed, 143 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rmm_eco1: 31 passed; not applicable: antenna, levels, record

Rebuild of release 1.1 from a clean checkout
--------------------------------------------

``make signoff`` ran in a fresh clone of commit af5f400 with an empty build folder and an empty HOME, in 45 min
20 s. It built route 13 again with release 1.0's routed DEF (SHA-256 b0bfd6f150e5691b...), then ECO 1 with the
same DEF as the ECO runs above (59a11b298b13fa80...), and ended with exit 0::

    SIGNOFF PASS rmm: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS rmm_eco1: 32 passed; not applicable: antenna, levels

Each run had the DRC deck on 51 of the die's 252 windows and its ``record`` check against ``signoff.csv``.
Every project check passed on both layouts:

====================  ==========================================  ==========================================
check                 route 13 (release 1.0)                      ECO 1 (release 1.1)
====================  ==========================================  ==========================================
scan shift            16 chains, 19,233 flops, 1,528 cycles       16 chains, 19,246 flops, 1,529 cycles
reset X               RTL and final netlist pass                  patched RTL and ECO netlist pass
cell audit            59,895 instances, none off the list, SLVT   60,053 instances, none off the list, SLVT
                      0%                                          0%
clock tree            registers 436 ps, 49 ps skew                registers 437 ps, 49 ps skew
update latency        5 cycles (limit 7)                          5 cycles (limit 7)
hand-off views        18 items                                    18 items
equivalence           --                                          EQUIVALENT (exit 0)
flow timing           SS func +17.3 ps, FF hold +11.2 ps          SS func +17.1 ps, FF hold +11.2 ps
====================  ==========================================  ==========================================

The first clean run, of commit cdea287, passed route 13 in the same way but stopped before the ECO: make named
the patched RTL's synthesis folder after the rule that needed it, so the rule asked for ``/rmm.v``. Commit af5f400
moved the name, and the second run is the one above. CI (``.ci/run`` in a fresh clone of af5f400, empty HOME)
passed in 6 min 22 s, with the bench, coverage and mutant checks of release 1.1 beside those of release 1.0.

Release run of release 1.1
--------------------------

``signoff run signoff/rmm_eco1.toml --release`` in the clean clone of af5f400, on the layout that its
``make signoff`` had just built (``build/signoff_runs/eco1_release2`` there, 23 min 1 s on 8 cores), with the DRC
deck on 51 of the 252 windows::

    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  frozen       7 of 7 items passed, 227 s
    PASS  power        4 of 4 items passed, 794 s
    PASS  ir           2 of 2 items passed, 919 s
    PASS  drc          3 of 3 items passed, 1108 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       1 of 1 items passed, 122 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS rmm_eco1: 32 passed; not applicable: antenna, levels

The release bars pass, and commit af5f400 is release 1.1. An earlier release run on the same layout in the
working tree, at commit cdea287 (``build/signoff_runs/eco1_release1``, 35 min 45 s on 5 cores), gave the same
verdict.


CI after release 1.1
--------------------

CI failed on commit 982a0c1 after 211 s, in floorplan: ``make -j2 check`` hands its job slots down to the flow's own
make, which then ran the targets of one layout stage side by side, though each stage's later targets read what the
earlier ones write. A local run of ``.ci/run`` in a fresh clone of 982a0c1 (empty HOME) failed the same way in
placement: ``cp: cannot stat '.../3_5_place_dp.odb'`` while detailed placement was still running. Commit 9702bc8
gives the flow's make ``-j1``, so that the targets of one stage run in order whatever the outer make's job count.
``.ci/run`` in a fresh clone of 9702bc8 then passed (exit 0), and ``make -j2 final`` in the same clone gave route
13's routed DEF with SHA-256 b0bfd6f150e5691b..., release 1.0's.

Rebuild after release 1.1
-------------------------

``make signoff`` ran in a fresh clone of commit 8eb43c5, with an empty build folder and HOME, in 47 min 15 s
(exit 0). It carries the flow's ``-j1`` fix, the patched bench's new ``resets`` case, the shared timing session
and the hold study. Route 13 came out with release 1.0's DEF (b0bfd6f150e5691b...) and ECO 1 with that of the
release runs (59a11b298b13fa80...)::

    SIGNOFF PASS rmm: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS rmm_eco1: 32 passed; not applicable: antenna, levels

Every project check passed on both layouts, with the figures of the table above, and the equivalence checker proved the ECO's
routed netlist equal to the patched RTL (``Verdict: EQUIVALENT (exit 0)``). In the ``rmm_eco1`` run the patched
bench passed ``bench``, ``coverage``, ``mutants`` (716 s), ``gatesim`` (24 of 24, 747 s) and ``faults``.

``signoff run signoff/rmm_eco1.toml --release`` then ran on that layout in the same clone
(``build/signoff_runs/eco1_release3`` there, 20 min 43 s on 8 cores), with the DRC deck on 51 of the 252 windows::

    PASS  frozen       7 of 7 items passed, 199 s
    PASS  drc          3 of 3 items passed, 985 s
    PASS  gatesim      24 of 24 items passed, 988 s
    PASS  mutants      2 of 2 items passed, 1115 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS rmm_eco1: 32 passed; not applicable: antenna, levels

CI (``.ci/run`` in a fresh clone of 8eb43c5, empty HOME) passed in 6 min 35 s.

Router commands in tools/
-------------------------

Commits 3cfdd0f and 5db682b move the router's own commands and options out of the layout scripts into
``tools/router_steps.tcl`` and ``tools/layout.mk``. In a fresh clone of d713b6e with those changes and an empty
build folder, ``make final`` (457 s) and ``make eco-layout`` (42 s) gave route 13's DEF with SHA-256
b0bfd6f150e5691b... and the ECO layout's with 59a11b298b13fa80..., the releases' own, and a second build from
empty gave the same. The hand-off constraints of both modes, written by the old and the new script on the routed
database, were byte for byte equal. On main, with the derivative's flow changes as well (commit 174630c), an
incremental ``make final`` and ``make eco-layout`` gave the same two DEFs.

Derivative rmm_rf
-----------------

The first whole run on the derivative (``rf1``, route rf 1, 14 min 49 s on 8 cores) failed crossings on a scan
chain that ended on a synchronizer's first stage, and record, which had no row for ``rmm_rf`` yet::

    FAIL  crossings    5 of 6 items passed, 102 s
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL rmm_rf (not signed off): 27 passed; failed: crossings, record; ...

``rf.rst`` gives the cause and the fix. The run on route rf 4 at the frozen outline (``rf4``, 15 min 5 s, with
``--record``) passed::

    PASS  crossings    6 of 6 items passed, 124 s
            note: crossings inside fakeregfile_128x64, which takes unrelated clocks, are not seen
    PASS  ir           2 of 2 items passed, 701 s
    PASS  drc          3 of 3 items passed, 752 s
    PASS  gatesim      24 of 24 items passed, 822 s
    PASS  mutants      2 of 2 items passed, 900 s
    SIGNOFF PASS rmm_rf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +27.4 ps (``scan_out[14]`` at SS func; +61.0 ps inside the block), hold +12.8 ps at FF, 47.26 mW at SS on
the workload, IR drop 1.81% on VDD and 2.60% on VSS (the worst VSS point at the FIFO's ``u_low``), 36,370
cells. The project's checks passed on route rf 4: scan shift through all 16 chains (11,063 flops), unknown
outputs after reset on the RTL and the routed netlist, the cell audit (43,720 instances, SLVT 0%), the clock
tree at every corner and mode, the update latency, the hand-off views (18 items), and the equivalence checker
proved the routed netlist equal to the derivative's RTL (``Verdict: EQUIVALENT (exit 0)``).

The crossings check does not see the FIFO words cross inside the register files, whose write and read ports
take the two clocks. That crossing rests on the read-ahead's rule (a row is used only once the synchronized
write pointer covers it) and is covered by the extra bench of the FIFO and the twelve runs, not by a structural
check.

Rebuild with the derivative
---------------------------

``make signoff`` ran in a fresh clone of commit f4ed28b, with an empty build folder and HOME, in 63 min 51 s. It
rebuilt route 13 with release 1.0's DEF (b0bfd6f150e5691b...), the ECO layout with release 1.1's
(59a11b298b13fa80...) and the derivative's route rf 4 with the DEF of run ``rf4`` (d23b5b26c0a1e9a4...), so the
derivative's flow repeats exactly. Every project check passed on all three layouts, and the equivalence checker
proved both the ECO's and the derivative's routed netlists equal to their RTL::

    SIGNOFF PASS rmm: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS rmm_eco1: 32 passed; not applicable: antenna, levels

The command on ``rmm_rf`` failed every check that reads the design (``error run: design: there is no file
build/rf/design.json``), because ``make rf-signoff`` built the derivative's layout but not its design JSON and
patched bench, and the run exited 2. Commit 012161a makes them first. ``make rf-signoff`` in the same clone,
pulled to 012161a, then gave::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS rmm_rf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

in 12 min 16 s (exit 0), with the figures of run ``rf4`` (setup +27.4 ps, hold +12.8 ps, 47.26 mW, IR 1.81% and
2.60%), and the derivative's scan shift, reset, cell audit, clock tree, latency, hand-off and bump checks
passed again. Its routed netlist's proof was not run again, since its inputs had not changed since the
first run proved it equal (``Verdict: EQUIVALENT (exit 0)``).

Release 1.2
-----------

``make signoff`` ran in a fresh clone of commit 2fb7453, with an empty build folder and HOME, in 83 min 43 s
(exit 0). It rebuilt route 13 with release 1.0's DEF (b0bfd6f150e5691b...), the ECO layout with release 1.1's
(59a11b298b13fa80...) and the derivative's route rf 12 with the DEF of run ``rf12`` (2652ecdcd44e29b1...).
Every project check passed on all three layouts, the equivalence checker proved the ECO's and the derivative's
routed netlists equal to their RTL (``Verdict: EQUIVALENT (exit 0)``), and the committed views of releases
1.1 and 1.2 equalled the rebuilt ones::

    SIGNOFF PASS rmm: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS rmm_eco1: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS rmm_rf: 30 passed; not applicable: frozen, antenna, levels, faults

The derivative's project checks in that run: scan shift through all 16 chains (11,063 flops), reset X on the
RTL and the routed netlist, cell audit (42,542 instances, none off the approved list, SLVT 0%), clock tree
(core registers up to 361 ps and 26 ps of skew), update latency (5 cycles), hand-off views and the bump file.

``signoff run signoff/rmm_rf.toml --release`` in the same clone, on the layout that its ``make signoff`` had
built, passed in 11 min 12 s with the figures of run ``rf12`` (setup +24.9 ps, hold +10.5 ps, 47.36 mW, die
area 18,315 um2 against the goal of 18,314.88 um2, both rounded). Nothing is pending::

    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  lock         3 of 3 items passed, 1 s
    PASS  placement    4 of 4 items passed, 34 s
    PASS  size         2 of 2 items passed, 35 s
    PASS  structure    6 of 6 items passed, 46 s
    PASS  grid         7 of 7 items passed, 52 s
    PASS  crossings    6 of 6 items passed, 94 s
    PASS  equiv        6 of 6 items passed, 111 s
    PASS  design       14 of 14 items passed, 117 s
    PASS  parasitics   3 of 3 items passed, 152 s
    PASS  electrical   13 of 13 items passed, 152 s
    PASS  bench        16 of 16 items passed, 156 s
    PASS  rtl          6 of 6 items passed, 156 s
    PASS  slack        42 of 42 items passed, 157 s
    PASS  corners      11 of 11 items passed, 158 s
    PASS  macros       11 of 11 items passed, 162 s
    PASS  coverage     3 of 3 items passed, 172 s
    PASS  lvs          7 of 7 items passed, 191 s
    PASS  exceptions   3 of 3 items passed, 378 s
    PASS  constrained  19 of 19 items passed, 378 s
    PASS  clocks       16 of 16 items passed, 378 s
    PASS  sdc          21 of 21 items passed, 379 s
    PASS  power        4 of 4 items passed, 379 s
    PASS  routing      5 of 5 items passed, 422 s
    PASS  drc          3 of 3 items passed, 496 s
    PASS  ir           2 of 2 items passed, 515 s
    PASS  gatesim      24 of 24 items passed, 623 s
    PASS  mutants      2 of 2 items passed, 664 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS rmm_rf: 30 passed; not applicable: frozen, antenna, levels, faults

Grade rmm_rf_1200, run g1
--------------------------

``signoff run signoff/rmm_rf_1200.toml --record -j 6`` on route g1 (commit f742e4b, DEF ``042d3de9...``), the grade's first whole
sign-off, passed in 24 min 13 s. Setup +63.2 ps at SS, hold +7.5 ps at FF, 48.50 mW, IR 1.82% on VDD and 2.62% on
VSS, die area goal met. The bench ran its twelve runs at 0.833 ns::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 36 s
    PASS  size         2 of 2 items passed, 42 s
    PASS  structure    6 of 6 items passed, 45 s
    PASS  grid         7 of 7 items passed, 49 s
    PASS  design       14 of 14 items passed, 70 s
    PASS  lvs          7 of 7 items passed, 178 s
    PASS  equiv        6 of 6 items passed, 188 s
    PASS  crossings    6 of 6 items passed, 205 s
    PASS  electrical   13 of 13 items passed, 215 s
    PASS  parasitics   3 of 3 items passed, 216 s
    PASS  slack        42 of 42 items passed, 218 s
    PASS  corners      11 of 11 items passed, 218 s
    PASS  rtl          6 of 6 items passed, 564 s
    PASS  macros       11 of 11 items passed, 582 s
    PASS  bench        16 of 16 items passed, 621 s
    PASS  exceptions   3 of 3 items passed, 746 s
    PASS  constrained  19 of 19 items passed, 746 s
    PASS  clocks       16 of 16 items passed, 746 s
    PASS  sdc          21 of 21 items passed, 747 s
    PASS  power        4 of 4 items passed, 759 s
    PASS  routing      5 of 5 items passed, 872 s
    PASS  coverage     3 of 3 items passed, 873 s
    PASS  ir           2 of 2 items passed, 1026 s
    PASS  drc          3 of 3 items passed, 1059 s
    PASS  gatesim      24 of 24 items passed, 1296 s
    PASS  mutants      2 of 2 items passed, 1444 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rmm_rf_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Grade rmm_rf_1200, run g2
--------------------------

``signoff run signoff/rmm_rf_1200.toml --record -j 6`` on route g2 (commit 0bcb8b8, DEF ``70e96156...``), with the grade's
M8 grid, passed in 24 min 49 s. Setup +40.0 ps at SS (window sum of burst channel 3), hold +7.9 ps at FF,
48.33 mW, IR 1.25% on VDD and 1.65% on VSS. Its figures replace run g1's in ``runs/signoff.csv``::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 41 s
    PASS  size         2 of 2 items passed, 47 s
    PASS  structure    6 of 6 items passed, 53 s
    PASS  design       14 of 14 items passed, 64 s
    PASS  equiv        6 of 6 items passed, 152 s
    PASS  lvs          7 of 7 items passed, 166 s
    PASS  grid         7 of 7 items passed, 189 s
    PASS  parasitics   3 of 3 items passed, 228 s
    PASS  electrical   13 of 13 items passed, 230 s
    PASS  slack        42 of 42 items passed, 237 s
    PASS  crossings    6 of 6 items passed, 240 s
    PASS  corners      11 of 11 items passed, 241 s
    PASS  exceptions   3 of 3 items passed, 606 s
    PASS  constrained  19 of 19 items passed, 606 s
    PASS  clocks       16 of 16 items passed, 606 s
    PASS  sdc          21 of 21 items passed, 606 s
    PASS  macros       11 of 11 items passed, 685 s
    PASS  power        4 of 4 items passed, 698 s
    PASS  bench        16 of 16 items passed, 857 s
    PASS  ir           2 of 2 items passed, 914 s
    PASS  routing      5 of 5 items passed, 960 s
    PASS  coverage     3 of 3 items passed, 980 s
    PASS  drc          3 of 3 items passed, 1005 s
    PASS  rtl          6 of 6 items passed, 1037 s
    PASS  gatesim      24 of 24 items passed, 1301 s
    PASS  mutants      2 of 2 items passed, 1480 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rmm_rf_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Grade rmm_rf_1200, run g4
--------------------------

``signoff run signoff/rmm_rf_1200.toml --record -j 6`` on route g4 (commit eba79bc, DEF ``dac55211...``), with the
views of ``views/release-1.3`` held to the rebuilt ones, passed in 26 min 1 s while two DRC draws shared the
machine. Setup +83.5 ps at SS (``delta[15]`` of burst channel 8), hold +4.9 ps at FF, 48.29 mW, IR 1.25% on VDD
and 1.65% on VSS. Its figures replace run g2's in ``runs/signoff.csv``::

    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      4 of 4 items passed, 2 s
    PASS  lock         3 of 3 items passed, 2 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 37 s
    PASS  size         2 of 2 items passed, 45 s
    PASS  structure    6 of 6 items passed, 54 s
    PASS  grid         7 of 7 items passed, 58 s
    PASS  design       14 of 14 items passed, 67 s
    PASS  equiv        6 of 6 items passed, 152 s
    PASS  crossings    6 of 6 items passed, 191 s
    PASS  lvs          7 of 7 items passed, 212 s
    PASS  electrical   13 of 13 items passed, 360 s
    PASS  parasitics   3 of 3 items passed, 362 s
    PASS  slack        42 of 42 items passed, 367 s
    PASS  corners      11 of 11 items passed, 367 s
    PASS  routing      5 of 5 items passed, 541 s
    PASS  power        4 of 4 items passed, 682 s
    PASS  bench        16 of 16 items passed, 693 s
    PASS  macros       11 of 11 items passed, 787 s
    PASS  ir           2 of 2 items passed, 787 s
    PASS  rtl          6 of 6 items passed, 855 s
    PASS  coverage     3 of 3 items passed, 913 s
    PASS  exceptions   3 of 3 items passed, 1165 s
    PASS  constrained  19 of 19 items passed, 1166 s
    PASS  clocks       16 of 16 items passed, 1166 s
    PASS  sdc          21 of 21 items passed, 1166 s
    PASS  drc          3 of 3 items passed, 1344 s
    PASS  gatesim      24 of 24 items passed, 1397 s
    PASS  mutants      2 of 2 items passed, 1552 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rmm_rf_1200: 29 passed; not applicable: frozen, antenna, levels, faults, record

Release run of release 1.3
--------------------------

``signoff run signoff/rmm_rf_1200.toml --release -j 6`` on commit 734971f and route g4
(``build/signoff_runs/g4_release``, 38 min 8 s while the clean-clone ``make signoff`` of the same commit and two
DRC draws shared the machine) gave SIGNOFF PASS with nothing pending. Its record check held the 18 figures of run
``g4`` within 2%, so commit 734971f is release 1.3::

    PASS  lock         3 of 3 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      4 of 4 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 40 s
    PASS  size         2 of 2 items passed, 49 s
    PASS  structure    6 of 6 items passed, 53 s
    PASS  design       14 of 14 items passed, 57 s
    PASS  grid         7 of 7 items passed, 62 s
    PASS  equiv        6 of 6 items passed, 135 s
    PASS  rtl          6 of 6 items passed, 195 s
    PASS  lvs          7 of 7 items passed, 231 s
    PASS  crossings    6 of 6 items passed, 239 s
    PASS  electrical   13 of 13 items passed, 327 s
    PASS  parasitics   3 of 3 items passed, 329 s
    PASS  slack        42 of 42 items passed, 332 s
    PASS  corners      11 of 11 items passed, 333 s
    PASS  macros       11 of 11 items passed, 550 s
    PASS  exceptions   3 of 3 items passed, 808 s
    PASS  constrained  19 of 19 items passed, 809 s
    PASS  clocks       16 of 16 items passed, 810 s
    PASS  sdc          21 of 21 items passed, 810 s
    PASS  coverage     3 of 3 items passed, 1162 s
    PASS  routing      5 of 5 items passed, 1268 s
    PASS  bench        16 of 16 items passed, 1462 s
    PASS  power        4 of 4 items passed, 1573 s
    PASS  drc          3 of 3 items passed, 1801 s
    PASS  ir           2 of 2 items passed, 1944 s
    PASS  gatesim      24 of 24 items passed, 2000 s
    PASS  mutants      2 of 2 items passed, 2277 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS rmm_rf_1200: 30 passed; not applicable: frozen, antenna, levels, faults

Rebuild of release 1.3 from a clean checkout
--------------------------------------------

``make signoff`` in a fresh clone of 734971f with an empty build folder and an empty HOME finished in 143 min 41 s,
beside the release run above, 18 DRC draws and a CI run. It built all four levels and gave:

=============  ===========================================  ===================================
level          verdict                                      routed DEF (SHA-256)
=============  ===========================================  ===================================
rmm            SIGNOFF PASS rmm: 30 passed                  ``b0bfd6f150e5691b...`` (route 13)
rmm_eco1       SIGNOFF PASS rmm_eco1: 32 passed             ``59a11b298b13fa80...`` (ECO 1)
rmm_rf         SIGNOFF PASS rmm_rf: 30 passed               ``2652ecdcd44e29b1...`` (route rf 12)
rmm_rf_1200    SIGNOFF PASS rmm_rf_1200: 30 passed          ``dac552119adc23e0...`` (route g4)
=============  ===========================================  ===================================

The releases' three DEFs are unchanged by every flow change of release 1.3 (``flow/config.mk``,
``flow/detail_route.tcl``, ``flow/handoff.mk`` and ``tools/router_steps.tcl`` among them), and the grade's DEF is
route g4's exactly. Every project check passed on each level: scan shift, reset X on the RTL and the routed
netlist, cell audit, clock tree, update latency, the hand-off check (20 items each), the equivalence proofs of the
ECO's, the derivative's and the grade's routed netlists (EQUIVALENT, exit 0), and on the grade its directed bench,
both planted faults, the FIFO bench on five seeds and the flush timing with its two bad inputs.

CI (``.ci/run`` in a fresh clone of 8977bce, empty HOME) passed in 24 min 3 s while the clean ``make signoff`` and
two DRC draws shared the machine, and in a fresh clone of 4b2aecf, alone on the machine, in 14 min 38 s.

Release 1.4, runs spare1 and spare_release
------------------------------------------

``signoff run signoff/rmm_rf_1200_spare.toml --record -j 6`` on the spare layout of commit abe181a
(``build/signoff_runs/spare1``, 33 min 45 s beside a clean-clone ``make signoff``) gave SIGNOFF PASS
rmm_rf_1200_spare, 30 passed, and wrote the level's first 16 rows of ``signoff.csv``. Its frozen check against
route g4's DEF passed with 555 cells added and none moved, removed or resized, and its figures equal those of the
first whole run ``spare_d1``, which failed only the views that were not yet committed and the record with no rows
(``spare.rst``).

``signoff run signoff/rmm_rf_1200_spare.toml --release -j 6`` on commit 921799f
(``build/signoff_runs/spare_release``, 32 min 33 s beside the clean-clone ``make signoff`` and two DRC draws)
gave SIGNOFF PASS with nothing pending. Its record check held run ``spare1``'s 18 figures within 2%, so commit
921799f is release 1.4::

    PASS  lock         2 of 2 items passed, 1 s
    PASS  rebuilt      4 of 4 items passed, 2 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 61 s
    PASS  size         2 of 2 items passed, 82 s
    PASS  structure    6 of 6 items passed, 92 s
    PASS  design       14 of 14 items passed, 152 s
    PASS  frozen       7 of 7 items passed, 244 s
    PASS  equiv        6 of 6 items passed, 270 s
    PASS  lvs          7 of 7 items passed, 362 s
    PASS  crossings    6 of 6 items passed, 408 s
    PASS  parasitics   3 of 3 items passed, 464 s
    PASS  electrical   13 of 13 items passed, 465 s
    PASS  slack        42 of 42 items passed, 471 s
    PASS  corners      11 of 11 items passed, 472 s
    PASS  grid         7 of 7 items passed, 788 s
    PASS  rtl          6 of 6 items passed, 1245 s
    PASS  bench        16 of 16 items passed, 1249 s
    PASS  coverage     3 of 3 items passed, 1305 s
    PASS  routing      5 of 5 items passed, 1364 s
    PASS  power        4 of 4 items passed, 1471 s
    PASS  macros       11 of 11 items passed, 1609 s
    PASS  exceptions   3 of 3 items passed, 1618 s
    PASS  constrained  19 of 19 items passed, 1618 s
    PASS  clocks       16 of 16 items passed, 1619 s
    PASS  sdc          21 of 21 items passed, 1619 s
    PASS  drc          3 of 3 items passed, 1743 s
    PASS  gatesim      24 of 24 items passed, 1793 s
    PASS  ir           2 of 2 items passed, 1804 s
    PASS  mutants      2 of 2 items passed, 1945 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS rmm_rf_1200_spare: 31 passed; not applicable: antenna, levels, faults

CI (``.ci/run`` in a fresh clone of 921799f, empty HOME) passed in 23 min 0 s while the clean-clone ``make signoff``
and two DRC draws shared the machine. Its new step, the early checks of release 1.4 on the grade's placed DEF, gave
SIGNOFF PARTIAL with lock, sdc, constrained, exceptions and placement (taps) passed.

Rebuild of release 1.4 from a clean checkout
--------------------------------------------

``make signoff`` in a fresh clone of abe181a with an empty build folder and an empty HOME finished in 168 min
49 s, beside runs ``spare1`` and ``spare_release``, CI and DRC draws. It built all five levels, and every routed
DEF equals its release's:

==================  ====================================================  ===================================
level               verdict                                               routed DEF (SHA-256)
==================  ====================================================  ===================================
rmm                 SIGNOFF PASS rmm: 30 passed                           ``b0bfd6f150e5691b...`` (route 13)
rmm_eco1            SIGNOFF PASS rmm_eco1: 32 passed                      ``59a11b298b13fa80...`` (ECO 1)
rmm_rf              SIGNOFF PASS rmm_rf: 30 passed                        ``2652ecdcd44e29b1...`` (route rf 12)
rmm_rf_1200         SIGNOFF PASS rmm_rf_1200: 30 passed                   ``dac552119adc23e0...`` (route g4)
rmm_rf_1200_spare   SIGNOFF FAIL rmm_rf_1200_spare: 30 passed; failed:    ``780b43325414a107...`` (release 1.4)
                    record
==================  ====================================================  ===================================

The new level failed only its record check, because abe181a came before the commit that holds the level's first
rows of ``signoff.csv`` (921799f), and the check fails a level with no rows. Every project check passed on each
level, on release 1.4 the scan shift, reset, cell audit, clock tree, update latency, hand-off (20 items),
equivalence of the routed netlist (EQUIVALENT, exit 0), the spare distance check and both of its planted faults.

``make signoff`` in a fresh clone of 4163bbe, whose changes after 921799f are records and a wording fix of the
specification, with an empty build folder and an empty HOME, finished in 128 min 1 s with the machine otherwise
idle and exit status 0. It gave SIGNOFF PASS on all five levels: ``rmm`` (30), ``rmm_eco1`` (32), ``rmm_rf`` (30),
``rmm_rf_1200`` (30) and ``rmm_rf_1200_spare`` (31, its record check holding run ``spare1``'s figures), with the
same five DEFs as above and every project check passing on each level.
