# Teterev-RMM

Teterev-RMM is the interval rate and microburst meter of one 400G port of the analyzer ASIC, which carries eight of
them. It counts bytes and frames of 1,024 streams in fixed time bins from a 64-bit descriptor bus, watches 13 groups
of streams for microbursts, and sends rate records, burst events and register responses on a 128-bit AXI4-Stream.
The block is closed flat as the level `rmm` on ASAP7 with the yield-approved cell list, at 1.06 GHz for the core
clock and 500 MHz for the export clock. The derivative `rmm_rf` keeps release 1.1's function with the export FIFO moved into two
register files, on a die 23% smaller, and is signed off at its frozen outline ([Derivative rmm_rf](#derivative-rmm_rf)).

| routed | placed cells and macros |
|---|---|
| ![routed layout](doc/layout.png) | ![placement under the routing](doc/layout_placement.png) |

The left picture shows the routed design (supply straps of M8 and M9 left out). The right one shows the same layout
on M1 to M5 with only the wiring that reaches a macro: eight 128x64 register-file banks in facing pairs along the
north and south edges with their pin edges facing a shared channel, the 64x256 slice ring in the north-east corner
with its pins to the west, the placed cells, and the pins, descriptors on the west edge, the stream on the east and
scan on the south. The placed picture of the flow is [doc/floorplan.png](doc/floorplan.png).

## Status

Release 1.1 is commit af5f400: ECO 1 of route 13, the routed layout of release 1.0, which adds a sticky burst flag
to each channel (`CHANNEL_STATUS` bit 2, `burst_seen`) and changes `ID` to 0x524D4D02 ([doc/interface.rst](doc/interface.rst),
Release 1.1). `make signoff` from a clean clone of it (45 min 20 s) rebuilt route 13 with release 1.0's DEF and ECO 1
with the DEF of the runs in [runs/eco1.rst](runs/eco1.rst), and gave `SIGNOFF PASS rmm: 30 passed` and `SIGNOFF PASS
rmm_eco1: 32 passed`, with every project check passing on both layouts. `signoff run signoff/rmm_eco1.toml --release`
on that layout gave `SIGNOFF PASS rmm_eco1: 32 passed` (`build/signoff_runs/eco1_release2`, 23 min 1 s on 8 cores).
Each run had the DRC deck on 51 of the die's 252 windows. After the release, 16 more draws on each layout were clean
too, so that 210 of the 252 windows have been checked on route 13 and on the ECO layout, all clean
([runs/signoff.rst](runs/signoff.rst)). CI passed on af5f400 in 6 min 22 s. The targets below are the release
run's figures.

The commits after af5f400 change no RTL, layout or view. CI's `make -j2 check` failed on 982a0c1, when the flow's
make ran two targets of one layout stage side by side, and 9702bc8 runs them in order. ed88cff adds a case to the
patched bench, 67f7f04 and a57aa6b add `make hold-study` with a timing session shared by the flow's timing
scripts, and 8eb43c5 records 16 more DRC draws on each layout. `make signoff`
from a clean clone of 8eb43c5 (47 min 15 s) rebuilt both DEFs with the release's SHA-256 and gave `SIGNOFF PASS
rmm: 30 passed` and `SIGNOFF PASS rmm_eco1: 32 passed` with every project check passing, the release run on that
layout gave `SIGNOFF PASS rmm_eco1: 32 passed` again (`eco1_release3`, 20 min 43 s), and CI passed on 8eb43c5 in
6 min 35 s. Since then, 3cfdd0f and 5db682b keep the layout scripts outside `tools/` to OpenROAD's commands, with
the router's own steps in `tools/router_steps.tcl`, and route 13 and the ECO layout came out with the releases'
DEFs from an empty build folder ([runs/signoff.rst](runs/signoff.rst)). `make signoff` from a clean clone of
f4ed28b (63 min 51 s) rebuilt all three layouts, route 13 and the ECO layout with the releases' DEFs, and gave
`SIGNOFF PASS rmm: 30 passed` and `SIGNOFF PASS rmm_eco1: 32 passed` with every project check passing; its run on
`rmm_rf` failed for a missing make dependency, fixed in 012161a, after which `make rf-signoff` in that clone gave
`SIGNOFF PASS rmm_rf: 29 passed`. fbc1511 states the clock range at which
release 1.1 keeps its guarantees (the specification's and the integration notes' Clock range): the core clock
must be 0.943 ns and the export clock 2.0 ns, because the FIFO reserves, the flush bound and the timebase's
holdoff have almost no room left at those periods.

What changed from release 1.0:

- RTL and bench: release 1.0's `rtl/` and `tb/` stay as they are, and make applies [eco/rtl.patch](eco/rtl.patch)
  and [eco/bench.patch](eco/bench.patch) to copies in `build/eco1`. The bench patch was written from the interface
  text, apart from the RTL patch, and every `CHANNEL_STATUS` read of every run now checks bit 2. After the
  release, the patched bench's `resets` run gained a case that reads `CHANNEL_STATUS` between the ring clear (edge
  f+64) and `STATUS.ready` after a core reset, where channels enabled again from edge f start on their empty
  windows. The patched bench passes with it on the patched RTL (`make eco-function`: bench, coverage 99.16% and
  97.52%, mutants 28 of 30) and on the ECO's synthesized and routed netlists (sign-off's gatesim, 24 of 24, run
  `eco1_gatesim2`), and `resets` fails 25 checks on release 1.0's RTL, against 19 before.
- Layout: `make eco-layout` runs [flow/eco1.tcl](flow/eco1.tcl) on route 13's routed database. It adds 158 cells (13
  scan flops for the flags, their own leaf buffer on the ungated tree, 130 gates of decode and flag logic, 13 tap
  buffers and one hold cell), moves, removes or resizes no cell of route 13, and reroutes 274 nets on M1 to M7.
  The base layers change where cells were added and where 702 fill cells gave way, so this is not a metal-only
  ECO. Details, and the trials on the way, are in [runs/eco1.rst](runs/eco1.rst).
- Sign-off: [signoff/rmm_eco1.toml](signoff/rmm_eco1.toml) includes release 1.0's limits and adds a frozen table
  against route 13 (ports, pins, pin order, outline, placement and clock tree, with the flags and their leaf
  buffer excepted) and goals of its own (cells added at most 300, twice the estimate; none moved or removed).
- Views: the LEF and Liberty of release 1.1 are in [views/release-1.1](views/release-1.1) (`make eco-views`);
  release 1.0's in [views/](views/) stay as they were.

![ECO 1 on route 13](doc/eco1_layout.png)

The picture shows the macros, the cells that ECO 1 added and the nets that they touch: the flags and their logic
beside the response queue, the start decisions from the channels to the east, and the identifier's taps on the
descriptor's address registers along the west edge.

| target (the specification's) | limit | release 1.1 (`eco1_release2`) |
|---|---|---|
| setup at SS, FF and TT with parasitics, 5% OCV, both modes | no violation | worst +17.5 ps (`scan_out[2]`, SS func); inside the block +32.9 ps |
| hold at SS, FF and TT | no violation | worst +11.2 ps (the scan hop `u_update.p3_from_w1` to `evict_stream[1]`, FF) |
| clock slew at the registers at TT | at most 60 ps | passes (sign-off clocks check) |
| port budgets 425, 470, 800 and 1,200 ps | as given | passes (sign-off sdc check) |
| static IR drop per rail at SS | at most 3% | 1.63% VDD, 2.19% VSS (sign-off ir check, 38.50 mW) |
| descriptors per cycle (bench) | at least 1.0 | 1.0000 |
| flush after a boundary (bench) | at most 2,500 ns | 1,266 ns (workload) |
| die area (the specification's goal) | at most 23,790.66 um2 | 23,790.65 um2 (175.176 x 135.81 um), as release 1.0 |
| SLVT share | at most 28% | 0% (cell audit of the ECO layout) |
| cells outside the approved list | none | none (cell audit, 60,053 instances) |
| DRC and LVS | no class beyond a stock block's | pass (DRC on 51 of 252 windows a run; 17 draws cover 210, all clean) |

| figure | release 1.0 (route 13, `full13`) | release 1.1 (ECO 1, `eco1_release2`) |
|---|---|---|
| cells added to route 13 | -- | 158 (13 flags, 1 leaf buffer, 130 logic, 13 taps, 1 hold cell); 0 moved, removed or resized |
| hold cells | 2,872 | 2,873 |
| setup WNS, SS func / shift | +16.8 / +595.5 ps | +17.5 / +594.5 ps |
| hold WNS, FF func / shift | +11.2 / +11.2 ps | +11.2 / +11.2 ps |
| block power at SS | 38.46 mW | 38.50 mW |
| IR drop VDD / VSS | 1.628% / 2.189% | 1.629% / 2.190% |
| frozen check | -- | ports, pins, pin order, outline, placement, clock tree: 0 changes; 274 nets rerouted |

Release 1.0 is commit 889ae28 (route 13 of commit f1a9902): a clean `make signoff` of it gave `SIGNOFF PASS rmm: 30
passed`, and its release run `SIGNOFF PASS rmm: 30 passed`. Its figures and records stay in [runs/](runs/)
([runs/signoff.rst](runs/signoff.rst), [runs/README.rst](runs/README.rst)), and `make final` still rebuilds its
routed DEF with the same SHA-256 (b0bfd6f1...).

Release 1.0's layout, which release 1.1 keeps. Instances: 49,770 at synthesis with 13 watch channels ([runs/synthesis-channels.rst](runs/synthesis-channels.rst)
chose the count from 12 to 16), and 59,895 in the routed netlist without fill, tap and decap cells. The routed
design holds 2,872 hold cells, 60 of them on scan inputs and 1,233 on macro inputs (`make hold-cells`): the chains
are stitched by clock gate and reordered along the built clock tree, which took the hold cells of route 5 from
16,499 to 3,087 in route 6 ([runs/scan-chains.rst](runs/scan-chains.rst)), and each macro clock gate is fed from
the tree with the registers that feed its macro ([runs/clock-tree.rst](runs/clock-tree.rst)).

| figure | route 11 (before the gates) | route 13 (final) |
|---|---|---|
| block power at SS, with the specification's macro offsets | 83.8 mW (55.9 mW Liberty alone) | 38.5 mW (10.5 mW Liberty alone) |
| each bank, total | 8.72 mW | 3.46-3.47 mW |
| ring, total | 7.86 mW | 5.03 mW |
| IR drop VDD / VSS at SS | not run by sign-off on route 11 (the command refused the earlier lock's offset); 4.09% / 5.47% on route 5 with 8.84 mW a bank (sixth run) | 1.63% / 2.19% |
| hold cells on macro inputs | 1,615 | 1,233 |
| hold cells in all | 2,497 | 2,872 |
| setup WNS, sign-off SS func | +25.0 ps | +16.8 ps |
| hold WNS, sign-off FF | +13.1 ps | +11.2 ps |
| cell area after routing, utilization | 14,563 um2, 65% | 14,551 um2, 65% |
| global route overflow (last pass) | 6 tracks | 0 |

Route 11's power is from the twelfth run's power table with today's offsets added by hand. The worst setup paths
are still the scan outputs': each chain's last flop, a buffer and the port have to fit in the 113 ps that the
800 ps budget leaves ([runs/timing.rst](runs/timing.rst)).

Closed:

- specification, interface, integration notes, cell audit and the design review table ([doc/](doc/)), with the
  second reading's cases, the review of the changed architecture, the rows of the long runs and the review of the
  macro clock gates;
- full-size RTL ([rtl/](rtl/)); the self-checking testbench ([tb/](tb/), notes in [tb/README.rst](tb/README.rst))
  with its twelve runs and the long runs `tag_alias` (a 2,565 us sink stall across 256 bins), `envelope` (the
  joint traffic limit of review row R1) and `slow_sink` (a sink ready in 3% of cycles for 256 bins), all passing
  on the RTL of 29be4f3; the Python reference model with its directed cases ([model/](model/),
  [tests/cases/](tests/cases/));
- bench, coverage (99.1% of lines, 97.5% of branches), mutants (28 of 30 and 18 of 20 caught; the four survivors
  and their reasons are in tb/README.rst), gate-level simulation, equivalence and crossings in the sign-off command;
- synthesis, floorplan, power grid, 16 scan chains along the clock tree, clock trees with gated macro clocks,
  routing, fill and GDS; the flow's final timing by corner and mode, which agrees with sign-off within a
  picosecond ([runs/timing.rst](runs/timing.rst));
- power and IR drop by the sign-off command at the specification's macro power;
- hand-off views (`make handoff`: GDS, LEF abstract, Liberty at SS, TT and FF, each corner's written in a session of
  its own, netlists with and without physical cells, SPEF at each corner, the SDC of each mode) and their check;
  the LEF and the Liberty models are also committed in [views/](views/) (`make views`), held to the layout by the
  sign-off command's `rebuilt` check;
- the project's own checks in `make signoff`: scan shift through every chain, unknown outputs after reset, cell
  audit and SLVT share, clock skew, insertion delay and slew at every corner, the update latency and the hand-off
  check;
- release 1.1 (ECO 1): the interface and specification sections, review rows E1 to E5, the RTL and bench patches
  (bench, coverage 99.16% of lines and 97.52% of branches, mutants 28 of 30 and 18 of 20, the same four survivors
  as release 1.0, and a planted clear-wins fault that the bench catches), the scripted ECO stage, equivalence of
  the ECO netlist with the patched RTL (the equivalence checker and sign-off), gate-level simulation, the project's checks and the
  hand-off views on the ECO layout, and its whole sign-off and release runs;
- the layout scripts outside `tools/` use OpenROAD's commands alone, and the documents state the clock range of
  release 1.1 with review rows S1 to S4;
- the derivative `rmm_rf` up to its RTL freeze and a first sign-off at its frozen outline: RTL patch,
  specification and interface sections, review rows F1 to F5, extra FIFO bench, synthesis, floorplan and bumps,
  layout to GDS, `SIGNOFF PASS rmm_rf`, the project's checks and CI (`.ci/run` in a fresh clone of f4ed28b
  passed in 8 min 43 s).

Open:

- 375 more hold cells than route 11 had before the gates (1,452 on flop data inputs against 727, most on the burst
  channels' `event_time`). `make hold-study` found the cause after release 1.1: in 7 of the 13 channels the tree
  feeds the peak and holding gates from different first-level branches, and the repair's 10 ps margin padded 361
  registers that meet it without their cells ([runs/clock-tree.rst](runs/clock-tree.rst)). The cells stay, since
  route 13 is frozen ([doc/design_review.rst](doc/design_review.rst), G1, minor);
- a wider core register skew (49 ps at worst against 31 ps on route 11, `make clock-tree`), cause not found (G1,
  minor);
- DRC was judged on 51 of the die's 252 windows a run. Seventeen draws on each layout cover 210 windows, all
  clean, and 41 of the 42 windows never drawn touch a macro, where the deck's draw seldom falls;
- timing, power and IR through the macros rest on their typical-only views, so those figures are estimates;
- the scan outputs remain the block's smallest setup margin (+16.8 ps at SS on release 1.0, +17.5 ps on 1.1);
- release 1.1: a read whose response is lost to an export reset cannot be told from a dropped one at the ports, so
  the bench accepts either value of the next read there (tb/README.rst, Release 1.1).

## Derivative rmm_rf

![derivative rmm_rf](doc/rf_layout.png)

`rmm_rf` is release 1.1's RTL with one more patch, [rf/rtl.patch](rf/rtl.patch), which make applies to a copy in
`build/rf`: the export FIFO's 64 beats of flops go into two 128x64 register files behind `rmm_fifo_ram`, 128
beats deep, read ahead on every export edge where no head beat waits, so that the flush tail stays as in release
1.1. The formatter's admission levels stay in used beats, so the extra 64 beats serve only the eviction surplus.
Release 1.1's bench runs on it unchanged. The specification's and the interface's sections Derivative rmm_rf
describe it, and the design review's rows F1 to F5 give its review. The picture shows the FIFO pair in the
south-east between the formatter and the stream pins, beside the south banks, with one shared pin channel.

Its RTL froze at commit e727f4d, and the outline at 56% of the area left by the 11 macros and their halos is a die
of 153.468 x 119.34 um (18,314.9 um2, 23.0% below release 1.1), set in `flow/config_rf.mk`. The figures below are
sign-off's run `rf4` with `--record` on route rf 4, the layout of commit 174630c, recorded at c402edc
([runs/rf.rst](runs/rf.rst)).

| target (the specification's) | limit | rmm_rf (`rf4`) |
|---|---|---|
| setup at SS, FF and TT, both modes | no violation | worst +27.4 ps (`scan_out[14]`, SS func); inside the block +61.0 ps |
| hold at SS, FF and TT | no violation | worst +12.8 ps (FF) |
| static IR drop per rail at SS | at most 3% | 1.81% VDD, 2.60% VSS (47.26 mW, macros on typical views, an estimate) |
| descriptors per cycle, flush (bench) | 1.0, 2,500 ns | 1.0000, 1,266 ns (workload); envelope long run 2,219 ns |
| cells | at most 70,000 | 36,370 at synthesis (plan 35,000) |
| die area | frozen at RTL freeze | 18,314.9 um2 (the locked limits do not hold it yet) |
| SLVT share, cells off the approved list | 28%, none | 0%, none (cell audit, 43,720 instances) |
| DRC and LVS | no class beyond a stock block's | pass (DRC on 39 of the die's 192 windows a run; five draws cover 116) |

`signoff run signoff/rmm_rf.toml` gave `SIGNOFF PASS rmm_rf: 28 passed` (29 with its recorded figures, in the
clean clone's `make rf-signoff`, whose layout had run `rf4`'s DEF again), and the project's checks pass on its
layout: scan shift through all 16 chains, unknown outputs after reset, the cell audit, the clock tree, the update
latency, the hand-off views, and equivalence of its routed netlist with its RTL. Coverage is 99.16% of lines
and 97.52% of branches with the locked bench alone, mutants 28 of 30 and 18 of 20, every mutant in the new
FIFO caught. The extra bench of the FIFO (`make rf-fifo-bench`) drives each reset alone and together, at full,
at empty and in the first cycle after each, on five seeds, and catches each of its three planted faults
(`make rf-fifo-faults`).

Open for the derivative:

- its die area goal joins the locked limits at the next release, and release 1.2 (closure, hand-off views in
  `views/`, the release run) is still to come;
- the FIFO words cross between the clocks inside the register files, which sign-off's crossings check does not
  see; the read-ahead's rule rests on the extra bench and the twelve runs;
- the pair took about 174 hold cells where 270 were planned, and the global router's last pass left 37 tracks of
  overflow, which detailed routing cleared with no violation;
- the timing, power and IR figures through the register files and the ring rest on their typical-only views;
- DRC is sampled: the run's draw and four more (seeds 2 to 5) cover 116 of the die's 192 windows, all clean, and
  63 of the 76 never drawn touch a macro.

## Building and testing

The test command is

    make check

It runs the model's cases, builds the documents, runs the sign-off command's bench, coverage and mutant checks,
synthesizes and places the design, checks the floorplan and scan targets, proves the placed netlist equal to the
RTL, runs the early sign-off checks on the placed design, and runs the latency, reset, cell audit and scan shift
checks on it. `.ci/run` installs what it needs and calls it.

`make check` also runs the sign-off command's bench, coverage and mutant checks on the RTL and bench of release 1.1
(`make eco-function`), and on the derivative: its function (`make rf-function`), the extra FIFO bench, its flow
through placement with the floorplan and scan check and the bump check, equivalence of its placed netlist and
the early sign-off checks (`make rf-check`).

`make signoff` builds every view from a clean checkout to GDS (`make final`, which ends with the flow's timing of
each corner and mode from the routed DEF), runs the whole sign-off command and then the project's own checks:
scan shift, unknown outputs after reset, cell audit, clock tree, update latency and the hand-off views. It then
builds release 1.1 and runs the same on it (`make eco-signoff`): the patched copies (`make eco-src`), their
synthesis (`make eco-synth`), the ECO layout (`make eco-layout`), its hand-off views (`make eco-handoff`), the
command on `signoff/rmm_eco1.toml`, the project's checks on the ECO layout (`make eco-checks`,
`make eco-handoff-check`), its equivalence with the patched RTL (`make eco-equivalence`) and the flow's timing of
each corner and mode (`make eco-timing`). `make eco-views` copies the LEF and Liberty of release 1.1 into
`views/release-1.1`, `make eco-clock` times the flags' clock against the leaves beside it, and
`make doc/eco1_layout.png` draws the ECO's picture. Last, it signs off the derivative (`make rf-signoff`):
its layout (`make rf-final`), the command on `signoff/rmm_rf.toml`, the project's checks (`make rf-checks`), the
hand-off views (`make rf-handoff`, `make rf-handoff-check`), equivalence (`make rf-equivalence`), the timing of
each corner and mode and the bump check. `make rf-long-runs` runs release 1.1's long runs on the derivative, and
`make rf-bumps` writes its bumps from the floorplan. It builds
the LEF and Liberty views before the command, whose `rebuilt` check compares them with [views/](views/). `make synth`, `make place`, `make cts`, `make route` and `make final` run single
stages, `make handoff` writes the hand-off views to `build/handoff`, `make views` copies the LEF and Liberty views into
`views/`, `make hold-cells` counts the hold cells by the pins
that they reach, `make hold-study` tables the hold paths into the burst channels' `event_time` registers at FF,
`make long-runs` runs the testbench's long runs,
and `make cell-audit-doc` writes [doc/cell_audit.rst](doc/cell_audit.rst). The runs and their records are in
[runs/](runs/).

## Tools

The project needs the installed `signoff` command, which is the sign-off of record, and the EDA tools of the machine
image. [tools/README.rst](tools/README.rst) lists each tool, its version and the step that it runs. Everything that
names a particular tool lives in `tools/`.
