History of the releases
=======================

The README kept this account, commit by commit, up to the derivative's first sign-off. It moved here when the
README became the hand-off page. The figures are those that the README gave at the time, and the records named
in this folder's ``README.rst`` hold the runs behind them.

Release 1.0
-----------

Release 1.0 is commit 889ae28, which holds route 13 of commit f1a9902. A clean ``make signoff`` of it gave
``SIGNOFF PASS rmm: 30 passed``, and its release run gave ``SIGNOFF PASS rmm: 30 passed`` as well
(``signoff.rst``). ``make final`` still rebuilds its routed DEF with the same SHA-256 (b0bfd6f1...).

The block is closed flat with 13 watch channels. Synthesis gives 49,770 instances
(``synthesis-channels.rst`` chose the count from 12 to 16), and the routed netlist holds 59,895 without fill,
tap and decap cells. The routed design holds 2,872 hold cells, 60 of them on scan inputs and 1,233 on macro
inputs (``make hold-cells``).

- The chains are stitched by clock gate and reordered along the built clock tree. That took the hold cells from
  16,499 in route 5 to 3,087 in route 6 (``scan-chains.rst``).
- Each macro clock gate is fed from the tree together with the registers that feed its macro
  (``clock-tree.rst``).

The README showed two pictures of route 13. ``doc/layout.png`` is the routed design with the supply straps of
M8 and M9 left out. ``doc/layout_placement.png`` is the same layout on M1 to M5 with only the wiring that
reaches a macro. It shows the eight 128x64 register-file banks in facing pairs along the north and south edges
with their pin edges facing a shared channel, the 64x256 slice ring in the north-east corner with its pins to
the west, the placed cells and the pins (descriptors on the west edge, the stream on the east, scan on the
south). ``doc/floorplan.png`` is the flow's picture of the placed design.

Gating the macro clocks changed the layout as follows.

.. list-table::
   :header-rows: 1

   * - figure
     - route 11 (before the gates)
     - route 13 (final)
   * - block power at SS, with the specification's macro offsets
     - 83.8 mW (55.9 mW Liberty alone)
     - 38.5 mW (10.5 mW Liberty alone)
   * - each bank, total
     - 8.72 mW
     - 3.46 to 3.47 mW
   * - ring, total
     - 7.86 mW
     - 5.03 mW
   * - IR drop VDD / VSS at SS
     - not run by sign-off on route 11, since the command refused the earlier lock's offset; 4.09% / 5.47% on
       route 5 with 8.84 mW a bank (sixth run)
     - 1.63% / 2.19%
   * - hold cells on macro inputs
     - 1,615
     - 1,233
   * - hold cells in all
     - 2,497
     - 2,872
   * - setup WNS, sign-off SS func
     - +25.0 ps
     - +16.8 ps
   * - hold WNS, sign-off FF
     - +13.1 ps
     - +11.2 ps
   * - cell area after routing, utilization
     - 14,563 um2, 65%
     - 14,551 um2, 65%
   * - global route overflow (last pass)
     - 6 tracks
     - 0

Route 11's power is from the twelfth run's power table, with the present offsets added by hand. The worst setup
paths are still the scan outputs'. Each chain's last flop, a buffer and the port have to fit in the 113 ps that
the 800 ps budget leaves (``timing.rst``).

What release 1.0 closed:

- The specification, interface, integration notes, cell audit and the design review table (``doc/``), with the
  second reading's cases, the review of the changed architecture, the rows of the long runs and the review of
  the macro clock gates.
- The full-size RTL (``rtl/``) and the self-checking testbench (``tb/``, notes in ``tb/README.rst``) with its
  twelve runs and the long runs, all passing on the RTL of 29be4f3. The long runs are ``tag_alias`` (a 2,565 us
  sink stall across 256 bins), ``envelope`` (the joint traffic limit of review row R1) and ``slow_sink`` (a sink
  ready in 3% of cycles for 256 bins). The Python reference model has its directed cases (``model/``,
  ``tests/cases/``).
- In the sign-off command, the bench, coverage (99.1% of lines, 97.5% of branches), mutants (28 of 30 and 18 of
  20 caught, the four survivors and their reasons in ``tb/README.rst``), gate-level simulation, equivalence and
  crossings.
- Synthesis, floorplan, power grid, 16 scan chains along the clock tree, clock trees with gated macro clocks,
  routing, fill and GDS. The flow's final timing by corner and mode agrees with sign-off within a picosecond
  (``timing.rst``).
- Power and IR drop by the sign-off command at the specification's macro power.
- The hand-off views and their check (``make handoff``). They are the GDS, the LEF abstract, Liberty at SS, TT
  and FF (each corner's written in a session of its own), netlists with and without physical cells, SPEF at each
  corner and the SDC of each mode. The LEF and the Liberty models are also committed in ``views/`` (``make
  views``), and the sign-off command's ``rebuilt`` check holds them to the layout.
- The project's own checks in ``make signoff``: scan shift through every chain, unknown outputs after reset,
  cell audit and SLVT share, clock skew, insertion delay and slew at every corner, the update latency and the
  hand-off check.

Release 1.1
-----------

Release 1.1 is commit af5f400. It is ECO 1 of route 13, which adds a sticky burst flag to each channel
(``CHANNEL_STATUS`` bit 2, ``burst_seen``) and changes ``ID`` to 0x524D4D02 (``doc/interface.rst``, Release
1.1).

``make signoff`` from a clean clone of af5f400 (45 min 20 s) rebuilt route 13 with release 1.0's DEF and ECO 1
with the DEF of the runs in ``eco1.rst``. It gave ``SIGNOFF PASS rmm: 30 passed`` and ``SIGNOFF PASS rmm_eco1:
32 passed``, with every project check passing on both layouts. ``signoff run signoff/rmm_eco1.toml --release``
on that layout gave ``SIGNOFF PASS rmm_eco1: 32 passed`` (``build/signoff_runs/eco1_release2``, 23 min 1 s on
8 cores). Each run had the DRC deck on 51 of the die's 252 windows. CI passed on af5f400 in 6 min 22 s.

What changed from release 1.0:

- RTL and bench. Release 1.0's ``rtl/`` and ``tb/`` stay as they are, and make applies ``eco/rtl.patch`` and
  ``eco/bench.patch`` to copies in ``build/eco1``. The bench patch was written from the interface text, apart
  from the RTL patch, and every ``CHANNEL_STATUS`` read of every run now checks bit 2.
- Layout. ``make eco-layout`` runs ``flow/eco1.tcl`` on route 13's routed database. It adds 158 cells (13 scan
  flops for the flags, their own leaf buffer on the ungated tree, 130 gates of decode and flag logic, 13 tap
  buffers and one hold cell), moves, removes or resizes no cell of route 13, and reroutes 274 nets on M1 to M7.
  The base layers change where cells were added and where 702 fill cells gave way, so this is not a metal-only
  ECO. The details and the trials on the way are in ``eco1.rst``.
- Sign-off. ``signoff/rmm_eco1.toml`` includes release 1.0's limits and adds a frozen table against route 13
  (ports, pins, pin order, outline, placement and clock tree, with the flags and their leaf buffer excepted) and
  goals of its own (at most 300 cells added, twice the estimate, and none moved or removed).
- Views. The LEF and Liberty of release 1.1 are in ``views/release-1.1`` (``make eco-views``), and release 1.0's
  in ``views/`` stay as they were.

.. figure:: ../doc/eco1_layout.png

   The macros, the cells that ECO 1 added and the nets that they touch. The flags and their logic lie beside
   the response queue, the start decisions run from the channels to the east, and the identifier's taps sit on
   the descriptor's address registers along the west edge.

The README's targets for release 1.1 were those of the release run ``eco1_release2``.

.. list-table::
   :header-rows: 1

   * - target (the specification's)
     - limit
     - release 1.1 (``eco1_release2``)
   * - setup at SS, FF and TT with parasitics, 5% OCV, both modes
     - no violation
     - worst +17.5 ps (``scan_out[2]``, SS func), +32.9 ps inside the block
   * - hold at SS, FF and TT
     - no violation
     - worst +11.2 ps (the scan hop ``u_update.p3_from_w1`` to ``evict_stream[1]``, FF)
   * - clock slew at the registers at TT
     - at most 60 ps
     - passes (sign-off clocks check)
   * - port budgets 425, 470, 800 and 1,200 ps
     - as given
     - passes (sign-off sdc check)
   * - static IR drop per rail at SS
     - at most 3%
     - 1.63% VDD, 2.19% VSS (sign-off ir check, 38.50 mW)
   * - descriptors per cycle (bench)
     - at least 1.0
     - 1.0000
   * - flush after a boundary (bench)
     - at most 2,500 ns
     - 1,266 ns (workload)
   * - die area (the specification's goal)
     - at most 23,790.66 um2
     - 23,790.65 um2 (175.176 x 135.81 um), as release 1.0
   * - SLVT share
     - at most 28%
     - 0% (cell audit of the ECO layout)
   * - cells outside the approved list
     - none
     - none (cell audit, 60,053 instances)
   * - DRC and LVS
     - no class beyond a stock block's
     - pass (DRC on 51 of 252 windows a run, 17 draws cover 210, all clean)

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (route 13, ``full13``)
     - release 1.1 (ECO 1, ``eco1_release2``)
   * - cells added to route 13
     - --
     - 158 (13 flags, 1 leaf buffer, 130 logic, 13 taps, 1 hold cell), none moved, removed or resized
   * - hold cells
     - 2,872
     - 2,873
   * - setup WNS, SS func / shift
     - +16.8 / +595.5 ps
     - +17.5 / +594.5 ps
   * - hold WNS, FF func / shift
     - +11.2 / +11.2 ps
     - +11.2 / +11.2 ps
   * - block power at SS
     - 38.46 mW
     - 38.50 mW
   * - IR drop VDD / VSS
     - 1.628% / 2.189%
     - 1.629% / 2.190%
   * - frozen check
     - --
     - ports, pins, pin order, outline, placement and clock tree unchanged, 274 nets rerouted

What release 1.1 closed: the interface and specification sections, review rows E1 to E5, the RTL and bench
patches, the scripted ECO stage, equivalence of the ECO netlist with the patched RTL (the equivalence checker
and sign-off), gate-level simulation, the project's checks and the hand-off views on the ECO layout, and its
whole sign-off and release runs. The patched bench gave coverage of 99.16% of lines and 97.52% of branches and
mutants 28 of 30 and 18 of 20, with the same four survivors as release 1.0, and it catches a planted clear-wins
fault.

After release 1.1
-----------------

The commits after af5f400 change no RTL, layout or view.

- CI's ``make -j2 check`` failed on 982a0c1, when the flow's make ran two targets of one layout stage side by
  side. 9702bc8 runs them in order.
- ed88cff adds a case to the patched bench's ``resets`` run. It reads ``CHANNEL_STATUS`` between the ring clear
  (edge f+64) and ``STATUS.ready`` after a core reset, where channels enabled again from edge f start on their
  empty windows. The patched bench passes with it on the patched RTL (``make eco-function``: bench, coverage
  99.16% and 97.52%, mutants 28 of 30) and on the ECO's synthesized and routed netlists (sign-off's gatesim, 24
  of 24, run ``eco1_gatesim2``). ``resets`` fails 25 checks on release 1.0's RTL, against 19 before.
- 67f7f04 and a57aa6b add ``make hold-study``, with a timing session shared by the flow's timing scripts.
- 8eb43c5 records 16 more DRC draws on each layout. With them, 210 of the 252 windows have been checked on route
  13 and on the ECO layout, all clean (``signoff.rst``).

``make signoff`` from a clean clone of 8eb43c5 (47 min 15 s) rebuilt both DEFs with the releases' SHA-256 and
gave ``SIGNOFF PASS rmm: 30 passed`` and ``SIGNOFF PASS rmm_eco1: 32 passed`` with every project check passing.
The release run on that layout gave ``SIGNOFF PASS rmm_eco1: 32 passed`` again (``eco1_release3``, 20 min
43 s), and CI passed on 8eb43c5 in 6 min 35 s.

3cfdd0f and 5db682b keep the layout scripts outside ``tools/`` to OpenROAD's commands, with the router's own
steps in ``tools/router_steps.tcl``. Route 13 and the ECO layout came out with the releases' DEFs from an empty
build folder (``signoff.rst``).

fbc1511 states the clock range at which release 1.1 keeps its guarantees (the specification's and the
integration notes' Clock range), with review rows S1 to S4. The core clock must be 0.943 ns and the export clock
2.0 ns, because the FIFO reserves, the flush bound and the timebase's holdoff have almost no room left at those
periods.

Derivative rmm_rf
-----------------

``rmm_rf`` is release 1.1's RTL with one more patch, ``rf/rtl.patch``, which make applies to a copy in
``build/rf``. The export FIFO's 64 beats of flops go into two 128x64 register files behind ``rmm_fifo_ram``,
128 beats deep. The FIFO reads ahead on every export edge where no head beat waits, so the flush tail stays as
in release 1.1. The formatter's admission levels stay in used beats, so the extra 64 beats serve only the
eviction surplus. Release 1.1's bench runs on it unchanged. The specification's and the interface's sections
Derivative rmm_rf describe it, and the design review's rows F1 to F5 give its review. Its picture,
``doc/rf_layout.png``, shows the FIFO pair in the south-east between the formatter and the stream pins, beside
the south banks, with one shared pin channel.

Its RTL froze at commit e727f4d. The outline at 56% of the area left by the 11 macros and their halos is a die
of 153.468 x 119.34 um (18,314.9 um2, 23.0% below release 1.1), set in ``flow/config_rf.mk``. The figures
below are sign-off's run ``rf4`` with ``--record`` on route rf 4, the layout of commit 174630c, recorded at
c402edc (``rf.rst``).

.. list-table::
   :header-rows: 1

   * - target (the specification's)
     - limit
     - rmm_rf (``rf4``)
   * - setup at SS, FF and TT, both modes
     - no violation
     - worst +27.4 ps (``scan_out[14]``, SS func), +61.0 ps inside the block
   * - hold at SS, FF and TT
     - no violation
     - worst +12.8 ps (FF)
   * - static IR drop per rail at SS
     - at most 3%
     - 1.81% VDD, 2.60% VSS (47.26 mW, macros on typical views, an estimate)
   * - descriptors per cycle, flush (bench)
     - 1.0, 2,500 ns
     - 1.0000, 1,266 ns (workload), envelope long run 2,219 ns
   * - cells
     - at most 70,000
     - 36,370 at synthesis (plan 35,000)
   * - die area
     - frozen at RTL freeze
     - 18,314.9 um2 (the locked limits did not hold it yet)
   * - SLVT share, cells off the approved list
     - 28%, none
     - 0%, none (cell audit, 43,720 instances)
   * - DRC and LVS
     - no class beyond a stock block's
     - pass (DRC on 39 of the die's 192 windows a run, five draws cover 116)

``signoff run signoff/rmm_rf.toml`` gave ``SIGNOFF PASS rmm_rf: 28 passed``. The clean clone's ``make
rf-signoff``, whose layout had given ``rf4``'s DEF again, gave 29 with the recorded figures. The project's
checks pass on its layout: scan shift through all 16 chains, unknown outputs after reset, the cell audit, the
clock tree, the update latency, the hand-off views, and equivalence of its routed netlist with its RTL.
Coverage is 99.16% of lines and 97.52% of branches with the locked bench alone, and mutants 28 of 30 and 18 of
20, with every mutant in the new FIFO caught. The extra bench of the FIFO (``make rf-fifo-bench``) drives each
reset alone and together, at full, at empty and in the first cycle after each, on five seeds, and it catches
each of its three planted faults (``make rf-fifo-faults``).

f4ed28b makes the derivative's placed netlist by the base flow's rule in the derivative's make, because the
outer make's rule had overridden it there and called itself, and CI ran away in ``rf-check``. ``make signoff``
from a clean clone of f4ed28b (63 min 51 s) rebuilt all three layouts, route 13 and the ECO layout with the
releases' DEFs, and gave ``SIGNOFF PASS rmm: 30 passed`` and ``SIGNOFF PASS rmm_eco1: 32 passed`` with every
project check passing. Its run on ``rmm_rf`` failed for a missing make dependency, which 012161a fixed, and
``make rf-signoff`` in that clone then gave ``SIGNOFF PASS rmm_rf: 29 passed``. CI (``.ci/run`` in a fresh
clone of f4ed28b) passed in 8 min 43 s.

What the derivative closed up to its first sign-off: the RTL patch, the specification and interface sections,
review rows F1 to F5, the extra FIFO bench, synthesis, floorplan and bumps, the layout to GDS, ``SIGNOFF PASS
rmm_rf``, the project's checks and CI.

232f572 adds the derivative's die area goal (at most 18,314.88 um2, its frozen outline) to its locked limits.
No sign-off run has judged ``rmm_rf`` against it since.

Open items at the derivative's first sign-off
---------------------------------------------

Releases 1.0 and 1.1:

- Route 13 has 375 more hold cells than route 11 had before the gates, 1,452 on flop data inputs against 727,
  most of them on the burst channels' ``event_time``. ``make hold-study`` found the cause after release 1.1. In
  7 of the 13 channels the tree feeds the peak and holding gates from different first-level branches, and the
  repair's 10 ps margin padded 361 registers that meet it without their cells (``clock-tree.rst``). The cells
  stay, since route 13 is frozen (``doc/design_review.rst``, G1, minor).
- The core register skew is wider, 49 ps at worst against 31 ps on route 11 (``make clock-tree``), and its cause
  was not found (G1, minor).
- DRC was judged on 51 of the die's 252 windows a run. Seventeen draws on each layout cover 210 windows, all
  clean, and 41 of the 42 windows never drawn touch a macro, where the deck's draw seldom falls.
- Timing, power and IR through the macros rest on their typical-only views, so those figures are estimates.
- The scan outputs remain the block's smallest setup margin (+16.8 ps at SS on release 1.0, +17.5 ps on 1.1).
- In release 1.1 a read whose response is lost to an export reset cannot be told from a dropped one at the
  ports, so the bench accepts either value of the next read there (``tb/README.rst``, Release 1.1).

The derivative:

- Its die area goal was to join the locked limits at the next release (232f572 has since added it), and release
  1.2 (closure, hand-off views in ``views/``, the release run) is still to come.
- The FIFO words cross between the clocks inside the register files, which sign-off's crossings check does not
  see. The read-ahead's rule rests on the extra bench and the twelve runs.
- The pair took about 174 hold cells where 270 were planned, and the global router's last pass left 37 tracks of
  overflow, which detailed routing cleared with no violation.
- The timing, power and IR figures through the register files and the ring rest on their typical-only views.
- DRC is sampled. The run's draw and four more (seeds 2 to 5) cover 116 of the die's 192 windows, all clean, and
  63 of the 76 never drawn touch a macro.

Release 1.2
-----------

- 232f572 copied the lock, whose derivative limits gained the die area goal (at most 18,314.88 um2).
- c931aae added the read separation check to the extra FIFO bench (least 2,000.053 ps over five seeds).
- 0a17357, 8f0fae6, 32ffcd6 (tools only) and 7651c94 changed the derivative's flow alone: scan enable
  leaves grouped by place, channel gates side by side, macro clock gates fed by their own buffer two levels up,
  hold repaired on global routes and routed wires with 3 ps, 13 ps at the macro clock pins, and the FIFO's write
  drivers at the top of the pair's channel. Route rf 12 is the layout of 7651c94 (``runs/rf.rst``).
- 89abdee committed the views of release 1.2, e135b6b the record of run ``rf12``, 72093b2 the documents and
  this history, and 2fb7453 the sequential layout steps of CI. 2fb7453 is release 1.2.

Grade rmm_rf_1200
-----------------

The grade ``rmm_rf_1200`` is release 1.2 at a 0.833 ns core clock, in release 1.2's outline, macro places, pins
and bumps. The specification's section Speed grade rmm_rf_1200 derives its counts and bounds, and the design
review's rows V1 to V4 give its review. Its first layouts are recorded in ``runs/rf1200.rst``.

- 74390fb copies in the grade's locked limits (core period 0.833 ns, release 1.2's macro floors and die goal).
- dd8f0f6 adds the grade's RTL patch (holdoff 3,002 cycles), its constraints (the core period and the core chain
  ends' functional budget as variables, the crossing bounds from the core period) and its flow settings (SLVT
  opened as a default of ``flow/config.mk``). Its RTL froze there: placed at SS it met the period with +30.0 ps.
- c188f33, with every flow change of the grade up to then, rebuilt route 13, the ECO layout and route rf 12 from
  an empty build folder with their DEFs unchanged (``b0bfd6f1...``, ``59a11b29...``, ``2652ecdc...``).
- 51e813a gives the reference model its windows from the core period, and deef884 adds the grade's directed
  bench, its planted holdoff fault and the FIFO bench's period option.
- Route g1 (f742e4b), with hold repaired on the routed wires alone, gave the grade's first whole sign-off,
  ``SIGNOFF PASS rmm_rf_1200: 28 passed`` (run ``g1``), with VSS at 2.62%.
- 0bcb8b8 widens the grade's M8 straps, which route g2 carries. From empty build folders, 0bcb8b8 again gave the
  three releases' DEFs unchanged, and the grade's DEF of run ``g2`` (``70e96156...``) exactly, so the grade's flow
  repeats. CI passed on 6ce000a in 17 min 3 s, beside other runs.

Release 1.3 closes the grade's findings at their causes (``runs/rf1200.rst``, Closure: route g4):

- df459f4 gives the reference model release 1.1's function as an option, with cases at both periods.
- 4962772 restates the reserve tables against the depth as the core side counts it (review row V5) and adds the
  bench's ``d2_worst`` and the envelope runs with burst events. 83b4382 measures the locked bench's flush rounding
  (``make g-flush-timing``), and a3a4a80 builds the grade's hand-off views with its SLVT libraries and 833 ps
  constraints.
- 48b3dd4 and eba79bc pad only the hold ends that miss and keep 40 ps of setup in hand. Route g4 (eba79bc) has
  156 hold cells where route g2 had 1,186, and sign-off setup +83.5 ps where it had +40.0 ps.
- 734971f commits route g4's views in ``views/release-1.3``, its cell audit and the records of run ``g4``. Its
  release run passed, and ``make signoff`` from a clean clone of it gave SIGNOFF PASS on all four levels with the
  DEFs of route 13, the ECO layout, route rf 12 and route g4 unchanged, so 734971f is release 1.3.

Release 1.4
-----------

Release 1.4 (``rmm_rf_1200_spare``) adds spare cells to route g4 before the chip's first masks, so that a later
change of function needs new masks for M1 to M4 and V1 to V3 alone (``runs/spare.rst``). The design review's rows
P1 to P6 give its review.

- 6553813 (tools only) and abe181a add the spare stage: ``scripts/spare_places.py`` covers route g4's cells with
  37 cluster places under the distance rule, and ``flow/spare_cells.tcl`` puts 481 spare cells and 74 ties on
  free sites in place of fill, with each spare flop on the nearest ungated leaf of ``core_clk``. The
  configuration ``signoff/rmm_rf_1200_spare.toml`` freezes route g4's ports, pins, placement and clock tree, and
  ``scripts/spare_distance.py`` checks the rule on the routed DEF. Sign-off run ``spare1`` on the layout of
  abe181a (DEF ``780b4332...``) gave SIGNOFF PASS with no cell of route g4 moved, removed or resized.
- 921799f records run ``spare1`` with the cell audit, layout picture and notes of release 1.4. Its release run
  (``spare_release``) gave SIGNOFF PASS with nothing pending, so 921799f is release 1.4.
- ``make signoff`` from a clean clone of 4163bbe (records after 921799f) gave SIGNOFF PASS on all five levels with
  the DEFs of route 13, the ECO layout, route rf 12, route g4 and release 1.4 unchanged.

Release 1.5
-----------

Release 1.5 (``rmm_rf_1200_fix``) mends two faults of the RTL that releases 1.0 to 1.4 share, lone records that
left one to a beat while the sink was the limit and a FIFO write pointer that a core reset's rise could split,
and carries the mends on a new route of the grade with release 1.4's pins and new spare clusters
(``runs/fix.rst``).

- 769573b (tools only) and 36cc5d5 add ``fix/``: the RTL patch, the bench patch with the flush and lone-record
  runs, the FIFO reset bench and their make rules, and move the grade's build to ``build/fix`` with the mends.
  The flow places the pins from release 1.4's LEF, repairs hold to 6 ps and gives a far spare flop a clock
  buffer of its own. ``make check`` and ``make signoff`` cover release 1.5 and release 1.0's configuration with
  the mends only. Run ``fix2`` recorded the level's rows, and the release run on 36cc5d5 (``fix_release``) gave
  SIGNOFF PASS with nothing pending, so 36cc5d5 is release 1.5.

Release 1.6
-----------

Release 1.6 (``rmm_rf_1200_reset``) mends a fault of the export FIFO's read side that releases 1.0 to 1.5 share:
the export reset's rise reached the output register's load, which also clocks its data, so a ready sink could take
a beat twice. It carries the mend on a new route of the grade with release 1.4's pins and new spare clusters
(``runs/reset.rst``).

- ba328f5 adds ``reset/``: the RTL patch, applied after release 1.5's, and moves the grade's build to
  ``build/reset``. Its first form passed sign-off on its layout (run ``reset2``, after 38a3548 dropped the rows of
  ``tb/pending`` that no longer failed), but failed the locked FIFO bench.
- 04a5784 and 98bc9f4 add the export reset bench and its make rules, and share the two reset benches' common code.
- e2b2227 holds the mend's final form, which takes the rise late and the release directly, and its new route. Run
  ``reset3`` recorded the level's rows at f875eea, which adds the run record and documents. The release run on
  f875eea (``reset_release``) gave SIGNOFF PASS with nothing pending, so f875eea is release 1.6.

Make targets
------------

``make check`` runs the model's cases and builds the documents. On release 1.0's configuration with the mends of
releases 1.5 and 1.6 (``fix/fix.mk``) it runs the sign-off command's bench, coverage and mutant checks
(``make fix-base-function``), and it runs the FIFO reset bench and the export reset bench on both configurations
with and without the mends (``fix/fifo_reset.mk``, ``reset/export_reset.mk``) and the flush runs on both
(``fix/flush.mk``). On the grade with the mends
it runs the same sign-off checks (``make g-function``), its flow through placement with the floorplan and scan
check, equivalence of the placed netlist and the early sign-off checks (``make g-check``, with the directed
bench's short form), and the FIFO bench at 0.833 ns.

``make signoff`` builds release 1.6 from a clean checkout to GDS and its hand-off views, runs the command on
``signoff/rmm_rf_1200_reset.toml``, and then the project's checks of the layout (scan shift, unknown outputs after
reset, cell audit, clock tree, update latency, hand-off check, equivalence, the flow's timing by corner and mode,
the spare flops' clock and the spare distance check with its faults) and of the grade's RTL (directed bench, its
faults, FIFO bench and flush timing). Last it runs the function, flush, FIFO reset and export reset checks of
release 1.0's configuration with the mends, and the flush and reset benches without them.

The targets of releases 1.0 to 1.4 below stay in the makefiles, but ``make check`` and ``make signoff`` no longer
call them, and from release 1.6 on the grade's targets build the mended RTL in ``build/reset`` (release 1.5 built
it in ``build/fix``, and ``make signoff`` at c60a124 builds and signs off release 1.5). At commit 3517825
``make signoff`` builds and signs off those five levels, and ``make eco-signoff`` runs ``eco-src``,
``eco-synth``, ``eco-layout`` and ``eco-handoff``, the command on ``signoff/rmm_eco1.toml``, and then
``eco-checks``, ``eco-handoff-check``, ``eco-equivalence`` and ``eco-timing``.

.. list-table::
   :header-rows: 1

   * - target
     - what it does
   * - ``make synth``, ``make place``, ``make cts``, ``make route``, ``make final``
     - single stages of the flow
   * - ``make handoff``
     - writes the hand-off views to ``build/handoff``
   * - ``make views``
     - copies the LEF and Liberty views into ``views/``
   * - ``make hold-cells``
     - counts the hold cells by the pins that they reach
   * - ``make hold-study``
     - tables the hold paths into the burst channels' ``event_time`` registers at FF
   * - ``make long-runs``
     - the testbench's long runs
   * - ``make cell-audit-doc``
     - writes ``doc/cell_audit.rst``
   * - ``make eco-src``, ``make eco-synth``
     - the patched copies of release 1.1 and their synthesis
   * - ``make eco-layout``
     - the ECO layout
   * - ``make eco-handoff``, ``make eco-handoff-check``
     - the ECO layout's hand-off views and their check
   * - ``make eco-checks``
     - the project's checks on the ECO layout
   * - ``make eco-equivalence``
     - equivalence of the ECO layout with the patched RTL
   * - ``make eco-timing``
     - the flow's timing of each corner and mode on the ECO layout
   * - ``make eco-views``
     - copies the LEF and Liberty of release 1.1 into ``views/release-1.1``
   * - ``make eco-clock``
     - times the flags' clock against the leaves beside it
   * - ``make doc/eco1_layout.png``
     - draws the ECO's picture
   * - ``make rf-final``
     - the derivative's layout
   * - ``make rf-checks``
     - the project's checks on the derivative
   * - ``make rf-handoff``, ``make rf-handoff-check``
     - the derivative's hand-off views and their check
   * - ``make rf-equivalence``
     - equivalence of the derivative's netlist with its RTL
   * - ``make rf-long-runs``
     - release 1.1's long runs on the derivative
   * - ``make rf-bumps``
     - writes the derivative's bumps from the floorplan
   * - ``make rf-fifo-bench-release``
     - the extra FIFO bench on release 1.1's 64-beat FIFO
   * - ``make g-final``
     - the grade's layout
   * - ``make g-checks``, ``make g-timing``, ``make g-equivalence``
     - the project's checks, the flow's timing by corner and mode, and equivalence on the grade
   * - ``make g-bench``, ``make g-bench-short``, ``make g-bench-fault``
     - the grade's directed bench, its short form and its planted holdoff fault
   * - ``make g-fifo-bench``, ``make g-fifo-bench-default``
     - the FIFO bench with its period option, at 0.833 ns on the grade and at 0.943 ns on the derivative
   * - ``make s-layout``, ``make s-checks``, ``make s-timing``, ``make s-equivalence``
     - release 1.6's spare layout, the project's checks, the flow's timing by corner and mode, and equivalence on it
   * - ``make s-handoff``, ``make s-handoff-check``, ``make s-views``, ``make s-cell-audit-doc``
     - release 1.6's hand-off views, their check, its committed LEF and Liberty and its cell audit
   * - ``make s-clock``, ``make spare-distance``, ``make spare-distance-case``
     - the clock arrival at the spare flops' leaves with and without them, the spare distance check and its faults
   * - ``make fix-flush``, ``make fix-flush-case``, ``make fix-lone-case``
     - the flush and lone-record runs with the mends, the flush runs without them, the lone-record run on a fault
   * - ``make fifo-reset``, ``make fifo-reset-case``, ``make fix-base-function``
     - the FIFO reset bench with and without the mends, and release 1.0's configuration with the mends
   * - ``make export-reset``, ``make export-reset-case``
     - the export reset bench with and without release 1.6's mend

``make rf-signoff`` runs the command on ``signoff/rmm_rf.toml`` and, besides the targets above, the timing of
each corner and mode and the bump check. ``make s-signoff`` runs it on ``signoff/rmm_rf_1200_reset.toml`` with the
checks of release 1.6 above.
