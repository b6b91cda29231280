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
with sign-off's in brackets where it ran. The overflow is the global router's last pass, which the detailed
router cleared to no violation. Route 1's first whole sign-off (``build/signoff_runs/rf1``) passed 27 checks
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

Each sign-off run draws 39 of the die's 192 windows for the DRC deck. Four more draws on route rf 4
(``signoff run signoff/rmm_rf.toml --only drc --seed N`` for N = 2 to 5, 583 to 773 s each on 3 cores) passed,
as did the draw of run ``rf4``. ``scripts/drc_windows.py --columns 16 --rows 12`` places the five draws on
116 distinct windows. Of the 76 never drawn, 63 touch a macro.
