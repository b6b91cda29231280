Speed grade rmm_rf_1200
=======================

The grade is release 1.2's function at a 0.833 ns core clock, in release 1.2's outline, macro places, pins and
bumps. Its RTL is release 1.2's with ``rf1200/rtl.patch`` (the holdoff of 3,002 cycles), frozen at dd8f0f6. The
flow is the derivative's with ``flow/config_rf1200.mk`` read first (``make g-final``, in ``build/rf1200/flow``),
which opens SLVT and repairs hold on the routed wires alone. The whole flow takes 6 min 45 s on 8 threads.

Route g1 is the layout of commit f742e4b (DEF ``042d3de9...``), the grade's first whole pass. Sign-off run ``g1``
on it gave SIGNOFF PASS rmm_rf_1200, 28 checks passed. Route g2 is the layout of commit 0bcb8b8 (DEF
``70e96156...``), with the grade's own M8 grid, and sign-off run ``g2`` on it gave SIGNOFF PASS rmm_rf_1200, 28
passed, recorded with ``--record`` in ``runs/signoff.csv``.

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
spare, and route g2 takes up the cause.

Route g2: the grade's M8 grid
-----------------------------

Both rails have the same grid, strap for strap and via for via, and the same 36 bump points. The difference lies
in where the bumps stand against the load. The east bump column is VDD, over the FIFO pair and the ring, and the
nearest VSS column is 25 um west of them. On route rf 12 one VSS M9 strap under that column carries 26.0 of the
75.2 mA, against 18.0 mA on its VDD counterpart. With 1 mA drawn from one macro alone, the path from the FIFO
register file ``u_low`` reads 1.54 ohm to VSS and 1.01 ohm to VDD (the ring 1.12 and 0.56 ohm), and a run with
VDD fed from the VSS columns moves the worst point to VDD (2.52% at ``u_low``). With layers made ideal in turn,
8.9 mV of VSS's 16.4 mV lies in M8 and M9, against 4.9 mV of VDD's 11.4 mV, most of it on the east-west run of
M8. About 1 mV more lies in M7 between the M8 and M6 straps, where VSS's via arrays stand 2.3 um from their M6
strap and VDD's 0.9 um. That part is likely in how the solver meshes the vias, and was not checked with another
tool.

The bumps stay, so the grade widens its M8 straps to the layer's maximum of 2.0 um, a pair every 6 um
(``RMM_M8_STRAPS``). Other grids, each on route rf 12's routed layout with the grade's M8 swapped in and
sign-off's ir check at its power:

==============================================  =====  =====
M8 grid                                         VDD    VSS
==============================================  =====  =====
1.6 um every 10.8 um (releases)                 1.81%  2.61%
2.0 um every 10.8 um                            1.61%  2.43%
2.0 um every 8.0 um                             1.34%  1.84%
2.0 um every 6.0 um (grade)                     1.25%  1.65%
==============================================  =====  =====

M9 straps at a closer pitch would gain 0.1 to 0.3 points more, but they need a bump file of the grade's own, and
were not taken. M1 to M7 do not change, so the releases' floorplans stayed byte for byte the same with the
variable unset (release 1.0 ``4fc091b0...``, rmm_rf ``1e90332d...``).

On route g2 sign-off reads VDD 1.25% (7.85 mV, at ``u_high``) and VSS 1.65% (10.4 mV, at ``u_low``), at
48.33 mW.

The grid changed the detailed placer's result a little, and route g2 came out slower than route g1:

=========================================  ==============  ==============
figure                                     route g1        route g2
=========================================  ==============  ==============
sign-off setup at SS                       +63.2 ps        +40.0 ps
worst setup path at SS                     tod_ns input    window sum, ch. 3
sign-off hold at FF                        +7.5 ps         +7.9 ps
hold repair on routed wires                144 ends, 938   140 ends, 1,176
hold cells (SI, D, macro, logic)           45, 683, 144,   44, 934, 121,
                                           72              87
global routing overflow, first / last      5 / 3           24 / 24
core register skew, sign-off               25 ps           23 ps
core register skew, SS / TT / FF           27 / 23 / 23    27 / 21 / 21
Vt mix, RVT / LVT / SLVT                   84.2 / 9.3 /    84.1 / 9.5 /
                                           6.5%            6.4%
instances (cell audit)                     42,550          42,340
power                                      48.50 mW        48.33 mW
IR drop VDD, VSS                           1.82%, 2.62%    1.25%, 1.65%
=========================================  ==============  ==============

Worst paths by class in sign-off run ``g2``:

===============  ======  =========  ==============================================================
class            corner  slack      path
===============  ======  =========  ==============================================================
register setup   SS      +40.0 ps   ``window_sum[9]`` to ``window_sum[21]`` in burst channel 3
register setup   FF      +197.7 ps  ``tod_ns[20]`` to ``u_input.tod_q[20]``
core chain ends  SS      +72.3 ps   read pointer synchronizer to ``scan_out[13]``, 600 ps budget
reset recovery   SS      +699.2 ps  ``core_rst_n`` to the core reset synchronizer
hold             FF      +7.9 ps    ``match`` of burst channel 11 to the SI of ``u_burst.slot[1]``
output hold      FF      +37.5 ps   bank 7's ``write_word_q[54]`` to ``scan_out[7]``
===============  ======  =========  ==============================================================

The cell audit of route g2 is in ``doc/cell_audit_rf1200.rst``, and every project check passes on it (scan
shift, reset X, cell audit, clock tree, update latency), as on route g1. Every overflow edge on route g2 has free tracks, and detailed routing ends with no violation. The window sums
are back at the top of the setup list, as the plan expected: channel 3's ``window_sum[21]`` at +40.0 ps in
sign-off.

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
