=============================
Teterev-RMM design review
=============================

Before any design work the plan was reviewed by readers who had no part in it and had only
the requirements and the plan. They worked concrete cases through it, recomputed its
budgets, and reported only faults they could show with a failing case. Rows D1 to D10 come
from that review. Cases 1 to 6 come from a second reading of the plan after those fixes.
Rows R1 to R11 come from the same kind of review of the changed architecture, rows G1
to G4 from a review of the macro clock gates, and rows E1 to E5 from a review of the plan
of ECO 1. Rows S1 to S4 come from a review of a plan for a 1.2 GHz speed grade, which was
withdrawn. Rows F1 to F5 come from a review of the plan of the derivative ``rmm_rf``, which
moves the export FIFO into register files, and rows V1 to V4 from a review of the plan of its
1.2 GHz grade ``rmm_rf_1200``. Every fix below is part of the specification and the
interface.

Tests are runs of the self-checking testbench ``tb/rmm_tb.sv``, selected with
``+test=NAME`` and described in ``tb/README.rst``, and directed cases of the reference model
in ``tests/cases``. A status is that of the sign-off command's bench, coverage and mutant
checks on the bench and RTL of commit 9f28c94 and later, or of the run that the row names. All
twelve runs pass there, coverage reaches 99.1% of lines and 97.5% of branches, and the runs
catch 28 of 30 mutants over all modules and 18 of 20 in control logic. Rows that need a
sign-off run of the routed layout name the whole run on the final layout (``runs/signoff.rst``).

First review
============

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 31 18 8

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - D1
     - Streams 0 and 8 share bank 0 and both hold bin k. From the boundary, stream 0
       arrives every cycle for 3 us. S2 reads and A writes bank 0 in every cycle, so the
       sweeper never reaches row 1 and stream 8's record misses 2.5 us
     - high
     - S2 skips the read when one of the three frames ahead is of the same stream, and A
       skips the write when a frame behind will write the newer sum. The sweeper takes a
       slot when the read and the write three cycles later are both free, which leaves
       slots for runs of one to three streams per bank. Four or more rotating streams at
       one per cycle exceed line rate, so the traffic envelope is stated and the late
       flush above it is bounded
     - ``same_stream``: a same-stream run through a boundary with other streams of the
       bank holding bin k (flush within 2.5 us), and a four-stream rotation above line
       rate whose flush is reported as ``late_flush_ns`` against the derived bound
     - passes
   * - D2
     - All 1,024 streams hold bin k. After the boundary, frames arrive one per cycle in
       descending stream order while the sweeper ascends. Both give a record a cycle, the
       FIFO is full by cycle 121, and about 44 evictions then overflow a small eviction
       queue with the sink ready
     - high
     - Sweep visits that send a record wait for 48 free FIFO beats. The sink still sets the
       flush pace
     - ``descending``: that order, with no drop and flush within 2.5 us
     - passes
   * - D3
     - A frame sampled at the boundary evicts four cycles later, so the header must be
       queued by then, but the bin's record and drop counts are known only after the
       sweep, at least 1,024 cycles later
     - medium
     - The header carries the bin index and boundary time. A closing beat after the sweep
       carries the counts, and the flush time is measured to the closing beat
     - Every run with a boundary checks the closing counts, ``workload`` and
       ``full_rate`` among them
     - passes
   * - D4
     - With 65,536 ns slices and lengths shifted right by 6 before a 16-bit add, a
       127-byte frame counts as 64 bytes. At line rate a slice counts 22,290 units against
       a true 44,232, so a start threshold at 75% of line rate never fires
     - high
     - A 22-bit exact accumulator per channel, scaled to 16 bits when the slice closes,
       with the remainder carried
     - ``slice_accuracy``: 127-byte frames at line rate on 65,536 ns slices, where the
       start event must fire
     - passes
   * - D5
     - Sixteen channels with equal thresholds, each watching 64 streams, all cross the
       start threshold on one slice boundary. At one beat per cycle, a queue of a few
       entries drops most of the events
     - medium
     - Each channel holds its pending event beside its state, and the formatter serves
       channels round robin. The 13 channels of this release need 26 core cycles at one
       event every 2 cycles and 28 at the sink, against slice boundaries at least 67 cycles
       apart
     - ``burst_events``: every channel starts and ends a burst on the same slice, and
       every event is checked
     - passes
   * - D6
     - With 10 us bins the time of day steps from B+3 us to B+28 us. The open bin jumps
       two ahead, a stream still holding bin k meets a tag two old, and its counts vanish
       with no record and no count. With a stalled sink the sweeper waits, and after 256
       bins the 8-bit tag wraps and an old word adds into a new bin
     - high
     - The bin index steps by one per boundary. A step gives one boundary, with the next
       armed one period after the new time, and a step back closes the open bin. What a
       sweep has not sent by the next boundary is dropped, counted and retagged
     - ``time_steps``: a forward step over two boundaries, a step back, and a sink stall
       longer than a bin, with records and drop counts checked
     - passes
   * - D7
     - One stream at one descriptor per cycle with 1,518-byte frames passes 2\ :sup:`32`
       bytes in 2.7 ms, and a plain 32-bit add wraps to a small count that looks valid
     - high
     - Counts saturate in S4, with the select taken from the old word's top bits so that
       the same-stream loop gains only one 2:1 select
     - ``saturation``: maximum-length frames at one per cycle across the 2\ :sup:`32`
       byte point
     - passes
   * - D8
     - A grid that drops 19.2 mV at TT power (2.7% of 0.7 V) drops about 19.9 mV at SS
       power (3.2% of 0.63 V), because macro current rises at the lower supply and
       leakage rises several times at 100 C
     - high
     - Power is taken at SS in the specification's limits, and the grid is sized for
       18.9 mV per rail there
     - Sign-off power and ir checks
     - passes: 1.63% on VDD and 2.19% on VSS at SS (38.46 mW) on route 13, the final layout,
       in the thirteenth whole run (``runs/ir-drop.rst``). Until the lock's correction the
       command refused the negative bank offset, and a project analysis stood in
   * - D9
     - The catch-all clock entry of mode ``shift`` gave ``export_clk`` 30 ps of setup
       uncertainty against the required 60 ps
     - medium
     - An ``export_clk`` entry for ``shift`` ahead of the catch-all. A request in the same
       reading to set the cell ceiling to 50,000 was not taken: the ceiling stays at twice
       the planned size because synthesis settings alone move the count by half, and the
       planned 50,000 is tracked by the project's size report and ``WATCH_CHANNELS``
     - Sign-off sdc check in mode ``shift``
     - passes in the whole sign-off run of the routed layout (``runs/signoff.rst``)
   * - D10
     - Every macro is flush with a core edge, so the outer 2 um of each halo lies outside
       the core. Subtracting whole halos (5,610 um\ :sup:`2`) gives 55.0% utilization
       instead of 56%
     - medium
     - Only macro and halo area inside the core counts, 5,338 um\ :sup:`2` for the planned
       placement, in the outline formula and in the CI utilization check alike
     - Floorplan check, utilization on the placed design
     - passes

Second reading
==============

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 31 18 8

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 1
     - Headers and closings rank above rate records. With evictions or sweep records still
       queued, closing k or header k+1 enters the FIFO first, and records of bin k land in
       the next report
     - high
     - Reports never interleave. Records carry their bin tag, and closing k waits until
       every record of bin k has entered the FIFO
     - ``backpressure``, with the sink stalled across boundaries while evictions are
       queued, and the report check of every run
     - passes
   * - 2
     - Register responses and burst events fill the FIFO while no eviction waits. The
       evictions of the next frames then find it full and overflow their queue with the
       sink ready
     - high
     - Responses and burst events enter only while the FIFO has at least 40 free beats,
       which keeps room for evictions, headers and closings
     - ``backpressure``: evictions at one per cycle after a boundary while responses
       and burst events arrive, with the sink ready and none lost
     - passes
   * - 3
     - One stream at line rate through a boundary always has an update in flight, and the
       sweeper does not read such a row, so the sweep cannot finish while the run lasts
     - high
     - A row counts as visited when its update in flight carries the new bin's stamp,
       because that update evicts or restarts the word. Otherwise the sweeper comes back
       to the row
     - ``backpressure``: one stream at line rate through a boundary, where the sweep
       ends and the closing leaves
     - passes
   * - 4
     - If every sweep visit waits for FIFO space, a stalled sink also stops retagging, and
       the 8-bit tags alias after 256 boundaries
     - high
     - Only visits that send a record wait for 48 free beats. Stale words are dropped and
       empty words retagged regardless
     - ``time_steps`` and ``backpressure``, with stalls longer than a bin in which stale
       words are dropped, counted and retagged. The full alias after 256 bins is argued
       from the retag rule and covered by the model case ``tag_wrap``, not simulated
     - passes
   * - 5
     - A channel's pending event is read out from its live state, so an event that waits
       behind a busy FIFO reports the peak of a later burst
     - medium
     - Each channel copies the event's kind, sums and time into its own holding register
       when the event happens. An event that finds the register full is dropped and
       counted
     - ``burst_events``: the held event keeps its own peak, and a third event is dropped
       and counted
     - passes
   * - 6
     - A step of the time of day just after a boundary takes a new boundary at once, which
       cuts the closed bin's sweep short and drops most of its records
     - high
     - A step boundary waits for a holdoff of 2,652 cycles after the previous boundary
     - ``time_steps``: a step right after a boundary waits for the holdoff
     - passes

Changed architecture
====================

The architecture changed after the first RTL: 13 watch channels, a sweep that decides after
its read, one event stage shared by all channels, live register values, the arming rules,
the FIFO reserves and the resets. A review of these changes from the requirements and the
documents found the rows below. It also recomputed four figures, which the specification
now carries: the centre band is 60.3 um high, the bank read margin may be about 570 ps
rather than 650 ps if the macro slows like the kit's cells (an estimate), slice boundaries
can be 67 cycles apart, and the tail from the last visit to the accepted closing is 55 to
60 ns.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 31 18 8

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - R1
     - Register reads keep the FIFO at 24 beats, so sweep visits that send records wait for
       about 1,100 cycles, and a four-stream rotation inside the envelope then locks bank 0.
       The delays add, and the closing is accepted about 2,620 ns after the boundary,
       although the budget took only the larger of the port and sink limits
     - medium
     - The flush is budgeted as the sum 0.943 ns x (D + 2.12 B) + 1,088 ns, and the traffic
       envelope of the interface adds D + 2.12 B <= 1,497 in any 2,651 cycles, for frame
       descriptors D and register reads and burst events B. Above it the same sum bounds
       the late flush
     - Long run ``envelope`` (``make long-runs``): four cases at the joint limit with the
       sink ready, up to D + 2.12 B = 1,497.0
     - passes: largest flush 2,219 ns in the case of this row, every read answered, no
       event lost in cases 1 to 3 (case 4 drops 12 events behind reads at the sink's pace,
       all counted)
   * - R2
     - Shortly after a boundary the time of day jumps ahead by less than a step but past
       the next boundary. A normal boundary was taken at once and cut the running sweep
       after about 96 visits, dropping about 928 words
     - medium
     - Every boundary waits for the 2,652-cycle holdoff after the previous boundary or the
       arming write, so a first boundary less than 2.5 us after arming is taken late
     - Model case ``sub_step_jump_waits_for_holdoff``, and ``time_steps``: a jump of
       4 us past the next boundary right after a boundary, held to the end of the holdoff
     - passes
   * - R3
     - The documents let closing k overtake records of bin k that are already inside the
       formatter, in the eviction queue, the sweep queue or waiting for a partner
     - medium
     - None in the design. The formatter holds closing k while the head of either record
       queue carries the tag of bin k, and meanwhile lets a lone record leave at once. The
       specification now states it
     - ``backpressure``, with the sink stalled across boundaries
     - passes
   * - R4
     - A read of ``DROPPED_RESPONSES`` on the edge after a read whose response is dropped
       misses that drop, because the counter moves after the late sample of the second read
     - low
     - ``DROPPED_RESPONSES`` and ``DROPPED_EVENTS`` are live values, 16 cycles either side
     - None at the race. ``registers`` reads the counter 200 cycles after a queue overflow
     - passes
   * - R5
     - The documents did not pin down which edge after a core reset takes the first
       descriptor
     - low
     - The third rising edge after ``core_rst_n`` rises takes it. The input register has no
       reset, and its decode is released with the synchronized reset
     - ``resets`` and ``reset_phase``, which read from the first edge after each reset and
       fail any answer to an earlier read
     - passes
   * - R6
     - Beats sent in the up to 3 core cycles after ``export_rst_n`` falls, before the core
       side sees the export reset, are lost without a count, which the documents did not
       say
     - low
     - None in the design, because the FIFO is emptied anyway. The interface states the loss
       window
     - ``resets`` and ``reset_phase``, with export resets while beats leave
     - passes
   * - R7
     - A ``BIN_PERIOD`` write meets the registered sum of next boundary and period, so the
       next sample still uses the old period for the forward-step test and a normal
       boundary, against the stated rule
     - low
     - The rule is stated as built: from sample c+2 for the forward-step test and normal
       boundaries, from c+1 for a step boundary
     - Model case ``bin_period_write_before_boundary``, and ``time_steps``: a write on the
       sample before a normal boundary. No run drives a step boundary right after a write
     - passes
   * - R8
     - Arming while a step boundary is pending had no stated outcome
     - low
     - Arming clears the pending step, as the timebase already did, and restarts the holdoff
     - Model case ``rearm_clears_pending_step``, and ``time_steps``: a re-arm over a
       pending step back
     - passes
   * - R9
     - The integration notes called a first boundary more than one period away a forward
       step, but only one a full period or more in the past is
     - low
     - Sentence corrected, together with the holdoff from arming
     - None, a wording fix. ``resets`` checks a first boundary 25 us in the past
     - passes
   * - R10
     - The six flops of the two reset synchronizers cannot be scan flops, since the kit has
       no scan flop with an asynchronous clear, while the documents claimed full scan
     - low
     - The test section of the specification lists them as the only flops off the chains,
       with the reason
     - Floorplan check, which reports the 6 flops with an asynchronous clear off the
       chains
     - passes
   * - R11
     - With the sink ready and traffic inside the envelope, evictions keep the FIFO above 24
       beats for many slices while 13 channels change state at every 64 ns slice, and burst
       events are dropped
     - low
     - None in the design. Events yield to reports by design, and every loss counts in
       ``DROPPED_EVENTS``. The interface now says so
     - None, because no run holds evictions that long while channels burst.
       ``burst_events`` checks that an event behind a full holding register is counted
     - not run

Macro clock gates
=================

The macro clock pins were gated after the RTL freeze (commit 29be4f3, the specification's Macro clocks), and
one reviewer with no part in the change read the changed clock plan against the requirements, with the RTL,
constraints and clock tree scripts. The reviewer worked scan shift and capture, reset and memory
initialization, read during write with the update pipeline's forwarding, the ring's write then read, the
macro clock arrival, hold at the macro inputs and the gates' own enable timing, in unit simulations of both
wrappers and on the route 12 layout. No functional fault was found. A same-row read and write at one edge
returns the old word in all three simulators, and the whole bench, run with a macro model that corrupts or
forwards such a read, passed its twelve runs with 2 to 20 such collisions a run, so no result depends on
the macro's word in that case. Every finding was minor:

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 31 18 8

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - G1
     - On route 12 the gates hang 37 to 68 um from the drivers of their feed nets, with 13
       to 15 fF of wire on nets that also clock registers. The register skew at SS grows
       from 34 to 49 ps, and the hold cells from 2,497 to 3,454
     - minor
     - Gates fed one level higher, with the registers that feed each macro (route 13): hold
       cells on macro inputs 1,233 against 1,615 before the gates. A gate placed at its
       feed's driver (route 14) gave 1,745 and was not kept. The flop data inputs still take
       1,452 hold cells against 727 before the gates, most on ``event_time`` of the burst
       channels. Their cause was found later: in 7 of the 13 channels the tree feeds the
       peak and holding gates from different first-level branches, so pessimism removal
       gives back 6.5 ps where shared branches give 12.5 to 17.6 ps, and the repair's 10 ps
       margin pads 361 registers that meet it without their cells. The core registers' skew
       reads 49 ps at worst on route 13 against 31 ps on route 11
     - ``make hold-cells``, ``make hold-study``, ``make clock-tree``, ``runs/clock-tree.rst``
     - open: 375 more hold cells in all than route 11 (cause found, cells kept, since route
       13 is frozen), and the wider register skew (cause not found)
   * - G2
     - The ring's gate is slower than the buffer that it replaced. Its clock comes 33 ps
       later at SS on route 12, a hold cell pair goes in front of ``addr_in[5]``, and the
       ring port's setup falls from +357 to +177 ps
     - minor
     - The feed of route 13: the ring clock at 396.8 ps at SS against 408.5 ps on route 11,
       and the ring port at +239.0 ps
     - Flow corner timing, ring port
     - passes
   * - G3
     - With the gated clocks the macros' Liberty power falls to about 0.59 mW a bank, so the
       bad inputs of the project's IR stand-in (``make ir-drop-case``) would no longer fail
     - minor
     - The stand-in and its cases are retired, since the command's own ir check runs with
       the corrected limits
     - Sign-off ir check
     - passes
   * - G4
     - The specification, the integration notes, the cell audit's names and the clock tree
       record still describe ungated macro clocks
     - minor
     - Updated with the change
     - Documents check
     - passes

ECO 1 review
============

The plan of ECO 1 (release 1.1: ``CHANNEL_STATUS.burst_seen`` and ``ID`` 0x524D4D02 on the
routed layout of release 1.0) was read by one reviewer with no part in it, against the
requirements, the released interface, specification and RTL, and the sign-off command's
help on frozen layouts, equivalence and ECOs. Rows E1 to E5 come from that review, and the
plan carried the fixes before any work started. The status is that of the whole sign-off
run of the ECO layout (``build/signoff_runs/eco1_full1``, ``runs/eco1.rst``) and of the
project's checks on it (``make eco-checks``).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 31 18 8

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - E1
     - With a write-one-to-clear, a read samples ``burst_seen`` = 1 and the clear follows
       hundreds of cycles later, because responses wait for the same 40 free beats as
       events. A burst that starts and ends in between, with both events dropped, is wiped
       by the clear
     - high
     - The read clears the flag in the cycle in which its response enters the response
       queue and returns exactly the value cleared. A start in that cycle keeps the flag
       set, and a read that finds the queue full clears nothing
     - ``registers``: reads at -8 to +7 edges around a start, a read on every edge from -3
       to +3, and a read dropped with the queue full. The planted fault
       ``tests/cases/faults/eco1_clear_wins.patch`` (the clear winning) fails ``registers``
     - passes
   * - E2
     - A flag set by the level of ``in_burst`` cannot be cleared while a channel disabled in
       a burst holds ``in_burst`` at 1, and a re-enabled channel reports a burst that no
       window crossed
     - medium
     - The flag is set by the start decision (``start_decided``), whether its event is held
       or dropped
     - ``burst_events``: channel 0 disabled in a burst reads 1 then 0 in bit 2 with bit 0
       at 1; all thirteen starts dropped, every flag reads 1
     - passes
   * - E3
     - About 1,690 of the register file's 2,020 flops sit behind its 71 clock gates. A flag
       on the answer gate's leaf misses every start without a read in that stage, and
       equivalence finds the flags' next state different from the RTL
     - high
     - The flags have a leaf buffer of their own (``clkbuf_eco1_burst_seen``, the size of
       its neighbours) on the ungated trunk net that feeds the nearest register leaf, and
       are listed under the frozen clock tree's exceptions
     - Sign-off equiv and rtl on ``rmm_eco1``, the equivalence checker (``make eco-equivalence``), clock
       tree check on the ECO layout, ``make eco-clock``
     - passes
   * - E4
     - Thirteen more clock pins on an existing leaf slow it by up to a buffer stage, and the
       router moves neighbouring wires. With +11.2 ps of hold and +16.8 ps of setup in
       release 1.0, paths that the ECO never touched can fail
     - medium
     - No existing leaf gains a load. Every endpoint is timed at SS, TT and FF in both
       modes after routing, and a scripted hold round keeps every touched endpoint at
       release 1.0's worst hold slack or more
     - Sign-off slack on ``rmm_eco1``, the flow's corner timing of the ECO layout
       (``make eco-timing``)
     - passes
   * - E5
     - The chains that gain a flop get one more stage and one more inversion, so the scan
       shift check fails while it takes its reference from the placed DEF
     - minor
     - The project's checks of chains, tree and cells read the ECO's routed DEF and netlist
       (``make eco-checks``)
     - Scan shift through all 16 chains of the ECO netlist, 19,246 flops
     - passes

The review also left the set-wins cycle to the designers, since it is hard to reach from
the ports and a mutant there might survive. The sign-off command's draw on the patched RTL
placed no mutant in the flag logic (the same 53 mutants as release 1.0). The directed reads
of ``registers`` reach the cycle, and the planted clear-wins fault shows that they catch it.

Speed grade review
==================

A plan for a 1.2 GHz speed grade of release 1.1's RTL, as a drop-in in the same outline, was
read by one reviewer with no part in it, against the requirements and the released
specification, RTL, timing and cell audit. The first finding showed that no faster grade is
possible without changing the export FIFO, so the plan was withdrawn before any work started.
Release 1.1 is unchanged. The rows stay because they bound the clocks at which the released
block can be used, which the integration notes' section Clock range and the specification's
section of the same name now state.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 31 18 8

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - S1
     - The D2 case (1,024 new streams at one descriptor per cycle just after a boundary, sink
       ready) leaves 1,024 x (1 - 1.0 / f) records behind at a core clock of f GHz, against
       the sink's 1.0 G records/s. At 1.06 GHz that is 58 records (29 beats), and the
       reserve table needs 60 of its 61 usable beats. At 1.2 GHz it is 171 records
       (86 beats), and the table needs 117. ``STEP_HOLDOFF_CYCLES`` (2,652) is 2.5 us only at
       0.943 ns. Any faster core clock or slower export clock breaks the guarantee that no
       eviction is dropped with the sink ready
     - high
     - None in the design of release 1.1, which keeps its clocks. The clock range and its
       reasons are stated. A faster grade needs a deeper FIFO, which in flip-flops does not
       fit the outline, so it waits for a derivative with the FIFO in register files
     - Integration notes, Clocks (Clock range); specification, Clock range
     - stated
   * - S2
     - Timing-driven mapping for a much shorter period has cost over 20% more area, while the
       check of the starting utilization allows 56% plus 1 point of the free area, about
       157 um\ :sup:`2` above release 1.0's netlist in the frozen outline
     - medium
     - None in release 1.1, which is not mapped again. A later grade keeps the mapping's area
       and takes its speed from Vt, placement and repair. Vt swaps cost no area, since the R,
       L and SL masters share footprints
     - Specification, Clock range
     - no change in release 1.1
   * - S3
     - The crossing constraints bound the pointers and resets into the export domain, those
       into the core domain, and the ``core_rst_n`` pin by 943 ps, written as one core period
       but set as a constant. Sign-off's crossing check does not judge the Gray code's skew,
       and the limits set no maximum delay, so at a faster clock the bounds would be looser
       than a period with nothing to show it
     - medium
     - None in release 1.1, which is timed at 0.943 ns, where 943 ps is one period. A later
       grade derives the bounds from the core period and corrects their written reasons
     - Integration notes, Clocks (Clock range); specification, Clock range
     - stated
   * - S4
     - The plan costed OCV on a 400 ps tree at 20 ps. Launch is derated late and capture
       early, so the unshared part of the clock path costs about 10% of its length, not 5%,
       and on route 13's worst window-sum path, which limits the clock, the net cost is about
       8 ps after pessimism removal
     - low
     - None in release 1.1, whose timing is signed off with the derates applied. A later
       grade costs clock tree changes at 10% of the unshared path
     - Specification, Clock range
     - no change in release 1.1

Derivative review
=================

The plan of the derivative ``rmm_rf``, which moves the export FIFO into two 128x64 register
files, was read by one reviewer with no part in it, against the requirements and release
1.1's specification, interface, RTL, testbench, macro views and layout records. The reviewer
worked the FIFO through full, empty, each reset and a read during a write across the two
clocks, and found no fault there. No expectation of release 1.1's testbench depends on a
depth of 64. The plan carries the fixes below, and the specification's section Derivative
rmm_rf states them. The runs are in the project's record of the derivative's runs.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 31 18 8

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - F1
     - Release 1.1's tail allows 10 ns from the closing beat's write to its acceptance
       (synchronizer output at e2, output register at e3, transfer at e4). Reading only
       rows that the synchronized pointer already covers puts the first read at e3, and the
       sink takes the closing at e5, 2 ns later. A registered read enable adds 2 ns more and
       a registered write port 0.943 ns. At the joint limit (D + 2.12 B = 1,497) the bound
       then passes 2,500 ns (2,501.7 ns for the first alone), where release 1.1 has 0.3 ns to
       spare, and the envelope long run (2,219 ns) would not show it
     - medium
     - Both macros read the head row at every export edge where no valid head waits, and
       the data is used one edge later only if the synchronized pointer covers it. The write
       port is not registered. The tail is derived again and stays at 10 ns, and the
       read-ahead's clock power is stated
     - The specification's Flush tail of Derivative rmm_rf; the testbench's runs and the
       long run ``envelope`` on ``rmm_rf``
     - derived; envelope 2,219 ns as on release 1.1, extra bench tail e3 as on 1.1
   * - F2
     - The testbench and both patches of release 1.1 are locked, the twelve runs already
       fill the list that sign-off takes, and an extra bench counts for coverage and mutants
       but not at a release, so tests of the new FIFO have nowhere to count
     - medium
     - The locked runs must reach the new FIFO, which ``resets`` and ``reset_phase`` do at
       each reset. Directed cases of the read-ahead at each reset, at full and at empty go
       into an extra bench used while the RTL is written
     - Coverage and mutants of ``rmm_rf`` with the locked testbench alone; the extra bench
       of the read-ahead
     - 99.16% and 97.52%, mutants 28 of 30 and 18 of 20, every FIFO mutant caught
   * - F3
     - The FIFO pair's hold cells were counted on 142 pins and against a remedy that route 13
       already uses. Each register file has 144 signal inputs, 80 of them driven, so the
       pair has 160 driven pins, and route 13 already feeds its macro gates two levels above
       the leaf
     - low
     - About 270 hold cells planned in the pair's shared pin channel, from release 1.0's
       137 a macro
     - Hold cells by place on the derivative's routed layout (``make rf-hold-cells``)
     - 1,407 on macro inputs against 1,233 on route 13, about 174 for the pair
   * - F4
     - The plan's die figure was the core's, without the 2.16 um margins
     - low
     - Core and die figures restated. The derivative's outline is stated at its RTL freeze
     - The specification's Floorplan of rmm_rf, and the floorplan check at the frozen
       outline
     - die 153.468 x 119.34 um at 56.03%, floorplan check passed
   * - F5
     - Release 1.1's bump array does not fit the smaller die. The VDD column over the ring
       and the row over the north banks, where release 1.0's worst IR points lie, fall off,
       while the block's power rises to about 45 mW (an estimate)
     - low
     - Bump offsets chosen for the new die at the same pitch, and IR estimated with the FIFO
       pair before the outline is frozen
     - Sign-off ir on ``rmm_rf`` with the bumps chosen for the new die
     - 1.81% VDD, 2.60% VSS at 47.26 mW (an estimate on the macros' typical views)

Speed grade rmm_rf_1200
=======================

One reviewer with no part in the plan of the 1.2 GHz grade read it against the requirements
and release 1.2's specification, RTL, bench, model, constraints, flow settings and layout
records, and recomputed its figures. The holdoff of 3,002 cycles, the eviction surplus of 171
records (117 of 125 usable beats), the 0.8164 ns limit and the 3 ps left to the core scan
outputs held. The specification's section Speed grade rmm_rf_1200 carries the fixes below,
and the runs are in the project's record of the grade (route g1, sign-off run ``g1``).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 31 18 8

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - V1
     - Where register reads and burst events fill the joint limit (B = 706), the sink takes
       1,412 ns for them at any core clock, so the bound at 0.833 ns is about 2,499.4 ns.
       Pipelining the byte increment, or registering the FIFO write port or read enable, adds
       a core cycle or an export edge and puts the bound at 2,500.2 ns or more, which the
       locked envelope run (2,219 ns) would not show
     - medium
     - No timing change may add a core cycle or export edge between the last sweep visit and
       the closing beat's acceptance. The bound is derived again at 0.833 ns, and the grade's
       RTL has no timing change
     - The specification's Traffic envelope and flush of the grade; the directed bench at both
       ends of the joint envelope
     - flush 2,453.9 ns at B = 706 and 1,485.9 ns at D = 1,489
   * - V2
     - The locked model and runs take ``STEP_HOLDOFF_CYCLES`` from the patched package, so a
       grade patch that keeps 2,652 cycles passes all twelve runs with a holdoff of 2,209 ns.
       The envelope run counts 2,651 cycles, no locked run reports peak FIFO use, and the
       reference model fixes its windows at 2,652 and 2,651 cycles
     - medium
     - A directed top-level bench of the grade, written from the specification by another
       author than the patch's, checks the holdoff in simulated time, the D2 case against the
       reserve table and both ends of the envelope over 2.5 us. The reference model takes its
       windows from the core period
     - ``make g-bench`` and ``make g-bench-fault`` (planted fault ``g_holdoff_2652``); the
       model's case at 0.833 ns and its negative twin
     - holdoff 2,500.666 ns; D2 peak 98 beats (111 with responses); the fault fails at
       2,209.1 ns
   * - V3
     - Release 1.2 reads 56.03%, so the 1-point headroom of the frozen outline is about
       107 um\ :sup:`2`. A 22-bit stage in each channel's window sum (104.2 um\ :sup:`2`) and
       a 32-bit stage on the byte increment would read 57.08% and fail the check, and the
       floorplan's repair may size up at the shorter period
     - medium
     - The budget is stated, every RTL change for timing is costed against it, and speed comes
       first from Vt, placement and sizing after the floorplan. The floorplan's repair found no
       miss and sized nothing
     - The floorplan check on the grade at its RTL freeze
     - 56.16% (12.7 um\ :sup:`2` used), placed SS slack +30.0 ps with no RTL change
   * - V4
     - Scaling the macro floors with the core clock would count about 1.37 mW that the FIFO
       pair and the ring do not draw, some 0.07 points of VSS drop
     - low
     - The grade's limits keep release 1.2's floors, and the models' clock-edge energy follows
       the workload at the faster clock
     - Sign-off power and ir on ``rmm_rf_1200``
     - 48.50 mW; macros as release 1.2 within 0.03 mW; VSS 2.62%
   * - V5
     - In the pure D2 case the directed bench measures a FIFO peak of 98 beats, against 92 for
       the table's rows of that case. The table counts the core side's view against a depth
       less 3 beats of synchronizer lag, though its rows already count that view, and it
       rounds the sink's reads as a rate, where only whole export edges fall into the run
     - medium
     - The tables of releases 1.1 and 1.2 and of the grade count against the depth as the core
       side sees it, with a row for the sink's whole edges and the surplus rounded up, and the
       clock limits follow from them. The pure D2 excess is derived and shown not to reach
       the worst case. The admission levels stay
     - The specification's FIFO depth and reserves and the grade's Reserves; ``d2_worst`` in
       ``make g-bench``, held to the table's own figure, and ``make g-bench-table-fault``
     - 118 of 128 beats; ``d2_worst`` peak 110 (111 with the beat register) over eight
       export phases, no drop

Spare cells and metal-only ECO
==============================

One reviewer with no part in the plan of release 1.4 (spare cells on route g4) and ECO 2 (a
summary burst flag as a metal-only ECO on release 1.4) read it against the requirements,
release 1.3's specification, interface, layout records and cell audit, ECO 1's configuration
and patch, and the sign-off command's notes on frozen layouts and ECOs, and recomputed its
figures. The cluster size (1.53 um\ :sup:`2` with ties), the count (1% of 41,379 instances is
414), the utilization and the four clusters or so that the summary flag needs held. Rows P2,
P3, P4 and P6 concern release 1.4 and are covered by its runs (``runs/spare.rst``). Rows P1 and
P5 concern ECO 2, which is not built yet, and stay open until it is.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 31 18 8

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - P1
     - The locked bench judges every ``STATUS`` bit above [2:0] as a known 0. In ``resets``
       channel 1's flag stays set from edge f+107 and ``STATUS`` is read at f+110, so with
       the summary flag in bit 3 the read fails, as do ``workload`` and ``backpressure``
     - high
     - ECO 2's bench patch changes the model's view of ``STATUS`` to the OR of its own
       flags over the read's live window, as well as the identifier
     - The locked runs on ECO 2's RTL and netlists
     - open (ECO 2)
   * - P2
     - Spare flops with their clock pins on a tie are unclocked register pins, which the
       constrained check fails in both modes, and no tree is built after route g4 to take them
     - high
     - Each spare flop joins the nearest ungated leaf net of the clock around it, with data,
       scan input and scan enable tied. The frozen table lists the spares as the tree's only
       exceptions, and the run record gives the leaves' arrival against route g4
     - Sign-off of ``rmm_rf_1200_spare``; ``make s-clock``
     - passes
   * - P3
     - A 15 um branch of M2 (about 2.8 fF) costs a small spare gate 13 to 26 ps at SS, not
       about 10 ps
     - low
     - The specification's Cost of a spare branch derives the cost from the SS Liberty of
       each master of the mix (8 to 37 ps for 15 um) for ECO 2's path budgets
     - The specification; ECO 2's setup report of its new paths
     - stated
   * - P4
     - A cell at (43.8, 117) lies 18.8 to 20 um in a straight line from the nearest clusters,
       through a bank, where the route on M1 to M4 goes round the bank, about 83 um
     - low
     - Distance is a Manhattan path round the macros and their halos, with the closed halves
       of the macro channels held to 40 um
     - ``make spare-distance`` on release 1.4, and ``make spare-distance-case``, which
       fails on the layout without cluster ``spare08`` and without ``spare21_xor2``
     - passes
   * - P5
     - A net that the ECO joins can already run on M5 to M7 (ECO 1 routed 132 of its 274 nets
       partly on M5), so destroying and rerouting it changes frozen layers
     - medium
     - ECO 2 keeps the joined nets' wiring, routes only the new branches and holds every
       other net's wiring, with M5 to M9 and V4 to V8 as frozen layers
     - Sign-off's frozen check of ``rmm_rf_1200_eco2``
     - open (ECO 2)
   * - P6
     - The record check compares a level only with its own rows, so release 1.4's first run
       records its own figures and holds nothing to run ``g4``
     - low
     - Release 1.4's setup, hold, power and IR are compared with run ``g4`` by hand in its run
       record, against 2% of the period for slack and 2% for power and IR
     - ``runs/spare.rst``
     - passes

Long runs
=========

The long runs of the testbench, outside its twelve runs, found two faults in the RTL as
frozen at bd71d1e. Both are fixed in the formatter at a267202, a change after the freeze
that keeps the outline (the specification, RTL freeze). A third long run then found a
third fault, fixed in the sweeper at 9f28c94.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 31 18 8

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - L1
     - The sink stalls for 2,565 us over 256 boundaries. Each sweep waits at the first row
       of a bank whose record finds no room, the rows behind it are never retagged, and the
       first frame of bin 257 adds to a word of bin 1 with the same 8-bit tag
     - high
     - The records of a lost report are dropped anyway, so its sweep no longer waits for
       room. With the sink stalled every report after the first two is lost, and its sweep
       retags every row
     - Long run ``tag_alias``
     - passes on a267202, failed on bd71d1e
   * - L2
     - With reports lost, the closing of a lost report clears the report drop counts, so
       stale drops made during it appear in no closing
     - low
     - Only a closing that enters the control queue restarts the counts
     - ``backpressure`` with the lost-report check, now on in every run
     - passes on a267202, failed on bd71d1e
   * - L3
     - A sink ready in 3% of cycles keeps every report alive while evictions hold the FIFO
       full. Each sweep waits at rows 0 and 1, no sweep reaches rows 126 and 127 for 256
       bins, and the frames of bin 258 add to the words of bin 2 there
     - high
     - The sweep after a sweep cut short by a boundary never waits for room: a word whose
       record finds no room is dropped, counted and retagged like a stale word, so that
       sweep visits every word and each word is retagged at least every second bin
     - Long run ``slow_sink``
     - passes on 9f28c94, failed on a267202

Bench runs
==========

Besides the rows above, ``registers`` covers the register map and ``resets`` and
``reset_phase`` cover the resets. ``workload`` is the sustained workload that measures
throughput and gives the activity for power.

.. list-table::
   :header-rows: 1
   :widths: 18 30 12 40

   * - Run
     - Covers
     - Status
     - Figures
   * - ``workload``
     - Sustained mixed traffic, D3
     - passes
     - ``flush_ns`` 1266
   * - ``full_rate``
     - One frame descriptor per cycle, D3
     - passes
     - ``flush_ns`` 1000, ``descriptors_per_cycle`` 1.0000
   * - ``same_stream``
     - D1
     - passes
     - ``late_flush_ns`` 10015 against the bench's bound of 11009 ns, which the sum bound
       of R1 only widens. Largest flush inside the envelope 1117 ns
   * - ``descending``
     - D2
     - passes
     - Largest flush 1961 ns
   * - ``slice_accuracy``
     - D4
     - passes
     - Window 45583 against a start threshold of 34188
   * - ``burst_events``
     - D5, case 5
     - passes
     -
   * - ``time_steps``
     - D6, cases 4 and 6, R2, R7, R8
     - passes
     -
   * - ``saturation``
     - D7
     - passes
     -
   * - ``backpressure``
     - Cases 1 to 4, R3, the stalled sink
     - passes
     - Largest flush 2043 ns
   * - ``registers``
     - Register map, live values around their change, R4
     - passes
     -
   * - ``resets``
     - Each reset alone and both together, in mid-traffic, R5, R6, R9
     - passes
     -
   * - ``reset_phase``
     - Resets around a transfer between the clocks, R5, R6
     - passes
     -

The floorplan check passes on the placed design, with 56.00% utilization at a core of
170.856 x 131.49 um (D10).
