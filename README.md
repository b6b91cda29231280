# Teterev-RMM

Teterev-RMM is the interval rate and microburst meter of one 400G port of a network test analyzer, whose ASIC
carries eight copies. It counts the bytes and frames of 1,024 streams in time bins of programmable length from a
64-bit descriptor bus, watches 13 groups of streams for microbursts, and sends rate records, burst events and
register responses on a 128-bit AXI4-Stream. The block is closed flat as the level `rmm` on ASAP7 with the
yield-approved cell list, with the core clock at 1.06 GHz (0.943 ns) and the export clock at 500 MHz. Release 1.3,
the speed grade `rmm_rf_1200` of release 1.2, runs the core clock at 1.2 GHz (0.833 ns) in the same outline, and
release 1.4 adds spare cells to it for later metal-only changes. Release 1.5 mends two faults of the RTL that every
earlier release shares. Release 1.6, the delivered design, mends a third, at the export reset, and is the grade
routed anew with release 1.4's pins and spare cells.

| release | commit | layout |
|---|---|---|
| 1.0 | 889ae28 | route 13 of `rmm` (commit f1a9902) |
| 1.1 | af5f400 | ECO 1 on route 13, which adds a sticky burst flag to each channel (`CHANNEL_STATUS` bit 2) and sets `ID` to 0x524D4D02 |
| 1.2 | 2fb7453 | route rf 12 of the derivative `rmm_rf`: release 1.1 with the export FIFO in two 128x64 register files, 128 beats deep, on a die 23% smaller |
| 1.3 | 734971f | route g4 of the grade `rmm_rf_1200` (commit eba79bc): release 1.2's function at a 0.833 ns core clock, with SLVT, hold repaired on routed wires, 40 ps of setup kept in hand and a wider M8 grid |
| 1.4 | 921799f | `rmm_rf_1200_spare`: route g4 with 37 clusters of spare cells (481 spares and 74 ties) in place of fill, added by a scripted stage that moves, removes and resizes no cell of route g4 ([doc/spare_layout.png](doc/spare_layout.png)) |
| 1.5 | 36cc5d5 | `rmm_rf_1200_fix`: the grade's RTL with the mends of [fix/](fix/), routed anew with every pin where release 1.4 has it, and 35 spare clusters added by the same stage |
| 1.6 | f875eea | `rmm_rf_1200_reset`: release 1.5's RTL with the export reset's mend of [reset/](reset/), routed anew with the same pins, and 34 spare clusters |

Releases 1.0 to 1.4 share two faults that release 1.5 mends (the interface, Release 1.5). At the joint limit of the
traffic envelope, rate records could leave one to a beat while the sink was the limit, so a flush could take up to
2,544 ns at 0.943 ns and a boundary at the first sample that the holdoff allows could cut a sweep short. A core reset
whose pin fell inside a write edge's setup and hold window could split the FIFO's write pointer, so beats from
before the reset or rows never written could leave after it. Releases 1.0 to 1.5 share a third fault that release
1.6 mends (the interface, Release 1.6): an export reset whose pin fell inside the window of an export edge at which
the output register loaded could leave `m_axis_tvalid` high over the beat just transferred, so a ready sink took it
twice.

![release 1.6](doc/reset_layout.png)

The picture shows release 1.6 with its macros and the cells of its spare clusters. The banks face each other in
pairs along the north and south edges, the slice ring is placed in the north-east corner and the FIFO pair beside
the stream pins. Route g4 ([doc/rf1200_layout.png](doc/rf1200_layout.png)) and release 1.2
([doc/rf_layout.png](doc/rf_layout.png)) have the same places, and releases 1.0 and 1.1 place the banks and the ring
the same way in a larger die ([doc/layout.png](doc/layout.png)).

## Targets and results

| target (the specification's) | limit | 1.0 (`full13`, 889ae28) | 1.1 (`eco1_full1`, cdea287) | 1.2 (`rf12`, e135b6b) | 1.3 (`g4`, 734971f) | 1.4 (`spare1`, 921799f) | 1.5 (`fix2`, 36cc5d5) | 1.6 (`reset3`, e2b2227) |
|---|---|---|---|---|---|---|---|---|
| core clock period | 0.943 ns (grade: 0.833 ns) | 0.943 ns | 0.943 ns | 0.943 ns | 0.833 ns | 0.833 ns | 0.833 ns | 0.833 ns |
| setup slack at SS, TT and FF, both modes, 5% OCV | at least 0 | +16.8 ps | +17.5 ps | +24.9 ps | +83.5 ps | +83.5 ps | +67.1 ps | +62.4 ps |
| hold slack at SS, TT and FF | at least 0 | +11.2 ps | +11.2 ps | +10.5 ps | +4.9 ps | +3.4 ps | +6.0 ps | +4.1 ps |
| port budgets (425, 470, 800 and 1,200 ps) | as given | pass | pass | pass | pass (core chain ends 600 ps) | pass (core chain ends 600 ps) | pass (core chain ends 600 ps) | pass (core chain ends 600 ps) |
| block power at SS, workload | no limit | 38.46 mW | 38.50 mW | 47.36 mW | 48.29 mW | 48.35 mW | 48.30 mW | 48.14 mW |
| static IR drop at SS, VDD and VSS | at most 3% | 1.63%, 2.19% | 1.63%, 2.19% | 1.81%, 2.61% | 1.25%, 1.65% | 1.25%, 1.65% | 1.26%, 1.66% | 1.25%, 1.65% |
| die area | 23,790.66 um2 (1.2: 18,314.88 um2) | 23,790.65 um2 | 23,790.65 um2 | 18,314.87 um2 | 18,314.87 um2 | 18,314.87 um2 | 18,314.87 um2 | 18,314.87 um2 |
| cells at synthesis | 100,000 (1.2: 70,000) | 49,770 | 49,781 | 36,370 | 36,507 | 36,507 | 36,723 | 36,587 |
| descriptors per cycle, flush after a boundary (bench) | 1.0, 2,500 ns | 1.0, 1,266 ns | 1.0, 1,266 ns | 1.0, 1,266 ns | 1.0, 1,221 ns | 1.0, 1,221 ns | 1.0, 1,211 ns | 1.0, 1,211 ns |
| SLVT share, cells off the approved list | at most 28%, none | 0%, none | 0%, none | 0%, none | 6.4%, none | 6.3%, none | 5.6%, none | 5.2%, none |
| descriptor capture to bank write | at most 7 cycles | 5 cycles | 5 cycles | 5 cycles | 5 cycles | 5 cycles | 5 cycles | 5 cycles |
| DRC and LVS | no class beyond a stock block's | pass | pass | pass | pass | pass | pass | pass |
| flush at the joint limit with reads alone (flush runs) | 2,500 ns | 2,509.7 to 2,543.9 ns | not measured | not measured | 2,501.4 to 2,518.9 ns | 2,501.4 to 2,518.9 ns | 2,338.4 to 2,357.5 ns | 2,338.4 to 2,357.5 ns |
| FIFO after a core reset in a write edge (FIFO reset bench) | no beat lost, repeated or never written | 1,393 of 2,000 trials fail | 1.0's FIFO RTL | not measured | 1,351 of 2,000 trials fail | 1,351 of 2,000 trials fail | 2,000 of 2,000 pass | 2,000 of 2,000 pass |
| beat at an export reset in a loading edge (export reset bench) | no beat transferred twice | not measured | not measured | not measured | not measured | not measured | 131 of 400 trials fail | 400 of 400 pass |

Each column is the sign-off run that wrote the release's rows of [runs/signoff.csv](runs/signoff.csv), and the
commit that recorded them. The release runs of 1.0 (`release3`, 889ae28) and 1.1 (`eco1_release2`, af5f400) held
these figures within the record check's 2%, and so did 1.2's (`rf_release`, in a clean clone of 2fb7453). Run `rf12`
is on the layout of commit 7651c94. The latency and the cell audit are the project's checks on the same layouts, and the die
area is the outline (175.176 x 135.81 um, 153.468 x 119.34 um). Timing, power and IR through the macros rest on
typical-only views, so those figures are estimates. The guarantees hold only with the core clock at 0.943 ns and
the export clock at 2.0 ns, because the FIFO reserves, the flush bound and the timebase's holdoff have almost no
room left there (the integration notes, Clock range). Release 1.3's column is run `g4` on route g4 (the layout of
commit eba79bc), recorded at 734971f, and its release run (`g4_release`) held the figures within 2%. The grade keeps its guarantees only at 0.833 ns
and 2.0 ns (the integration notes, Speed grade rmm_rf_1200), and its bench ran the twelve runs at 0.833 ns.
Release 1.4's column is run `spare1` on the spare layout of commit abe181a, recorded at 921799f, and its release
run (`spare_release`) held the figures within 2%. The record check compares a level only with its own rows, so [runs/spare.rst](runs/spare.rst) compares it with run `g4` by hand: slack within 2% of the
period and power and IR within 2%. Release 1.5's column is run `fix2` on the spare layout of commit 36cc5d5, which
records it, and its release run (`fix_release`) held the figures within 2%. [runs/fix.rst](runs/fix.rst) compares it with release 1.4. Release 1.6's column is
run `reset3` on the spare layout of commit e2b2227, recorded at f875eea, and its release run (`reset_release`) held
the figures within 2%. [runs/reset.rst](runs/reset.rst) compares it with release 1.5. The flush and FIFO reset rows come from the benches of release 1.5's commit, run on each release's RTL, where
1.3 and 1.4 share the grade's, and release 1.6's from its own. The export reset bench needs release 1.5's mends, so
it ran on release 1.5's RTL and not on earlier releases. On release 1.0's configuration with release 1.5's mends it
fails 109 of 400 trials.

## Status

Closed:

- Release 1.6 (`rmm_rf_1200_reset`), the delivered design. The mend is one patch,
  [reset/rtl.patch](reset/rtl.patch), which make applies after release 1.5's to the grade's RTL and to release
  1.0's ([runs/reset.rst](runs/reset.rst)):
  - The FIFO's read side (`read_valid`, the read pointer and the write pointer's export synchronizer) takes the
    export reset's rise through a two-stage synchronizer of its own and its release directly, so the output
    register's load and the storage's read change only at an export edge and `m_axis_tvalid` alone takes the rise.
  - The export reset bench ([reset/export_reset_tb.sv](reset/export_reset_tb.sv)) lets every state bit that the
    rise reaches take its held or its next value at a loading edge and checks the port. Both configurations pass
    400 trials with the mend and fail 109 and 131 without it (`make export-reset`, `make export-reset-case`). The
    locked FIFO bench passes its five seeds (`make g-fifo-bench`), which two earlier forms of the mend failed.
  - The grade is routed anew with release 1.4's pins, so release 1.6's LEF equals release 1.5's. The spare stage
    adds 34 clusters (442 spares and 68 ties) and 10 clock buffers. Sign-off's frozen check against the route finds
    no cell moved, removed or resized and 520 cells added, and every standard cell lies within the
    specification's distance of a complete cluster.
  - Run `reset3` (`signoff run signoff/rmm_rf_1200_reset.toml --record`) gave `SIGNOFF PASS rmm_rf_1200_reset: 30
    passed`: setup +62.4 ps at SS, hold +4.1 ps at FF, 48.14 mW, IR 1.25% and 1.65%. Release 1.6 is commit
    f875eea: `signoff run signoff/rmm_rf_1200_reset.toml --release` on it gave `SIGNOFF PASS rmm_rf_1200_reset:
    31 passed` with nothing pending ([runs/signoff.rst](runs/signoff.rst)). CI passed on it in 19 min 0 s.
    `make signoff` from a clean clone of it (67 min 48 s, empty build folder and HOME) rebuilt release 1.6 with
    run `reset3`'s DEFs, gave `SIGNOFF PASS rmm_rf_1200_reset: 31 passed` and passed every project check.
  - Release 1.0's configuration with both mends passes the sign-off command's bench, coverage and mutant checks
    (`make fix-base-function`), the flush runs, the FIFO reset bench and the export reset bench.
  - Its LEF and Liberty are in [views/release-1.6](views/release-1.6), its cell audit in
    [doc/cell_audit_reset.rst](doc/cell_audit_reset.rst).
- Release 1.5 (`rmm_rf_1200_fix`). The mends are one patch, [fix/rtl.patch](fix/rtl.patch),
  which make applies to the grade's RTL and to release 1.0's ([runs/fix.rst](runs/fix.rst)):
  - A lone rate record leaves alone only once the FIFO and the beat register hold at most 8 beats, or when its
    report's closing waits at the control queue's head, so records leave two to a beat while the sink is the
    limit. The bench patch [fix/bench.patch](fix/bench.patch) adds the flush runs at the joint limit with reads
    alone. With the mends they close in 2,338.4 to 2,357.5 ns with no record lost, against up to 2,543.9 ns and
    lost records without them (`make fix-flush`, `make fix-flush-case`).
  - The FIFO's write side takes the core reset through a two-stage synchronizer of its own. The FIFO reset bench
    ([fix/fifo_reset_tb.sv](fix/fifo_reset_tb.sv)) lets every state bit that the reset's rise reaches take its
    held or its next value at a write edge. Both FIFOs pass 2,000 trials with the mends and fail over 1,350 of
    them without (`make fifo-reset`, `make fifo-reset-case`).
  - The grade is routed anew with every signal pin where release 1.4's LEF has it, so release 1.5's LEF equals
    release 1.4's, and with hold repaired to 6 ps. The spare stage adds 35 clusters (455 spares and 70 ties), and
    the 11 spare flops farther than 5 um from their leaf's nearest register take their clock through a buffer of
    their own there. Sign-off's frozen check against the route finds no cell moved, removed or resized and 536
    cells added, and every standard cell lies within the specification's distance of a complete cluster.
  - Run `fix2` (`signoff run signoff/rmm_rf_1200_fix.toml --record`) gave `SIGNOFF PASS rmm_rf_1200_fix: 30
    passed`: setup +67.1 ps at SS, hold +6.0 ps at FF, 48.30 mW, IR 1.26% and 1.66%. Release 1.5 is commit
    36cc5d5: `signoff run signoff/rmm_rf_1200_fix.toml --release` on it gave `SIGNOFF PASS rmm_rf_1200_fix: 31
    passed` with nothing pending ([runs/signoff.rst](runs/signoff.rst)). CI passed on it in 16 min 36 s.
    `make signoff` from a clean clone of it (54 min 57 s, empty build folder and HOME) rebuilt release 1.5 with
    run `fix2`'s DEFs, gave `SIGNOFF PASS rmm_rf_1200_fix: 31 passed` and passed every project check.
  - Release 1.0's configuration with the mends (64-beat flip-flop FIFO at 0.943 ns) passes the sign-off command's
    bench, coverage and mutant checks (`make fix-base-function`), the flush runs and the FIFO reset bench.
  - Its LEF and Liberty are in [views/release-1.5](views/release-1.5), its cell audit in
    [doc/cell_audit_fix.rst](doc/cell_audit_fix.rst).
- Releases 1.0 and 1.1, each with `SIGNOFF PASS` in its whole and release runs, every project check passing and
  its LEF and Liberty in [views/](views/) and [views/release-1.1](views/release-1.1). Release 1.1 is made of
  patches in [eco/](eco/) and a scripted ECO on route 13's database that adds 158 cells and moves, removes or
  resizes none ([runs/eco1.rst](runs/eco1.rst)).
- The derivative `rmm_rf` at its frozen outline (RTL frozen at e727f4d): route rf 12 gives `SIGNOFF PASS` with
  its die area goal met, its LEF and Liberty in [views/release-1.2](views/release-1.2), its cell audit in
  [doc/cell_audit_rf.rst](doc/cell_audit_rf.rst) and every project check passing. Against route rf 4 it has
  1,355 hold cells instead of 2,508, a core register skew of 26 ps at SS instead of 56 ps, and 2 tracks of
  global routing overflow instead of 22 in the last pass ([runs/rf.rst](runs/rf.rst), Closure on route rf 12).
- The FIFO bench checks the crossing inside the register files: every delivered beat was read from its row at
  least one export period after its write (2,000.053 ps at least over five seeds).
- Release 1.2 is commit 2fb7453. `make signoff` from a clean clone of it (83 min 43 s) rebuilt route 13, the ECO
  layout and route rf 12 with the DEFs of the releases and of run `rf12`, passed every project check and gave
  `SIGNOFF PASS` on `rmm` (30), `rmm_eco1` (32) and `rmm_rf` (30). `signoff run signoff/rmm_rf.toml --release`
  there gave `SIGNOFF PASS rmm_rf: 30 passed` with nothing pending ([runs/signoff.rst](runs/signoff.rst)).
- The grade `rmm_rf_1200` (release 1.3). Its RTL (release 1.2's with one patch, the holdoff of 3,002 cycles)
  froze at dd8f0f6 with no change for timing. The locked bench passes its twelve runs at 0.833 ns. The grade's
  directed bench checks the holdoff in nanoseconds, the reserve table's worst case (`d2_worst`, peak 110 beats
  against the table's 118 of 128) and the joint envelope with reads, with burst events and with both (flush
  2,453.9 ns at most), and fails on a planted 2,652-cycle holdoff and on a table figure of 108 beats. Route g4
  gives `SIGNOFF PASS rmm_rf_1200: 29 passed` (run `g4`) with every project check passing, its LEF and Liberty are
  in [views/release-1.3](views/release-1.3) and its cell audit in [doc/cell_audit_rf1200.rst](doc/cell_audit_rf1200.rst).
  Release 1.3 is commit 734971f: `signoff run signoff/rmm_rf_1200.toml --release` on it gave
  `SIGNOFF PASS rmm_rf_1200: 30 passed` with nothing pending. `make signoff` from a clean clone of it (143 min
  41 s) rebuilt all four levels with the DEFs of route 13, the ECO layout, route rf 12 and route g4 unchanged,
  passed every project check and gave `SIGNOFF PASS` on `rmm` (30), `rmm_eco1` (32), `rmm_rf` (30) and
  `rmm_rf_1200` (30) ([runs/signoff.rst](runs/signoff.rst)). CI passed on 4b2aecf in 14 min 38 s alone on the
  machine.
- The grade's findings at their causes ([runs/rf1200.rst](runs/rf1200.rst), Closure: route g4). The routed
  hold repair padded ends that met its margin by default, so it now pads only those that miss: 156 hold cells
  instead of 1,186. The repairs aimed at 0 ps of setup, so the near-critical paths took their Vt by chance and
  route g2 fell 23 ps on paths that had not moved; they now keep 40 ps in hand, and setup is +83.5 ps. VSS drop
  fell from 2.62% to 1.65% with a wider M8 grid, since the VSS bumps stand 25 um west of the FIFO pair and the ring.
- The reserve tables of releases 1.1, 1.2 and the grade count against the depth as the core side sees it, with the
  sink's whole export edges as a row. The grade takes 118 of 128 beats, and the clock limits follow (the
  specification's FIFO depth and reserves and the grade's Reserves, design review V5).
- Release 1.4 (`rmm_rf_1200_spare`): 37 spare clusters on route g4, each of two inverters, two NAND2, two
  NOR2, a NAND3, a NOR3, an AOI22, an OAI22, an XOR2, a buffer and a scan flip-flop with its two ties, added by
  a scripted stage on route g4's routed database ([runs/spare.rst](runs/spare.rst)). Sign-off's frozen check
  against route g4's DEF finds no cell moved, removed or resized and 555 cells added. Every standard cell lies
  within the specification's distance of a complete cluster (`make spare-distance`, which fails on a layout
  without one cluster). The spare flops hang on 31 ungated leaf nets, whose arrival rose by 5.3 ps at most at
  SS. Against run `g4`, setup stays +83.5 ps, hold at FF falls from +4.9 to +3.4 ps, power rises 0.13% and
  IR by 0.05% at most. Its LEF and Liberty are in [views/release-1.4](views/release-1.4) and its cell audit in
  [doc/cell_audit_spare.rst](doc/cell_audit_spare.rst). Release 1.4 is commit 921799f:
  `signoff run signoff/rmm_rf_1200_spare.toml --release` on it gave `SIGNOFF PASS rmm_rf_1200_spare: 31 passed`
  with nothing pending ([runs/signoff.rst](runs/signoff.rst)). `make signoff` from a clean clone of abe181a
  (168 min 49 s) rebuilt all five levels with every release's DEF unchanged and passed every project check. It gave
  `SIGNOFF PASS` on the four earlier levels, and on release 1.4 failed only the record check, since abe181a
  precedes the commit with the level's rows. From a clean clone of 4163bbe (records added) it finished in 128 min
  1 s with `SIGNOFF PASS` on all five levels, the same DEFs and every project check passing.
- The reference model has release 1.1's function as an option (`ID` 0x524D4D02 and the sticky burst seen flag),
  with cases at both periods. `make g-flush-timing` measures the locked bench's flush rounding in the simulator:
  0.371 ns below to 0.629 ns above the exact time, 280.7 ns at least from the 2,500 ns limit.

Open:

- Release 1.6 has 481 hold cells against release 1.5's 151. The macro clock gates of every bank but bank 2 took
  their clock from third-level buffers of a deeper tree, where release 1.5 fed them all from a first-level buffer,
  so the macro pins arrive up to 123 ps apart at SS and the repair pads the late banks' inputs. Timing meets, and
  the feed rule was not changed. Hold at FF is +4.1 ps, under the repair's 6 ps margin.
- The export reset bench mixes the state at the loading edge alone, so later synchronizer samples, the release and
  a core reset during a trial run with zero delay. That a write pointer torn while the core side clears it never
  reaches `read_valid` rests on reading.
- DRC on release 1.6 is sampled: run `reset3` and 18 draws cover 169 of the 192 windows, all clean. Of the 23
  never drawn, 22 touch a macro ([runs/reset.rst](runs/reset.rst)).
- Hold on release 1.4 is +3.4 ps at FF, where route g4 had +4.9 ps, because a leaf net that took three spare
  flops arrives 2.2 ps later at the scan input of burst channel 8's `match`.
- ECO 2, the summary burst flag planned as the first metal-only change (design review P1 and P5), is not built.
- The flush runs, the lone-record run and the FIFO and export reset benches run outside the sign-off command's bench, which
  takes twelve runs at most. The lone-record run is an extra bench of both configurations with the mends, so
  their mutant checks catch the mutant of the mend that keeps `space_lone` low in cycles without a beat (28 of
  30). A release run counts the design's own bench alone, where that mutant survives (27 of 30).
- The FIFO reset bench runs in Verilator only, and the flush runs were not all run in the four-state simulator.
  The export reset bench ran by hand in the four-state simulator, not in make. With the mend both configurations
  pass 400 trials, and without it 105 and 138 fail.
- DRC on release 1.5 is sampled: run `fix2` and 18 draws cover 168 of the 192 windows, all clean. The 24 never
  drawn all touch a macro ([runs/fix.rst](runs/fix.rst)).
- Global routing on route g4 ends with 12 single tracks of overflow, all with free tracks, on two gcell columns at
  the west edge of the burst channels, where every route of the grade has them. The M8 grid was shown not to be the
  cause. East-west demand on M6 there is 79% of the free tracks, above the router's 75% derating, and was not moved.
  Detailed routing is clean.
- Hold on route g4 is +4.9 ps at FF, on the repair's 3 ps margin.
- The D2 worst case that the bench drives leaves out 5 beats of the table (sweep records in flight and a closing
  beside the header), which rest on the derivation.
- The bench builds against internal signal names of the grade's RTL, so a renaming patch breaks its build.

- Two single tracks of global routing overflow stay on route rf 12, inside the formatter's first queue.
  Detailed routing takes them with no violation.
- Of route rf 12's hold cells, 490 of the 908 on flop inputs are not needed on the routed layout. The global routing
  estimate read those paths worse than the extraction, and a hold repair on the routed database alone was not
  tried. In 4 of the 13 burst channels the tree still parts the peak and holding gates at its first level.
- The FIFO pair's read clocks run on every export edge while the FIFO is empty, 2.36 mW of the 47.36 mW. No
  gate keeps the flush target, so it stays.
- Route 13 has 375 more hold cells than route 11 before the macro clock gates, most on the burst channels'
  `event_time`. The cause is known and the cells stay, since the route is frozen (design review G1).
- Route 13's worst core register skew is 49 ps against 31 ps on route 11. The derivative's cause, macro clock
  gates hung on register trunk nets, most likely holds there too, and was not measured on route 13 (G1).
- The scan outputs keep the smallest setup margin in every release.
- DRC is sampled. Seventeen draws on each of route 13 and the ECO layout cover 210 of the 252 windows, eleven on
  route rf 12 cover 143 of 192, sixteen counted draws on route g4 cover 144 of 192, and nineteen on release 1.4,
  chosen by seed for the windows over macros, cover 170 of 192 (71 of the 92 over macros, 11 of the ring's 20),
  all clean. Most windows never drawn touch a macro (41 of 42, 46 of 49, 45 of 48, 21 of 22).
- At the ports, a read whose response is lost to an export reset cannot be told from a dropped one, so the bench
  accepts either value of the next read.
- In `rmm_rf` the FIFO words cross between the clocks inside the register files, which the crossing check does
  not see. That crossing rests on the extra FIFO bench's separation check and the twelve bench runs.

## Building and testing

The test command is

    make check

It runs the model's cases and builds the documents. On release 1.0's configuration with the mends it runs the
sign-off command's bench, coverage and mutant checks. On both configurations it runs the FIFO reset bench and the
export reset bench, each with and without the mends, the flush runs and the lone-record run. On the grade with the
mends, the RTL of release 1.6, it runs the same sign-off checks, takes the grade through placement, checks its floorplan and scan
targets, proves the placed netlist equal to its RTL, runs the early sign-off checks, the short form of the grade's
directed bench and its FIFO bench. `.ci/run` installs what it needs and calls it as `make -j2 check`.

| target | what it does |
|---|---|
| `make signoff` | builds release 1.6 from a clean checkout to GDS with its hand-off views, runs the sign-off command and the project's checks on it, then the function, flush, FIFO reset and export reset checks of release 1.0's configuration with the mends |
| `make g-final`, `make s-layout` | the grade's route of the mended RTL, and release 1.6's spare layout on it |
| `make s-handoff`, `make s-views`, `make s-signoff` | release 1.6's hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC of each mode), their committed copies, and its sign-off with the project's checks |
| `make fix-flush`, `make fix-flush-case`, `make fix-lone-case` | the flush and lone-record runs with the mends, the flush runs without them, and the lone-record run on a planted fault |
| `make fifo-reset`, `make fifo-reset-case` | the FIFO reset bench with and without the mends |
| `make export-reset`, `make export-reset-case` | the export reset bench with and without release 1.6's mend |
| `make fix-base-function` | the sign-off command's bench, coverage and mutants on release 1.0's configuration with the mends |
| `make g-bench`, `make g-bench-fault`, `make g-fifo-bench` | the grade's directed bench, its planted holdoff and reserve table faults and the FIFO bench at 0.833 ns |
| `make g-flush-timing` | the locked bench's flush figures against exact times, at 0.833 and 0.943 ns |
| `make spare-distance`, `make spare-distance-case`, `make s-clock` | the spare distance check, its planted faults, and the clock arrival at the leaves of the spare flops with and without them |

Releases 1.0 to 1.5 keep their layouts. `make signoff` at commit 3517825 builds and signs off releases 1.0 to 1.4
from a clean checkout, and at commit c60a124 release 1.5 (in `build/fix`). The rules and scripts that only they
need stay in the tree outside the build and continuous integration, among them ECO 1's layout script
`flow/eco1.tcl` with `eco/eco1.mk`'s layout rules, and the configurations `signoff/rmm.toml`, `rmm_eco1.toml`,
`rmm_rf.toml`, `rmm_rf_1200.toml`, `rmm_rf_1200_spare.toml` and `rmm_rf_1200_fix.toml`, whose build folders this
commit no longer fills. [runs/history.rst](runs/history.rst) keeps the account of each
release, commit by commit. The runs and their records are in [runs/](runs/).

## Tools

The project needs the installed `signoff` command, which is the sign-off of record, the synthesis, layout,
simulation and equivalence tools of the machine image, OpenROAD with OpenROAD-flow-scripts, Verilator, KLayout,
GNU make, sha256sum and Python 3 with docutils (`.ci/run` checks for them). Everything that names a particular tool
lives in `tools/`, and [tools/README.rst](tools/README.rst) gives each tool, its version and the step it runs.
