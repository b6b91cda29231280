Speed grade rmm_rf_1200
=======================

The grade is release 1.2's function at a 0.833 ns core clock, in release 1.2's outline, macro places, pins and
bumps. Its RTL is release 1.2's with ``rf1200/rtl.patch`` (the holdoff of 3,002 cycles), frozen at dd8f0f6. The
flow is the derivative's with ``flow/config_rf1200.mk`` read first (``make g-final``, in ``build/rf1200/flow``),
which opens SLVT and repairs hold on the routed wires alone. The whole flow takes 6 min 45 s on 8 threads.

Route g1 is the layout of commit f742e4b (DEF ``042d3de9...``). Sign-off run ``g1`` on it gave SIGNOFF PASS
rmm_rf_1200, 28 checks passed, with ``--record`` (``runs/signoff.csv``).

Synthesis and placement
-----------------------

==================================  ==============  ==============
figure                              rmm_rf          rmm_rf_1200
==================================  ==============  ==============
instances                           36,381          36,518
cell area, macros included          9,645.5 um2     9,658.2 um2
scan-inserted cell area             6,182.7 um2     6,195.4 um2
floorplan check utilization         56.03%          56.16%
worst setup slack, placed, SS       +24.4 ps        +30.0 ps
==================================  ==============  ==============

Synthesis against the grade's constraints mapped within 12.7 um2 of release 1.2, and its estimate met 833 ps with
9 ps to spare. The floorplan's repair found no setup miss (``RSZ-0098``), so nothing was sized up. At placement
the worst endpoint is the window sum of burst channel 6 (+30.0 ps), then the accumulators of channels 1 and 4
(+39.7 and +45.6 ps) and the timebase's next boundary (+45.7 ps). The plan feared the window sums and the scan
outputs first. The first meet the period with ideal clocks, and the second have 600 ps in the grade's
functional mode, so no RTL change was needed.

Route g1
--------

Timing by corner, from the flow's reports (``make g-timing``) and from sign-off:

======  ==========================  ==========================  ===================
corner  setup, flow (func / shift)  hold, flow (func / shift)   sign-off setup/hold
======  ==========================  ==========================  ===================
SS      +56.2 / +565.4 ps           +21.3 / +21.3 ps            +63.2 / +21.2 ps
TT      +124.6 / +654.4 ps          +13.6 / +13.7 ps            +158.1 / +13.4 ps
FF      +140.6 / +701.6 ps          +7.5 / +7.7 ps              +204.7 / +7.5 ps
======  ==========================  ==========================  ===================

Worst paths by class in sign-off:

===============  ======  =========  ===========================================================
class            corner  slack      path
===============  ======  =========  ===========================================================
input setup      SS      +63.2 ps   ``tod_ns[55]`` to ``u_input.tod_q[55]``
register setup   SS      +56.2 ps   timebase ``next_boundary[13]`` (flow's report)
core chain ends  SS      +99.6 ps   ``u_burst.first_time[6]`` to ``scan_out[0]``, 600 ps budget
hold             FF      +7.5 ps    ``closed_count[1]`` to the next SI in burst channel 4
output hold      FF      +33.6 ps   ``event_time[22]`` of channel 4 to ``scan_out[9]``
export setup     SS      +282.6 ps  FIFO read row ``raddr_in[1]`` (flow's report)
===============  ======  =========  ===========================================================

The window sums, which limited release 1.0, are no longer among the worst five at SS after routing.

Hold cells by the pins that they reach (``make g-timing``, ``scripts/hold_cells.py``):

=================  =============  ===========
pins               route rf 12    route g1
=================  =============  ===========
scan inputs (SI)   45             45
flop data (D)      908            683
macro inputs       234            144
logic gates        168            72
all                1,355          944
=================  =============  ===========

Global routing's repair mended setup only, and the routed repair found 144 endpoints below its margin (worst
-33.7 ps) and added 938 hold buffers in one round, after which setup stood at +56.2 ps and hold at +7.5 ps.
Detailed routing after the repair ended with no violation.

Core register skew from ``make g-checks`` (clock tree check): 27 ps at SS, 23 at TT and 23 at FF, against 26, 18
and 15 ps on route rf 12. Insertion at SS is 360 to 387 ps (335 to 361 on route rf 12), and the macro clock
pins sit at 275 to 317 ps. Sign-off gives a skew of 25 ps.

Global routing overflow: 5 tracks at the end of the first full pass (12 on route rf 12) and 3 after the last
incremental pass (2), every one with free tracks. The router's detailed passes end with no violation.

Vt mix of the routed netlist (``make g-cell-audit-doc``, ``doc/cell_audit_rf1200.rst``): 42,550 instances, RVT
84.2%, LVT 9.3%, SLVT 6.5% against the 28% cap, none off the approved list. The swaps came from the repairs of
the floorplan, the tree and global routing, which size within footprints.

Power by consumer at SS on the workload run (``scripts/power_breakdown.py``):

===============================  ========  ===========
mW                               rmm_rf    rmm_rf_1200
===============================  ========  ===========
Update banks (8 macros)          27.74     27.77
Ring macro                       5.03      5.03
FIFO register files (2 macros)   9.05      9.06
Other clock buffers and gates    2.17      2.58
Rest of the logic                3.23      3.71
Standard-cell leakage            0.13      0.32
Total                            47.36     48.50
===============================  ========  ===========

The macros draw what release 1.2's do, since their accesses follow the workload, not the core clock (V4). The
tree and the logic take 0.89 mW more, and leakage 0.19 mW more, from LVT and SLVT.

IR drop (sign-off ir): VDD 1.82% (11.5 mV, at bank 6), VSS 2.62% (16.5 mV, at the FIFO register file
``u_low``, 137.1, 19.2 um), against 1.81% and 2.61% on route rf 12. VSS passes the 3% limit with 0.38 points to
spare.

Directed bench
--------------

``make g-bench`` at 0.833 ns, seed 1:

==========  ==================================================  ==========================
test        figure                                              bound
==========  ==================================================  ==========================
holdoff     2,500.666 ns (3,002 edges) after each kind of step  2,500 to 2,500.833 ns
d2          peak 98 beats, no drop, flush 1,701.9 ns            117 of 125 beats
d2_reads    peak 111 beats, responses at 24 beats, no drop      117 of 125 beats
envelope_a  B = 706, flush 2,453.9 ns                           2,500 ns (derived 2,499.2)
envelope_b  D = 1,489, B = 3, flush 1,485.9 ns                  2,500 ns (derived 2,333.5)
==========  ==================================================  ==========================

On the planted fault ``g_holdoff_2652`` the holdoff is 2,209.1 ns and the bench fails (``make g-bench-fault``).
The FIFO bench at 0.833 ns passes on five seeds, with the least read separation 1.000003 export periods (seed 2).

What was not checked, or is weak
--------------------------------

- The reserve table's rows for the pure D2 case add to 92 beats, and the bench measures 98 to 99. The other 6 to
  7 beats are the synchronizer lag and the sink's first beat, inside the 3 beats of lag and the table's spare
  room, so the table holds, with less margin than 117 of 125 suggests.
- The bench's B is register reads only. Burst events are not raised in the envelope runs.
- The locked bench takes its flush figures from ``$realtime * 1000.0``, which the simulator was seen to round to
  whole nanoseconds in a small test. The effect on the locked bench's figures was not measured.
- Sign-off's mutants check passes with 28 of 30 and 18 of 20 caught. The four survivors are the same as in every
  release (the ring's read pending flag, the sweeper's in-flight tag compare, the formatter's control grant and
  bin index bit 20), and ``tb/README.rst`` gives their reasons.
- DRC ran on 39 of 192 windows.
- The reference model is release 1.0's function (identifier 0x524D4D01, no burst seen flag), so its cases at
  0.833 ns do not cover release 1.1's additions.
