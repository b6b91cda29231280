Derivative rmm_rf
=================

The derivative moves the export FIFO of release 1.1 into two 128x64 register files (``rf/rtl.patch`` on
release 1.1's RTL) and takes an outline of its own. The runs below are all on the RTL of commit e727f4d, whose
netlist has not changed since. The flow is the base flow with ``flow/config_rf.mk`` read first (``make
rf-final``), in ``build/rf/flow``.

Synthesis
---------

==========================  ===================  ==================
figure                      release 1.1 (ECO 1)  rmm_rf
==========================  ===================  ==================
instances                   49,790               36,381
flops                       19,261               11,080
clock gates                 273                  213
macros                      9                    11
cell area, macros included  11,980.8 um2         9,645.5 um2
scan-inserted cell area     --                   6,182.7 um2
==========================  ===================  ==================

The plan expected about 35,000 instances, and the lock allows 70,000. The FIFO's 8,192 flops and 64 entry gates
are gone, and the read select with them. Each of the four macro clock pins of the pair has a gate of its own,
as in the banks, because the clock tree script places every macro clock gate beside its pin and stops on a gate
that drives two pins (the first trial of the flow stopped there, with one gate for both write pins).

Outline at the RTL freeze
-------------------------

``scripts/outline.py`` on the scan-inserted netlist, with the two FIFO register files flush with the south edge
like the banks:

::

    cells 36370, macros 11
    cell area with scan flops 6182.7 um2 (scan adds 806.5)
    macro and halo area inside the core 6120.4 um2
    core 149.148 x 115.02 um, ratio 1.297, utilization 56.03%
    die 153.468 x 119.34 um

The die is 18,314.9 um2, 23.0% below release 1.1's 23,790.65 um2. The floorplan check at the frozen outline
gives 56.03% of the area left by macros and halos (6,126.3 um2 of them inside the core as placed).

The bumps keep one pad a rail every 50 um both ways. Six columns at 25 um and three rows at 50 um fit the die,
centred on it, and release 1.1's seven columns do not. The west column is VSS, so that the east one, at
139.2 um, is VDD over the ring and the FIFO pair, and the top row at 109.7 um lies over the north banks and the
ring. ``scripts/bumps.py`` takes the straps under each pad from the floorplan's M9 grid and writes
``signoff/rmm_rf.bumps.toml``, which CI holds to the floorplan (``make rf-bumps-check``; a file with one VDD
point moved fails it). Before the freeze the flow's own estimate read 2.16% on VDD and 2.34% on VSS on the
first route, and sign-off's ir check 1.81% and 2.63% (run ``rf1``), under the 3% limit.

Placement
---------

The placed design at SS with ideal clocks, scan flops, clock gates, 5% OCV and the uncertainties: the worst
setup slack is +24.4 ps, on the scan outputs, and every endpoint inside the block has more. The read row of
the FIFO pair is the longest export path, because ``m_axis_tready`` arrives 1.2 ns after the clock and decides
whether the next row is the head or the one after it: 1,463 ps of 1,890 ps at placement, 1,727 of 2,005 ps
after routing. The global router's trial at placement found no overflow.

Routes
------

===============  ===============================  =========  =========  ==========  ========  =====  ============
run              what changed                     WNS (ps)   TNS (ps)   hold (ps)   overflow  DRC    cell area
===============  ===============================  =========  =========  ==========  ========  =====  ============
rf 1             first route, outline from the    +17.2      0          +13.4       --        0      --
                 netlist                          (+18.4)               (+13.3)
rf 2             chain ends, first fix            +27.6      0          +12.4       --        0      --
rf 3             chain ends, second fix           +28.4      0          +12.4       --        0      --
rf 4             outline frozen, bumps written    +28.4      0          +12.8       37        0      11,336 um2,
                                                  (+28.4)               (+12.8)                      66%
===============  ===============================  =========  =========  ==========  ========  =====  ============

The slacks are the flow's corner timing (``flow/corner_timing.tcl``, SS func for setup, FF func for hold),
with sign-off's in brackets where it ran. The overflow is the global router's first full pass (its last
incremental pass on route rf 4 left 22), which the detailed router cleared to no violation. Route 1's first whole sign-off (``build/signoff_runs/rf1``) passed 27 checks
and failed two:

::

    FAIL  crossings    5 of 6 items passed
            fail synchroniser/u_core_reset_sync.stages[2]: u_export_reset_sync.stages[2] to
            u_export_fifo.u_export_reset_core.first_stage: stage 1 of 2 (...) must feed one flip-flop of its
            own clock and nothing else, and feeds scan_out[12], u_export_fifo.u_export_reset_core.second_stage
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for rmm_rf: run once with --record, and commit it

Chain 12 ended on the first stage of the synchronizer that brings the export reset into the core. Its data
comes from the export reset synchronizer, whose flops are not scan flops, so the stitch's rule (no chain ends
on a flop fed by a port or by a scan flop of the other clock) let it through. Route 2 added that case, and chain
14 then ended on ``u_read_pointer_sync.first_stage[7]``, whose data passes the synchronizer's own reset AND
gate. Route 3 follows a flop's data through up to two gates to the flops behind them, in the stitch and in the
reorder after the tree, and its crossings check passed. Releases 1.0 and 1.1 never met either case, and route
13 and the ECO layout came out with their DEFs unchanged after both fixes. Route 4 is route 3 with the outline
written into ``flow/config_rf.mk`` and the bumps of the frozen die.

Hold cells on route 4 (``make rf-hold-cells``): 1,407 on macro inputs, against 1,233 on route 13's nine macros,
so the FIFO pair took about 174 where 270 were planned (F3); 2,508 in all.

Closure on route rf 12
----------------------

Route rf 4 left four things open on the derivative's own layout: global routing overflow, the hold cells,
the core register skew and the power. Every change below is in ``flow/config_rf.mk`` or in a script path that
only the derivative's settings open. Route 13 and the ECO layout, rebuilt from an empty build folder on commit
0a17357, kept their DEFs (``b0bfd6f1...``, ``59a11b29...``). The slacks are the flow's corner timing (SS func
for setup, FF func for hold), the overflow is the global router's first full pass and its last incremental
pass, and the skew is the clock tree check's spread of the core registers at SS.

=======  ==========================================  ========  ========  ========  ======  ========
run      what changed                                WNS (ps)  hold      overflow  hold    skew
                                                               (ps)                cells   (ps)
=======  ==========================================  ========  ========  ========  ======  ========
rf 4     as released for the first sign-off          +28.4     +12.8     37 / 22   2,508   56
rf 5     scan enable leaves grouped again by place;  +21.9     +10.9     16 / 8    2,655   25
         channel gates side by side; macro gates
         fed by a buffer of their own; hold margins
         3 ps, and 13 ps at the macro clock pins
rf 6     hold repaired on global routes only; macro  +21.9     +10.9     18 / 9    1,778   25
         gates fed two levels further up
rf 7     bank read select gates at their pair's      --        --        57 / 49   --      --
         channel mouth (south ones put at the die's
         edge by a script error), stopped
rf 8     rf 7 with the south gates above the banks,  --        --        31 / 22   --      --
         not kept
rf 9     FIFO write drivers at the top of the        +26.0     +11.2     10 / 2    1,475   46
         pair's channel; each holding gate on its
         peak gate's clock net
rf 10    rf 9 without the holding gates' move        +25.1     +11.2     12 / 2    1,355   26
rf 11    placer's route target 0.9, stopped at       --        --        16 / 3    --      --
         global routing
rf 12    rf 10 with the routed repair's hold margin  +25.1     +10.9     12 / 2    1,355   26
         at 3 ps (kept)                              (+24.9)   (+10.5)
=======  ==========================================  ========  ========  ========  ======  ========

Sign-off's figures are in brackets. Route rf 12's DEF is ``2652ecdc...``, and its run ``rf12`` (``--record``)
gave ``SIGNOFF PASS rmm_rf: 29 passed`` with the die area goal met (18,315 against 18,314.88 um2, both
rounded by the report).

Global routing overflow
~~~~~~~~~~~~~~~~~~~~~~~

On route rf 4 the overflow sat mostly in the gcell column just inside the east edge of south bank 6, whose
pins face east, and in the centre band above the south banks:

=================================  ==========================  ==========================
region                             rf 4, first / last pass     rf 12, first / last pass
=================================  ==========================  ==========================
south bank 6, east pin edge        21 / 14                     2 / 0
centre band over the south banks   10 / 5                      0 / 0
formatter (x 38, y 52 to 55)       2 / 1                       3 / 2
ring west pins                     2 / 2                       1 / 0
bank 0 and 4 west edge             0 / 0                       4 / 0
burst channels and elsewhere       1 / 0                       2 / 0
by layer, first pass               M2 8, M4 5, M6 24           M2 1, M3 1, M6 10
=================================  ==========================  ==========================

Over a bank only M6 runs east and west, so every net that crosses the bank row has a few tracks to share. Three
kinds of net crossed there. The scan enable leaves were grouped on the rough placement before the pins are
placed, and 134 of 353 spanned more than 40 um, some across the whole die. The 128 data bits of the FIFO's
unregistered write port left the formatter at x 50 to 61 and ran over banks 6 and 7 to the pair's pins at
x 114 to 133. The bank write data and read data that join both south pairs' channels took the same way. Route
rf 5 groups the enable pins again by place after detailed placement, halving each group along its longer side
until it fits a leaf of 32 pins, and the leaves likewise for the 16-leaf branches. Route rf 9 moves the FIFO's
138 write drivers to the top of the pair's channel, so the bus crosses the centre band and drops down the
channel. Moving the banks' first read select gates to their channel mouths (routes rf 7 and 8) crowded the
mouths and made the overflow worse, and was dropped.

Two tracks of overflow are left in the last pass, both on one gcell column inside the formatter's first queue
at x 38.2 (y 53.6 to 54.7), where its entries meet their read select and the nets that reach it from the west
band. No supply stripe crosses that column. Both edges still have free tracks, the detailed router routed them
with no violation, and DRC is clean. A
placement aimed lower (route rf 11) did not remove them, so this item is not fully met.

Hold cells
~~~~~~~~~~

``make rf-hold-cells`` counts hold cells by the pin that they reach, and the hold paths without their cells
come from a timing session on the routed DEF at FF:

=======================  ==========  ==========  ====================================
pins reached             rf 4        rf 12       rf 12 endpoints that need the cells
=======================  ==========  ==========  ====================================
macro inputs             1,407       234         16 of 236
flop data inputs (D)     987         908         125 of 573
scan inputs (SI)         69          45          11 of 23
logic gates              45          168         --
all                      2,508       1,355       --
hold WNS at FF           +12.8 ps    +10.5 ps    sign-off, every corner and mode passes
=======================  ==========  ==========  ====================================

Most of the fall is at the macros, whose clock pins now sit 30 to 40 ps ahead of their registers at FF, and the
repair's margins (the specification, Clock tree and hold repair of rmm_rf). Of the 908 cells on flop inputs,
418 sit in front of the 125 endpoints that need them, almost all the time of day and descriptor inputs, whose
minimum input delay is 0. The other 490 are not needed on the routed layout. 275 of them sit in front of
``event_time``, where the channels whose peak and holding gates part at the first level of the tree take 252
(route 13's finding), and the rest on short register-to-register paths. The global routing estimate read those paths more than 3 ps worse than the routed
extraction, so they were repaired; a hold repair on the routed database alone would save them and was not tried.
On route rf 9 the holding gates were hung on their peak gates' nets, which shared the clock down to the gates
but moved the event registers by up to 20 ps and widened the core register skew to 46 ps without saving cells.

Core register skew
~~~~~~~~~~~~~~~~~~

The clock tree check on route rf 4 gave 56 ps at SS, 35 ps at TT and 26 ps at FF, wider than route 11's
31 ps. The latest registers were the time of day, timebase and register fields in the south-west and the
register fields in the north-east, under the two fifth-level tree nets that fed the macro clock gates: eight
gates of banks 4 to 7 hung on one, the ring's and banks 2 and 3 on the other, with their wires to the macro
pins. The tree had been balanced before those loads joined it. The derivative feeds the gates of each feed
net from a buffer of its own beside the tree, so the tree keeps the load that it was balanced for. On route
rf 12 the check gives 26 ps at SS, 18 ps at TT and 15 ps at FF, in both modes. Route 13's late registers lie
under the fifth-level trunk net that feeds its ring and bank 3 gates (``runs/clock-tree.rst``), so it most
likely widened for the same reason. We did not measure that on route 13, which stays as released.

Function on the derivative
--------------------------

- The locked bench with release 1.1's patch passes its twelve runs on the derivative's RTL (sign-off bench, 16
  items), with coverage of 99.16% of lines and 97.52% of branches and mutants 28 of 30 and 18 of 20, the same
  four survivors as release 1.1 (the ring's ``read_pending``, the sweeper's ``conflict_new``, the formatter's
  ``take_sweep`` and the timebase's ``bin_index[20]``). Every mutant drawn in the FIFO, its wrapper and its
  synchronizers was caught, by ``resets`` and ``descending``.
- The long runs of that bench (``make rf-long-runs``) pass: ``envelope`` flushes in 2,219 ns at most, as on
  release 1.1, ``tag_alias`` and ``slow_sink`` pass.
- The extra bench of the FIFO (``make rf-fifo-bench``) passes on five seeds, about 1.47 million checks each, and
  its single-write test gives the output register load at the third export edge, as on release 1.1. Each of
  its three planted faults (``make rf-fifo-faults``) is caught.
- The extra bench now also checks the crossing inside the register files. Watching the ports of both macros,
  it requires every beat that the output register takes to have been read from its row at least one export
  period after the core wrote that row. With ``RF_FIFO_CPUS=8-11``, ``make rf-fifo-bench`` passed with about
  1.78 million checks a seed, and the least separation lay 0.037 to 0.749 ps above one export period, at
  least 2,000.053 ps and 1.000018 periods (the specification gives it per seed). ``make rf-fifo-bench-release``
  passed on release 1.1's FIFO, which has no macros and prints no separation. The early-pointer fault fails
  the new check in all nine tests, first on row 0 (``written at 43.512 ns, read at 45.355 ns, 1843.1 ps
  apart, export period 2001.2 ps``), and ``make rf-fifo-faults`` now requires that message for it. The
  other two faults are caught as before, and the stalled read also fails the new check in ``random`` and
  ``random_resets``.
- Gate-level simulation of the synthesized and routed netlists passes (sign-off gatesim, 24 items).

DRC draws
---------

Each sign-off run draws 39 of the die's 192 windows for the DRC deck. On route rf 4, four more draws
(``signoff run signoff/rmm_rf.toml --only drc --seed N`` for N = 2 to 5, 583 to 773 s each on 3 cores) passed,
as did the draw of run ``rf4``, 116 distinct windows in all. On route rf 12 the draw of run ``rf12`` and ten
more (seeds 2 to 11, 701 to 842 s each on 3 cores, run beside the other jobs) were clean.
``scripts/drc_windows.py --columns 16 --rows 12`` places those eleven draws on 143 distinct windows. The 49
never drawn, as (column, row) from the south-west corner:

::

    (3,0) (5,0) (6,0) (7,0) (8,0) (12,0) (14,0) (15,0) (5,1) (8,1) (12,1) (13,1) (14,1) (5,2) (8,2) (12,2)
    (13,2) (14,2) (3,3) (5,3) (11,3) (5,4) (13,5) (13,7) (14,7) (15,7) (5,8) (6,8) (12,8) (13,8) (14,8)
    (15,8) (5,9) (8,9) (13,9) (14,9) (15,9) (3,10) (5,10) (8,10) (13,10) (14,10) (15,10) (4,11) (6,11)
    (8,11) (12,11) (13,11) (14,11)

46 of them touch a macro.

Power
-----

Sign-off's power check gives 47.36 mW on route rf 12 (run ``rf12``, DEF ``2652ecdc...``), against 38.50 mW for
release 1.1 (run ``eco1_release1``, ECO layout DEF ``59a11b29...``) and 38.46 mW for route 13 (run ``release3``,
DEF ``b0bfd6f1...``). The three runs take the same workload, the ``workload`` run of the locked bench with
seed 1, at SS in mode ``func``: 53,370.971 ns with 56,596 core and 26,685 export cycles, and the same bench
counts in each (3,321 beats, 5,374 records, 29,720 frames). Release 1.1 and the derivative ran the same bench
file, the bench with release 1.1's patch (SHA-256 ``f337e56e...``). Route 13 ran release 1.0's bench
(``764b51c7...``), whose ``workload`` run offers the same traffic.

``scripts/power_breakdown.py`` splits each run's ``power/instances.tsv`` by consumer. It takes the clock cells
from the run's ``power/clocks.log``, the FIFO's cones from the run's final netlist, and the macros' clock pin
share from the activity and the models' 1.345 pJ an edge. A macro's fixed part is its offset in signoff/ and
its model's leakage of 0.129 mW. The script fails where a report lacks a figure, and where its rows do not add
up to the report's total. The table comes from

::

    make rf-power-breakdown RF_POWER_RUN=build/signoff_runs/rf12 \
      RF_POWER_RELEASE_RUN=build/signoff_runs/eco1_release1 RF_POWER_BASE_RUN=build/signoff_runs/release3

======================================  ===========  =============  ===========
mW (test=workload, func, SS, 53.37 us)  route 13     release 1.1    rmm_rf
======================================  ===========  =============  ===========
Sign-off run                            release3     eco1_release1  rf12
Layout DEF (SHA-256)                    b0bfd6f1...  59a11b29...    2652ecdc...
Update banks (8 macros)                 27.74        27.74          27.74
Banks, fixed part                       24.07        24.07          24.07
Banks, clock pins                       3.63         3.63           3.63
Banks, other pins                       0.036        0.036          0.036
Ring macro                              5.03         5.03           5.03
FIFO entry flops                        0.057        0.057          --
FIFO register files (2 macros)          --           --             9.05
Register files, fixed part              --           --             6.02
Register files, read clock pins         --           --             2.69
Register files, write clock pins        --           --             0.33
Register files, other pins              --           --             0.0045
FIFO write fan-out                      0.027        0.027          0.0047
FIFO read select                        0.011        0.011          --
FIFO clock gates and buffers            0.034        0.034          0.014
Other clock buffers and gates           2.16         2.17           2.17
Rest of the logic                       3.23         3.26           3.23
Standard-cell leakage                   0.18         0.18           0.13
Total                                   38.46        38.50          47.36
======================================  ===========  =============  ===========

A dash marks a consumer that the layout does not have. The write fan-out is the buffers and hold cells that
drive the FIFO storage and nothing else. The read select is release 1.1's 64-way select with its decode, up to
the output register. The derivative's register files drive that register directly.

The derivative's 8.86 mW more is the register-file pair, at 9.05 mW, less what the flops took:

- 6.02 mW is fixed. The limits set the macro offset per master, so each register file counts a bank's 3 mW
  whatever it does.
- 2.69 mW is the read clock pins (below).
- 0.33 mW is the write clock pins, 3,321 writes at 5.38 pJ each for the pair.

Removing the flop FIFO saved little. Its 8,192 flops sit behind 64 entry gates, and the workload writes 3,321
beats in 53 us, so flops, fan-out, select and gates drew 0.13 mW and leaked 0.05 mW. The rest of the clock tree
draws the same as release 1.1's on the smaller die (on route rf 4 it drew 0.11 mW less, before the macro clock
gates' feed buffers of route rf 12), and the rest of the logic the same. The macros draw 41.8 of the 47.36 mW,
so the die area hardly moves the total. The plan expected about 45 mW, with the logic's share falling with the
flops, and that share fell by 0.2 mW.

Read clocks of the FIFO pair
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both read clock pins toggle at 1.0e9 transitions a second for the whole run, as ``export_clk`` does, and the
enable of both read clock gates (``u_export_fifo.u_ram.u_low_read_gate`` and ``u_high_read_gate``) stays at 1
with no toggle. The read enable is ``~read_valid | read_ready``, and ``m_axis_tready`` is high for 99.9993% of
the run, so no head ever waits and the macros read at every export edge. The output register holds a beat in
12.4% of the export cycles (``m_axis_tvalid``).

- Of the 26,685 reads of each macro, 3,321 deliver a beat, one for each beat. The other 23,364 (87.6%) read a
  row that the next read replaces, nearly all of them while the FIFO is empty.
- At 2 x 2 x 1.345 pJ an export cycle for the pair, those reads cost 2.36 mW, 5.0% of the block and 18.8 mW
  over the chip's eight copies. Read clocks that pulsed only for the 3,321 useful reads would draw 0.33 mW, as
  the write clocks do.

No gate saves this and keeps the flush tail. A beat written into an empty FIFO is used from the read at the edge
at which the synchronizer's second stage captures its pointer. A gate opened by the synchronized not-empty flag
reads that row one edge later, which is the specification's case of reading only rows that the synchronized
pointer covers: 12 ns of tail and 2,501.7 ns at the joint limit, against the 2,500 ns target (F1). An enable
that comes early enough would have to be taken from the first stage, which the crossings check allows to feed
only the second (run ``rf1`` above). The read-ahead's cost therefore stands. It is the full 2.69 mW while the
FIFO is idle and nothing while the sink takes a beat in every export cycle. We made no RTL change.

The macro figures rest on typical-only models and are estimates, and the activity comes from a simulation
without cell delays, so glitch power is not counted (the power check's notes).
