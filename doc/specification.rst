===========================
Teterev-RMM specification
===========================

Teterev-RMM is the interval rate and microburst meter of one 400G port of the analyzer
ASIC. The chip carries eight of them. The meter takes frame descriptors from the port
parser, counts bytes and frames for 1,024 streams in fixed time bins, watches groups of
streams for microbursts, and sends rate records, burst events and register responses out
on a 128-bit AXI4-Stream. It is closed flat as the level ``rmm`` on ASAP7 with the
approved cell list, at 1.06 GHz.

Every field, register and port rule is given in the Teterev-RMM interface, which this
document refers to by section title. Here we describe how the block is built and derive
its sizes and margins. Marks such as (D7), (second reading, case 3) or (R2) point to rows
of the Teterev-RMM design review.

Function
========

Descriptors arrive on a 64-bit valid-only bus, at most one per core cycle, with the time
of day beside them. Frame descriptors update a per-stream word of byte count, frame count
and bin tag. Configuration descriptors write and read registers, and a read answers with a
beat on the output stream.

At each bin boundary the meter reports the closed bin. A header beat opens the report,
each stream that carried frames in the bin leaves one rate record, and a closing beat
gives the record and drop counts. Records come from two places. A frame that finds its
stream's word still holding the closed bin evicts it at once, and the sweeper visits every
other word in the bank cycles that the update pipeline leaves free. With the sink ready,
every closed bin is delivered within 2.5 us of its boundary.

In parallel, ``WATCH_CHANNELS`` burst channels sum the bytes of their matching streams per
slice of 2\ :sup:`n` ns, keep a running sum over the last 64 slices, and report when that
sum crosses a start threshold and later falls below an end threshold.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Module
     - Job
   * - ``rmm_input``
     - Registers descriptors and time of day at the west edge, decodes the type, stamps
       each frame with the open bin
   * - ``rmm_timebase``
     - Bin boundaries, time-of-day steps with their holdoff, slice boundaries
   * - ``rmm_update``
     - Read-modify-write of stream words, forwarding, eviction, saturation
   * - ``rmm_sweeper``
     - Sweep of closed bins in free bank slots, clearing of all words after reset
   * - ``rmm_bank_ram``
     - Wrapper of ``fakeregfile_128x64``, eight instances
   * - ``rmm_burst``, ``rmm_burst_channel``
     - Slice accumulators, window sums, thresholds, peaks, event holding registers
   * - ``rmm_ring_ram``
     - Wrapper of ``fakeram7_64x256``, the 64-slice ring
   * - ``rmm_regs``
     - Configuration writes and reads, status and counters
   * - ``rmm_formatter``
     - Source arbitration, record pairing, report order, drop counts
   * - ``rmm_export_fifo``
     - 64-beat asynchronous FIFO with Gray pointers
   * - ``rmm_axis_out``
     - Export-side output register
   * - ``rmm_sync``, ``rmm_reset_sync``, ``rmm_clock_gate``
     - Synchronizer, reset synchronizer, clock gate

``rmm_pkg`` holds the sizes, field positions and codes. Every unit is at full size from the
first synthesis.

Traffic envelope
================

Line rate at 400 Gb/s is 595.2 M frames/s, with 64-byte frames and 20 bytes of preamble
and gap. The core clock period is 0.943 ns, so line rate is 0.56 frames per core cycle, and
the 2.5 us flush target is 2,651 core cycles, which carry at most 1,489 frames at line rate.

The interface's section Traffic envelope states the traffic for which every target holds.
Besides line rate, it limits frames, register reads and burst events together, because all
three delay the flush. Flush budget derives that limit. Above the envelope the counts stay
exact. Only the flush time grows, and Late flush above the envelope derives by how much.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 14 16 16 18 36

   * - Clock
     - Port
     - Period
     - Uncertainty (setup, hold)
     - Registers
   * - core
     - ``core_clk``
     - 0.943 ns (1.06 GHz)
     - 30 ps, 8 ps
     - everything but the FIFO read side, banks and ring included
   * - export
     - ``export_clk``
     - 2.0 ns (500 MHz)
     - 60 ps, 8 ps
     - FIFO read side, output register
   * - shift
     - both ports
     - 10 ns (100 MHz)
     - as in ``func`` for each clock (D9)
     - all, in mode ``shift``

The two functional clocks are asynchronous. Only these cross between them: the FIFO's
Gray-coded write pointer into the export domain, its read pointer into the core domain,
each domain's reset into the other, and the export side's acknowledgement of a core reset.
All pass two-stage synchronizers (``rmm_sync``). Nothing else crosses. The FIFO's write
side also takes the core reset through one of its own, because the reset rises with its pin
(Formatter and export FIFO).

The modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` is 1 and both clock ports
run at 100 MHz.

Macro clocks
------------

Each macro clock pin has a clock gate of its own, enabled by the port that it clocks:

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Pin
     - Gate enable
     - Timing of the enable
   * - bank ``rclk``
     - ``read_enable_q``
     - the registered read enable, which also drives ``ren_in``
   * - bank ``wclk``
     - ``write_enable_q``
     - the registered write enable, which also drives ``wen_in``
   * - ring ``clk``
     - ``ring_enable``
     - the ring's chip enable, which also drives ``ce_in``

A pin therefore sees an edge exactly in the cycles where the macro samples its enable
high, and the data that a macro returns is the same as with a free-running clock. The
gates were added after the RTL freeze (section RTL freeze), because the routed power table
gave each bank 5.84 mW and the ring 2.98 mW, nearly all of it the models' 1.345 pJ for every
clock edge, while a bank is read and written in about one cycle of eight and the ring is
accessed once a slice (section Power). ``scan_en`` opens every gate in ``shift``, as for the
other gates.

The layout places each macro gate beside its pin and feeds it from the clock tree two levels
above the nearest register leaf. A gate that drives a macro pin is about one buffer stage
slower than a leaf buffer, so the macro pin is clocked with the registers that feed it.

Resets
------

Each reset pin clears ``rmm_reset_sync`` in its own domain at once, and the synchronized
reset then resets all registers of the domain synchronously. The synchronizer has three
stages, so the release reaches the registers at the third edge after the pin rises. The
minimum length follows from the longest handshake a reset must complete, which is the
FIFO's. The other side learns of the reset through a two-stage synchronizer, within three
of its own edges, and its answer crosses back the same way. That is 6 ns in the export
domain and 2.8 ns in the core domain, 8.8 ns for either reset. We set the minimum at 16 ns
for both, which is at least 16 core cycles and 8 export cycles. The pipeline needs no more,
because a synchronous reset clears each stage at the first edge that sees it.

What each reset alone does, and when the core takes its first descriptor, is given in the
interface's section Resets. In short, the core reset clears all core state and the FIFO
but lets the sink take a beat already offered, and the export reset clears the output and
the FIFO while the core keeps its state and sees a full FIFO.

Memory initialization
---------------------

The macros hold unknown data at power-up and are not reset. After the core reset ends,
the sweeper writes an empty word with tag 0 to all 128 rows of the eight banks at once
(128 cycles), and the burst detector writes zero to the 64 ring slots (64 cycles, at the
same time). ``STATUS.ready`` then rises, about 0.13 us after the reset, and frames before
it are ignored, so no update reads a word that has not been written since the reset. The
burst detector takes slice boundaries as soon as its own clear is done, about 65 cycles
after the reset and before ready. Its first ring read then finds a cleared slot, and the
slices before ready close empty.

Clock range
-----------

Every guarantee in this document is derived at the periods of the constraints, 0.943 ns on
``core_clk`` (1.0604 GHz) and 2.0 ns on ``export_clk``. Several derivations count in core
cycles where the target is in time, and the reserves and the flush bound have almost nothing
left at these periods, so the block keeps its guarantees only at these two clocks (S1). The
nominal 1.06 GHz is a period of 0.9434 ns, which is already too slow for the flush bound at
the joint limit, so the chip must supply 0.943 ns. With Tc and Te for the core and export
periods, the four cases work out as follows.

- **Faster core clock.** The case that sizes the FIFO in FIFO depth and reserves (1,024 new
  streams at one descriptor per cycle just after a boundary, sink ready, D2) leaves an
  eviction surplus of 1,024 x (1 - 2 Tc / Te) records, because the sink takes two records per
  export cycle. The other rows of the reserve table leave 33 beats for it, counted with the
  sink's reads in whole export edges, which a core period below 0.9383 ns exceeds. With the
  eviction queue's 8 records as well, evictions are dropped below 0.9324 ns. At 1.2 GHz the
  surplus is 171 records (87 beats counted so), and the table needs 118 of its 64 beats.
  Before that, the holdoff of 2,652 cycles (``STEP_HOLDOFF_CYCLES``, 2,500.8 ns) falls below
  the 2.5 us that the interface and the integration notes give it, once the period is below
  0.9427 ns. The crossing constraints also bound three crossings by the constant 943 ps, one
  core period: the write pointer and the core reset into the export domain, the read pointer, the export reset and its acknowledgement into the core domain,
  and the ``core_rst_n`` pin. At any shorter period these bounds allow more than a period
  (S3). The flush bound only shrinks.
- **Slower core clock.** The envelope and the holdoff are counted in core cycles, so at a
  longer period the 2,651-cycle window and the 2,652-cycle holdoff last longer than 2.5 us.
  Above 0.9436 ns, line rate (595.2 M frames/s) puts more than the envelope's 1,489 frames
  into that window. The flush bound of Flush budget has 0.3 ns to spare at the joint limit
  D + 2.12 B = 1,497. There each picosecond of core period adds 1.5 ns (1,497 blocked slots
  and the tail's 11 core cycles), so any period above 0.9432 ns breaks 2,500 ns, and the
  nominal 0.9434 ns gives 2,500.3 ns. The bound of Late flush above the envelope is made of
  the same terms. It holds at any core period up to half the export period (1.0 ns), beyond
  which the sweeper's 1,028 visits take longer than the sink's 514 beats, but its figures
  are computed at 0.943 ns. Below 595.2 MHz one descriptor per cycle no longer carries line
  rate. The 943 ps crossing bounds are tighter than a period there, which is safe.
- **Faster export clock.** The sink takes beats sooner, so the eviction surplus shrinks and
  is gone at 1.886 ns (530 MHz), and the report and the tail of the flush bound shrink with the
  period. The budgets at the east pins are counted from a 2.0 ns period, though: 1,140 ps for
  the outputs and 740 ps for ``m_axis_tready``. If the chip keeps its 800 ps and 1.2 ns,
  release 1.1's SS timing model (``m_axis_tdata`` about 550 ps after the clock into 4 fF,
  ``m_axis_tready`` setup about 100 ps) leaves no margin below about 1.42 ns (about
  700 MHz). Two crossing bounds are the constant 2,000 ps, one export period: the FIFO
  entries into the export domain and the ``export_rst_n`` pin. An entry is read two export
  periods after its pointer starts to cross, so its bound stays safe down to 1.0 ns, but both
  written reasons hold only at 2.0 ns.
- **Slower export clock.** The sink's pace falls, so the eviction surplus grows. The reserve
  table runs out above 2.0100 ns, and evictions are dropped above 2.0227 ns. The report's 514
  beats and the tail's 25 export periods (the FIFO beats ahead of the closing, the write
  pointer synchronizer and the output register) grow with the period, and each response or
  event takes one export period at the sink where the envelope counts 2.12 core cycles. At
  the joint limit the 0.3 ns are used up at 2.0003 ns when responses and events make up the
  limit (1,245 export periods in the bound) and at 2.0006 ns when frames do (539).

.. list-table::
   :header-rows: 1
   :widths: 14 12 44 30

   * - Clock
     - Direction
     - What breaks, in order
     - Period (frequency)
   * - ``core_clk``
     - faster
     - Crossing bounds of 943 ps longer than a period
     - below 0.943 ns
   * -
     -
     - Holdoff of 2,652 cycles under 2.5 us
     - below 0.9427 ns (1.0608 GHz)
   * -
     -
     - Reserve table short of the eviction surplus
     - below 0.9383 ns (1.0658 GHz), evictions dropped below 0.9324 ns (1.0725 GHz)
   * - ``core_clk``
     - slower
     - Flush over 2,500 ns at the joint limit
     - above 0.9432 ns (1.0602 GHz)
   * -
     -
     - Line rate above the envelope's 1,489 frames
     - above 0.9436 ns (1.0598 GHz)
   * -
     -
     - One descriptor per cycle below line rate
     - above 1.680 ns (595.2 MHz)
   * - ``export_clk``
     - faster
     - Crossing bounds of 2,000 ps longer than a period
     - below 2.0 ns
   * -
     -
     - Output budget with the chip's 800 ps
     - below about 1.42 ns (about 700 MHz)
   * - ``export_clk``
     - slower
     - Flush over 2,500 ns at the joint limit
     - above 2.0003 ns (499.93 MHz)
   * -
     -
     - Reserve table short of the eviction surplus
     - above 2.0100 ns (497.5 MHz), evictions dropped above 2.0227 ns (494.4 MHz)

A 1.2 GHz grade of this RTL in the same outline was planned and withdrawn, because its
reserves need a deeper FIFO, and in flip-flops that does not fit the outline (S1). Such a
grade would also have to keep the mapping's area, since the frozen outline leaves about
157 um\ :sup:`2` above release 1.0's netlist before the starting utilization check fails
(S2), derive the crossing bounds from the core period (S3), and cost clock tree changes for
OCV at 10% of the unshared clock path, because launch is derated late and capture early
(S4).

Update pipeline
===============

Streams are interleaved over the banks by ``stream[2:0]``, with ``stream[9:3]`` as the row.
A descriptor captured at edge i is written at edge i+5, against the bound of 7.

.. list-table::
   :header-rows: 1
   :widths: 10 14 76

   * - Edge
     - Stage
     - Work
   * - i
     - S1
     - Input register takes the descriptor and the time of day
   * - i+1
     - S2
     - Type decode, bin stamp, read enable and row registered for all eight banks
   * - i+2
     - bank
     - The bank samples the read row. No read when one of the three frames ahead is of the
       same stream
   * - i+3
     - S3
     - Bank data (218 ps after the clock), eight-way select, forwarding compares, register
   * - i+4
     - S4
     - Forwarding select, tag check, saturating add, result register A
   * - i+5
     - S5
     - The selected bank writes A, unless one of the three frames behind is of the same
       stream and will write the newer sum

A frame in S4 takes its old word from the youngest match among A (one ahead), W1 (two ahead)
and W2 (three ahead), else from the bank. W2 is needed because the read of the frame three
behind is sampled on the same edge as the write, and we do not rely on the macro's result
for a read of a row written on the same edge. Dual-clock RAM models treat that case in
different ways (see the functional section of the IDT70914 dual-clock RAM behavioral
model), so the design forwards the newer word instead. The two spare cycles of the 7-cycle
bound may take one transport register on the read return and one on the write bus if
placement needs them. Each adds a forwarding source.

The stream and stamp compares for the selects are made in S3 and registered. The
same-stream loop is therefore A, a four-way select, the 32-bit adder with its saturation
select, the evict select, and A again, in one cycle.

The tag check in S4 follows the table in the interface's section Stream words. Both counts
saturate in S4 (D7). The byte count saturates on the carry out of the 32-bit add, which is
exact, and the frame count when the old count is all ones. Each adds one 2:1 select to the
loop.

The update pipeline has priority on both ports of every bank. A sweep read or write that
meets an update access of the same bank in the same cycle loses and is retried later. The
sweeper picks its bank a cycle ahead, so that its choice never waits for the update
pipeline's reads.

The pipeline and the sweeper report at most one dropped word per cycle between them. A
sweep visit that would drop a word in a cycle where the pipeline drops one is retried.

Timebase
========

The timebase compares each time-of-day sample with the next boundary and with the last
sample, as the interface's section Bins and the timebase gives. Some choices there need a
reason.

- The bin index steps by one per boundary, and a step of the time of day gives one boundary
  with the next one armed a period after the new time (D6). The 8-bit bank tag then ages by
  one per boundary, and every sweep brings each word it visits to the new tag.
- Every boundary waits for the holdoff of 2,652 cycles after the previous boundary or the
  arming write, which is 2.5 us at 0.943 ns rounded up. With the sink ready and traffic
  inside the envelope a sweep ends within that time, so no boundary cuts it short. A step
  just after a boundary would otherwise drop most of that bin's records (second reading,
  case 6), and so would a forward jump of less than a step, which is no step but passes the
  next boundary (R2). While a boundary waits, frames keep counting in the open bin.
- The sum of the next boundary and one period is registered, to keep the 64-bit add out of
  the compare path. It is valid one cycle after the next boundary moves, so the sample right
  after an arming or a boundary makes no forward-step test. A forward step found one sample
  late still waits for its holdoff. The same register makes a new ``BIN_PERIOD`` reach the
  forward-step test and normal boundaries one sample later than step boundaries, which add
  the period to the sample itself.
- The arm pulse is registered in ``rmm_regs`` and reaches the timebase with the sample
  after the arming write, which is why that sample is the arm sample. The holdoff counter
  starts at 2 on the arm pulse, so that the holdoff still counts from the edge of the
  arming write. The arm pulse also clears a pending step (R8) and the last counted
  timestamp, except that a frame on the arm sample itself is kept, because it is in bin 0.

Slice boundaries come from the same samples, independent of arming and of steps.

Sweeper
=======

At each boundary the sweeper visits all 1,024 words, one per cycle at most, in an order of
its own choosing. A visit reads a row at edge r when the update pipeline leaves that read
port free, and decides at edge r+3, when the word is back. The row is written in that
cycle if the update pipeline leaves the write port free, and is visited again otherwise.
The frame that reads a bank at edge r is also the one that would write it at edge r+3, so
each frame descriptor costs the sweep at most one visit. A run of one to three streams of
a bank at one per cycle skips reads and writes by forwarding and leaves all slots free
(D1).

- **Rows in flight.** The sweeper reads without looking at the pipeline and decides after
  the read. If an update of the same stream is in flight across that read and its write,
  the sweeper writes nothing and sends nothing. The row counts as visited when that update
  carries the new bin's stamp, because the update evicts or restarts the word itself, and
  is visited again otherwise (second reading, case 3). No sweep write ever meets an update
  of its row, so the plan's rule that an update treats a word under sweep as freshly
  cleared is not needed. The same timing decides whether a closed word leaves as an
  eviction or a sweep record.
- **FIFO space.** Words that would send a record are visited only while the formatter's
  ``sweep_space`` is 1. The formatter sets it while the FIFO has at least 49 free beats and
  its 8-record sweep queue holds at most 2 records. The flag is registered and up to 5
  records may follow its fall (4 in the sweeper's read pipeline and 1 for the flag), so the
  queue cannot overflow and a visit still finds the 48 beats that the interface gives.
  Stale drops, retags and empty words go ahead regardless (second reading, case 4). The
  formatter also sets the flag for a lost report, whose records it drops.
- **Cut short.** If the next boundary comes first, the sweep ends, its report closes with
  what it has, and the new sweep drops the words still holding the old bin. Because of the
  holdoff this needs a sweep longer than 2.5 us, which only a slow or stalled sink or
  traffic above the envelope can cause. The sweep after a cut one never waits for room: a
  word whose record finds ``sweep_space`` at 0 is dropped, counted and retagged like a stale
  word. With traffic inside the envelope at least every second sweep therefore visits all
  1,024 words, and no word keeps its tag for the 256 bins that the tag takes to come round,
  however slow the sink.
- **Closing.** The sweeper signals the closing only when every record of the bin, queued or
  in the pipeline, has been delivered to the formatter. It waits 2 cycles after its last
  visit so that evictions from updates still in flight go first.

The sweeper presents the report to the formatter in a fixed pattern:

- Header k comes 3 cycles after the boundary sample, at least one cycle before any record
  of bin k.
- Closing k comes in the cycle of the last record of bin k or later.
- When a boundary cuts sweep k short, closing k and header k+1 come in the same cycle,
  closing first, 3 cycles after that boundary sample. An eviction of bin k may arrive in
  that cycle, and the first eviction of bin k+1 one cycle later.

A sweep keeps the old and new tags of its own report to the end. After an arming it
therefore takes the words that the new bin 0 has counted for stale ones, which is why the
interface does not support arming while a sweep runs.

After a core reset the same unit writes all rows empty before ready rises.

Burst detector
==============

Each channel compares each frame's stream with its value and mask and adds the exact
length to a 22-bit accumulator. Scaling happens only when the slice closes, with the
remainder carried into the next slice, so short frames are not undercounted (D4). At line
rate a 65,536 ns slice holds 3.28 MB, which fits 22 bits.

At a slice boundary all channels' closed counts share one ring row. The row that holds the
oldest slice is read first and written with the new counts later, both through the single
port of ``fakeram7_64x256``. The 13 channels use 208 of the 256 bits, and the bits above
are written as zero. The ring output is registered at the macro, and the add, subtract and
compare columns for the 22-bit windows follow in their own stages. The shortest slice is
64 ns, 67.9 core cycles, so two slice boundaries can be as close as 67 cycles, which is the
time the whole update has.

One ring write and one ring read serve a boundary, and they hold the ring for 3 cycles.
This is why the interface's section Slices skips a slice boundary less than 3 cycles after
the last one taken.

Each channel keeps its pending event in its own holding register beside its state, and
the formatter serves full holding registers in round-robin order (D5, and second reading,
case 5). The arbiter registers its choice and copies the chosen event a cycle later into
the single event stage in front of the formatter. The holding register frees at that copy,
not when the event enters the FIFO. The stage takes a new event only when it is empty,
which keeps the formatter's ready signal off the holding registers, so events leave at
most one every 2 core cycles. Thirteen events need 26 core cycles there
and 26 ns (28 core cycles) at the sink, well inside the shortest slice.

``WATCH_CHANNELS`` is 13. The first synthesis gave 48,478 instances at 12 channels, 49,564
at 13, 50,833 at 14 and 53,398 at 16. The plan accepts 12 to 16 and aims at about 50,000,
and 13 comes nearest.

Register timing
===============

Configuration descriptors reach ``rmm_regs`` from the input stage. Every register takes
effect where its unit uses it, as many cycles after the write as that unit lies behind the
input stage. The global registers take effect at the next sample, except for the part of
``BIN_PERIOD`` given in Timebase. The match values and masks, and the channel enables that
gate the match, take effect 2 cycles after the write. The thresholds and the copies of
``burst_enable`` and the channel enables that gate the judgement take effect 6 cycles after
it. A read samples each register at the same offset,
and the counter pulses are delayed to the late offset, so the descriptor-order rule of the
interface holds exactly for every register that is not a live value. The answer leaves for
the response queue about 8 cycles after the read.

The live values (``STATUS``, ``BIN_INDEX``, ``WINDOW_SUM``, ``PEAK_SUM`` and
``CHANNEL_STATUS``) are sampled at the late offset from state that moves without a
descriptor, and the state itself lags the sample that changed it by a few cycles. The
interface therefore allows 16 cycles on either side of the read.

``DROPPED_RESPONSES`` and ``DROPPED_EVENTS`` are live values too (R4). A response is dropped
when it reaches the full response queue, 7 cycles after its read, and a read on the next
edge has sampled the counter by then. An event is dropped when its channel raises it, which
no descriptor orders.

Burst seen flags (release 1.1)
------------------------------

Release 1.1 adds ``CHANNEL_STATUS.burst_seen`` and changes ``ID`` to 0x524D4D02 (the
interface's Release 1.1). It is an ECO of route 13, so the logic below is what the layout
carries as well as what the RTL patch ``eco/rtl.patch`` describes.

The 13 flags are flip-flops in ``rmm_regs`` beside the response queue's input, on the
free-running core clock. Most registers of ``rmm_regs`` sit behind clock gates that open only
when a read or write is in their stage, and a flag must take a start in any cycle. Each
channel sends its start decision (``burst_start`` of ``rmm_burst_channel``, the decision in
the cycle before ``in_burst`` rises) to its flag as ``start_decided``, so a start whose event
is dropped sets the flag too.

The clear comes from the answer register, which holds a read in the cycle in which it enters
the response queue (``push``). When the answer is a read of ``CHANNEL_STATUS`` of channel c,
the flag of channel c is ORed into bit 2 on the queue's input and cleared at the same edge,
so the value queued is the value cleared. A read sampled at edge r is in the answer register
from edge r+7 and enters the queue at edge r+8. A start decided in that cycle, from the slice
boundary sampled at edge r+1, sets the flag at edge r+8, so it wins over the clear and goes
to the next read. A read that finds the queue full is not pushed and clears nothing. A core
reset clears the flags with the rest of ``rmm_regs``. The export reset does not reach them.

The identifier is a constant of the first read stage. In the layout, bit 0 of that stage is
forced low and bit 1 high when the input stage's address is 0.

Formatter and export FIFO
=========================

The formatter takes one beat per core cycle from its sources in the priority and space
order of the interface's section Sources and space. Two reserves protect the records:
sweep visits that would send a record need 48 free beats, and register responses and
burst events need 40 (second reading, case 2). Evictions, headers and closings need one.

Records carry the low 8 bits of their bin into the formatter. A record of bin k is written
only between header k and closing k, and records of bin k+1 wait for header k+1. Closing k
arrives with the sweeper's signal that no record of bin k remains outside the formatter, but
records of bin k can still wait in the eviction queue or the sweep queue when closing k
reaches the head of the control queue. Closing k is therefore held while the head of either
record queue carries bin k's tag, and while it is held, a lone record at a queue head leaves
at once without waiting for a partner (R3). Reports therefore never interleave (second
reading, case 1).

On its input side the formatter keeps the report that the last header opened. A header
opens it at the next edge, so a record in the same cycle as its own header would be
dropped, while a record in the same cycle as its closing still counts in that report. The
sweeper's pattern above never puts a record beside its own header. Headers and closings
enter the control queue 2 cycles after they arrive, when the report's drop counters hold
every drop up to the closing.

The formatter pairs records of one report into a beat, and while the sink is the limit each
beat carries two, which the flush budget counts on. A record at a queue head waits at least
3 cycles for a partner. After that it leaves alone only once the FIFO and the beat register
hold at most 8 beats, a flag registered like the space flags. Until then the sink has at
least 16 ns of beats ahead of it, which covers the few cycles that the sweep takes to resume
below 16 used beats and the slots that responses, events and headers take meanwhile. Waiting
therefore costs the sink nothing, and a partner that comes meanwhile saves it a beat. A lone
record of a report whose closing waits at the control queue's head still leaves at once.

Per report, the formatter counts records sent and the words, frames and bytes dropped, and
puts them in the closing beat. The cumulative drop registers count all dropped words. The
rules for where a drop is counted, and for lost reports when the control queue lacks room
for a header and its closing, are in the interface's sections Drops and their counts and
Lost reports. A lost report still sweeps and retags, so the tags stay in step.

The export FIFO holds 64 beats of 128 bits in flip-flops, written in the core domain and
read through a 64-way select in the export domain. Each side computes its own flag from
its own pointer and the synchronized copy of the other's: the core side its free count,
the export side its empty flag. Both are pessimistic, as in the IDT72845 flagged FIFO
behavioral model, where the full flag follows the write clock and the empty flag the read
clock (its path delay section). ``rmm_axis_out`` loads a beat whenever it is empty or its
beat is being transferred, and drives ``m_axis_tdata`` and ``m_axis_tvalid`` from flops.

Only the export reset zeroes both pointers. A core reset alone keeps the write pointer,
and the export side empties the FIFO by taking the write pointer it sees as its read
pointer. After its own reset the core side also waits until the export side has seen that
reset end, so that no beat is written while the export side still drops the old contents.
The core reset rises with its pin at any point of the cycle, and the write pointer, its Gray
copy and the storage keep their state through it. The write side therefore takes the core
reset through a two-stage synchronizer of its own, so that no pointer flop or write gate can
sample the rise inside its setup and hold window. Beats accepted in the two cycles before
the write closes are dropped with the rest when the export side takes up the write pointer.
The pointers are therefore defined only after an export reset, which is why both resets
are needed at power-up. The core side sees an export reset only through a two-stage
synchronizer, which is why the interface lets beats sent in the first 3 core cycles of an
export reset go uncounted (R6).

Like the core reset, the export reset rises with its pin, and the output register's data, which
no reset clears, is loaded through a clock gate that must agree with ``m_axis_tvalid``. The
read side (``read_valid``, the read pointer and the write pointer's synchronizer) therefore
takes the rise through a two-stage synchronizer of its own, and the release, which comes at
an export edge, directly. The output register's load and the storage's read then change only
at an export edge, and ``m_axis_tvalid`` alone takes the rise, so it still falls at the first
edge. The read side stops within three export edges of the pin, and beats it reads before
then are dropped with the rest. After the release it starts as before, so a beat written
into the empty FIFO then still loads at e3 (Read-ahead).

Saturation
==========

.. list-table::
   :header-rows: 1
   :widths: 32 18 50

   * - Count
     - Width
     - Behaviour
   * - Bank word frames and bytes
     - 24, 32
     - Saturate in S4. One descriptor a cycle of 1,518 bytes passes 2\ :sup:`32` bytes in
       2.7 ms, so a plain add would wrap within one bin
   * - Record frames and bytes
     - 23, 29
     - Saturate in the formatter. A 10 ms bin at line rate holds at most 5.95 M frames and
       5.0e8 bytes, so only traffic beyond line rate or real frame sizes saturates
   * - Closing counts
     - 16, 16, 32, 32
     - Saturate
   * - Counter registers
     - 32
     - Saturate, except ``FRAMES_COUNTED``, which wraps
   * - Slice accumulator, closed count
     - 22, 16
     - Saturate
   * - Window sum
     - 22
     - Cannot overflow, since 64 slices of 65,535 are less than 2\ :sup:`22`

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 22 8 18 14 38

   * - Macro
     - Count
     - Size (um)
     - Ports
     - Use
   * - ``fakeregfile_128x64``
     - 8
     - 8.36 x 33.60
     - 1R1W
     - One bank of stream words, both clocks gated from ``core_clk``, write mask all ones
   * - ``fakeram7_64x256``
     - 1
     - 33.25 x 46.80
     - 1RW
     - Slice ring, 16 bits per channel, clock gated from ``core_clk``

Both macros have their signal pins on one vertical edge on M4 and their supply pins on
M4. Their Liberty views are typical only, so all timing figures that rest on them are
estimates. For IR analysis we take 3 mW per bank and 5 mW for the ring at full rate.

Sizes and margins
=================

Flush budget
------------

The flush time runs from the boundary sample to the sink's acceptance of the closing beat
(D3). Four parts make it up. Traffic can arrange the delays one after another, so the budget
adds them (R1).

- **Report.** A header, at most 512 record beats and a closing, 514 beats or 1,028 ns at one
  beat per export cycle. The 1,024 visits and at most 4 revisits take less at one per core
  cycle (969 ns).
- **Blocked slots.** Each frame descriptor blocks at most one slot that the sweeper needed,
  and the sink can run dry meanwhile. D frame descriptors cost up to 0.943 ns x D.
- **Held visits.** A visit that would send a record waits while the FIFO holds more than 16
  beats. Register responses and burst events rank above sweep records and enter until 24
  beats are used, so they can hold the sweep for as long as the sink takes them, 2 ns or
  2.12 core cycles each. B responses and events cost up to 0.943 ns x 2.12 B.
- **Tail.** From the last visit to the acceptance of the closing beat: 3 cycles to the
  decision, the sweeper's 2-cycle wait, 2 cycles into the control queue, up to 4 cycles for
  pairing and the beat register, 16 beats in the FIFO and 4 in the sweep queue ahead of the
  closing (40 ns), the write pointer synchronizer (6 ns), and the output register and the
  closing beat (4 ns). That is about 60 ns.

Together

   flush <= 0.943 ns x (D + 2.12 B) + 1,088 ns

When the sink is the limit, the beats ahead of the closing belong to the report or to B, so
the tail counts them twice and the bound stays safe. The flush meets 2,500 ns while
D + 2.12 B stays at or below (2,500 - 1,088) / 0.943 = 1,497 in the 2,651 cycles after the
boundary. This is the joint limit of the interface's traffic envelope.

Frames alone at line rate (D = 1,489) give 2,492 ns, and each response or event adds
2 ns, so at full line rate only 3 of them fit. These are worst cases in which every frame
blocks the bank that the sweeper needs next. Frames spread over many streams block few
slots, and the ``workload`` run measures 1,263 ns with reads every 97 cycles. With frames
alone and no hold, the last visit comes by cycle 2,517 (2,374 ns) and the closing is
accepted about 2,430 ns after the boundary. Thirteen channels can raise at most 520 events
in 2.5 us (one per channel per 64 ns slice, 40 slices). These alone use 1,103 of the 1,497,
which leaves at most 394 frame descriptors when every channel changes state at each
shortest slice.

The locked bench takes both ends of a flush from ``$realtime`` in a product, which the sign-off
bench's simulator evaluates in whole nanoseconds. Its flush figures there lie between 0.371 ns
below and 0.629 ns above the exact time, and ``make g-flush-timing`` holds them to within 1 ns of
it. A check against 2,500 ns or the late bound can therefore only go wrong for a flush within
0.63 ns of the limit. The bench's largest flush is 2,219.3 ns at 0.943 ns and 2,048.7 ns at
0.833 ns in the sign-off runs. Its flush runs hold the joint limit with reads alone
(D = 0, B = 706), where the bound is 2,499.4 ns, with the sink the limit throughout, and
measure at most 2,351.3 ns at 0.943 ns and 2,357.5 ns at 0.833 ns, with every rate-record beat
carrying two records.

Late flush above the envelope
-----------------------------

Above the envelope the counts stay exact and the same sum bounds the flush, with D the
frame descriptors and B the register reads and burst events from the boundary to the
closing. Above line rate a rotation of four or more streams of one bank at one frame per
cycle uses both ports of that bank in each cycle, and the sweeper cannot reach the bank's
other rows (D1). For such a rotation of L cycles from the boundary, D is at most L, so the
flush ends within 0.943 ns x (L + 2.12 B) + 1,088 ns.

A lockout that lasts until the next boundary cuts the sweep short, and the unvisited words
are dropped and counted in the next report. A word can alias only if its bank stays locked
for 256 boundaries, 2.56 ms at the shortest period, which needs such a rotation for that
whole time.

FIFO depth and reserves
-----------------------

At one descriptor per cycle to 1,024 streams just after a boundary, evictions arrive at
1.06 G records/s and leave at 1.0 G records/s, which builds 58 records (29.2 beats) over the
1,024 evictions. At line rate (0.60 G records/s) nothing builds. The FIFO has to hold this
surplus on top of whatever the lower-priority sources may have queued. We count every level
as the core side sees it, the write pointer less the synchronized read pointer, together with
the formatter's beat register. That is the count that the admission levels and the full
condition use:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Contents
     - Beats
   * - Responses and events, which stop at 40 free
     - 24
   * - One more admitted on the edge of the threshold
     - 1
   * - Sweep records queued or still coming when visits stop (2 and 5 records)
     - 4
   * - Eviction surplus above line rate, rounded up
     - 30
   * - The sink's reads over the surplus in whole export edges
     - 1
   * - Header and closing
     - 2
   * - Total
     - 62

The surplus is the run's 512 eviction beats, written over 1,022 core cycles, less the reads
that the core sees in that time. The sink reads once per export edge, but only whole edges
fall into the run, and the core sees each read 2 to 3 core cycles after its edge, a delay
that can differ by a core period between the start of the run and its end. The core
therefore sees at least floor(1,021 Tc / Te) reads (481 here), so the surplus is at most 31
beats, one more than the rounded rate.

The core's view runs ahead of what the FIFO holds by the reads still crossing, at most 2
beats at these clocks. Every row above already counts that view, and the core writes until
its own count reaches 64, so the crossing takes no beats of its own. The table therefore
uses 62 of the 64 beats. The 8-record eviction queue holds evictions back for 3 beats more
before one is dropped, as the grade's bench measures (Speed grade rmm_rf_1200, Reserves). Sweep visits stop
earlier (below 49 free) than responses and events (below 40 free), so these may still
enter while the sweep waits (D2). With 64 beats no eviction is dropped with the
sink ready, in any traffic up to one descriptor per cycle.

Input and output budgets
------------------------

- **Descriptors.** 943 - 425 - 30 = 488 ps from the pin to the input register.
- **Time of day.** 943 - 470 - 30 = 443 ps. Both registers sit at the west pins with no
  logic before them.
- **Outputs.** 2,000 - 800 - 60 = 1,140 ps from the export clock pin to the output pins,
  including the export clock's insertion delay. The output register sits at the east pins.
- **Sink ready.** ``m_axis_tready`` arrives 1.2 ns after the export clock, which leaves
  2,000 - 1,200 - 60 = 740 ps to the output register's load enable and the FIFO read
  pointer.
- **Scan.** 4 ns each way in ``shift`` on ``scan_in`` and ``scan_out``. ``scan_en`` is held at
  0 in ``func`` and at 1 in ``shift``, so neither mode times it.

Minimum input delays are 0, so the clock insertion delay at the input registers is covered
by hold repair.

Bank read budget
----------------

The bank's output is valid 218 ps after the clock in its typical view. We derate a
typical-only view by 10% for the slow corner (240 ps), and with 30 ps of uncertainty and
about 25 ps of setup, about 650 ps remain for the wire from the bank pins and the eight-way
select into S3. The kit's cells are about 1.47 times slower at SS than at TT, though. If the
macro slows as much, its output comes at about 320 ps and the margin is about 570 ps. Both
are estimates until the macro has a slow-corner view.

Area and outline
----------------

The plan estimated about 14,000 scan flops and 36,000 other cells, about 8,200
um\ :sup:`2` of cells, with 16 channels. At 13 channels the first synthesis gave 49,564
instances, and the scan-inserted netlist has 9,651 um\ :sup:`2` of cells with 19,234 scan
flops. The export FIFO is 8,192 of the flops.

The macros take 3,803 um\ :sup:`2`. Each has a 2 um halo, and each is flush with a core
edge, so the outer strips of its halo lie outside the core. Only the macro and halo area
inside the core is subtracted (D10). The banks are flush with the north or south edge and
the ring with the north and east edges, which leaves 5,240 um\ :sup:`2` inside the core
against 5,610 um\ :sup:`2` for whole halos. The core area is

   A = cell area / 0.56 + 5,240 um\ :sup:`2`

The outline is fixed at RTL freeze from the measured cell area of the scan-inserted
netlist, and does not grow after that. The same rule holds in the floorplan check.

RTL freeze
----------

The RTL is frozen at commit bd71d1e. Its scan-inserted netlist has 49,524 cells and
9,644.8 um\ :sup:`2` of cell area, of which scan adds 1,402.2 um\ :sup:`2`, and the macros
with the parts of their halos inside the core take 5,240.3 um\ :sup:`2`. The frozen outline
is therefore:

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - core
     - 170.856 x 131.49 um (1.299:1), at (2.16, 2.16)
   * - die
     - 175.176 x 135.81 um
   * - die area (``die_area_um2``)
     - 23,790.65 um\ :sup:`2`
   * - utilization by the rule above
     - 56.00%

Later RTL changes need a reason from a report, a review or a failing test.

One change came after the freeze, at commit a267202 in the formatter, for the two faults
that the long runs ``tag_alias`` and ``lost_drops`` of the testbench found (its notes, Long
runs). A lost report's sweep no longer waits for room in the FIFO, and the closing of a lost
report no longer clears the report drop counts. Its scan-inserted netlist has 49,659 cells
and 9,653.2 um\ :sup:`2` of cell area, which gives 56.04% by the rule above, and the outline
stays as frozen.

A second change followed at commit 9f28c94 in the sweeper, for the fault that the long run
``slow_sink`` found with a sink ready in 3% of cycles: the sweep after a cut one no longer
waits for room (section Sweeper, cut short). Its scan-inserted netlist has 49,587 cells and
9,647.4 um\ :sup:`2` of cell area, 56.01% by the rule, at the same outline.

A third change, at commit 29be4f3, gates every macro clock pin (section Macro clocks), for the
power that the routed power table showed in the free-running macro clocks. Its 17 clock gates
bring the scan-inserted netlist to 49,770 cells and 9,661.5 um\ :sup:`2` of cell area, 56.09%
by the rule, at the same outline.

Power
-----

The macros take 29 mW at full rate, 46 mA at 0.63 V. The logic at SS and 100 C, leakage
included, adds an estimated 35 mA, so we plan for about 81 mA. Static IR drop must stay
within 3% of 0.63 V, 18.9 mV per rail, taken at SS power (D8). The grid must therefore
stay well under 0.23 ohm per rail from the M9 pins to the cells. The sign-off power check
replaces these estimates with the routed netlist's power on the workload run's activity.

The macro models charge 1.345 pJ for each edge on a clock pin, rising or falling, which is
2.85 mW a pin at 1.06 GHz, and leak 0.129 mW each. Free-running clocks on the 17 macro clock
pins would add 48 mW, more than the 29 mW above, in each of the chip's eight copies. Every
macro clock is therefore gated by its port's enable (section Macro clocks).

Floorplan
=========

Data flows from west to east. The outline is the rectangle of Area and outline, width to
height 1.3:1.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Region
     - Contents
   * - West band, about 25 um
     - Input and time-of-day registers, decode, timebase, registers
   * - North row
     - Banks 0 to 3 flush with the north edge, in facing pairs (MY beside R0)
   * - South row
     - Banks 4 to 7 flush with the south edge, in facing pairs (R180 beside MX)
   * - Centre band, 60.3 um high
     - Update pipeline and sweeper, between the rows
   * - North-east
     - Ring macro flush with the north and east edges, pins facing west, burst channels
       west and south of it
   * - South-east
     - Formatter, export FIFO and output register by the east pins. The FIFO array spreads
       west along the south of the centre band

- In each pair the two pin edges face one channel, so two banks share it. The channel is
  wide enough for about five hold buffers per macro input.
- Only orientations that keep the pin edge vertical are used (R0, MY, MX, R180).
- Descriptor, time-of-day, core clock and core reset pins are on the west edge, the
  AXI4-Stream, export clock and export reset on the east edge, and scan on the south edge
  between the bank pairs. West and east pins are on M4 or M6, south pins on M5.
- Signals route on M1 to M7. M8 and M9 carry power only.
- The core clock enters from the west, and its tree drives the banks and the ring as well
  as the flops. The export clock has its own small tree in the south-east.

The floorplan, macro and pin scripts find the macros and ports by query and place them
from these rules.

Power grid
==========

The grid has M1 and M2 rails under the rows, M5 and M6 straps, M7 only where M6 joins
M8, and M8 and M9 straps. The supply pins are on M9, through which the chip grid feeds the
block. The macros join the grid where the M5 straps cross their M4 supply pins. Strap
widths and pitches are set for the 18.9 mV budget of Power at SS. The 3% is this block's
own share of the chip's drop, so the chip grid must hold its own share up to the M9 pins.

Test
====

Scan is full, in 16 chains. Chains 0 to 14 hold the core flops and chain 15 the export
flops, so no chain changes clock and no lockup latch is needed (the approved list has
none). The chains are stitched in the layout flow by location. ``scan_out`` is tied to 0
in the RTL until then.

The six flops of the two reset synchronizers, three in ``rmm_reset_sync`` for each clock,
are the only flops off the chains. They need an asynchronous clear, and the kit has no scan
flop with one (R10).

Clock gates are ``rmm_clock_gate``, an integrated clock gate cell with ``scan_en`` on its
test enable, so every gated clock runs in ``shift``. They sit on the FIFO entries, the
burst channel registers, the configuration registers, the pipeline stages and every macro
clock pin (section Macro clocks).

Cells
=====

The approved list removes from the kit:

- every xp33 drive strength
- NAND and NOR cells of four or more inputs
- AOI and OAI cells of more than six inputs
- latches outside integrated clock gates

It is applied at build time as do-not-use patterns generated from the installed Liberty,
in synthesis and in every repair step. A project script audits the routed netlist against
the list, scan and repair cells included, and counts SLVT cells, which may be at most 28%
of the instances other than fill, tap and decap. Timing is closed at SS with 5% OCV, and
hold at SS and FF.

Derivative rmm_rf: export FIFO in register files
================================================

The derivative ``rmm_rf`` keeps release 1.1's function and moves the export FIFO out of
flip-flops into two dual-clock register files, the macro that the banks use. In release 1.1
the FIFO's 64 beats take 8,192 scan flops and 64 clock gates, read through a 64-way select,
and the chip pays for that area eight times. In the register files the FIFO holds 128 beats.
Everything in the sections above holds for ``rmm_rf`` except where this section says
otherwise, and releases 1.0 and 1.1 stay as they are.

The derivative's RTL is release 1.1's, with the ECO 1 patch and one patch of its own, which
make applies to a copy. The level is ``rmm_rf``. Its limits are those of ``rmm`` with a cell
ceiling of 70,000, twice the planned 35,000 instances.

What stays
----------

- Release 1.1's function and registers, with ``ID`` at 0x524D4D02, so software cannot tell
  ``rmm_rf`` from release 1.1 by its identifier.
- Every port, pin edge and port budget, and the traffic envelope and flush target of the
  interface.
- The clocks (0.943 ns core, 2.0 ns export, 10 ns shift) with their uncertainties, and the
  limits of Clock range other than the reserves.
- Every target: SS with 5% OCV and hold at SS and FF, static IR drop within 3% per rail at SS,
  SLVT at most 28% of instances, the approved cell list, signals on M1 to M7 with M8 and M9
  for power, 56% starting utilization, and a 1.3:1 outline fixed at RTL freeze.
- The formatter's admission levels, counted in used beats.
- Release 1.1's testbench, which must pass unchanged on the derivative's RTL and netlists.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Module
     - Job in ``rmm_rf``
   * - ``rmm_export_fifo``
     - 128-beat asynchronous FIFO: Gray pointers of 8 bits, synchronizers, reset handshake,
       flags and the read-ahead
   * - ``rmm_fifo_ram``
     - Wrapper of two ``fakeregfile_128x64``, ``u_low`` for beat bits [63:0] and ``u_high``
       for bits [127:64]

.. list-table::
   :header-rows: 1
   :widths: 22 8 18 14 38

   * - Macro
     - Count
     - Size (um)
     - Ports
     - Use
   * - ``fakeregfile_128x64``
     - 8
     - 8.36 x 33.60
     - 1R1W
     - Banks, as in Memories
   * - ``fakeregfile_128x64``
     - 2
     - 8.36 x 33.60
     - 1R1W
     - Export FIFO, write clock gated from ``core_clk``, read clock gated from ``export_clk``,
       write mask all ones
   * - ``fakeram7_64x256``
     - 1
     - 33.25 x 46.80
     - 1RW
     - Slice ring, as in Memories

FIFO storage
------------

Both macros get the same row, enable and clock on each port, so they act as one 128-bit
memory of 128 rows. The row of a beat is the low 7 bits of its pointer, and the pointers are
one bit wider than the row (8 bits). ``rmm_export_fifo`` keeps release 1.1's Gray pointers,
synchronizers, reset handshake and flags, which Formatter and export FIFO describes.

- **Write port.** It is on ``core_clk`` and is not registered. The row, the beat and the
  enable come straight from the write pointer and the formatter's beat register, and the
  write clock gate opens on the write itself, so a beat is written on the core edge that
  advances the write pointer. The path has one core cycle to the macro pins, less the
  macro's 50 ps setup in its typical view.
- **Read port.** It is on ``export_clk``, with the read clock gated by the read enable. The
  data comes 218 ps after the read clock in the typical view, and has the rest of an export
  cycle to the output register.
- A row is written again only after its beat has left the FIFO, once the output register has
  taken the beat and the read pointer that says so has crossed to the core.

Read-ahead
----------

As in release 1.1, the output register must be able to take the head beat at the edge after
its pointer has crossed, and a register file gives its data only after a clock edge. The
export side therefore reads ahead. At every export edge at which no valid head beat waits for
the output register, both macros read the row that will be the head after that edge. This is
the next row when the output register takes the head at that edge, and the same row
otherwise. A valid head waits only when ``read_valid`` is 1 and the output register holds a
beat that the sink does not take. Only then does the read clock stop, and the macros keep
their data.

``read_valid`` in the cycle after an edge is the not-empty flag from the write pointer that
the synchronizer's second stage captured at that edge, as in release 1.1. A row is therefore
used only if the second stage captured a pointer covering it at or before the edge of its
read. That pointer passed the first stage one edge earlier, so the row was written at least
one export cycle before the read. When the FIFO is empty the head row may be read while the
core writes it. That read returns data that nothing uses, because the pointer does not yet
cover the row, and the row is read again at the next edge.

For a beat written into an empty FIFO:

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Edge
     - Release 1.1
     - ``rmm_rf``
   * - w (core)
     - The beat is written into its entry and the write pointer advances
     - The beat is written into its row and the write pointer advances
   * - e1
     - The first synchronizer stage captures the pointer
     - The first synchronizer stage captures the pointer
   * - e2
     - The second stage captures it, and ``read_valid`` rises after this edge
     - The second stage captures it, both macros read the row, and ``read_valid`` rises
       after this edge
   * - e3
     - The output register takes the beat through the 64-way select
     - The output register takes the macros' data
   * - e4
     - The sink accepts the beat
     - The sink accepts the beat

While the sink takes a beat every cycle, each edge loads the head into the output register
and reads the next row, so the stream still moves one beat per export cycle. The read
enable and the choice of row depend on ``m_axis_tready``. That path has the 740 ps of
Input and output budgets, less the macros' 50 ps row setup in their typical view, an
estimate.

Crossing in the register files
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The beats cross from ``core_clk`` to ``export_clk`` inside the two macros. Sign-off's crossing
check does not look inside a macro, and the macro's timing view has no arc between ``wclk`` and
``rclk``, so no sign-off check covers this crossing. It rests on one rule. Every beat that the
output register takes from the read port must have been read from its row at an export edge at
least one export period after the core edge that wrote the row.

The extra bench checks the rule at the ports of ``u_low`` and ``u_high``. It keeps the time of
the last write to each row (``wen_in`` and ``waddr_in`` at core edges) and the row and time of
the last read (``ren_in`` and ``raddr_in`` at export edges). At each edge where ``read_valid``
and ``read_ready`` are 1, it takes the last read of each macro before that edge and compares it
with the write of that row. Each run reports the least separation as the figure
``read_separation_min``, and ``make rf-fifo-bench`` fails on a seed without it.

The separation is one export period plus the time from the write to the next export edge, at
which the first synchronizer stage takes the pointer. The bench draws the clock phases freely,
so that time falls below a picosecond, and the least separation lies just above one period:

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - Seed
     - Export period (ps)
     - Least separation (ps)
     - Export periods
     - Above one period (ps)
   * - 1
     - 2,001.198
     - 2,001.908
     - 1.000355
     - 0.710
   * - 2
     - 2,000.402
     - 2,000.684
     - 1.000141
     - 0.282
   * - 3
     - 2,001.988
     - 2,002.025
     - 1.000018
     - 0.037
   * - 4
     - 1,999.652
     - 2,000.333
     - 1.000341
     - 0.681
   * - 5
     - 1,999.304
     - 2,000.053
     - 1.000375
     - 0.749

Over the five seeds the least separation is 2,000.053 ps (seed 5), and 1.000018 export
periods (seed 3). In silicon the pointer also needs its clock-to-output and wire delay to
reach the first stage, which adds to the separation, and the difference between the two
trees' delays to the macro clock pins moves it either way. With the pointer taken from the
first stage (the planted fault ``rf_fifo_early_pointer``) the first beat is read
1,843.1 ps after its write against a 2,001.2 ps period, and the check fails.

Resets of the FIFO
------------------

A beat read ahead is still in the FIFO, because the read pointer moves only when the output
register takes the beat. Both resets therefore drop it as they drop every other beat in the
FIFO, and a beat in the output register behaves as in release 1.1. The macros are not reset.
A row holds unknown data until it is written, and it is not used before then, since no
pointer covers it. The handshake is release 1.1's, so the minimum reset length stays 16 ns.

- **Export reset.** Both pointers return to zero, the core's through its view of the reset.
  ``read_valid`` and ``m_axis_tvalid`` are 0 and nothing waits, so the macros read row 0 at
  every export edge. In the first export cycle after the reset, the FIFO is empty, the read
  pointer is 0, and the macro outputs show row 0, which carries no valid beat yet. The core
  sees a full FIFO until the end of the reset has crossed to it. It then writes its first beat
  into row 0, and the sink can take that beat at e4 of the table above.
- **Core reset alone.** The export side sees the reset within 4 export cycles. While it lasts,
  the read pointer follows the synchronized write pointer, ``read_valid`` is 0, and the
  macros read the row of that pointer at every edge. In the first export cycle after the
  export side has seen the reset end, the FIFO is empty, the read pointer equals the write
  pointer that the core kept, and the macro outputs show that row, which the core writes
  next. The core writes nothing until the export side's acknowledgement has crossed back,
  and its first beat then takes the path of the table above.
- **Both.** As the export reset.

Flush tail
----------

Release 1.1's tail in Flush budget allows 10 ns from the closing beat's write to its
acceptance: the write pointer synchronizer (6 ns, with the first stage at e1 and the second
at e2) and the output register and the transfer (4 ns, e3 and e4). In ``rmm_rf`` the
closing's row is read at e2. Either nothing waits at e2 and the head row is read, or beats
ahead of the closing are still leaving at one per export edge, and the closing's row is read
at the edge that loads the beat ahead of it. Its data is at the macro outputs 218 ps after
that edge (typical view), and the output register takes it at e3, with ``read_valid`` from
the pointer captured at e2. The sink accepts it at e4. The tail therefore stays at 10 ns,
and the bound of Flush budget stands as it is: 0.943 ns x (D + 2.12 B) + 1,088 ns, which
gives 2,499.7 ns at the joint limit, 0.3 ns below the target.

Any other way to use the register file costs more than that margin:

.. list-table::
   :header-rows: 1
   :widths: 52 22 26

   * - Ports
     - Closing's write to acceptance
     - Bound at the joint limit
   * - Read-ahead, write port not registered (``rmm_rf``)
     - 10 ns
     - 2,499.7 ns
   * - Read only rows that the synchronized pointer covers (first read at e3)
     - 12 ns
     - 2,501.7 ns
   * - Read-ahead with a registered read enable
     - 12 ns
     - 2,501.7 ns
   * - Read-ahead with a registered write port
     - 10.943 ns
     - 2,500.6 ns

The long run ``envelope`` reaches 2,219 ns at the joint limit (R1), well below the bound, so
a run cannot show a loss of 2 ns there. The derivation above carries it (F1).

Reserves
--------

The formatter keeps its admission levels in used beats. Release 1.1 states them as free
beats of a 64-beat FIFO, and ``rmm_rf`` stops each source at the same number of used beats:

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Source
     - Release 1.1 (64 beats)
     - ``rmm_rf`` (128 beats)
   * - Sweep visits that send a record (``sweep_space``)
     - 49 free, 15 used
     - 113 free, 15 used
   * - Register responses and burst events
     - 40 free, 24 used
     - 104 free, 24 used
   * - Evictions, headers and closings
     - 1 free
     - 1 free

The held visits and the tail of Flush budget count used beats, so they stay as they are, and
the extra 64 beats add only to the room for the eviction surplus. The table of FIFO depth and
reserves, derived again:

.. list-table::
   :header-rows: 1
   :widths: 56 22 22

   * - Contents
     - Release 1.1
     - ``rmm_rf``
   * - Responses and events, which stop at 24 used beats
     - 24
     - 24
   * - One more admitted on the edge of the threshold
     - 1
     - 1
   * - Sweep records queued or still coming when visits stop (2 and 5 records)
     - 4
     - 4
   * - Header and closing
     - 2
     - 2
   * - The sink's reads over the surplus in whole export edges
     - 1
     - 1
   * - Room for the eviction surplus
     - 32
     - 96
   * - Depth, as the core side counts it
     - 64
     - 128

At 0.943 ns the eviction surplus is 30 beats, so 62 of the 128 beats are taken, against 62
of 64 in release 1.1. Counted as FIFO depth and reserves counts it, with at least
floor(1,021 Tc / Te) reads seen in the run, the surplus stays within the room for core periods
down to 0.8129 ns (1.2301 GHz) at a 2.0 ns export period, and with the eviction queue's 8
records evictions are dropped only below 0.8071 ns (1.2391 GHz). At 1.2 GHz the surplus is 86
beats, and 118 of the 128 beats are taken. On the export side the same room holds up to a
period of 2.320 ns (431.0 MHz). ``rmm_rf`` is still built for the clocks of Clock range, and
keeps its other limits (the holdoff, the envelope, the flush bound and the crossing bounds),
so this room serves a later speed grade, not this one (S1).

Power of the FIFO
-----------------

For IR each FIFO register file counts 3 mW, as a bank does, because the limits set the
macro offset per master (2.88 mW for ``fakeregfile_128x64``, above its model's 0.129 mW
leakage). The macros then count 35 mW at full rate against release 1.1's 29 mW, about 56 mA
at 0.63 V. The models charge 1.345 pJ for each edge on a clock pin, rising or falling, so a
pin clocked in every cycle at 500 MHz draws 1.345 mW. Sign-off adds what the models draw for
clock edges to each macro's 3 mW, as it does for the banks.

- **Read clocks.** The read-ahead clocks both read pins at every export edge at which no
  valid head waits, which is every edge while the FIFO is idle or streaming. That costs
  2 x 1.345 mW = 2.69 mW whenever the sink is not stalled with a beat waiting.
- **Write clocks.** They run only on a write, at most one beat per core cycle, at
  2 x 2 x 1.345 pJ = 5.38 pJ a beat for the pair. At the sink's sustained 500 M beats/s that
  is 2.69 mW, and a run of one beat per core cycle draws 5.71 mW while it lasts.

These figures rest on the typical-only models and are estimates. The 8,192 flops and 64
clock gates of release 1.1's FIFO are gone, but they were gated and mostly idle, so the
logic's share falls by only 0.2 mW. On the ``workload`` run the sign-off power check gives
47.36 mW for route rf 12 against 38.50 mW for release 1.1, and the register-file pair takes
9.05 mW of it: 6.02 mW fixed, 2.69 mW on the read clocks and 0.33 mW on the write clocks
(``runs/rf.rst``, Power). Of the reads, 87.6% fetch a row that the next read replaces, 2.36 mW
in all. A read clock gated by the synchronized not-empty flag would save that but read one
edge late, which breaks the flush target (F1), and an earlier enable would have to come from
a synchronizer's first stage, so the read-ahead stays as it is.

Test of rmm_rf
--------------

The FIFO's flops leave the scan chains together with its entry clock gates. The 15 core
chains then hold about 11,000 flops between them, about 725 a chain, and chain 15 stays on
``export_clk`` with the export flops, so no chain changes clock. ``scan_en`` opens the
clock gates of the FIFO macros in ``shift`` as it does those of the banks.

Release 1.1's testbench is locked with the twelve runs that sign-off takes, so coverage and
mutants of the new FIFO must come from those runs. Its ``resets`` and ``reset_phase`` runs
reach the FIFO at each reset. Directed cases of the read-ahead at each reset, at full and at
empty go into an extra bench used while the RTL is written, which does not count at a
release (F2).

The extra bench (``rf/fifo_tb.sv``, ``make rf-fifo-bench``) drives ``rmm_export_fifo`` and
``rmm_axis_out`` alone, with clock periods and phases drawn per seed and a random start state,
against a queue model of the beats. Its tests are:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Test
     - What it drives
   * - ``fill_drain``
     - 128 beats with the sink stalled, the write stopping exactly at full, then a drain at
       one beat an export cycle
   * - ``empty_one``
     - one beat into an empty FIFO and back, and a second beat behind a stalled sink
   * - ``latency``
     - single writes in every phase of the export cycle, each loaded into the output
       register at the third export edge, as in release 1.1
   * - ``core_reset``, ``export_reset``, ``both_resets``
     - each reset alone and both at the minimum length, in mid-traffic, with the sink ready
       and stalled, at full, at empty and with a beat crossing, then a write and a read in
       the first cycle that each allows
   * - ``gated_read_reset``
     - a head beat waiting behind a stalled sink, so that the read clock is gated, then each
       reset
   * - ``random``, ``random_resets``
     - random traffic and sink stalls, without and with resets

It passes on five seeds with about 1.78 million checks each, and the whole bench also passes
on release 1.1's 64-beat FIFO, which has no macros and so no read separation.
``make rf-fifo-faults`` plants three faults in copies of the RTL (the current head read
instead of the next, the pointer taken one edge early, and a read only when the output
register can load), and the bench fails on each. The early pointer must also fail the check
of Crossing in the register files.

Floorplan of rmm_rf
-------------------

The data flows west to east as in release 1.1, with the banks, the centre band, the ring and
the burst channels placed as Floorplan gives. The two FIFO register files sit flush with the
south edge in the south-east, between the formatter and the stream pins, as a facing pair
with one shared pin channel like a bank pair. Each has 144 signal inputs, 80 of
them driven (the write mask is tied to ones). Release 1.0 needed about 137 hold cells a macro
(1,233 on its nine), so the shared channel is planned for about 270 (F3). The write clock
gates hang from the core tree. The export tree stays small and local, and now also drives
the two read clock gates.

The supply bumps keep one per rail every 50 um both ways, with their offsets chosen again for
the new die, and IR drop is estimated with them and the FIFO pair before the outline is
frozen (F5).

RTL freeze of rmm_rf
~~~~~~~~~~~~~~~~~~~~

The derivative's RTL froze at commit e727f4d, after its first whole sign-off and the
project's checks on its layout called for no RTL change. Its scan-inserted netlist and the
outline that it fixes:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - rmm_rf
     - Releases 1.0 and 1.1
   * - Scan-inserted cell area
     - 6,182.7 um\ :sup:`2`
     - 9,644.8 um\ :sup:`2`
   * - Macro and halo area inside the core
     - 6,120.4 um\ :sup:`2`
     - 5,240.3 um\ :sup:`2`
   * - Utilization of the area left by macros and halos
     - 56.03%
     - 56.00%
   * - Core
     - 149.148 x 115.02 um
     - 170.856 x 131.49 um
   * - Die
     - 153.468 x 119.34 um
     - 175.176 x 135.81 um
   * - Die area
     - 18,314.9 um\ :sup:`2`
     - 23,790.65 um\ :sup:`2`

The die is 23.0% smaller than release 1.1's. ``flow/config_rf.mk`` holds the outline, and the
derivative's locked limits hold it as the goal ``die_area_um2`` of at most 18,314.88
um\ :sup:`2`.

The supply bumps are 16 um pads in six columns 25 um apart and three rows 50 um apart,
centred on the die (first column at 14.234 um, first row at 9.670 um). The columns alternate
with VSS in the west, so that the east column, VDD, lies over the ring and the FIFO pair, and
the top row lies over the north banks and the ring. ``scripts/bumps.py`` writes them from the
floorplan's M9 straps into ``signoff/rmm_rf.bumps.toml``.

Clock tree and hold repair of rmm_rf
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative builds its tree and repairs hold in its own way, set in ``flow/config_rf.mk``.
Releases 1.0 and 1.1 keep theirs.

- **Macro clocks.** Each macro clock gate is fed by a buffer of its own, placed beside the tree
  buffer two levels above the net that the base flow would feed it from. The gates' wires to
  the macro pins then load no register branch, which had delayed the registers below those
  branches by up to 40 ps at SS, and the macros are clocked ahead of their registers. At FF
  the macro clock pins sit at 138 to 154 ps and the registers at 178 to 193 ps (route rf 12).
  A macro input then meets most of its 50 ps hold check with the launching register's
  clock-to-output and wire, and its setup at SS keeps 161 ps or more (the FIFO pair's
  unregistered write port; 333 ps or more at the banks and the ring).
- **Hold margins.** The repair times hold with the terms of sign-off: 8 ps of hold
  uncertainty, the 5% early and late derates on cells and wires, and 10% on the macros. A
  margin on top of that covers only what those terms leave out. The first is the error of the
  repair's wire estimate. On route rf 4, global routing's estimate of hold slack at FF was
  at most 2.8 ps more optimistic than the routed extraction over the 215 endpoints within
  20 ps of a miss, so the margin is 3 ps (``HOLD_SLACK_MARGIN``), and the repair on the
  routed wires keeps the same. Placement's estimate was pessimistic: on route rf 5, whose
  repair also ran after the tree, none of the 265 hold cells in front of ``event_time`` was
  needed once routed, since the 220 registers behind them met hold by 7.2 ps or more without
  them. So hold is repaired on global routes and routed wires only. The second is the macros' hold
  check, a flat 50 ps in their typical-only view, which the derates do not scale. The 10%
  that the constraints give a typical-only view is 5 ps of it, so the macros' clock pins
  carry 8 + 5 = 13 ps of hold uncertainty during the repair, where release 1.0 took 28 ps.
- **Burst channel gates.** Each channel's peak and holding gates are placed side by side,
  so that the hold paths from ``peak_time`` to ``event_time`` can share their clock. The tree
  builder still hangs them from branches that part at the first level in 4 of the 13 channels,
  and those take 252 of the 275 hold cells in front of ``event_time``.

On route rf 12 this gives 1,355 hold cells against 2,508 on route rf 4, a core register skew
of 26 ps at SS (56 ps on route rf 4), and hold slack of +10.5 ps at FF at sign-off.

Speed grade rmm_rf_1200
=======================

The grade ``rmm_rf_1200`` is release 1.2's function on a core clock of 0.833 ns (1.2005 GHz),
with ``export_clk`` at 2.0 ns and scan shift at 100 MHz, so that the block can sit in a
1.2 GHz core clock domain. It keeps release 1.2's outline (die 153.468 x 119.34 um), macro
places, pin edges and bump array, and every other target of the specification. Releases 1.0,
1.1 and 1.2 stay as they are.

The grade's RTL is release 1.2's with one more patch, ``rf1200/rtl.patch``, which make applies
to a copy. What software sees is stated in nanoseconds (the bin length from the time-of-day
bus, the 2.5 us holdoff and the 2.5 us flush), so only the counts that stand for a time are
derived again. Registers, formats and ``ID`` (0x524D4D02) are release 1.2's.

Counts that stand for a time
----------------------------

With Tc = 0.833 ns, 2.5 us is 3,001.2 core cycles.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Count
     - Release 1.2
     - Grade
     - Where
   * - Holdoff after a boundary (``STEP_HOLDOFF_CYCLES``), 2.5 us rounded up
     - 2,652 (2,500.8 ns)
     - 3,002 (2,500.7 ns)
     - RTL, reference model, locked bench
   * - Latest end of a sweep with the sink ready, as the holdoff
     - 2,652
     - 3,002
     - reference model
   * - Envelope window, 2.5 us rounded down
     - 2,651
     - 3,001
     - interface, reference model
   * - Shortest slice (64 ns) rounded up
     - 68
     - 77
     - reference model

The RTL counts nothing else in core cycles that stands for a time. Pipeline depths, the
7-cycle capture-to-write bound and the one-cycle same-stream update are cycles of logic. The
shortest slice gives the burst detector 76 core cycles between slice boundaries instead of 67,
and the 16 ns minimum reset length is 19 core cycles, above the 16 that the handshake needs,
so both only gain. A grade patch that kept 2,652 cycles would hold off for 2,209 ns, and the
locked bench would not see it, because it takes the holdoff from the RTL's package (V2). The
reference model takes its windows from the core period, ceil(2,500 / Tc) for the holdoff and
the sweep and floor(2,500 / Tc) for the envelope, and its cases give the period they run at.

Reserves
~~~~~~~~

The admission levels stay as ``rmm_rf`` has them, in used beats. Only the eviction surplus of
the D2 case (1,024 new streams at one descriptor per cycle just after a boundary, sink ready)
grows, to 1,024 x (1 - 2 Tc / Te) = 171 records, 86 beats rounded up. With the sink's reads
counted in whole export edges (FIFO depth and reserves) it is at most 512 - floor(1,021 Tc / Te)
= 87 beats.

.. list-table::
   :header-rows: 1
   :widths: 56 22 22

   * - Contents
     - ``rmm_rf`` at 0.943 ns
     - Grade at 0.833 ns
   * - Responses and events, which stop at 24 used beats
     - 24
     - 24
   * - One more admitted on the edge of the threshold
     - 1
     - 1
   * - Sweep records queued or still coming when visits stop
     - 4
     - 4
   * - Header and closing
     - 2
     - 2
   * - Eviction surplus, rounded up
     - 30
     - 86
   * - The sink's reads over the surplus in whole export edges
     - 1
     - 1
   * - In use, of 128 beats
     - 62
     - 118

The 10 beats left cover core periods down to 0.8129 ns, so the levels need not move.

The rows count the core side's view with the formatter's beat register, and the directed bench
measures the same view (``FIGURE fifo_used_peak``, the FIFO alone and with the beat register).
The worst case is a FIFO held at the response and event level when the evictions begin. The sink
is then already taking a beat at every export edge, and the sweep is held, so the run adds the
surplus and nothing else. ``d2_worst`` builds that case over eight export clock phases and
three seeds, and measures 24 or 25 beats at the first eviction and a peak of 110 beats, 111
with the beat register, which is the level plus 86 or 87. The sweep records in flight and a
closing beside the header, 5 beats of the table, do not occur in that run.

The pure D2 case, with the FIFO empty at the boundary, measures 98 beats against 92 for its own
rows (sweep records 4, header and closing 2, surplus 86). The difference comes from two things
that only an empty FIFO shows:

- The sweeper sends records until the FIFO holds 16 beats, and each shares a beat with an
  eviction. In the bench 20 streams were swept and then evicted nothing, so 512 beats were
  written in a run 20 core cycles shorter, which the sink meets with about 8 fewer export edges,
  against the 4 beats of the sweep row. The closing is not there.
- The sink takes its first beat 2 to 3 export edges after that beat's write, once the write
  pointer has crossed and the output register has loaded it, and the core sees each read 2 to 3
  core cycles late. In the bench the first read came 5.2 ns after the first write, and at the
  peak the core had seen 411 of the sink's 413 reads, 4 beats in all.

Neither reaches the worst case. A FIFO at 24 beats has been filling for at least 24 core cycles,
so its sink is running and the reads still crossing are already in the level. The sweep is held
from the start, and records still in flight are the sweep row. The same holds for a run that
begins with the FIFO nearly empty, because the FIFO passes the sweep's level of 16 beats after at
least 16 core cycles, and from there on the run is bounded by 16 + 4 + 2 + 87 = 109 beats.

Counted as the core counts it, the FIFO fills to its 128 beats before the formatter holds an
eviction. ``d2_worst`` run at other core periods (``+core_period_ns``) shows it. At 0.80 ns it
reached 127 beats, 128 with the beat register, with no eviction dropped. Evictions were first
dropped at 0.795 ns, where its level and the surplus count add to 132 beats, and none at
0.7975 ns, at 130. The 8-record eviction queue is therefore worth 3 beats at the drop point,
not 4. A full queue drops the record that arrives even in a cycle in which a pair leaves it.
Clock range of the grade counts the queue so.

Traffic envelope and flush
~~~~~~~~~~~~~~~~~~~~~~~~~~

The envelope keeps its two limits, now in any 3,001 consecutive core cycles: at most 1,489
frame descriptors, and D + 2.12 B at most 1,497. Of the four parts of Flush budget, only the
blocked slots and the tail's 11 core cycles scale with Tc. The report takes 1,028 ns at the
sink, each response or event 2 ns, and the tail keeps 50 ns of export-side time (20 beats ahead
of the closing, the synchronizer and the output register), so

   flush <= 0.833 ns x D + 2 ns x B + 1,028 ns + 59.2 ns

Per unit of the joint limit a frame costs 0.833 ns and a response or event 0.943 ns, so the
bound is largest where responses and events fill the limit:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - End of the joint limit
     - D
     - B
     - Bound
   * - Responses and events
     - 0
     - 706 (limit 706.1)
     - 2,499.2 ns (2,499.4 ns at the limit)
   * - Frames at line rate
     - 1,489
     - 3
     - 2,333.5 ns

B counts burst events raised as well as reads. Thirteen channels that change state at every
64 ns slice raise 13 events a slice, and a window of 3,001 cycles holds 39 or 40 slice
boundaries, so events alone give B = 507 or 520, which takes 1,075 or 1,102 of the 1,497. Events
therefore fill B only beside frames or reads. The directed bench runs both mixes with 39 slices
of events inside the window after the boundary:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Case
     - D
     - B
     - Bound
   * - Events alone in B, frames for the rest (``envelope_events``)
     - 420
     - 507 events
     - 2,451.0 ns
   * - Events and reads (``envelope_mix``)
     - 0
     - 507 events and 199 reads
     - 2,499.2 ns

The reads of the second case come every 5 core cycles, inside what the sink leaves beside the
events, so no response or event waits long enough to be dropped. It is the end of the joint
limit with the largest bound, like the reads alone.

At the first end only 0.6 ns is left, and only the tail's 11 core cycles gained from the
faster clock, where release 1.2 had 0.3 ns. A change for timing that adds a core cycle or an
export edge between the last sweep visit and the closing beat's acceptance breaks the target:
a later drop count (one cycle more for the formatter's byte increment), a registered FIFO write
port or a registered read enable each put the bound at 2,500.2 ns or more (V1). The grade's
RTL has no such change.

Crossings
~~~~~~~~~

``constraints/crossings.sdc`` takes its core bounds from ``core_period``, which each mode's
file sets (943 ps in ``func.sdc`` and ``shift.sdc`` by default, 833 ps in ``func_1200.sdc`` and
``shift_1200.sdc``). The write pointer can step at every core edge, so with each bit's path
within one core period a step reaches the export synchronizer before the next one leaves, and
the synchronizer samples one of two adjacent codes. The read pointer steps at most once an
export period, so one core period is tighter than it needs, and keeps its bits within one core
edge of each other. The ``core_rst_n`` pin is bounded like a crossing, to one core period. The
export bounds (2,000 ps) do not change (S3).

Chain ends in functional mode
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 15 core chain ends are held in ``func`` to the stream outputs' 800 ps in the releases. At
0.833 ns that leaves 3 ps after the 30 ps uncertainty for the last flop of the chain, its
buffer and the port, which no layout meets. The real ports keep their delays, which leave
833 - 425 - 30 = 378 ps from the descriptor pins to the input register and 333 ps from the
time-of-day pins, against 488 and 443 ps in the releases. With ``scan_en`` low these ports carry a flop that
nothing outside the block reads, and the chip reads them only in ``shift``, which keeps its 4 ns
budget. The grade therefore holds them to 600 ps in ``func``, which leaves 203 ps, more than
twice the 88 ps that this path took after the mean clock arrival at SS on route rf 12. ``scan_out[15]`` (export clock) and
every real port keep their budgets.

Area
~~~~

The outline is frozen, and the floorplan check allows 56% starting utilization within 1 point.
Release 1.2 reads 56.03% (6,182.7 um\ :sup:`2` of cells in 11,034.6 um\ :sup:`2`), so the
grade may add about 107 um\ :sup:`2` of cells in all, some 290 scan flops (V3). Synthesis keeps
release 1.2's mapping, and the floorplan's own repair may not size up. Every RTL change for
timing is costed against this budget, and speed comes first from Vt, whose R, L and SL masters
share footprints, then from placement, sizing after the floorplan and the tree.

Power and IR
~~~~~~~~~~~~

The macro floors stay release 1.2's (2.88 mW for each ``fakeregfile_128x64`` and 4.88 mW for the
ring), because bank accesses follow the line rate and the sweeps, the ring's the slices and the
FIFO's the sink, none of them the core clock (V4). The logic and the tree draw up to 13% more,
and LVT and SLVT leak more, so we expect about 50 mW against release 1.2's 47.36 mW. Scaled by
power alone, IR drop would read about 1.9% on VDD and 2.8% on VSS, against release 1.2's 1.81%
and 2.61%.

The two rails have the same grid, strap for strap and via for via, and the same 36 bump
points. VSS reads worse because of where its bumps stand against the load. The east column of
bumps is VDD, right over the FIFO pair (2 x 4.52 mW) and the ring (5.03 mW), while the nearest
VSS column lies 25 um west of them, so the ground current of the south-east corner runs 25 um
east to west on M8 first. On route rf 12 one VSS strap under that column carries 26.0 of the
75.2 mA against 18.0 mA on its VDD counterpart, and with 1 mA drawn from one macro alone the
path to the FIFO register file ``u_low`` reads 1.54 ohm to VSS and 1.01 ohm to VDD. With the
layers made ideal in turn, 8.9 mV of the 16.4 mV on VSS lies in M8 and M9 against 4.9 mV on
VDD. The bumps stay, so the grade widens its M8 straps to the layer's maximum of 2.0 um and
sets a pair every 6 um instead of 1.6 um every 10.8 um (``RMM_M8_STRAPS`` in
``flow/config_rf1200.mk``). M1 to M7 and M9 do not change, so neither signal routing nor the
bump file does. On route rf 12's layout with the grade's M8 swapped in, sign-off's ir check
reads 1.25% on VDD and 1.65% on VSS, against 1.81% and 2.61%. The chip keeps only 1 um gaps on
M8 over the block.

Clock range of the grade
~~~~~~~~~~~~~~~~~~~~~~~~

As for the releases, the guarantees hold only near the periods of the constraints.

.. list-table::
   :header-rows: 1
   :widths: 14 12 44 30

   * - Clock
     - Direction
     - What breaks, in order
     - Period
   * - ``core_clk``
     - faster
     - Crossing bounds of 833 ps longer than a period
     - below 0.833 ns
   * -
     -
     - Holdoff of 3,002 cycles under 2.5 us
     - below 0.8328 ns
   * -
     -
     - Reserve table short of the eviction surplus
     - below 0.8129 ns, evictions dropped below 0.8071 ns
   * - ``core_clk``
     - slower
     - Line rate above the envelope's 1,489 frames in 3,001 cycles
     - above 0.8336 ns
   * -
     -
     - Flush over 2,500 ns at the joint limit
     - above 0.885 ns
   * - ``export_clk``
     - slower
     - Flush over 2,500 ns at the joint limit
     - above 2.0005 ns
   * -
     -
     - Reserve table short of the eviction surplus
     - above 2.049 ns, evictions dropped above 2.064 ns

The reserve limits count the surplus as FIFO depth and reserves does, 512 - floor(1,021 Tc / Te)
beats, against the 97 beats that the other rows leave, and against 100 beats with the eviction
queue. A faster export clock shrinks the surplus and the flush, and leaves the east
pins' budgets as Clock range gives them.

Repair margins of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Hold is repaired on the routed wires alone, with 6 ps at every end and 13 ps of hold
uncertainty at the macro clock pins. Sign-off's extraction reads the descriptor inputs about
2 ps tighter than the flow's, and the spare flops' clock branches add to some leaves, so
release 1.2's 3 ps left too little at those inputs. The repair pads only the ends that miss the
margin. Its default also keeps slack in hand at ends that meet it, which on route g2 took about
1,030 of 1,176 hold cells and no end needed.

Setup keeps 40 ps in hand (about 5% of the period) at the floorplan, the clock tree, global
routes and the routed wires. With none, the near-critical paths take their Vt by the order in
which the repair meets them, and a small change of the detailed placement moved the worst
setup slack from +63.2 ps (route g1) to +40.0 ps (route g2) on paths that had not moved. The
40 ps cover that step with the flow's view, which read 7 to 11 ps below sign-off on both routes.

RTL freeze of rmm_rf_1200
~~~~~~~~~~~~~~~~~~~~~~~~~

The grade's RTL froze at commit dd8f0f6, whose patch carries the holdoff of 3,002 cycles and no
change for timing. Synthesis against the grade's constraints kept release 1.2's mapping, and the
floorplan's repair found no setup miss, so it sized nothing up. Placed at 0.833 ns with scan
flops, clock gates, 5% OCV and the uncertainties, the design met the period at SS with ideal
clocks: the worst setup slack was +30.0 ps, on the window sum of burst channel 6, within the
5% of the period (-42 ps) that the freeze allows, so no path called for an RTL change.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - rmm_rf_1200
     - rmm_rf
   * - Synthesized instances
     - 36,518
     - 36,381
   * - Cell area, macros included
     - 9,658.2 um\ :sup:`2`
     - 9,645.5 um\ :sup:`2`
   * - Scan-inserted cell area
     - 6,195.4 um\ :sup:`2`
     - 6,182.7 um\ :sup:`2`
   * - Starting utilization (floorplan check)
     - 56.16%
     - 56.03%

The grade uses 12.7 um\ :sup:`2` of its 107 um\ :sup:`2` budget. The outline, macro places,
halos, pins and bumps are release 1.2's, and the floorplan check passes at that outline.

Release 1.5
===========

Release 1.5 is the grade with the mends of Formatter and export FIFO: a lone record leaves
only once the FIFO is nearly empty, and the FIFO's write side takes the core reset through a
synchronizer of its own. Both are one RTL patch, which applies to release 1.0's RTL as well
and is checked there for function at 0.943 ns with the 64-beat flip-flop FIFO. The grade's
flow places and routes the mended RTL anew, with every signal pin where release 1.4's LEF has
it, so that release 1.5 replaces release 1.4 in the chip, and with hold repaired to 6 ps
(Repair margins of the grade). The spare stage then adds its clusters (Spare cells). The
function, constraints and targets are otherwise the grade's, and releases 1.0 to 1.4 keep
their layouts.

Release 1.6
===========

Release 1.6 is release 1.5 with the export reset's mend of the export FIFO: the read side
takes the export reset through a synchronizer of its own. The mend is an RTL patch of its
own, which applies after release 1.5's, to release 1.0's RTL as well, and is checked there
for function at 0.943 ns. The grade's flow places and routes the mended RTL anew with release
1.5's rules, pins and margins, and the spare stage adds its clusters. Releases 1.0 to 1.5 keep
their layouts.

Spare cells
===========

The grade's layout carries spare cells, so that a later change of function can be made on the
metal and via layers alone. A scripted stage adds the spares to the routed database of the
grade's route in place of fill, and no cell of the route moves, is removed or is resized. The
function, constraints and targets are the grade's. Release 1.4 put them on route g4, and
releases 1.5 and 1.6 on the routes of their mended RTL.

Clusters
--------

The spares stand in clusters, each with the same mix of RVT masters of the approved list at
small drive. No xp33 master is in the approved list, so the NOR2 is ``NOR2xp67`` and the
3-input gates are ``x1``.

.. list-table::
   :header-rows: 1
   :widths: 30 30 10 30

   * - Cell
     - Master
     - Count
     - Inputs tied to
   * - Inverter
     - ``INVx1_ASAP7_75t_R``
     - 2
     - low
   * - 2-input NAND
     - ``NAND2xp5_ASAP7_75t_R``
     - 2
     - high
   * - 2-input NOR
     - ``NOR2xp67_ASAP7_75t_R``
     - 2
     - low
   * - 3-input NAND
     - ``NAND3x1_ASAP7_75t_R``
     - 1
     - high
   * - 3-input NOR
     - ``NOR3x1_ASAP7_75t_R``
     - 1
     - low
   * - AOI22
     - ``AOI22xp5_ASAP7_75t_R``
     - 1
     - high
   * - OAI22
     - ``OAI22xp5_ASAP7_75t_R``
     - 1
     - low
   * - XOR2
     - ``XOR2xp5_ASAP7_75t_R``
     - 1
     - low
   * - Buffer
     - ``BUFx2_ASAP7_75t_R``
     - 1
     - low
   * - Scan flip-flop
     - ``SDFHx1_ASAP7_75t_R``
     - 1
     - low (D, SI, SE)
   * - Ties
     - ``TIEHIx1_ASAP7_75t_R``, ``TIELOx1_ASAP7_75t_R``
     - 1 each
     - 

A cluster takes 1.531 um\ :sup:`2`, 1.443 um\ :sup:`2` of spares and 0.087 um\ :sup:`2` of
ties. Every spare input is tied to a tie cell of its own cluster, the high tie with 11 loads
and the low tie with 19, and every output is left open. The cells of a cluster are named
``spareNN_ROLE`` (``spare07_nand2_1``, ``spare07_tie_low``) and its tie nets ``spareNN_high``
and ``spareNN_low``. All of them are dont_touch, so that no repair or fill step removes or
resizes them.

Each spare flop is clocked. A register pin that no clock reaches fails the constrained check
in both modes, and a clocked flop with its data tied low holds a known 0 one edge after
power-up. Its clock pin joins the nearest ungated leaf net of the clock that clocks most of the
20 registers nearest to it, so the tree's buffers, gates and places stay the route's. A flop
more than 5 um from that leaf's nearest register takes its clock through a
``BUFx2_ASAP7_75t_R`` of its own (``spareNN_clock_buffer``) placed beside that register,
because a long branch on the leaf net delays the leaf's registers and takes their hold
margin. The buffer is no spare, and the distance check leaves it out. The flops stay out of
the scan chains, because their data, scan input and scan enable are tied and their outputs
are open, so they hold nothing that a test could observe, and a chain through them would
rewire the route's chains. The floorplan and scan check, the scan shift check, the reset check
and the clock tree check leave them out for that reason.

Places and distance
-------------------

Late changes of function land where the control logic is: the west band (register file, input
decode, timebase), the formatter's control and the burst channels' judgement logic. The
clusters are placed so that every standard cell has one within these distances:

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Cells
     - Distance
   * - In the west band (centre less than 25 um east of the core's west edge)
     - 15 um
   * - The formatter's control, that is every cell of ``u_formatter`` but its queue
       entries, control entries, delay entries and ``beat_data``
     - 15 um
   * - The burst channels' judgement logic (``match``, ``judged``, ``start_reached``,
       ``below_end``, ``above_peak``, ``in_burst``, ``event_held``, ``event_end``)
     - 15 um
   * - In a macro channel, the closed half
     - 40 um
   * - In a macro channel, the open half, and every other cell
     - 25 um

Distance is the length of a Manhattan path from the cell's centre to the cluster's place (the
mean of its cells' centres) that goes round every macro and its 2 um halo, since they block M1
to M4, where a spare's new branches run. A straight line would count a cell at the closed end
of a bank channel as reached through the bank, where the route goes round it (design review
P4). A macro channel is the gap of less than 12 um between two facing macros of one row, the
bank pairs' and the FIFO pair's. Its closed half, at the die edge, lies 19 to 38 um from the
channel's mouth. No cluster goes inside a channel, which holds the macros' hold buffers, so the
cells of a closed half are reached from the mouth and are held to 40 um.

The places are found on the route's routed DEF by ``scripts/spare_places.py``: on a 1 um grid
it keeps a 1 um margin on each limit and picks the fewest places that cover every cell, from
places 2 um apart on the rows outside macros, halos and channels. Over 30 tries the smallest
cover of release 1.6's route has 34 clusters, 442 spare cells and 68 ties, 1.05% and 1.22% of
the route's 41,902 instances, and 10 of the flops take a clock buffer. The stage puts each cell
of a cluster on the free sites nearest to its place, the flop first, within 5 um of the
cluster's place. The project's spare distance check (``make spare-distance``) measures the
distances again on the routed DEF on a 0.5 um grid with no margin.

Cost of a spare branch
----------------------

A new branch to a spare runs on M2 to M4. M2 carries 0.185 fF/um in the kit's RC settings, so
15 um adds about 2.8 fF. At SS with a 20 ps input slew the spares' delay rises with load by
2.7 to 3.4 ps/fF for the buffer, 4.3 to 9.8 ps/fF for the inverter, NAND and NOR, and 6 to
13.4 ps/fF for the XOR2, AOI22 and OAI22 (the RVT SS Liberty). A 15 um branch out of a spare
therefore costs it 8 to 37 ps. A change that goes out to a spare and back also adds the
branch out to the driving net, whose driver pays its own slope on the same 2.8 fF, besides the
spare's own delay. A metal-only change budgets its new paths with these figures against the
0.803 ns that the core period leaves after the uncertainty (design review P3).

Area
----

On release 1.6 the 34 clusters and 10 clock buffers take 52.78 um\ :sup:`2` of the rows'
11,009.1 um\ :sup:`2`. The route's cells, taps included and decaps and fill aside, take
6,799.5 um\ :sup:`2` (61.76%), and release 1.6's 6,852.3 um\ :sup:`2` (62.24%), so the spares
take 0.48 points from fill. The starting utilization of the floorplan check is the route's and
does not change, since the outline and placement are frozen.
