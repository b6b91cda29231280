Speed grade rmm_rf_1200
=======================

The grade is release 1.2's function at a 0.833 ns core clock, in release 1.2's outline, macro places, pins and
bumps. Its RTL is release 1.2's with ``rf1200/rtl.patch`` (the holdoff of 3,002 cycles), frozen at dd8f0f6. The
flow is the derivative's with ``flow/config_rf1200.mk`` read first (``make g-final``, in ``build/rf1200/flow``),
which opens SLVT, repairs hold on the routed wires alone and keeps 40 ps of setup in hand. The whole flow takes
about 7 min on 8 threads.

Route g1 is the layout of commit f742e4b (DEF ``042d3de9...``), the grade's first whole pass. Sign-off run ``g1``
on it gave SIGNOFF PASS rmm_rf_1200, 28 checks passed. Route g2 is the layout of commit 0bcb8b8 (DEF
``70e96156...``), with the grade's own M8 grid, and sign-off run ``g2`` on it gave SIGNOFF PASS rmm_rf_1200, 28
passed. Route g4 is the layout of commit eba79bc (DEF ``dac55211...``), with the repairs set at the causes of
route g2's findings, and sign-off run ``g4`` on it gave SIGNOFF PASS rmm_rf_1200, 29 passed, recorded with
``--record`` in ``runs/signoff.csv``. Route g4 is release 1.3.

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

Closure: route g4
-----------------

Route g4 is the layout of commit eba79bc (DEF ``dac55211...``), with the RTL, outline, grid and bumps of route g2.
Only the repair's settings changed. Sign-off run ``g4`` (``signoff run signoff/rmm_rf_1200.toml --record``, 26 min
1 s on 6 threads) gave SIGNOFF PASS rmm_rf_1200, 29 checks passed, and the project's checks pass on it.

Hold cells
~~~~~~~~~~

The routed repair of route g2 found 140 endpoints below its 3 ps margin and added 1,176 cells. A timing session on
the routed layout at FF, with each hold cell's input taken as the endpoint's arrival, showed that most cells stood
in front of endpoints that met the margin without them:

====================  =========  ==========  ===================  ===========================
endpoints with cells  endpoints  hold cells  miss without cells   slack without cells, median
====================  =========  ==========  ===================  ===========================
time of day, desc.    130        308         128                  -18.1 ps
``event_time``        317        321         4                    +14.5 ps
other flop inputs     280        321         0                    +14.9 ps
macro inputs          122        125         39                   +4.5 ps
scan inputs           17         28          9                    -0.1 ps
====================  =========  ==========  ===================  ===========================

We replayed the repair on route g2's global routes: detailed routing and extraction in a session, then the
repair's own command at the same margins. It found the same 140 endpoints (``RSZ-0046``) and inserted 1,174 cells,
so the view was not at fault. Run with the option that pads only the ends that miss (``-hold_missed_only``,
``tools/router_steps.tcl``), it inserted 142 and ended at +3.7 ps. By default the repair keeps slack in hand at
ends that already meet the margin, which took about 1,030 of the 1,176 cells. The 140 ends that miss are mostly the
time of day and descriptor input registers, whose minimum input delay is 0. 22 of them have an LVT or SLVT cell on
the data path, so the earlier repairs' Vt swaps are not the cause. The grade now pads only the ends that miss
(``RMM_HOLD_MISSED_ONLY``).

=================  ========  ========  ========
pins reached       route g2  route g3  route g4
=================  ========  ========  ========
scan inputs (SI)   44        14        16
flop data (D)      934       128       129
macro inputs       121       9         9
logic gates        87        2         2
all hold cells     1,186     153       156
sign-off hold, FF  +7.9 ps   --        +4.9 ps
=================  ========  ========  ========

Route g3 is route g2 with the hold option alone (DEF ``e9264ce5...``). The 10 cells beyond the repair's are the
placement's. Sign-off hold on route g4 is +4.9 ps at FF (``g_read[5].stage_result[5]`` to the next stage), on the
3 ps margin.

Setup
~~~~~

Route g2 fell from +63.2 ps to +40.0 ps on route g1. We rebuilt route g1 from commit 0bcb8b8 with the releases' M8
grid (``RMM_M8_STRAPS="1.6 1.0 10.8"``), which gave its DEF ``042d3de9...`` exactly, and compared the path of route
g2's worst endpoint, ``window_sum[9]`` to ``window_sum[21]`` of burst channel 3, on both routes:

===============================  ===============  ===============
figure                           route g1         route g2
===============================  ===============  ===============
path cells moved                 --               0.5 um at most
gates of the path, LVT           9 of 14          1 of 14       
data path delay at SS            505 ps           588 ps
slack of the path (flow, SS)     +117.6 ps        +28.4 ps
===============================  ===============  ===============

The channels' placement did not move (the centres of each channel's window sum registers stay within 0.2 um), so no
placement rule would have held the path. What changed is which near-critical paths the repairs swapped to LVT. The
repairs aimed at 0 ps, so a path that stood at +28 ps in the flow's view got no swap, and the order in which the
repair met the paths decided the rest. The grade now keeps 40 ps of setup in hand at the floorplan, the clock
tree, global routes and the routed wires (``RMM_SETUP_MARGIN``, ``SETUP_SLACK_MARGIN``). A trial with 20 ps (route
g3b, not kept) gave +59.7 ps in sign-off.

=========================================  ==============  ==============  ==============
figure                                     route g1        route g2        route g4
=========================================  ==============  ==============  ==============
sign-off setup at SS                       +63.2 ps        +40.0 ps        +83.5 ps
worst setup path at SS                     tod_ns input    window sum,     ``delta[15]``,
                                                           ch. 3           ch. 8
Vt mix, RVT / LVT / SLVT                   84.2 / 9.3 /    84.1 / 9.5 /    82.2 / 11.4 /
                                           6.5%            6.4%            6.4%
instances (cell audit)                     42,550          42,340          41,379
power                                      48.50 mW        48.33 mW        48.29 mW
=========================================  ==============  ==============  ==============

Power fell by 0.04 mW from route g2, with 1,030 fewer hold cells and 1.9 points more LVT.

Global routing overflow
~~~~~~~~~~~~~~~~~~~~~~~

The overflow sits in the same places on every route of the grade: two gcell columns, x 88.35 to 88.92 um (just
east of south bank 7's halo) and x 99.18 to 99.75 um, from y 37 to 53 um, on the horizontal layers M2, M4 and M6,
with a few edges near x 45 and 94 um. Route g1 had all 5 of its edges in the first column, routes g2 and g4 had
both. We global-routed route g2's placed database again in a session with supply shapes taken out:

=====================================================  ==============
supply shapes left out                                 overflow
=====================================================  ==============
none                                                   18 tracks
M8 straps, V7 and V8 arrays                            18 tracks
M7 straps, V6 and V7 arrays                            18 tracks
=====================================================  ==============

The M8 grid therefore takes no capacity from these edges, and the rise from route g1 to route g2 came with the
placement, not the grid. The cause is the east-west demand on M6 in the band between the south banks and the
burst channels. On route g4's routed DEF, 177 M6 wires cross x 88.6 um and x 99.5 um between y 37 and 54 um, of
about 225 free M6 tracks there (79%), against 164 to 171 at x 91 to 97 um, and M4 carries 62 to 68% of its
tracks across the same band. Global routing keeps 25% of each layer for detailed routing, so the two peaks read
as overflow. We did not move that traffic, since every edge has free tracks and detailed routing ends with no
violation on every route:

==============================  ========  ========  ========  ========
overflow, tracks                route g1  route g2  route g3  route g4
==============================  ========  ========  ========  ========
global routing, first pass      5         24        24        24
last incremental pass           3         24        24        12
==============================  ========  ========  ========  ========

Sign-off on route g4
~~~~~~~~~~~~~~~~~~~~

Worst paths by class in run ``g4``:

===============  ======  =========  ===================================================================
class            corner  slack      path
===============  ======  =========  ===================================================================
register setup   SS      +83.5 ps   ``closed_count[0]`` to ``delta[15]`` in burst channel 8
core chain ends  SS      +90.0 ps   read pointer synchronizer to ``scan_out[13]``, 600 ps budget
reset recovery   SS      +690.1 ps  ``core_rst_n`` to the core reset synchronizer
hold             FF      +4.9 ps    ``g_read[5].stage_result[5]`` to ``g_read[6].stage_result[5]``
output hold      FF      +26.6 ps   ``beat_data[92]`` to ``scan_out[11]``
===============  ======  =========  ===================================================================

IR drop: VDD 1.25% (7.84 mV, at ``u_high``), VSS 1.65% (10.4 mV, at ``u_low``). Core register skew 22.5 ps,
clock slew 27.6 ps at most. Coverage 99.16% of lines and 97.52% of branches, mutants 28 of 30 and 18 of 20, the
same four survivors. Power by consumer (``scripts/power_breakdown.py``):

===============================  ========  ========  ========
mW                               rmm_rf    route g2  route g4
===============================  ========  ========  ========
Update banks (8 macros)          27.74     27.77     27.77
Ring macro                       5.03      5.03      5.03
FIFO register files (2 macros)   9.05      9.06      9.06
Other clock buffers and gates    2.17      2.42      2.42
Rest of the logic                3.23      3.72      3.69
Standard-cell leakage            0.13      0.30      0.30
Total                            47.36     48.33     48.29
===============================  ========  ========  ========

DRC draws on route g4
---------------------

Each sign-off run draws 39 of the die's 192 windows. Beside runs ``g4`` and ``g4_release`` we drew seeds 2 to 19
(``signoff run signoff/rmm_rf_1200.toml --only drc --seed N -j 3``, 12 min 21 s to 20 min 16 s each, two at a
time beside the other runs), and every draw passed. ``scripts/drc_windows.py --columns 16 --rows 12`` places 16
of the 20 draws on 144 distinct windows. Seeds 8, 10, 12 and 18 each hold a window at the east edge whose centre
the script finds within a fifth of a window of a grid line, so it refuses them, and their windows are not counted.
The 48 windows never counted, as (column, row) from the south-west corner::

    (3,0) (5,0) (6,0) (7,0) (8,0) (12,0) (14,0) (5,1) (8,1) (12,1) (13,1) (14,1) (5,2) (8,2) (12,2) (13,2)
    (14,2) (15,4) (15,6) (13,7) (14,7) (15,7) (6,8) (8,8) (12,8) (13,8) (14,8) (15,8) (3,9) (5,9) (8,9) (11,9)
    (12,9) (13,9) (14,9) (15,9) (3,10) (5,10) (8,10) (13,10) (14,10) (15,10) (5,11) (6,11) (8,11) (12,11)
    (13,11) (14,11)

45 of them touch a macro. Of the windows over each macro, the draws counted 5 of 8 over ``u_high``, 3 of 8 over
``u_low``, 3 of 20 over the ring, and 2 to 7 of each bank's 4 to 8, so the ring's and the FIFO pair's windows,
where the grade's M8 grid meets the macros' own straps, are the least covered.

Directed bench
--------------

``make g-bench`` at 0.833 ns, seed 1, in the checks of route g4 (``d2_worst`` also with seeds 2 and 3):

================  ==========================================================  ==========================
test              figure                                                      bound
================  ==========================================================  ==========================
holdoff           2,500.666 ns (3,002 edges) after each kind of step          2,500 to 2,500.833 ns
d2                peak 98 beats, no drop, flush 1,701.9 ns                    table 118 of 128 beats
d2_reads          peak 111 beats, responses at 24 beats, no drop              table 118 of 128 beats
d2_worst          peak 110 beats (111 with the beat register) in each of 8    table 118 of 128 beats
                  export phases, level 24 or 25 at the first eviction, no
                  eviction, response or event dropped
envelope_a        B = 706 reads, flush 2,453.9 ns                             2,500 ns (derived 2,499.2)
envelope_b        D = 1,489, B = 3, flush 1,485.9 ns                          2,500 ns (derived 2,333.5)
envelope_events   D = 420, B = 507 events, flush 2,072.1 ns                   2,500 ns (derived 2,451.0)
envelope_mix      B = 199 reads and 507 events, flush 2,436.1 ns              2,500 ns (derived 2,499.2)
================  ==========================================================  ==========================

The peak is the core side's level, the write pointer less the synchronized read pointer, which the admission
levels use. The pure D2 case reads 6 beats above its own rows (98 against 92) because the FIFO starts empty:
the sweeper's records share 20 beats with evictions before it is held, and the sink starts 2 to 3 export edges
late. Neither happens when the FIFO starts at the response level, and ``d2_worst`` measures 110, the level plus
86 (the specification, Speed grade rmm_rf_1200, Reserves). On the planted fault ``g_holdoff_2652`` the holdoff is
2,209.1 ns and the bench fails, and with a table figure of 108 beats ``d2_worst`` fails with "FIFO use within the
worst case of the reserve table" (``make g-bench-fault``). The FIFO bench at 0.833 ns passes on five seeds.

Flush figures of the locked bench
---------------------------------

The locked bench times a flush as ``now_ps()`` at the closing beat's acceptance less ``now_ps()`` at the boundary
sample, with ``now_ps()`` returning ``longint'($realtime * 1000.0 + 0.5)``. The sign-off bench's simulator
evaluates ``$realtime`` in a product as whole nanoseconds, truncated, while ``$realtime`` alone, a sum, a
difference and a comparison are exact. Acceptances fall on export edges 0.371 ns past a whole nanosecond, so each
flush that the bench sees lies between 0.371 ns below and 0.629 ns above the exact one.

``make g-flush-timing`` applies ``rf1200/flush_timing.patch`` to a copy of the locked bench, which then prints
every strict and late flush as the bench has it, from the time held in a real variable and from the clock edges
counted. It runs the eleven sign-off runs that close reports and the long run ``envelope`` on the grade's RTL at
0.833 ns and on release 1.2's at 0.943 ns. The 22 sign-off runs printed the same lines as in sign-off's bench
check, and the two exact times agreed to the picosecond in every report. The target fails when a line cannot be
read, a figure is 1 ns or more from the exact time, or a limit check would go the other way, and
``make g-flush-timing-case`` shows it failing on two bad inputs.

==========================================  ===================  ===================
figure                                      grade RTL, 0.833 ns  rf RTL, 0.943 ns
==========================================  ===================  ===================
flushes measured (strict and late)          67                   67
bench less exact, per report                -0.370 to +0.597 ns  -0.334 to +0.625 ns
largest judged flush, exact                 2,048.727 ns         2,219.301 ns
room to 2,500 ns                            451.0 ns             280.7 ns
least room to a late bound                  22.97 ns             20.40 ns
==========================================  ===================  ===================

No verdict of the bench can flip, since a check can only go wrong within 0.63 ns of its limit. In the four-state
simulator, run by hand on the same 24 runs, the bench's flush equalled the exact one in all 134 reports. At
0.833 ns the long run ``envelope`` fails its own checks (46 responses dropped, three cases short of the joint
limit), because it paces its reads in core cycles, so only its flushes are measured there. The long runs
``tag_alias`` and ``slow_sink``, other seeds and the netlist runs were not measured.

What was not checked, or is weak
--------------------------------

- ``d2_worst`` never builds the table's sweep records in flight or a closing beside the header, 5 of its 118
  beats, which rest on the derivation. Its seeds 2 and 3 gave the same timing as seed 1, with other frame data.
- The bench reads internal signals of the grade's RTL (each channel's event decision, the formatter's take
  signals and beat register), so a patch that renames them breaks its build.
- Sign-off's mutants check passes with 28 of 30 and 18 of 20 caught. The four survivors are the same as in every
  release (the ring's read pending flag, the sweeper's in-flight tag compare, the formatter's control grant and
  bin index bit 20), and ``tb/README.rst`` gives their reasons.
- The global routing overflow of route g4 has no cause found beyond local demand (Closure: route g4).
- The reference model's release 1.1 cases were typed from the specification and the patch's RTL, and were not
  run against a simulation of the patched RTL.
