# Teterev-RMM

Teterev-RMM is the interval rate and microburst meter of one 400G port of the analyzer ASIC, which carries eight of
them. It counts bytes and frames of 1,024 streams in fixed time bins from a 64-bit descriptor bus, watches 13 groups
of streams for microbursts, and sends rate records, burst events and register responses on a 128-bit AXI4-Stream.
The block is closed flat as the level `rmm` on ASAP7 with the yield-approved cell list, at 1.06 GHz for the core
clock and 500 MHz for the export clock.

![routed layout](doc/layout.png)

The picture shows the routed design (supply straps of M8 and M9 left out): eight 128x64 register-file banks in
facing pairs along the north and south edges, the 64x256 slice ring in the north-east corner, descriptors entering
from the west and the stream leaving on the east. The placed picture is [doc/floorplan.png](doc/floorplan.png).

## Status

The design is not signed off. The whole sign-off run of the routed layout gives SIGNOFF OPEN: 28 checks pass, and
static IR drop misses the specification's 3% on both rails and stands in [signoff/pending](signoff/pending). The RTL
is frozen at commit bd71d1e with the outline below. Figures come from the sixth whole sign-off run (layout of route
5, recorded in commit 5a04140 and [runs/signoff.rst](runs/signoff.rst)) unless the row says otherwise. `make signoff` from a clean checkout of commit 59af63e rebuilt the layout and gave the
same verdict, with every project check passing.

| target (the specification's) | limit | measured |
|---|---|---|
| setup at SS, FF and TT with parasitics, 5% OCV, both modes | no violation | worst +11.7 ps |
| hold at SS, FF and TT | no violation | worst +9.2 ps |
| clock slew at the registers at TT | at most 60 ps | passes (sign-off clocks check) |
| port budgets 425, 470, 800 and 1,200 ps | as given | passes (sign-off sdc check) |
| static IR drop per rail at SS | at most 3% | **4.09% VDD, 5.47% VSS (open)** |
| descriptors per cycle (bench) | at least 1.0 | 1.0000 |
| flush after a boundary (bench) | at most 2,500 ns | 1,266 ns |
| starting utilization (D10 rule) | 56% | 56.00% at the frozen outline |
| outline width to height | 1.3:1 | core 170.856 x 131.49 um, die 175.176 x 135.81 um (23,790.65 um2) |
| SLVT share | at most 28% | 0% (cell audit of the routed DEF) |
| cells outside the approved list | none | none (cell audit of the routed DEF, scan and repair cells included) |
| same-stream update in one cycle | one cycle | exact accumulation at one frame a cycle (update-latency check, bench) |
| descriptor capture to bank write | at most 7 cycles | 5 cycles (update-latency check) |
| DRC and LVS | no class beyond a stock block's | pass |

The IR miss has one main cause: the sign-off power adds the specification's 3 mW per bank and 5 mW for the ring
on top of the macros' own Liberty power, so the macros count 78.7 of the block's 85.0 mW instead of 29 mW. The
locked macro figures therefore do not state the requirement's macro power, and the item stays open with that
reason. With the same grid, the analysis with halved resistance of M5 to M9 reached 3.00%, so the grid alone
would need about twice its conductance.

Instances: 49,524 at synthesis with 13 watch channels, nearest the planned 50,000 within the allowed 12 to 16
channels ([runs/synthesis-channels.rst](runs/synthesis-channels.rst)). The routed design holds 73,790 cells, about
16,600 of them hold buffers, mostly on scan-chain inputs stitched across clock-gated branches.

Closed:

- specification, interface, integration notes and the design review table ([doc/](doc/)), with the second
  reading's cases and the review of the changed architecture;
- full-size RTL ([rtl/](rtl/)), frozen; the self-checking testbench ([tb/](tb/), notes in
  [tb/README.rst](tb/README.rst)) and the Python reference model with its directed cases ([model/](model/),
  [tests/cases/](tests/cases/));
- bench, coverage (99.1% of lines, 97.5% of branches), mutants (28 of 30 and 18 of 20 caught; the four survivors
  and their reasons are in tb/README.rst), gate-level simulation, equivalence and crossings in the sign-off command;
- synthesis, floorplan, power grid, 16 scan chains, clock trees, routing, fill and GDS;
- the project's own checks in `make signoff`: scan shift through every chain, unknown outputs after reset, cell
  audit and SLVT share, clock skew, insertion delay and slew at every corner, and the update latency.

Open:

- IR drop (above);
- the hold buffers on the scan chains, which stitching within each gated branch would mostly remove;
- DRC was judged on 51 of the die's 252 windows, and timing through the macros rests on their typical-only views,
  so those figures are estimates.

## Building and testing

The test command is

    make check

It runs the model's cases, builds the documents, runs the sign-off command's bench, coverage and mutant checks,
synthesizes and places the design, checks the floorplan and scan targets, proves the placed netlist equal to the
RTL, runs the early sign-off checks on the placed design, and runs the latency, reset, cell audit and scan shift
checks on it. `.ci/run` installs what it needs and calls it.

`make signoff` builds every view from a clean checkout to GDS (`make final`), runs the whole sign-off command and
then the project's own checks. `make synth`, `make place`, `make cts`, `make route` and `make final` run single
stages. The runs and their records are in [runs/](runs/).

## Tools

The project needs the installed `signoff` command, which is the sign-off of record, and the EDA tools of the machine
image. [tools/README.rst](tools/README.rst) lists each tool, its version and the step that it runs. Everything that
names a particular tool lives in `tools/`.
