# Teterev-RMM

Teterev-RMM is the interval rate and microburst meter of one 400G port of the analyzer ASIC, which carries eight of
them. It counts bytes and frames of 1,024 streams in fixed time bins from a 64-bit descriptor bus, watches 13 groups
of streams for microbursts, and sends rate records, burst events and register responses on a 128-bit AXI4-Stream.
The block is closed flat as the level `rmm` on ASAP7 with the yield-approved cell list, at 1.06 GHz for the core
clock and 500 MHz for the export clock.

![placed layout](doc/floorplan.png)

The picture shows the placed design: eight 128x64 register-file banks in facing pairs along the north and south
edges, the 64x256 slice ring in the north-east corner, descriptors entering from the west and the stream leaving on
the east.

## Status

The design is not signed off. The RTL, testbench, model, constraints and the flow through placement are in place;
clock trees, routing and the whole sign-off run are the open work.

| target (the specification's) | limit | measured | from |
|---|---|---|---|
| core clock, setup at SS with 5% OCV and scan | 0.943 ns | placed WNS +97 ps, TNS 0 (ideal clocks) | placement, commit 3dc3692 |
| descriptors per cycle (bench) | at least 1.0 | 1.0000 | bench `full_rate`, commit 303c203 |
| flush after a boundary (bench) | at most 2,500 ns | 1,266 ns | bench `workload`, commit 303c203 |
| starting utilization (macros and halos inside the core left out) | 56% | 56.00% | floorplan check, commit 3dc3692 |
| outline width to height | 1.3:1 | 170.856 x 131.49 um core, 1.299 | floorplan, commit 3dc3692 |
| SLVT share | at most 28% | 0% at synthesis (RVT and LVT only) | synthesis, commit 7f68ca7 |
| cells outside the approved list | none | none at synthesis and placement | synthesis and floorplan check |
| same-stream update in one cycle | one cycle | exact counts at one frame a cycle | bench `full_rate`, `same_stream` |
| descriptor capture to bank write | at most 7 cycles | 5 cycles by design | not yet checked by a script |
| setup and hold at SS and FF with parasitics | no violation | not run | |
| static IR drop per rail at SS | at most 3% | not run | |
| DRC and LVS | clean | not run | |

Instances: 49,533 at synthesis with 13 watch channels (commit 7f68ca7), nearest the planned 50,000 within the
allowed 12 to 16 channels ([runs/synthesis-channels.rst](runs/synthesis-channels.rst)).

Closed so far:

- specification, interface, integration notes and the design review table ([doc/](doc/));
- full-size RTL ([rtl/](rtl/)), the self-checking testbench ([tb/](tb/)) and the Python reference model with its
  directed cases ([model/](model/), [tests/cases/](tests/cases/));
- bench, coverage (90% of lines and branches) and mutants pass in the sign-off command;
- synthesis, floorplan, power grid, 16 scan chains and placement, with the floorplan and scan targets checked;
- equivalence of the placed netlist with the RTL, and the early sign-off run on the placed design.

Open:

- clock trees, routing, GDS and the whole sign-off run in both modes;
- the project's own checks of scan shift, four-state outputs, cell audit, clock skew and the pipeline depth;
- RTL freeze and the frozen outline.

## Building and testing

The test command is

    make check

It runs the model's cases, builds the documents, runs the sign-off command's bench, coverage and mutant checks,
synthesizes and places the design, checks the floorplan and scan targets, proves the placed netlist equal to the
RTL, and runs the early sign-off checks on the placed design. `.ci/run` installs what it needs and calls it.

`make synth`, `make floorplan`, `make place` and `make floorplan-check` run single stages. Each stage reruns when the
content of its inputs changes.

## Tools

The project needs the installed `signoff` command, which is the sign-off of record, and the EDA tools of the machine
image. [tools/README.rst](tools/README.rst) lists each tool, its version and the step that it runs. Everything that
names a particular tool lives in `tools/`.
