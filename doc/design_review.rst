=============================
Teterev-RMM design review
=============================

Before any design work the plan was reviewed by readers who had no part in it and had only
the requirements and the plan. They worked concrete cases through it, recomputed its
budgets, and reported only faults they could show with a failing case. Rows D1 to D10 come
from that review. Cases 1 to 6 come from a second reading of the plan after those fixes.
Every fix below is part of the specification and the interface.

Tests are runs of the self-checking testbench ``tb/rmm_tb.sv``, named by their plusarg.
The runs ``+test=registers`` and ``+test=resets`` cover the register map and the resets,
which no row names. No bench run or sign-off check has run yet, so every row is planned. A
row becomes passed when its test exists and passes, and the table is updated then.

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
     - ``+test=d1_sweep_lockout``: a same-stream run through a boundary with other streams
       of the bank holding bin k (flush within 2.5 us), and a four-stream rotation above
       line rate, with the flush reported against the derived bound
     - planned
   * - D2
     - All 1,024 streams hold bin k. After the boundary, frames arrive one per cycle in
       descending stream order while the sweeper ascends. Both give a record a cycle, the
       FIFO is full by cycle 121, and about 44 evictions then overflow a small eviction
       queue with the sink ready
     - high
     - Sweep visits that send a record wait for 48 free FIFO beats. The sink still sets the
       flush pace
     - ``+test=d2_descending``: that order, with no drop and flush within 2.5 us
     - planned
   * - D3
     - A frame sampled at the boundary evicts four cycles later, so the header must be
       queued by then, but the bin's record and drop counts are known only after the
       sweep, at least 1,024 cycles later
     - medium
     - The header carries the bin index and boundary time. A closing beat after the sweep
       carries the counts, and the flush time is measured to the closing beat
     - Every run with a boundary checks the closing counts, ``+test=workload`` and
       ``+test=full_rate`` among them
     - planned
   * - D4
     - With 65,536 ns slices and lengths shifted right by 6 before a 16-bit add, a
       127-byte frame counts as 64 bytes. At line rate a slice counts 22,290 units against
       a true 44,232, so a start threshold at 75% of line rate never fires
     - high
     - A 22-bit exact accumulator per channel, scaled to 16 bits when the slice closes,
       with the remainder carried
     - ``+test=d4_scaling``: 127-byte frames at line rate on 65,536 ns slices, where the
       start event must fire
     - planned
   * - D5
     - Sixteen channels with equal thresholds, each watching 64 streams, all cross the
       start threshold on one slice boundary. At one beat per cycle, a queue of a few
       entries drops most of the events
     - medium
     - Each channel holds its pending event beside its state, and the formatter serves
       channels round robin. Sixteen beats need at most 34 cycles against a shortest
       slice of 68
     - ``+test=d5_events``: every channel starts and ends a burst on the same slice, and
       every event is checked
     - planned
   * - D6
     - With 10 us bins the time of day steps from B+3 us to B+28 us. The open bin jumps
       two ahead, a stream still holding bin k meets a tag two old, and its counts vanish
       with no record and no count. With a stalled sink the sweeper waits, and after 256
       bins the 8-bit tag wraps and an old word adds into a new bin
     - high
     - The bin index steps by one per boundary. A step gives one boundary, with the next
       armed one period after the new time, and a step back closes the open bin. What a
       sweep has not sent by the next boundary is dropped, counted and retagged
     - ``+test=d6_steps``: a forward step over two boundaries, a step back, and a sink
       stall longer than a bin, with records and drop counts checked
     - planned
   * - D7
     - One stream at one descriptor per cycle with 1,518-byte frames passes 2\ :sup:`32`
       bytes in 2.7 ms, and a plain 32-bit add wraps to a small count that looks valid
     - high
     - Counts saturate in S4, with the select taken from the old word's top bits so that
       the same-stream loop gains only one 2:1 select
     - ``+test=d7_saturation``: maximum-length frames at one per cycle across the
       2\ :sup:`32` byte point, or a proof on the update unit if the run is too long for
       the bench
     - planned
   * - D8
     - A grid that drops 19.2 mV at TT power (2.7% of 0.7 V) drops about 19.9 mV at SS
       power (3.2% of 0.63 V), because macro current rises at the lower supply and
       leakage rises several times at 100 C
     - high
     - Power is taken at SS in the specification's limits, and the grid is sized for
       18.9 mV per rail there
     - Sign-off power and ir checks
     - planned
   * - D9
     - The catch-all clock entry of mode ``shift`` gave ``export_clk`` 30 ps of setup
       uncertainty against the required 60 ps
     - medium
     - An ``export_clk`` entry for ``shift`` ahead of the catch-all. A request in the same
       reading to set the cell ceiling to 50,000 was not taken: the ceiling stays at twice
       the planned size because synthesis settings alone move the count by half, and the
       planned 50,000 is tracked by the project's size report and ``WATCH_CHANNELS``
     - Sign-off sdc check in mode ``shift``
     - planned
   * - D10
     - Every macro is flush with a core edge, so the outer 2 um of each halo lies outside
       the core. Subtracting whole halos (5,610 um\ :sup:`2`) gives 55.0% utilization
       instead of 56%
     - medium
     - Only macro and halo area inside the core counts, 5,338 um\ :sup:`2` for the planned
       placement, in the outline formula and in the CI utilization check alike
     - Floorplan check, utilization at the frozen outline
     - planned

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
     - ``+test=report_order``, and the report check of every run
     - planned
   * - 2
     - Register responses and burst events fill the FIFO while no eviction waits. The
       evictions of the next frames then find it full and overflow their queue with the
       sink ready
     - high
     - Responses and burst events enter only while the FIFO has at least 40 free beats,
       which keeps room for evictions, headers and closings
     - ``+test=d5_events``: all channels fire and reads arrive while frames evict, with no
       eviction dropped
     - planned
   * - 3
     - One stream at line rate through a boundary always has an update in flight, and the
       sweeper does not read such a row, so the sweep cannot finish while the run lasts
     - high
     - A row counts as visited when its update in flight carries the new bin's stamp,
       because that update evicts or restarts the word. Otherwise the sweeper comes back
       to the row
     - ``+test=d1_sweep_lockout``
     - planned
   * - 4
     - If every sweep visit waits for FIFO space, a stalled sink also stops retagging, and
       the 8-bit tags alias after 256 boundaries
     - high
     - Only visits that send a record wait for 48 free beats. Stale words are dropped and
       empty words retagged regardless
     - ``+test=d6_steps``, during its sink stall
     - planned
   * - 5
     - A channel's pending event is read out from its live state, so an event that waits
       behind a busy FIFO reports the peak of a later burst
     - medium
     - Each channel copies the event's kind, sums and time into its own holding register
       when the event happens. An event that finds the register full is dropped and
       counted
     - ``+test=d5_events``, with events held while the channel bursts again
     - planned
   * - 6
     - A step of the time of day just after a boundary takes a new boundary at once, which
       cuts the closed bin's sweep short and drops most of its records
     - high
     - A step boundary waits for a holdoff of 2,652 cycles after the previous boundary
     - ``+test=d6_steps``
     - planned
