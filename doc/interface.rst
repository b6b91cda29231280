=========================
Teterev-RMM interface
=========================

The meter sees one 400G port. Frame and configuration descriptors arrive on a 64-bit
valid-only bus together with a 64-bit time of day, both in the core clock domain. Rate
records, burst events and register responses leave on a 128-bit AXI4-Stream in the export
clock domain. This document gives everything that can be seen at the ports, so that the
block can be verified from it alone. The design behind it, with its budgets, is in the
Teterev-RMM specification.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 10 8 52

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Use
   * - ``core_clk``
     - in
     - 1
     -
     - west
     - Core clock, 1.06 GHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - west
     - Core reset, active low, asserted asynchronously
   * - ``desc_valid``
     - in
     - 1
     - core
     - west
     - Qualifies ``desc_data`` at this edge
   * - ``desc_data``
     - in
     - 64
     - core
     - west
     - Descriptor (see Descriptors)
   * - ``tod_ns``
     - in
     - 64
     - core
     - west
     - Time of day in unsigned nanoseconds, sampled at every edge
   * - ``export_clk``
     - in
     - 1
     -
     - east
     - Export clock, 500 MHz, asynchronous to ``core_clk``
   * - ``export_rst_n``
     - in
     - 1
     - async
     - east
     - Export reset, active low, asserted asynchronously
   * - ``m_axis_tdata``
     - out
     - 128
     - export
     - east
     - One message per beat (see Output stream)
   * - ``m_axis_tvalid``
     - out
     - 1
     - export
     - east
     - Beat valid
   * - ``m_axis_tready``
     - in
     - 1
     - export
     - east
     - Sink ready
   * - ``scan_en``
     - in
     - 1
     - shift
     - south
     - Scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     - shift
     - south
     - Scan chain inputs, one per chain
   * - ``scan_out``
     - out
     - 16
     - shift
     - south
     - Scan chain outputs, tied to 0 in the RTL and connected when the chains are stitched; in
       functional mode they carry the last register of each chain and have no meaning

The bus has no backpressure and carries at most one descriptor per core cycle. The output
stream has no TLAST, TKEEP or TUSER, and every beat is a whole message.

Traffic envelope
----------------

Every target of the design holds for traffic that meets both of these in any 2,651
consecutive core cycles (2.5 us):

- At most 1,489 frame descriptors, which is 400G line rate.
- D + 2.12 B is at most 1,497, where D is the number of frame descriptors and B the number
  of register reads plus the number of burst events raised.

The second limit keeps the flush within 2.5 us, because reads and events share the sink with
the report. Above the envelope the counts stay exact and only the flush comes later. The
specification derives both limits and the bound on a late flush.

Descriptors
===========

A descriptor is sampled together with ``tod_ns`` at a rising edge of ``core_clk`` at which
``desc_valid`` is 1. In this document T(c) is the value of ``tod_ns`` sampled at core edge c.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Bits
     - Frame (type 0x00)
     - Write (0x01) and read (0x02)
   * - [63:56]
     - Type
     - Type
   * - [55:46]
     - Stream, 0 to 1,023
     - Register address in [55:44], 12 bits, word address
   * - [45:32]
     - Length in bytes, 0 to 16,383
     - Tag in [43:32], 12 bits, echoed in the response
   * - [31:0]
     - Timestamp
     - Write data (ignored for a read)

- A frame is counted when ``CONTROL.count_enable`` and ``STATUS.ready`` are both 1. A
  counted frame updates the word of its stream and adds one to ``FRAMES_COUNTED``. Any
  other frame adds one to ``IGNORED_FRAMES`` and changes nothing else in the counting path.
- The burst channels see a frame when ``CONTROL.burst_enable``, the channel's own enable
  and ``STATUS.ready`` are all 1, whatever ``count_enable`` is.
- The length is taken as given. No minimum or maximum frame size is checked.
- The timestamp has one use. The header of a report carries the timestamp of the last frame
  counted in the closed bin.
- A write changes the register and sends nothing back. Its tag is not used.
- A read sends one register response beat.
- Any other type code is ignored and adds one to ``UNKNOWN_TYPES``.

Bins and the timebase
=====================

Counts are kept in bins of ``BIN_PERIOD`` nanoseconds. The bin index is 24 bits and wraps.
Its low 8 bits are the tag kept in each stream's word.

Before the timebase is armed the open bin is 0 and no boundary happens. A write of
``FIRST_BOUNDARY_HIGH`` sampled at edge a arms it, with the next boundary at
{``FIRST_BOUNDARY_HIGH``, ``FIRST_BOUNDARY_LOW``} and the open bin set to 0. Sample a is
still handled under the previous arming. Sample a+1 is the arm sample. It is in bin 0, takes
no boundary and sees no step. Arming creates no report, clears a pending step boundary and
restarts the holdoff from edge a. The header of bin 0 then carries the timestamp of the last
frame counted from sample a+1 on, or 0 if there is none.

Arming is meant to happen once after a core reset. Arming again restarts the numbering at
bin 0 without a report, and words that still hold counts are then handled by the tag rules
of Stream words. Arming while ``STATUS.sweep_running`` is 1 is not supported, because the
running sweep then takes the words of the new bin 0 for stale ones and may drop them.

At every later sample c while armed, the timebase applies these rules in order:

#. **Step detection.** T(c) < T(c-1) is a step back. T(c) >= next + ``BIN_PERIOD`` is a
   forward step. Either marks a step boundary as pending, and a sample that is both gives
   cause 2. A further step while one is pending changes nothing, and the cause stays that of
   the first.
#. **Holdoff.** No boundary of any cause is taken at a sample less than 2,652 core cycles
   (2.5 us rounded up) after the edge of the previous boundary. If no boundary has happened
   since arming, the holdoff counts from edge a, so the first boundary is taken at sample
   a + 2,652 at the earliest.
#. **Normal boundary.** If no step boundary is pending and T(c) >= next, the bin index goes
   up by one and next becomes next + ``BIN_PERIOD``.
#. **Step boundary.** A pending step boundary is taken at the first sample that the holdoff
   allows. The bin index goes up by one and next becomes T(c) + ``BIN_PERIOD``. While a step
   boundary is pending, no normal boundary is taken.

Sums with ``BIN_PERIOD`` are 64 bits and wrap at 2\ :sup:`64`.

Sample a+2, and the sample right after a boundary, test for a step back only. A forward step
that first shows there is found one sample later, which changes nothing because it waits for
the holdoff anyway.

Boundaries are therefore always at least 2,652 cycles apart. A normal boundary that the
holdoff delays is taken late, but next still moves by one period, so the bin after it is
shorter. This happens when the time of day jumps ahead by less than a step, and when a first
boundary lies less than 2,652 cycles after edge a or is already past at arming. A first
boundary that is a full period or more in the past is a forward step instead.

Every boundary closes one bin, and the bin index steps by one. The header of each report
gives the cause: 0 normal, 1 step forward, 2 step back.

A frame sampled at edge c belongs to the bin that is open after T(c) has been processed. A
frame sampled at the edge of a boundary is therefore in the new bin.

A register write sampled at edge c applies to samples from c+1 on, with one exception. The
timebase keeps next + ``BIN_PERIOD`` in a register, so a ``BIN_PERIOD`` write sampled at
edge c is used for the forward-step test and for the next boundary that a normal boundary
computes only from sample c+2 on. A step boundary at sample c+1 already uses it. A new
period never moves a next boundary that is already computed.

Slices
------

Slices are 2\ :sup:`n` ns long, with n = ``SLICE_SHIFT``. A slice boundary happens at
sample c when T(c)[63:n] differs from T(c-1)[63:n], steps included. The frame sampled at c
belongs to the new slice. Slice boundaries do not depend on the timebase being armed.

After a core reset, slice boundaries are taken as soon as the ring is cleared, which is
before ``STATUS.ready`` rises (see Resets for the samples). The slices in between close with
no frames, the windows move, and a channel that software has already enabled is judged at
them.

A slice boundary less than 3 core cycles after the last slice boundary taken is not taken,
and the frames after it stay in the open slice, which closes at the next slice boundary
taken. Since a slice is at least 64 ns long, this happens only around a step of the time
of day.

Stream words
============

Each of the 1,024 streams has one word, {tag[7:0], frames[23:0], bytes[31:0]}. After a
core reset every word is {0, 0, 0}. A counted frame stamped with bin b, whose low 8 bits
are t, meets its stream's word with tag w as follows:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Word
     - Outcome
   * - w = t
     - Frames + 1 and bytes + length, each saturating at all ones
   * - w = t - 1 (mod 256), frames not 0
     - The old word leaves as an eviction record of bin w, and the word restarts as {t, 1, length}
   * - w = t - 1 (mod 256), frames = 0
     - The word restarts as {t, 1, length} with no record
   * - any other tag
     - The word restarts as {t, 1, length}. If frames was not 0, the old word is dropped and counted

Frames of one stream accumulate exactly at any spacing, back to back included.

Reports
=======

Each boundary that closes bin k opens report k. The report is a header beat, then every
rate record of bin k, then a closing beat. Reports appear in bin order and never
interleave. Every record of bin k enters the output after header k and before closing k,
and closing k comes before header k+1. The records inside a report may come in any order
and may be paired in any way. Register responses and burst events are not part of a report
and may appear between any two beats.

A stream whose word holds frames of bin k when the boundary is taken leaves exactly one
record in report k, with the frames and bytes counted in bin k, unless the word is dropped
and counted. The record's class is eviction when a frame of the stream closed the word and
sweep when the sweep did. Which of the two closes it depends on cycle timing inside the
block, so for a stream that receives a frame while the sweep runs the class cannot be
predicted, and a testbench must accept either.

The sweep
---------

After the boundary the sweep visits all 1,024 words:

- A word with tag k and frames not 0 is sent as a sweep record and rewritten as
  {k+1, 0, 0}.
- A word with tag k+1 is left alone.
- A word with any other tag and frames not 0 is stale. It is dropped, counted in this
  report, and rewritten as {k+1, 0, 0}.
- An empty word is retagged k+1.

A word that would send a record is visited only while the output FIFO has at least 48 free
beats as the core side sees it. All other visits go ahead whatever the FIFO holds.

If the next boundary comes before sweep k is done, sweep k ends there. Closing k is sent
with what the report has, and the sweep of k+1 starts from the beginning. Words still
tagged k are stale to it, so they are dropped and counted in report k+1. Sweep k+1 does
not wait for room either: a word whose record finds fewer than 48 free beats is dropped,
counted in report k+1 like a stale word, and retagged. With traffic inside the traffic
envelope that sweep visits every word, so with a sink that is slow or stalled every word is
retagged at least every second bin and its tag never comes round to a later bin.

Closing k is sent only after every record of bin k, queued or still in the pipeline, has
entered the output FIFO.

Drops and their counts
----------------------

A dropped word adds one to ``DROPPED_WORDS`` and its frames to ``DROPPED_FRAMES``. It is
also counted in the closing beat of a report:

- A stale word met by the sweep of report k, or by a frame while report k is open, counts
  in report k. A report is open from its header to its closing.
- An eviction that finds the eviction queue full (8 records) is dropped and counts in the
  open report.
- A word dropped while no report is open counts in the next report that is sent.
- A record that a lost report would have sent counts only in the cumulative registers. A
  lost report is never open, so other drops during it count in the next report that is
  sent.
- After a re-arm, an eviction record of a bin that has no report (bin 255 when the numbering
  restarts) is dropped and counts only in ``DROPPED_WORDS`` and ``DROPPED_FRAMES``.

The closing beat of report k gives the records that entered the FIFO between header k and
closing k, and the words, frames and bytes dropped in report k, each saturating.

Lost reports
------------

Headers and closings wait in a control queue of 4 entries. A header is queued only when 2
entries are free, which keeps room for its own closing. When they are not free, report k
is lost: it has no header, no records and no closing, and ``LOST_REPORTS`` goes up by one.
The sweep of a lost report still runs and retags every word, and each record it would have
sent is dropped and counted in ``DROPPED_WORDS`` and ``DROPPED_FRAMES`` only.

Output stream
=============

``m_axis_tvalid`` and ``m_axis_tdata`` come straight from the output register and do not
depend combinationally on ``m_axis_tready``. A beat is transferred at an ``export_clk``
edge where both ``m_axis_tvalid`` and ``m_axis_tready`` are 1. Once valid, a beat is held
unchanged until it is transferred. The output register may take the next beat at the edge
that transfers the current one, so the stream can move one beat every export cycle.

Rate-record beat
----------------

A rate-record beat carries two 64-bit records of the same report, the first in [127:64]
and the second in [63:0]. A lone record may leave with an empty second half (all zero).

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Record bits
     - Field
     - Meaning
   * - [63:62]
     - class
     - 01 eviction, 10 sweep, 00 empty half (only in beat bits [63:0])
   * - [61:52]
     - stream
     - Stream number
   * - [51:29]
     - frames
     - Frames in the bin, saturating at 2\ :sup:`23` - 1
   * - [28:0]
     - bytes
     - Bytes in the bin, saturating at 2\ :sup:`29` - 1

Control beats
-------------

A control beat has [127:126] = 11 and the kind in [125:122]. Bits not listed are 0.

.. list-table::
   :header-rows: 1
   :widths: 8 16 76

   * - Kind
     - Beat
     - Fields
   * - 0
     - header
     - [121:120] cause, [119:96] bin index k, [95:64] timestamp of the last frame counted
       in bin k (0 if none), [63:0] T of the boundary sample
   * - 1
     - closing
     - [119:96] bin index k, [95:80] records sent in report k, [79:64] words dropped in
       report k, [63:32] frames dropped in report k, [31:0] bytes dropped in report k, all
       saturating
   * - 2
     - burst start
     - [121:118] channel, [117:96] window sum, [95:74] peak sum (equal to the window sum),
       [63:0] T of the slice boundary
   * - 3
     - burst end
     - [121:118] channel, [117:96] window sum at the end, [95:74] peak sum of the burst,
       [63:0] T of the slice boundary of the peak
   * - 4
     - register response
     - [119:108] address, [107:96] tag, [95:94] status (0 ok, 1 unknown address),
       [31:0] data

Sources and space
-----------------

The formatter writes at most one beat per core cycle into the 64-beat export FIFO. When
several sources wait, it takes them in this order: register responses, headers and
closings, eviction records, burst events, sweep records.

.. list-table::
   :header-rows: 1
   :widths: 24 18 58

   * - Source
     - Queue
     - Enters the FIFO when it has, as the core side sees it
   * - Register response
     - 4 responses
     - at least 40 free beats
   * - Header, closing
     - 4 entries
     - one free beat
   * - Eviction record
     - 8 records
     - one free beat
   * - Burst event
     - 1 per channel, 1 shared
     - at least 40 free beats
   * - Sweep record
     - (sweep visits)
     - at least 48 free beats at the visit

- A read that finds the response queue full gets no response and adds one to
  ``DROPPED_RESPONSES``.
- Each channel copies an event into its own holding register when it happens. The
  formatter serves channels with a full holding register in round-robin order and copies
  the chosen event into its event stage, which all channels share. The holding register is
  free from that copy on, and the event waits in the stage until it enters the FIFO. While
  the FIFO is short of space, one event of a channel can therefore wait in the stage and a
  second one in the channel's holding register.
- An event that finds its channel's holding register full is dropped and adds one to
  ``DROPPED_EVENTS``. This includes a register whose event has been chosen but not yet
  copied.
- Events yield to reports, so they can be dropped with the sink ready and traffic inside the
  envelope. Evictions rank above events and need only one free beat, so a long run of
  evictions can keep the FIFO below 40 free beats for many slices. Channels that change
  state at every 64 ns slice meanwhile fill the event stage and their holding registers, and
  their further events are dropped and counted.
- The core side's view of free space lags the sink by the pointer synchronizer, so it sees
  at most the real free space.

What the sink can rely on:

- Reports in bin order, not interleaved, as Reports describes.
- Register responses in the order of their reads.
- The events of one channel in the order they happened. Events of different channels
  may come in any order.
- No beat is lost, repeated or reordered inside the FIFO. Beats are lost only where a reset
  says so.

Burst detector
==============

There are ``WATCH_CHANNELS`` channels, numbered 0 to 12, so ``WATCH_CHANNELS`` is 13 in
this release. The register blocks of channels 13 to 15 (0x1D0 to 0x1FF) are unknown
addresses.

- **Match.** Channel c matches a frame if ((stream ^ ``MATCH_VALUE``) & ``MATCH_MASK``) = 0,
  and adds the frame's exact length to its 22-bit slice accumulator, saturating.
- **Slice close.** At a slice boundary the scale is max(0, n - 10). The closed count is the
  accumulator shifted right by the scale and saturated to 16 bits. The accumulator keeps
  its low scale bits as a remainder, and the frame sampled at the boundary goes into the
  new slice.
- **Window.** The ring slot written 64 slices ago is read, the window becomes window +
  closed - oldest (22 bits, which cannot overflow), and the new count replaces that slot.
  After a core reset the ring and every window are 0.
- **Judgement.** After the window update, while ``CONTROL.burst_enable`` and the channel's
  enable are both 1:

  - An idle channel whose window is at least ``START_THRESHOLD`` enters burst, with peak =
    window and peak time = T of this boundary, and raises a start event.
  - A channel in burst takes the window as its new peak, with this boundary's time, when
    the window exceeds the peak.
  - A channel in burst whose window is then below ``END_THRESHOLD`` leaves burst and
    raises an end event with the peak and its time.

  A channel raises at most one event per slice boundary, and cannot start and end on the
  same one. While either enable is 0 the window still moves at every slice boundary, the
  channel's burst state and peak are held, and no event is raised.

Registers
=========

Registers have 12-bit word addresses and 32-bit data. Bits outside a field read as 0, and
writes to them are ignored. Any address not listed reads as 0 with status 1, and a write to
it or to a read-only register is ignored. Counters clear only at a core reset.

Except for the live values below, a read returns the effects of every descriptor sampled
before it and of none sampled after it.

.. list-table::
   :header-rows: 1
   :widths: 9 24 6 14 47

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x524D4D01
     - [31:0] block identifier
   * - 0x001
     - ``CONTROL``
     - RW
     - 0
     - [0] count_enable, [1] burst_enable
   * - 0x002
     - ``STATUS``
     - RO
     - 0
     - [0] ready (memories cleared), [1] sweep running, [2] armed
   * - 0x003
     - ``BIN_PERIOD``
     - RW
     - 100,000
     - [23:0] bin period in ns. A write is clamped to 10,000 .. 10,000,000
   * - 0x004
     - ``FIRST_BOUNDARY_LOW``
     - RW
     - 0
     - [31:0] low word of the first boundary
   * - 0x005
     - ``FIRST_BOUNDARY_HIGH``
     - RW
     - 0
     - [31:0] high word of the first boundary. A write arms the timebase
   * - 0x006
     - ``SLICE_SHIFT``
     - RW
     - 10
     - [4:0] n, slice length 2\ :sup:`n` ns. A write is clamped to 6 .. 16
   * - 0x007
     - ``BIN_INDEX``
     - RO
     - 0
     - [23:0] open bin
   * - 0x008
     - ``FRAMES_COUNTED``
     - RO
     - 0
     - [31:0] frames counted in the banks, wrapping
   * - 0x009
     - ``IGNORED_FRAMES``
     - RO
     - 0
     - [31:0] frames not counted, saturating
   * - 0x00A
     - ``UNKNOWN_TYPES``
     - RO
     - 0
     - [31:0] descriptors of other types, saturating
   * - 0x00B
     - ``DROPPED_WORDS``
     - RO
     - 0
     - [31:0] words dropped for any cause, saturating
   * - 0x00C
     - ``DROPPED_FRAMES``
     - RO
     - 0
     - [31:0] frames in dropped words, saturating
   * - 0x00D
     - ``DROPPED_RESPONSES``
     - RO
     - 0
     - [31:0] reads that found the response queue full, saturating
   * - 0x00E
     - ``DROPPED_EVENTS``
     - RO
     - 0
     - [31:0] burst events that found their holding register full, saturating
   * - 0x00F
     - ``LOST_REPORTS``
     - RO
     - 0
     - [31:0] reports lost for lack of control queue room, saturating

Each channel c from 0 to 12 has a block of 16 addresses at 0x100 + 16c. Offsets 8 to 15
are unused.

.. list-table::
   :header-rows: 1
   :widths: 9 24 6 8 53

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0
     - ``MATCH_VALUE``
     - RW
     - 0
     - [9:0] stream value
   * - 1
     - ``MATCH_MASK``
     - RW
     - 0
     - [9:0] stream bits that must equal the value
   * - 2
     - ``START_THRESHOLD``
     - RW
     - 0
     - [21:0] window sum that starts a burst
   * - 3
     - ``END_THRESHOLD``
     - RW
     - 0
     - [21:0] window sum below which a burst ends
   * - 4
     - ``CHANNEL_CONTROL``
     - RW
     - 0
     - [0] enable
   * - 5
     - ``WINDOW_SUM``
     - RO
     - 0
     - [21:0] window sum
   * - 6
     - ``PEAK_SUM``
     - RO
     - 0
     - [21:0] peak of the current or last burst
   * - 7
     - ``CHANNEL_STATUS``
     - RO
     - 0
     - [0] in burst, [1] event held in the channel's holding register

Release 1.1 changes two rows of these tables, ``ID`` and ``CHANNEL_STATUS``. The tables above
give release 1.0, and Release 1.1 (ECO 1) at the end of this document gives the change.

- The clamps of ``BIN_PERIOD`` and ``SLICE_SHIFT`` apply to the whole 32-bit write data, and
  a read returns the clamped value.
- ``STATUS`` (every bit), ``BIN_INDEX``, ``DROPPED_RESPONSES``, ``DROPPED_EVENTS``,
  ``LOST_REPORTS``, ``WINDOW_SUM``, ``PEAK_SUM`` and ``CHANNEL_STATUS`` are live values. A
  read of one of them may return any value that the register held from 16 core cycles before
  the edge of the read to 16 core cycles after it. This includes ``STATUS.armed`` around the
  arming write.
- A dropped response or event is counted within 9 core cycles of its read or of its slice
  boundary.
- ``STATUS.sweep_running`` is 1 from a boundary until its closing beat is queued. For a lost
  report it reads 1 until that report's sweep ends. The ports do not show when either
  happens, so a read is free while it may be so.
- ``DROPPED_WORDS`` and ``DROPPED_FRAMES`` read during a sweep may include any part of that
  sweep's own drops.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - Frames of one stream on consecutive edges, or 2 or 3 edges apart
     - Each frame adds to the sum left by the one before. Counts are exact
   * - Frame sampled at the edge of a bin boundary
     - The frame is in the new bin
   * - Frame sampled at the edge of a slice boundary
     - The frame is in the new slice
   * - Sweep and a frame on one word
     - Exactly one of them closes the word. The record of bin k appears once, with class
       eviction or sweep
   * - Configuration write and a frame that uses that register
     - The write applies to every descriptor after it on the bus and to none before it
   * - Write and read of one register on consecutive edges
     - The read returns the written value (clamped where a clamp applies). Live values
       follow the 16-cycle rule of Registers
   * - Read of a counter
     - Includes every descriptor sampled before the read, even those still in the pipeline.
       ``DROPPED_RESPONSES`` and ``DROPPED_EVENTS`` are live values instead
   * - ``BIN_PERIOD`` write on the sample before a boundary
     - As the last paragraph of Bins and the timebase gives
   * - Arming write while a step boundary is pending
     - As Bins and the timebase gives for arming
   * - Register write and a boundary on the same sample
     - The sample is processed with the registers as they were before the write
   * - Ring slot read and written at a slice boundary
     - The old count is read before the new one is written. The channel sees the slice of 64
       boundaries ago
   * - Read and write of one bank row on the same edge
     - Does not happen. The design does not rely on a macro's read-during-write result and
       forwards the newer word instead
   * - Two or more sources ready in one cycle
     - Taken in the priority order of Sources and space. One beat per core cycle
   * - Several channels with an event held
     - Served in round-robin order. While a channel holds an event, at most one later event
       of each other channel leaves before it. The order across channels is otherwise free
   * - FIFO written and read in one cycle
     - Both happen. The core counts the entry as free only once the read has crossed the
       synchronizer, and the export side sees a new beat only once the write has crossed
   * - Full FIFO, or a queue full
     - Responses, events and evictions are dropped and counted as Sources and space says.
       Headers and closings follow Lost reports. Sweep records wait

Resets
======

A reset pin clears its domain's reset synchronizer at once, and the synchronized reset then
resets every register of that domain synchronously. The synchronizer has three stages, so
the synchronized reset is released after the third clock edge after the pin rises. Each reset
must be held low for at least 16 ns, which is at least 16 core cycles and 8 export cycles.
The clocks must run while a reset is low.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Reset
     - While low
     - After it ends
   * - ``core_rst_n`` alone
     - Every core register returns to its reset value and descriptors are ignored. The FIFO
       is emptied, and the export side drops every beat not already in the output register.
       A beat in the output register with ``m_axis_tvalid`` high stays until transferred
     - The ring (64 cycles) and the banks (128 cycles) are cleared, then ``STATUS.ready``
       rises. Frames before ready count in ``IGNORED_FRAMES``
   * - ``export_rst_n`` alone
     - ``m_axis_tvalid`` falls at the first ``export_clk`` edge after ``export_rst_n`` falls,
       and a beat that the sink takes at that edge is transferred. ``m_axis_tvalid`` then
       stays 0 and ``m_axis_tready`` is ignored. The FIFO is emptied. The core
       sees a full FIFO, so beats wait in their queues or are dropped as Sources and space
       says. Core state is kept
     - The core sees free space once the release has crossed to it, and the stream resumes
   * - Both
     - Everything clears
     - As for the core reset

- Edge f, the third rising edge of ``core_clk`` after ``core_rst_n`` rises, takes the first
  descriptor after a core reset. The input register is not reset, and its descriptor is
  decoded in the cycle after edge f, when the synchronized reset is already low.
  Descriptors sampled at the first two edges are ignored and counted nowhere. A rise inside
  the synchronizer's setup window may move f one edge later.
- A read sampled at edge f is answered. Registers read their reset values, and
  ``STATUS.ready`` is 0 until the memories are cleared.
- Counting from edge f, the ring is cleared and slice boundaries are taken from sample f+64
  on. The banks are cleared, ``STATUS.ready`` rises and frames count from sample f+129 on.
- Beats in the FIFO when either reset starts are lost without a count. So are beats that
  the formatter sends in the up to 3 core cycles after ``export_rst_n`` falls, before the
  core side sees the export reset through its synchronizer. A report that was leaving may
  therefore reach the sink without its header, some records or its closing. A closing that
  arrives still counts the lost records as sent. The next complete report starts with a
  header.
- The export side learns of a core reset within 4 export cycles of ``core_rst_n`` falling.
  A beat already in the output register by then still leaves, and no other beat from before
  the reset does.
- Both resets must be applied at power-up. Only the export reset sets the FIFO pointers,
  and a core reset alone empties the FIFO by moving the export side's read pointer to the
  write pointer, which keeps its value.

Release 1.1 (ECO 1)
===================

Release 1.1 adds a sticky burst flag to each channel and a new identifier. Everything else
stays as release 1.0 gives it above. An event that finds its channel's holding register full
is dropped, which can happen with the sink ready and traffic inside the envelope (Sources and
space), so software that polls the channels needs a record that a burst started.

.. list-table::
   :header-rows: 1
   :widths: 14 14 12 14 46

   * - Register
     - Release 1.0
     - Release 1.1
     - Reset
     - Fields in release 1.1
   * - ``ID`` (0x000)
     - 0x524D4D01
     - 0x524D4D02
     - 0x524D4D02
     - [31:0] block identifier
   * - ``CHANNEL_STATUS`` (offset 7)
     - [1:0]
     - [2:0]
     - 0
     - [0] in burst, [1] event held in the channel's holding register, [2] ``burst_seen``

``burst_seen``
--------------

- ``burst_seen`` of channel c is set by every start decision of channel c, whether its start
  event is held or dropped. The level of ``in_burst`` does not set it.
- A read of the channel's ``CHANNEL_STATUS`` returns the flag in bit 2 and clears it, both in
  the cycle in which the read's response enters the response queue. The value returned is
  exactly the value cleared. Bits [1:0] stay live values as before; bit 2 is not a live value
  and the 16-cycle rule of Registers does not apply to it.
- For a read sampled at edge r, that cycle ends at edge r+8. A start decided at the slice
  boundary sampled at edge s sets the flag at edge s+7. So the read returns 1 when a start
  was decided at a slice boundary sampled at edge r or before and no earlier read has
  returned it, and a start at a slice boundary sampled at edge r+1 or later is returned by
  the next read. Each start decision is returned by exactly one read that enters the response
  queue, or by none if no such read follows before a core reset.
- Writes to ``CHANNEL_STATUS`` are ignored. Channels 13 to 15 stay unknown addresses, and
  their reads clear nothing.

Where requests meet in release 1.1
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - A start decided in the cycle of a read's clear (slice boundary sampled at edge r+1
       for a read sampled at edge r)
     - The start wins: the read returns the flag's earlier value, the flag stays 1 and the
       next read returns 1
   * - A start between a read's sample and its response (slice boundary sampled at edge r
       or before, decided after edge r)
     - The read returns 1 and clears the flag
   * - A read that finds the response queue full
     - No response, ``DROPPED_RESPONSES`` adds one, and the flag is not cleared. The next read
       that enters the queue returns it
   * - Two reads of one channel's ``CHANNEL_STATUS`` with no start between them
     - The first returns the flag, the second returns 0 in bit 2
   * - A channel disabled (its enable or ``CONTROL.burst_enable`` 0) while in burst
     - ``in_burst`` is held at 1 and no decision is taken, so the flag is not set again. Two
       reads after a start return 1 then 0 in bit 2, while bit 0 stays 1
   * - A read sampled while ``core_rst_n`` is low, or at one of the two edges after it rises
     - The descriptor is ignored, as Resets says: no response and no clear. The core reset
       has cleared every flag
   * - A read at edge f, the first that a core reset answers
     - Bit 2 reads 0, since no slice boundary is taken before sample f+64
   * - A core reset
     - Clears every flag, together with the other core registers
   * - An export reset alone
     - Leaves every flag. A read that enters the response queue still clears its flag, and
       if its response is then lost with the FIFO's beats (Resets), the flag's 1 is lost with
       it
   * - A start decision whose event is dropped
     - Sets the flag, and ``DROPPED_EVENTS`` adds one as before

Derivative rmm_rf: export FIFO in register files
================================================

The derivative ``rmm_rf`` has release 1.1's ports, pin edges, clocks, descriptor and beat
formats, registers and identifier (``ID`` reads 0x524D4D02), its traffic envelope and flush
target, and its outcomes where requests meet. Everything above holds for it, except that the
export FIFO holds 128 beats instead of 64. The depth shows at the ports only in how many
beats the block holds for a stalled or slow sink before a source is refused.

Sources and space in rmm_rf
---------------------------

Every source that stops short of a full FIFO stops at the same number of used beats as in
release 1.1:

.. list-table::
   :header-rows: 1
   :widths: 24 18 58

   * - Source
     - Queue
     - Enters the FIFO when it has, as the core side sees it
   * - Register response
     - 4 responses
     - at most 24 used beats (at least 104 free)
   * - Header, closing
     - 4 entries
     - one free beat
   * - Eviction record
     - 8 records
     - one free beat
   * - Burst event
     - 1 per channel, 1 shared
     - at most 24 used beats (at least 104 free)
   * - Sweep record
     - (sweep visits)
     - at most 16 used beats at the visit (at least 112 free)

After a sweep cut short, the next sweep drops and counts a record that finds more than 16
used beats, which is the rule of The sweep counted in used beats. With the sink ready,
``rmm_rf`` and release 1.1 admit every beat alike, since release 1.1 already drops no
eviction there, so the depth cannot be seen.

What a stalled sink sees:

- With ``m_axis_tready`` at 0, the block holds up to 129 beats that the sink has not taken,
  128 in the FIFO and one in the output register. Release 1.1 holds 65.
- Responses and events stop at 24 used beats and sweep records at 16, so only evictions,
  headers and closings fill the FIFO beyond 24 beats.
- Rule for verification: in a stall that begins with no beat waiting, no eviction is dropped
  for a full eviction queue and no report is lost until 129 beats wait. So when such a stall
  has dropped an eviction or lost a report, the sink takes at least 129 beats after the stall
  ends (65 in release 1.1).
- With a moving sink, the core side's view of the FIFO lags by up to 3 beats, as in
  release 1.1, so a slow sink may see a drop with between 126 and 129 beats waiting.

Resets in rmm_rf
----------------

Resets are seen at the ports exactly as Resets gives, with the same minimum length, the same
edge f and the same windows. The export side may have read the head beat ahead of time, but
that beat is still in the FIFO and is lost with the others, and a beat already in the output
register with ``m_axis_tvalid`` high still leaves after a core reset alone. A beat's write,
its crossing and its transfer take the same export edges as in release 1.1, so the FIFO adds
no delay that the ports could see.

Speed grade rmm_rf_1200
=======================

The grade ``rmm_rf_1200`` is ``rmm_rf`` on a core clock of 0.833 ns (1.2005 GHz), with
``export_clk`` at 2.0 ns and scan shift at 100 MHz. Its ports, pin edges, formats, registers,
identifier (0x524D4D02), sources and resets are those of ``rmm_rf``. The counts that this
document gives in core cycles for a time are the same times at the faster clock:

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Count
     - ``rmm_rf`` (0.943 ns)
     - ``rmm_rf_1200`` (0.833 ns)
   * - Traffic envelope window (2.5 us)
     - 2,651 core cycles
     - 3,001 core cycles
   * - Holdoff after a boundary (2.5 us rounded up)
     - 2,652 core cycles
     - 3,002 core cycles

The envelope keeps its two limits in that window: at most 1,489 frame descriptors, and
D + 2.12 B at most 1,497. The flush target stays 2.5 us. The port delays are those of
``rmm_rf``, except that in functional mode the core chain outputs ``scan_out[0]`` to
``scan_out[14]``, which carry no meaning there, are held to an output delay of 600 ps on
``core_clk`` instead of 800 ps.

Release 1.4
===========

Release 1.4 is the grade ``rmm_rf_1200`` with spare cells. Its ports, pin edges, formats,
registers, identifier (0x524D4D02), resets and timing at the ports are release 1.3's, and
nothing that this document specifies differs. The spare cells carry no function: their
inputs are tied, their outputs are open and their flip-flops are outside the scan chains, so
no port, register or scan pattern can see them.

Release 1.5
===========

Release 1.5 is release 1.4 with two mends of its RTL. Its ports, pin edges, formats,
registers, identifier (0x524D4D02), resets and timing at the ports are release 1.4's. Releases
1.0 to 1.4 can miss two promises of this document, which release 1.5 keeps:

- At the joint limit of the traffic envelope with the sink the limit, rate records could leave
  one to a beat, so a flush could end after 2.5 us (Traffic envelope), and a boundary that the
  holdoff allowed 2.5 us after the last could then cut a sweep short.
- A core reset whose pin fell inside the setup and hold window of a core clock edge at which a
  beat was written could split the FIFO's write pointer, so that beats written before the
  reset, or rows never written, left after it (Resets).

Release 1.6
===========

Release 1.6 is release 1.5 with one more mend of its RTL. Its ports, pin edges, formats,
registers, identifier (0x524D4D02), resets and timing at the ports are release 1.5's.
Releases 1.0 to 1.5 can miss one promise of this document, which release 1.6 keeps:

- An ``export_rst_n`` that fell inside the setup and hold window of an ``export_clk`` edge at
  which the output register loaded could leave ``m_axis_tvalid`` high over the data of the
  beat just transferred, so that a ready sink took that beat twice (Resets, Output stream).
