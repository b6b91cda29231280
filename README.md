# Teterev-RMM

Teterev-RMM is the interval rate and microburst meter of one 400G port of the analyzer ASIC, which carries eight of
them. It counts bytes and frames of 1,024 streams in fixed time bins from a 64-bit descriptor bus, watches 13 groups
of streams for microbursts, and sends rate records, burst events and register responses on a 128-bit AXI4-Stream.
The block is closed flat as the level `rmm` on ASAP7 with the yield-approved cell list, at 1.06 GHz for the core
clock and 500 MHz for the export clock.

| routed | placed cells and macros |
|---|---|
| ![routed layout](doc/layout.png) | ![placement under the routing](doc/layout_placement.png) |

The left picture shows the routed design (supply straps of M8 and M9 left out). The right one shows the same layout
on M1 to M5 with only the wiring that reaches a macro: eight 128x64 register-file banks in facing pairs along the
north and south edges with their pin edges facing a shared channel, the 64x256 slice ring in the north-east corner
with its pins to the west, the placed cells, and the pins, descriptors on the west edge, the stream on the east and
scan on the south. The placed picture of the flow is [doc/floorplan.png](doc/floorplan.png).

## Status

Release 1.0 is commit 889ae28: `make signoff` from a clean clone of it gave `SIGNOFF PASS rmm: 30 passed` with every
project check passing (27 min 40 s), and `signoff run signoff/rmm.toml --release` on the same layout gave `SIGNOFF
PASS rmm: 30 passed` (34 min 52 s on 5 cores), each with the DRC deck on 51 of the die's 252 windows
([runs/signoff.rst](runs/signoff.rst)). The clean rebuild gave the routed DEF of route 13 again, and LEF and Liberty
models equal to the committed ones in [views/](views/). CI passed on 889ae28 in 4 min 18 s and on 2f33ac7 in 3 min 54 s.
The commits after 889ae28 change only records and document text. The targets below are the release run's figures
(`build/signoff_runs/release3`), which equal those of the thirteenth run on the same layout.

The design is signed off. The whole sign-off run of the final layout (route 13, thirteenth run,
`build/signoff_runs/full13` on commit 339578c, [runs/signoff.rst](runs/signoff.rst), figures in
[runs/signoff.csv](runs/signoff.csv)) gives `SIGNOFF PASS rmm: 29 passed`, with frozen, antenna, levels, faults and
record not applicable. The RTL was frozen at bd71d1e. Three changes came after the freeze: a267202 in the formatter
and 9f28c94 in the sweeper, for faults that the testbench's long runs found, and 29be4f3, which gates every macro
clock pin by its port's enable, for the power that the routed power table showed in the free-running macro clocks.
The outline stays as frozen. The layout is that of commit f1a9902 (route 13: the RTL of 29be4f3, each macro clock
gate fed with the registers around its macro), built by `make final`, and figures that the command does not give
come from the flow's reports of it, as each row says.

| target (the specification's) | limit | measured |
|---|---|---|
| setup at SS, FF and TT with parasitics, 5% OCV, both modes | no violation | worst +16.8 ps (`scan_out[2]`, SS func); inside the block +17.9 ps (flow's report) |
| hold at SS, FF and TT | no violation | worst +11.2 ps (a scan hop, `u_update.p3_from_w1` to `evict_stream[1]`, FF) |
| clock slew at the registers at TT | at most 60 ps | passes (sign-off clocks check) |
| port budgets 425, 470, 800 and 1,200 ps | as given | passes (sign-off sdc check) |
| static IR drop per rail at SS | at most 3% | 1.63% VDD, 2.19% VSS (sign-off ir check, 38.46 mW) |
| macro power for IR analysis | at least 3 mW a bank, 5 mW the ring | 3.46-3.47 mW a bank, 5.03 mW the ring ([runs/ir-drop.rst](runs/ir-drop.rst)) |
| descriptors per cycle (bench) | at least 1.0 | 1.0000 |
| flush after a boundary (bench) | at most 2,500 ns | 1,266 ns (workload); 2,219 ns at the joint traffic limit (long run `envelope`) |
| die area (the specification's goal) | at most 23,790.66 um2 | 23,790.65 um2 (175.176 x 135.81 um) |
| starting utilization (D10 rule) | 56% | 56.00% at freeze; for the RTL of 29be4f3, 56.09% by the outline script and 56.10% by the floorplan check (CI on 889ae28) |
| outline width to height | 1.3:1 | core 170.856 x 131.49 um |
| SLVT share | at most 28% | 0% ([doc/cell_audit.rst](doc/cell_audit.rst), route 13) |
| cells outside the approved list | none | none (cell audit, scan, clock, hold and repair cells included) |
| same-stream update in one cycle | one cycle | exact accumulation at one frame a cycle (update-latency check, bench) |
| descriptor capture to bank write | at most 7 cycles | 5 cycles (update-latency check) |
| DRC and LVS | no class beyond a stock block's | pass (DRC on 51 of 252 windows a run; four draws on route 13 cover about 143, all clean) |

Instances: 49,770 at synthesis with 13 watch channels ([runs/synthesis-channels.rst](runs/synthesis-channels.rst)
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
  check.

Open:

- 375 more hold cells than route 11 had before the gates (1,452 on flop data inputs against 727, most on the burst
  channels' `event_time`, for a cause not found) and a wider core register skew (49 ps at worst against 31 ps,
  `make clock-tree`), both minor rows of the macro clock gates' review ([doc/design_review.rst](doc/design_review.rst), G1);
- DRC was judged on 51 of the die's 252 windows a run (about 143 over four draws on route 13), and timing, power and
  IR through the macros rest on their typical-only views, so those figures are estimates;
- the scan outputs remain the block's smallest setup margin (+16.8 ps at SS).

## Building and testing

The test command is

    make check

It runs the model's cases, builds the documents, runs the sign-off command's bench, coverage and mutant checks,
synthesizes and places the design, checks the floorplan and scan targets, proves the placed netlist equal to the
RTL, runs the early sign-off checks on the placed design, and runs the latency, reset, cell audit and scan shift
checks on it. `.ci/run` installs what it needs and calls it.

`make signoff` builds every view from a clean checkout to GDS (`make final`, which ends with the flow's timing of
each corner and mode from the routed DEF), runs the whole sign-off command and then the project's own checks:
scan shift, unknown outputs after reset, cell audit, clock tree, update latency and the hand-off views. It builds
the LEF and Liberty views before the command, whose `rebuilt` check compares them with [views/](views/). `make synth`, `make place`, `make cts`, `make route` and `make final` run single
stages, `make handoff` writes the hand-off views to `build/handoff`, `make views` copies the LEF and Liberty views into
`views/`, `make hold-cells` counts the hold cells by the pins
that they reach, `make long-runs` runs the testbench's long runs,
and `make cell-audit-doc` writes [doc/cell_audit.rst](doc/cell_audit.rst). The runs and their records are in
[runs/](runs/).

## Tools

The project needs the installed `signoff` command, which is the sign-off of record, and the EDA tools of the machine
image. [tools/README.rst](tools/README.rst) lists each tool, its version and the step that it runs. Everything that
names a particular tool lives in `tools/`.
