diff -ru a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -698,3 +698,160 @@
   the slice accumulator and the 16-bit closed slice count never saturate. Coverage lists
   these and a boundary during the sweeper's final drain as the only lines and branches not
   reached.
+
+Release 1.1 (ECO 1)
+===================
+
+Release 1.1 adds ``burst_seen`` in bit 2 of each channel's ``CHANNEL_STATUS`` and changes
+``ID`` to 0x524D4D02. The bench of release 1.0 stays as it is, and ``eco/bench.patch``
+changes a copy of it for the ECO. The patched bench takes the identifier from the interface
+rather than from the design's package, so a design that keeps the old value fails every run
+that reads ``ID``.
+
+Model and checker
+-----------------
+
+The model records the edge of each channel's last start decision, whether the start event is
+held or dropped, and each read of ``CHANNEL_STATUS`` keeps the last start at or before its
+own sample edge. A core reset clears this with the rest of the model, and an export reset
+leaves it.
+
+Bit 2 cannot be judged when the read is sampled, because it depends on whether the earlier
+reads of the channel entered the response queue. Responses leave in the order of their
+reads, so when one arrives every earlier read is settled. An answered read cleared the flag
+at its own sample edge, and a read that the stream passed over found the queue full and
+cleared nothing. Bit 2 must then be 1 exactly when the read's last start is later than the
+sample edge of the last read that cleared. A read passed over after an export reset may
+instead have entered the queue and lost its response with the FIFO, so the next read of that
+channel may show either value where the two cases differ. Bits [1:0] keep the live window,
+and every other bit must be 0.
+
+Every run therefore checks bit 2 of every ``CHANNEL_STATUS`` read, the background reads
+included. Each run prints how many it judged and how many returned a start.
+
+Directed checks
+---------------
+
+.. list-table::
+   :header-rows: 1
+   :widths: 16 84
+
+   * - Run
+     - What it adds
+   * - ``registers``
+     - ``ID`` read against 0x524D4D02. Channel 2 started at a slice boundary that a jump of
+       the time of day puts on a known edge, with reads of its ``CHANNEL_STATUS`` at offsets
+       -8, -2, -1, 0, 1, 3 and 7 edges from the boundary, and a train of reads on every edge
+       from -3 to 3. The first read sampled at the boundary or later returns the start, the
+       read one edge before it (start and clear in one cycle) returns 0 and leaves the flag
+       set, and a read after the burst returns the start if none did. Then writes to
+       ``CHANNEL_STATUS``, and a read that finds the response queue full with the sink
+       stalled, after which the next read still returns 1 and the one after it 0.
+   * - ``burst_events``
+     - With every flag set, reads of the missing channels and of all other offsets, then
+       every ``CHANNEL_STATUS`` in ascending order (1 with in_burst 1) and once more (0).
+       Channel 0 disabled in a burst while its window falls below the end threshold, read
+       twice (bit 2 1 then 0, bit 0 1), then enabled, when it ends with no new start. Every
+       channel started on one slice and read in descending order with
+       ``CONTROL.burst_enable`` 0, then read again. With the sink stalled, channels 9 to 12
+       change state at every slice until their events fill the FIFO, the event stage and
+       their holding registers, four reads clear their flags from the empty response queue,
+       channels 0 to 8 end into their holding registers, and all thirteen then start on one
+       slice. Every one of those start events must be dropped and every flag must read 1.
+   * - ``resets``
+     - Channel 0 started before an export reset alone reads 1 after it, and 0 on the next
+       read. Started again before a core reset alone, it reads 0 at the first edge that the
+       block takes after the reset and again once ready has risen. Then starts between the
+       ring clear and ready, as the next paragraph gives.
+
+The held-event case of ``burst_events`` now expects 7 from the read during burst B, whose
+start is not yet returned, and 2 after it.
+
+After a core reset, slice boundaries are taken from edge f + 64 and ready rises at f + 129
+(the interface's section Resets). A channel that software has already enabled is judged at
+those boundaries. The core reset clears every enable and threshold, and no channel sees a
+frame before ready, so every window is 0 there. A channel enabled again from edge f with
+``START_THRESHOLD`` still at 0 therefore starts at the first slice boundary taken, while a
+start threshold of 1 or more cannot be reached before ready. The last case of ``resets``
+enables channels 0 and 1 from edge f, and jumps of the time of day place slice boundaries at
+f + 100, f + 108 and f + 116. The bench checks bit 2 of each read in the model and once more
+directly:
+
+.. list-table::
+   :header-rows: 1
+   :widths: 14 50 36
+
+   * - Channel
+     - Setting
+     - Bit 2 of its reads
+   * - 0
+     - ``END_THRESHOLD`` 1, so it starts at f + 100, ends at f + 108 and starts again at
+       f + 116
+     - 0 at f, f + 64 and f + 99 (start and clear in one cycle), 1 at f + 100, 0 at f + 101,
+       1 at f + 120, and 0 after ready
+   * - 1
+     - Starts at f + 100
+     - 0 at f + 90, then 1 at the first read after ready and 0 at the next
+   * - 2
+     - ``START_THRESHOLD`` 1, with a frame at f + 70
+     - 0 at f + 102 and after ready, with no start event
+   * - 3
+     - Enabled before the reset only
+     - 0 at f + 103 and after ready, with no start event
+
+A read of ``STATUS`` at f + 110 must show ready at 0, and the three events of channel 0 and
+the start event of channel 1 must arrive.
+
+In the sign-off bench check of ``make eco-function`` the twelve runs took 14.2 s together,
+with ``burst_events`` at 0.36 s, ``registers`` at 0.50 s and ``resets`` at 0.92 s. Wall
+times on this machine vary with its load by up to a third (two checks of the bench before
+the starts before ready were added took 14.5 s and 19.4 s), so they compare only roughly
+with the table of Runs. In simulated time ``registers`` ends where it did, ``resets`` 1 us
+later and ``burst_events`` 7 us later.
+
+Results
+-------
+
+``make eco-function`` passes lock, design, bench, coverage and mutants on the patched RTL.
+Coverage reaches 99.16% of lines and 97.52% of branches, and the lines and branches left are
+those of release 1.0, so every one that the ECO adds is reached. The mutant draw catches 28 of 30
+over all modules and 18 of 20 in control logic, with one more set aside by rule, and the
+survivors are the four of release 1.0 (12, 17, 90 and 102 above). The draw follows each expression's
+own text, so it holds the same mutants as that of release 1.0 and none in the new flag logic.
+The draws of
+``--seed 2`` and ``--seed 3`` also pass both bars (29 of 30 and 20 of 20, 27 of 30 and 18 of
+20), and neither has a mutant in the flag logic either. Their survivors lie in logic of release
+1.0.
+
+On the RTL of release 1.0 the patched bench fails nine of the twelve runs. ``ID`` reads
+0x524D4D01 wherever it is read, and bit 2 reads 0 where the model expects a start:
+
+.. list-table::
+   :header-rows: 1
+   :widths: 18 82
+
+   * - Run
+     - Failures on release 1.0
+   * - ``registers``
+     - 83: ``ID`` in 64 reads and in the directed check, bit 2 of channel 2 in 9 reads in the
+       model, 8 directed edge cases and the directed read after the full queue
+   * - ``burst_events``
+     - 117: ``ID`` in 27 reads, bit 2 in 45 reads in the model, 44 directed
+       ``CHANNEL_STATUS`` checks and the read during burst B
+   * - ``reset_phase``
+     - 153: ``ID`` in every read of it
+   * - ``resets``
+     - 25: ``ID`` in 17 reads, bit 2 after the export reset in the model and in the directed
+       check, and bit 2 of the starts before ready (channel 0 at f + 100 and f + 120, channel
+       1 after ready) in 3 reads in the model and 3 directed checks
+   * - ``workload``
+     - 11: ``ID`` in 7 background reads and bit 2 in 4
+   * - ``backpressure``
+     - 8: ``ID`` in 5 background reads and bit 2 in 3
+   * - ``time_steps``
+     - 4: ``ID`` in 4 background reads
+   * - ``slice_accuracy``
+     - 1: bit 2 of the read of channel 0 after its start
+
+``full_rate``, ``same_stream``, ``descending`` and ``saturation`` read neither register and
+pass on both releases.
diff -ru a/tb/rmm_tb.sv b/tb/rmm_tb.sv
--- a/tb/rmm_tb.sv
+++ b/tb/rmm_tb.sv
@@ -19,6 +19,7 @@
   localparam int DRAIN_EXPORT_CYCLES = 40;     // old beats may still leave after a core reset
   localparam int CUT_EXPORT_CYCLES = 4;        // the export side has seen a core reset by then
   localparam int EXPORT_LOSS_CYCLES = 3;       // beats sent this many core edges after export_rst_n falls may be lost
+  localparam logic [31:0] RELEASE_ID = 32'h524D_4D02;   // taken from the interface, not from the design's package
 
   // Time of day offsets for some runs. Between them and the default every bit from 16 to 62 of
   // the times in headers and events is seen both set and clear.
diff -ru a/tb/rmm_tb_checker.svh b/tb/rmm_tb_checker.svh
--- a/tb/rmm_tb_checker.svh
+++ b/tb/rmm_tb_checker.svh
@@ -373,6 +373,40 @@
                      item.cycle));
   endfunction
 
+  // BURST_SEEN
+  longint seen_reads = 0;
+  longint seen_returned = 0;
+
+  // A read that the stream passed over found the response queue full and cleared nothing, unless an
+  // export reset may have lost its response after it had entered the queue.
+  function automatic void burst_seen_skipped(read_t item);
+    int channel;
+    if (!is_channel_status(item.address) || item.epoch != epoch || item.forbidden || !item.optional)
+      return;
+    channel = int'(item.address - ADDR_CHANNEL_BASE) / CHANNEL_STRIDE;
+    seen_cleared_latest[channel] = item.cycle;
+  endfunction
+
+  // Bit 2 is 1 exactly when the channel started after the last read that cleared the flag and no
+  // later than this read's sample edge.
+  function automatic void burst_seen_answered(read_t item, logic [31:0] data);
+    int channel;
+    bit must_set;
+    bit may_set;
+    if (!is_channel_status(item.address) || item.epoch != epoch)
+      return;
+    channel = int'(item.address - ADDR_CHANNEL_BASE) / CHANNEL_STRIDE;
+    must_set = item.last_start > seen_cleared_latest[channel];
+    may_set = item.last_start > seen_cleared_at[channel];
+    if (data[2] ? !may_set : must_set)
+      fail($sformatf("burst_seen of channel %0d: %0d, expected %0d (tag %0d, edge %0d, start at %0d, cleared at %0d)",
+                     channel, data[2], must_set, item.tag, item.cycle, item.last_start, seen_cleared_at[channel]));
+    seen_cleared_at[channel] = item.cycle;
+    seen_cleared_latest[channel] = item.cycle;
+    seen_reads++;
+    seen_returned += data[2];
+  endfunction
+
   function automatic void check_response(logic [127:0] beat);
     int index;
     read_t item;
@@ -391,6 +425,7 @@
     end
     for (int i = 0; i < index; i++) begin
       item = outstanding_reads.pop_front();
+      burst_seen_skipped(item);
       if (item.epoch == epoch) begin
         if (item.optional || item.forbidden)
           skipped_optional_reads++;
@@ -405,11 +440,15 @@
     if (beat[119:108] != item.address || beat[95:94] != item.status)
       fail($sformatf("response tag %0d: address %h status %0d, expected %h %0d", item.tag, beat[119:108],
                      beat[95:94], item.address, item.status));
-    else if (item.live && !item.judged) begin
-      item.answer = data;
-      early_answers.push_back(item);
-    end else
-      judge_read(item, data);
+    else begin
+      if (!item.forbidden)
+        burst_seen_answered(item, data);
+      if (item.live && !item.judged) begin
+        item.answer = data;
+        early_answers.push_back(item);
+      end else
+        judge_read(item, data);
+    end
     if (item.address == ADDR_STATUS && data[0] && item.epoch == epoch && ready_from < 0)
       ready_from = item.cycle + LIVE_CYCLES;
     response_data[int'(item.tag)] = data;
diff -ru a/tb/rmm_tb_model.svh b/tb/rmm_tb_model.svh
--- a/tb/rmm_tb_model.svh
+++ b/tb/rmm_tb_model.svh
@@ -73,6 +73,14 @@
   longint first_slice_cycle;
   longint slice_boundaries;
 
+  // The burst_seen flag of a read depends on whether the earlier reads of its channel entered the
+  // response queue, which the sink shows only later. Each read therefore keeps the edge of the last
+  // start before it, and the checker compares that with the last read known to have cleared.
+  bit burst_seen[CHANNELS];                    // as it would be if every read entered the queue
+  longint last_start_cycle[CHANNELS];
+  longint seen_cleared_at[CHANNELS];           // sample edge of the last read known to have cleared
+  longint seen_cleared_latest[CHANNELS];       // the same, counting reads that an export reset may have cut
+
   typedef struct packed {
     logic [3:0] channel;
     logic [3:0] kind;
@@ -97,6 +105,7 @@
     logic [LIVE_CHOICES-1:0][31:0] choice_value;
     logic [LIVE_CHOICES-1:0][31:0] choice_mask;
     logic [31:0] answer;
+    longint last_start;                        // last start decision of the channel at or before the read
     bit optional;
     bit forbidden;
     int epoch;
@@ -158,6 +167,10 @@
       in_burst[c] = 1'b0;
       peak_sum[c] = 0;
       peak_tod[c] = '0;
+      burst_seen[c] = 1'b0;
+      last_start_cycle[c] = -1;
+      seen_cleared_at[c] = -1;
+      seen_cleared_latest[c] = -1;
       for (int s = 0; s < RING_SLOTS; s++)
         ring[c][s] = 0;
     end
@@ -266,6 +279,8 @@
             in_burst[c] = 1'b1;
             peak_sum[c] = window_sum[c];
             peak_tod[c] = tod;
+            burst_seen[c] = 1'b1;
+            last_start_cycle[c] = cycle;
             push_event(c, KIND_BURST_START, window_sum[c], window_sum[c], tod);
           end
         end else begin
@@ -392,6 +407,11 @@
 
   live_t live_history[HISTORY_DEPTH];
 
+  function automatic bit is_channel_status(logic [11:0] address);
+    return address >= ADDR_CHANNEL_BASE && address < ADDR_CHANNEL_BASE + CHANNELS * CHANNEL_STRIDE
+           && address[3:0] == CHANNEL_STATUS;
+  endfunction
+
   function automatic bit is_live(logic [11:0] address);
     if (address == ADDR_STATUS || address == ADDR_BIN_INDEX)
       return 1'b1;
@@ -450,7 +470,7 @@
       reading.value = {10'b0, state.peak[channel]};
     else begin
       reading.value = {31'b0, state.in_burst[channel]};
-      reading.mask = {30'h3FFF_FFFF, state.none_held[channel], 1'b1};
+      reading.mask = {29'h1FFF_FFFF, 1'b0, state.none_held[channel], 1'b1};
     end
     return reading;
   endfunction
@@ -493,6 +513,9 @@
     item.mask = 32'hFFFF_FFFF;
     item.epoch = epoch;
     item.cycle = cycle;
+    item.last_start = -1;
+    if (is_channel_status(address))
+      item.last_start = last_start_cycle[int'(address - ADDR_CHANNEL_BASE) / CHANNEL_STRIDE];
     read_cycle[int'(tag)] = cycle;
     if (is_live(address)) begin
       reading = live_view(live_now(), address);
@@ -502,7 +525,7 @@
       return item;
     end
     case (address)
-      ADDR_ID: item.value = ID_VALUE;
+      ADDR_ID: item.value = RELEASE_ID;
       ADDR_CONTROL: item.value = {30'b0, control};
       ADDR_BIN_PERIOD: item.value = {8'b0, bin_period};
       ADDR_FIRST_BOUNDARY_LOW: item.value = first_low;
@@ -601,6 +624,8 @@
           item.optional = (!release_aligned && cycle - core_rise_cycle < RESET_SETTLE_CYCLES)
                           || cycle - export_fall_cycle <= EXPORT_LOSS_CYCLES;
           outstanding_reads.push_back(item);
+          if (is_channel_status(item.address))
+            burst_seen[int'(item.address - ADDR_CHANNEL_BASE) / CHANNEL_STRIDE] = 1'b0;
         end
         default: unknown_types++;
       endcase
diff -ru a/tb/rmm_tb_runs.svh b/tb/rmm_tb_runs.svh
--- a/tb/rmm_tb_runs.svh
+++ b/tb/rmm_tb_runs.svh
@@ -107,6 +107,7 @@
   // RESET PULSES
   int during_reset_tags[$];
   int after_reset_tags[$];
+  logic [11:0] after_reset_probe = ADDR_ID;     // address of the even reads after a reset
 
   // Releases the reset just after a falling core edge, so that the first read in the script is
   // sampled at the first core edge after the reset ends. Reads during the reset start once the
@@ -136,7 +137,7 @@
       @(negedge core_clk);
     after_reset_tags.delete();
     for (int i = 0; i < reads_after; i++)
-      after_reset_tags.push_back(script_read(i % 2 == 0 ? ADDR_ID : ADDR_CONTROL));
+      after_reset_tags.push_back(script_read(i % 2 == 0 ? after_reset_probe : ADDR_CONTROL));
     #(release_at - $realtime);
     if (core) begin
       release_aligned = 1'b1;
@@ -175,6 +176,100 @@
                      answered, RESPONSE_QUEUE_DEPTH));
   endtask
 
+  // BURST_SEEN
+  function automatic logic [11:0] status_address(int channel);
+    return channel_address(channel, CHANNEL_STATUS);
+  endfunction
+
+  task automatic wait_slices(int count);
+    longint target;
+    target = slice_boundaries + count;
+    while (slice_boundaries < target)
+      @(negedge core_clk);
+  endtask
+
+  // Puts a slice boundary on the sample of the given entry of a script queued at this falling edge
+  task automatic slice_at_entry(int entry);
+    repeat (entry)
+      @(negedge core_clk);
+    tod_jump_to = ((tod_ns >> slice_shift) + 1) << slice_shift;
+  endtask
+
+  // Reads of CHANNEL_STATUS placed in a script, with the bit 2 that each must return
+  int probe_tags[$];
+  int probe_channels[$];
+  int probe_offsets[$];
+  bit probe_seen[$];
+
+  function automatic void script_probe(int channel, int offset, bit seen);
+    probe_tags.push_back(script_read(status_address(channel)));
+    probe_channels.push_back(channel);
+    probe_offsets.push_back(offset);
+    probe_seen.push_back(seen);
+  endfunction
+
+  task automatic expect_status(int channel, logic [31:0] mask, logic [31:0] value, string what);
+    logic [31:0] data;
+    read_register(status_address(channel), data);
+    if ((data & mask) != value)
+      fail($sformatf("CHANNEL_STATUS of channel %0d %s: %h, expected %h under mask %h", channel, what, data, value,
+                     mask));
+  endtask
+
+  // Starts an idle channel, whose thresholds are both at their maximum, at a slice boundary that a
+  // jump of the time of day puts on a known edge, with reads of its CHANNEL_STATUS at the given
+  // offsets from that edge (in ascending order). The first read sampled at the boundary or later
+  // returns the start. A read one edge before it clears the flag in the cycle that the start sets
+  // it, and the start wins. The read after the burst returns the start if no earlier one did.
+  task automatic start_between_reads(int channel, int offsets[$], bit read_after);
+    int boundary_entry;
+    int last_entry;
+    int index;
+    int tags[$];
+    bit returned;
+    bit expected;
+    logic [11:0] address;
+    logic [31:0] data;
+    address = status_address(channel);
+    boundary_entry = (offsets[0] < 0) ? 2 - offsets[0] : 2;
+    last_entry = boundary_entry + ((offsets[offsets.size() - 1] > 0) ? offsets[offsets.size() - 1] : 0) + 1;
+    flush_config();
+    wait_slices(1);
+
+    // Frame for the window, the start threshold, the reads, and the threshold back up
+    script_frame(int'(match_value[channel]), 100);
+    script_write(channel_address(channel, CHANNEL_START_THRESHOLD), 1);
+    index = 0;
+    for (int entry = 2; entry <= last_entry; entry++)
+      if (index < offsets.size() && entry == boundary_entry + offsets[index]) begin
+        tags.push_back(script_read(address));
+        index++;
+      end else if (entry == last_entry)
+        script_write(channel_address(channel, CHANNEL_START_THRESHOLD), 32'h003F_FFFF);
+      else
+        script_idle(1);
+    slice_at_entry(boundary_entry);
+    wait_slices(2);
+    if (read_after)
+      tags.push_back(issue_read(address));
+
+    if (last_start_cycle[channel] != read_cycle[tags[0]] - longint'(offsets[0]))
+      fail($sformatf("burst_seen scenario broken: channel %0d started at edge %0d, the first read was at edge %0d",
+                     channel, last_start_cycle[channel], read_cycle[tags[0]]));
+    returned = 1'b0;
+    foreach (tags[i]) begin
+      wait_response(tags[i], data);
+      expected = !returned && (i == offsets.size() || offsets[i] >= 0);
+      returned |= expected;
+      if (data[2] != expected && i == offsets.size())
+        fail($sformatf("burst_seen of channel %0d read after the burst: %0d, expected %0d", channel, data[2],
+                       expected));
+      else if (data[2] != expected)
+        fail($sformatf("burst_seen of channel %0d read at offset %0d from its start: %0d, expected %0d", channel,
+                       offsets[i], data[2], expected));
+    end
+  endtask
+
   // RUN: SUSTAINED WORKLOAD
   task automatic run_workload();
     watchdog_ns = 120000.0;
@@ -322,6 +417,7 @@
     event_t dropped;
     logic [31:0] dropped_before;
     logic [31:0] data;
+    logic [63:0] dropped_tod;
     watchdog_ns = 40000.0;
     tod_offset = TOD_EVEN_BITS;
     bring_up(10000000, 6, 5000000, 2'b10);
@@ -339,6 +435,20 @@
     wait_tod(first + 12 * 64);
     if (events_predicted != CHANNELS)
       fail($sformatf("burst scenario broken: %0d starts on one slice", events_predicted));
+
+    // Every flag is set. Reads of the missing channels and of the other offsets clear none of
+    // them, and each CHANNEL_STATUS returns its start once while in_burst stays 1.
+    read_missing_channels();
+    for (int c = 0; c < CHANNELS; c++)
+      for (int offset = 0; offset < CHANNEL_STRIDE; offset++)
+        if (offset != CHANNEL_STATUS)
+          read_paced(channel_address(c, 4'(offset)));
+    for (int c = 0; c < CHANNELS; c++)
+      expect_status(c, 32'h5, 32'h5, "after its start");
+    for (int c = 0; c < CHANNELS; c++)
+      expect_status(c, 32'h5, 32'h1, "read twice in a burst");
+    if (current_tod() > first + 64 * 64)
+      fail("burst scenario broken: the flags were read after the bursts could end");
     wait_tod(first + 90 * 64);
     wait_events_done(2000.0);
     if (events_predicted != 2 * CHANNELS || events_pending() != 0)
@@ -399,8 +509,8 @@
                       "peak %0d tod %0d and the start of B"}, delivered_events[0].kind, delivered_events[0].peak,
                      delivered_events[0].tod, delivered_events[1].kind, delivered_events[1].peak, peak_a, peak_a_tod));
     wait_response(status_tags[0], data);
-    if (data != 32'h3)
-      fail($sformatf("CHANNEL_STATUS during burst B with its start held: %h, expected 3", data));
+    if (data != 32'h7)
+      fail($sformatf("CHANNEL_STATUS during burst B with its start held: %h, expected 7", data));
     wait_response(status_tags[1], data);
     if (data != 32'h2)
       fail($sformatf("CHANNEL_STATUS after burst B with its start held: %h, expected 2", data));
@@ -416,6 +526,119 @@
     if (data != dropped_before + 1)
       fail($sformatf("DROPPED_EVENTS went from %0d to %0d over the stall, expected one drop", dropped_before, data));
     $display("held events: end of A with peak %0d and start of B delivered, end of B dropped", peak_a);
+
+    // Channel 0, disabled in burst C, holds in_burst while its window falls below the end
+    // threshold. The flag returns the start once, and the channel ends with no new start when it is
+    // enabled again.
+    write_register(channel_address(0, CHANNEL_CONTROL), 0);
+    flush_config();
+    wait_tod(first + 80 * 64);
+    if (!in_burst[0] || window_sum[0] >= int'(end_threshold[0]))
+      fail("disabled-channel scenario broken: channel 0 is not in a burst with its window below the end threshold");
+    expect_status(0, 32'h7, 32'h5, "disabled in a burst");
+    wait_slices(3);
+    expect_status(0, 32'h7, 32'h1, "disabled in a burst, read twice");
+    write_register(channel_address(0, CHANNEL_CONTROL), 1);
+    flush_config();
+    wait_slices(2);
+    wait_events_done(2000.0);
+    expect_status(0, 32'h7, 32'h0, "enabled again");
+
+    // Every channel starts on one slice, and reads in descending order return each start once
+    // while CONTROL.burst_enable is 0
+    events_may_drop = 1'b1;
+    stream_fixed_mask = 0;
+    for (int c = 0; c < CHANNELS; c++)
+      configure_channel(c, c << 6, 10'h3C0, 22'h3F_FFFF, 0, 1'b1);
+    flush_config();
+    for (int c = 0; c < CHANNELS; c++)
+      script_frame(c << 6, 100);
+    flush_config();
+    wait_slices(1);
+    held = slice_boundaries;
+    for (int c = 0; c < CHANNELS; c++)
+      write_register(channel_address(c, CHANNEL_START_THRESHOLD), 1);
+    wait_slices(1);
+    for (int c = 0; c < CHANNELS; c++)
+      write_register(channel_address(c, CHANNEL_START_THRESHOLD), 32'h003F_FFFF);
+    write_register(ADDR_CONTROL, 0);
+    flush_config();
+    for (int c = 0; c < CHANNELS; c++)
+      if (!in_burst[c] || last_start_cycle[c] != last_start_cycle[0])
+        fail($sformatf("flag scenario broken: channel %0d did not start with channel 0", c));
+    for (int c = CHANNELS - 1; c >= 0; c--)
+      expect_status(c, 32'h5, 32'h5, "with burst_enable 0");
+    wait_slices(2);
+    for (int c = 0; c < CHANNELS; c++)
+      expect_status(c, 32'h5, 32'h1, "with burst_enable 0, read twice");
+    write_register(ADDR_CONTROL, 2);
+    flush_config();
+
+    // With the sink stalled, channels 9 to 12 change state at every slice until their events have
+    // filled the FIFO short of the 40 free beats that events need, the event stage and their
+    // holding registers. Four reads then clear their flags from the empty response queue. Channels
+    // 0 to 8 end their bursts into their own holding registers, and all channels then start on one
+    // slice with every start event dropped.
+    read_register(ADDR_DROPPED_EVENTS, dropped_before);
+    for (int c = 0; c < CHANNELS; c++)
+      script_frame(c << 6, 100);
+    sink_mode = SINK_STALLED;
+    wait_slices(1);
+    for (int c = 9; c < CHANNELS; c++) begin
+      write_register(channel_address(c, CHANNEL_START_THRESHOLD), 1);
+      write_register(channel_address(c, CHANNEL_END_THRESHOLD), 32'h003F_FFFF);
+    end
+    wait_slices(12);
+    for (int c = 9; c < CHANNELS; c++)
+      write_register(channel_address(c, CHANNEL_START_THRESHOLD), 32'h003F_FFFF);
+    wait_slices(2);
+    tags.delete();
+    for (int c = 9; c < CHANNELS; c++)
+      tags.push_back(issue_read(status_address(c)));
+    wait_slices(1);
+    for (int c = 0; c < 9; c++)
+      write_register(channel_address(c, CHANNEL_END_THRESHOLD), 32'h003F_FFFF);
+    wait_slices(2);
+    for (int c = 0; c < CHANNELS; c++)
+      write_register(channel_address(c, CHANNEL_START_THRESHOLD), 1);
+    wait_slices(1);
+    for (int c = 0; c < CHANNELS; c++)
+      write_register(channel_address(c, CHANNEL_START_THRESHOLD), 32'h003F_FFFF);
+    flush_config();
+    dropped_tod = peak_tod[0];
+    for (int c = 0; c < CHANNELS; c++)
+      if (!in_burst[c] || last_start_cycle[c] != last_start_cycle[0] || !burst_seen[c])
+        fail($sformatf("flag scenario broken: channel %0d did not start with channel 0", c));
+    wait_slices(2);
+    delivered_events.delete();
+    sink_mode = SINK_READY;
+    foreach (tags[i]) begin
+      wait_response(tags[i], data);
+      if (data[2] != 1'b1)
+        fail($sformatf("CHANNEL_STATUS of channel %0d read with the sink stalled: %h, expected bit 2 set", 9 + i, data));
+    end
+    cycles(200);
+    for (int c = 0; c < CHANNELS; c++)
+      expect_status(c, 32'h4, 32'h4, "after its start event was dropped");
+
+    // One more burst on every channel comes out whole, after the dropped events
+    wait_slices(1);
+    for (int c = 0; c < CHANNELS; c++)
+      write_register(channel_address(c, CHANNEL_START_THRESHOLD), 1);
+    wait_slices(1);
+    for (int c = 0; c < CHANNELS; c++)
+      write_register(channel_address(c, CHANNEL_START_THRESHOLD), 32'h003F_FFFF);
+    wait_slices(2);
+    wait_events_done(2000.0);
+    foreach (delivered_events[i])
+      if (delivered_events[i].kind == KIND_BURST_START && delivered_events[i].tod == dropped_tod)
+        fail($sformatf("flag scenario broken: the start event of channel %0d was not dropped",
+                       delivered_events[i].channel));
+    read_register(ADDR_DROPPED_EVENTS, data);
+    if (data < dropped_before + 2 * CHANNELS)
+      fail($sformatf("DROPPED_EVENTS went from %0d to %0d, expected every start and end of one slice dropped",
+                     dropped_before, data));
+    $display("every channel started on one slice, %0d events dropped", data - dropped_before);
   endtask
 
   // RUN: TIME-OF-DAY STEPS AND A LONG SINK STALL
@@ -763,12 +986,53 @@
     read_around(ADDR_BIN_INDEX, next_boundary, tags);
     check_spread(tags, last_boundary_cycle, "boundary");
     cycles(3000);
+
+    // Starts of channel 2 against reads of its CHANNEL_STATUS sampled a few edges either side
+    stop_traffic();
+    read_register(ADDR_ID, data);
+    if (data != RELEASE_ID)
+      fail($sformatf("ID %h, expected %h", data, RELEASE_ID));
+    configure_channel(2, 2, 10'h3FF, 22'h3F_FFFF, 22'h3F_FFFF, 1'b1);
+    flush_config();
+    read_register(status_address(2), data);
+    start_between_reads(2, {-1}, 1'b1);
+    start_between_reads(2, {0}, 1'b1);
+    start_between_reads(2, {1}, 1'b1);
+    start_between_reads(2, {-2}, 1'b1);
+    start_between_reads(2, {3}, 1'b1);
+    start_between_reads(2, {7}, 1'b1);
+    start_between_reads(2, {-8}, 1'b1);
+    start_between_reads(2, {-3, -2, -1, 0, 1, 2, 3}, 1'b1);
+
+    // A read that finds the response queue full clears nothing, and writes to CHANNEL_STATUS are
+    // ignored
+    start_between_reads(2, {-12}, 1'b0);
+    write_register(status_address(2), 32'hFFFF_FFFF);
+    write_register(status_address(2), 32'h0);
+    flush_config();
+    sink_mode = SINK_STALLED;
+    export_cycles(4);
+    for (int i = 0; i < 40; i++)
+      void'(script_read(ADDR_ID));
+    tags.delete();
+    tags.push_back(script_read(status_address(2)));
+    cycles(200);
+    sink_mode = SINK_READY;
+    cycles(200);
+    if (response_data.exists(tags[0]))
+      fail("register scenario broken: the read of CHANNEL_STATUS found room in the response queue");
+    expect_status(2, 32'h7, 32'h4, "after a read that found the response queue full");
+    expect_status(2, 32'h7, 32'h0, "read twice");
   endtask
 
   // RUN: RESETS IN MID-TRAFFIC
   task automatic run_resets();
     longint target;
     logic [31:0] data;
+    longint predicted;
+    longint first_taken;
+    int start_offset;
+    int status_tag;
     watchdog_ns = 120000.0;
     bring_up(10000, 10, 2000, 2'b01);
     background_reads = 1'b1;
@@ -838,6 +1102,110 @@
     finish_traffic();
     final_checks();
 
+    // A flag set before an export reset alone is kept, and one set before a core reset alone is
+    // cleared, also for the read at the first edge that the block takes
+    background_reads = 1'b0;
+    write_register(ADDR_SLICE_SHIFT, 6);
+    write_register(ADDR_CONTROL, 2);
+    configure_channel(0, 0, 0, 1, 0, 1'b1);
+    flush_config();
+    script_frame(1, 100);
+    wait_slices(2);
+    if (!in_burst[0] || !burst_seen[0])
+      fail("reset scenario broken: channel 0 did not start before the export reset");
+    pulse_reset(1'b0, 1'b1, 16.0, 0, 0);
+    cycles(20);
+    expect_status(0, 32'h5, 32'h5, "after an export reset");
+    expect_status(0, 32'h5, 32'h1, "after an export reset, read twice");
+    write_register(channel_address(0, CHANNEL_END_THRESHOLD), 32'h003F_FFFF);
+    flush_config();
+    wait_slices(2);
+    write_register(channel_address(0, CHANNEL_END_THRESHOLD), 0);
+    flush_config();
+    wait_slices(2);
+    if (!in_burst[0] || !burst_seen[0])
+      fail("reset scenario broken: channel 0 did not start again before the core reset");
+    after_reset_probe = status_address(0);
+    pulse_reset(1'b1, 1'b0, 16.0, 0, 6);
+    after_reset_probe = ADDR_ID;
+    quiet_channels();
+    check_after_reset_reads("core", RESET_SETTLE_CYCLES - 1);
+    if (response_data.exists(after_reset_tags[RESET_SETTLE_CYCLES - 1])
+        && response_data[after_reset_tags[RESET_SETTLE_CYCLES - 1]][2])
+      fail("CHANNEL_STATUS of channel 0 read at the first edge after a core reset has bit 2 set");
+    wait_ready();
+    expect_status(0, 32'h7, 32'h0, "after a core reset");
+
+    // Starts between the ring clear and ready. The core reset returns every enable and every
+    // START_THRESHOLD to 0, so a channel enabled again from edge f starts on its empty window at
+    // the first slice boundary taken. Channel 2, with a start threshold of 1, and channel 3,
+    // enabled before the reset only, must not start.
+    write_register(ADDR_CONTROL, 2);
+    write_register(channel_address(3, CHANNEL_CONTROL), 1);
+    flush_config();
+    predicted = events_predicted;
+    start_offset = 100;
+
+    // The time of day jumps to the start of a slice just before the reset, so that no slice of
+    // the reset length ends on its own before the jumps that place the three boundaries.
+    tod_jump_to = ((tod_ns >> SLICE_SHIFT_RESET) + 1) << SLICE_SHIFT_RESET;
+    pulse_reset(1'b1, 1'b0, 16.0, 0, RESET_SETTLE_CYCLES - 1);
+
+    // Script from edge f, one entry per edge
+    for (int offset = 0; offset <= start_offset + 21; offset++)
+      case (offset)
+        0, 64, start_offset - 1, start_offset + 1: script_probe(0, offset, 1'b0);
+        start_offset, start_offset + 20: script_probe(0, offset, 1'b1);
+        start_offset - 10: script_probe(1, offset, 1'b0);
+        start_offset + 2: script_probe(2, offset, 1'b0);
+        start_offset + 3: script_probe(3, offset, 1'b0);
+        1: script_write(ADDR_CONTROL, 2);
+        2: script_write(channel_address(0, CHANNEL_CONTROL), 1);
+        3: script_write(channel_address(0, CHANNEL_END_THRESHOLD), 1);
+        4: script_write(channel_address(1, CHANNEL_CONTROL), 1);
+        5: script_write(channel_address(2, CHANNEL_START_THRESHOLD), 1);
+        6: script_write(channel_address(2, CHANNEL_CONTROL), 1);
+        70: script_frame(5, 1518);
+        start_offset + 10: status_tag = script_read(ADDR_STATUS);
+        start_offset + 21: script_write(channel_address(0, CHANNEL_END_THRESHOLD), 0);
+        default: script_idle(1);
+      endcase
+
+    // Slice boundaries at f + 100 (channels 0 and 1 start), f + 108 (channel 0 ends) and
+    // f + 116 (channel 0 starts again). The head of the script is the sample at f - 1.
+    slice_at_entry(start_offset + 1);
+    slice_at_entry(8);
+    slice_at_entry(8);
+    flush_config();
+    first_taken = core_rise_cycle + RESET_SETTLE_CYCLES - 1;
+    if (read_cycle[probe_tags[0]] != first_taken || first_slice_cycle != first_taken + start_offset
+        || slice_boundaries != 3 || last_start_cycle[0] != first_taken + start_offset + 16
+        || last_start_cycle[1] != first_taken + start_offset || in_burst[2] || in_burst[3]
+        || events_predicted != predicted + 4)
+      fail($sformatf("reset scenario broken: first read at edge %0d and first slice at %0d for edge f %0d, %0d slices",
+                     read_cycle[probe_tags[0]], first_slice_cycle, first_taken, slice_boundaries));
+    foreach (probe_tags[i]) begin
+      wait_response(probe_tags[i], data);
+      if (data[2] != probe_seen[i])
+        fail($sformatf("burst_seen of channel %0d read at f + %0d before ready: %0d, expected %0d",
+                       probe_channels[i], probe_offsets[i], data[2], probe_seen[i]));
+    end
+    wait_response(status_tag, data);
+    if (data[0])
+      fail($sformatf("reset scenario broken: STATUS read at f + %0d shows ready", start_offset + 10));
+
+    wait_ready();
+    expect_status(0, 32'h5, 32'h1, "after ready, its starts already returned");
+    expect_status(1, 32'h5, 32'h5, "after ready, started before it");
+    expect_status(1, 32'h5, 32'h1, "after ready, read twice");
+    expect_status(2, 32'h5, 32'h0, "after ready, with a start threshold of 1");
+    expect_status(3, 32'h5, 32'h0, "after ready, enabled before the reset only");
+    wait_events_done(2000.0);
+    if (events_pending() != 0)
+      fail($sformatf("%0d burst events of the starts before ready never arrived", events_pending()));
+    write_register(ADDR_CONTROL, 0);
+    flush_config();
+
     // Both together
     start_traffic(PATTERN_RANDOM, line_rate(64), 64, 1518);
     cycles(2000);
diff -ru a/tb/rmm_tb_tasks.svh b/tb/rmm_tb_tasks.svh
--- a/tb/rmm_tb_tasks.svh
+++ b/tb/rmm_tb_tasks.svh
@@ -311,6 +311,7 @@
     end
     while (early_answers.size() != 0)
       @(negedge core_clk);
+    $display("burst_seen: %0d reads of CHANNEL_STATUS judged, %0d returned a start", seen_reads, seen_returned);
     print_figures();
     foreach (errors_of_kind[kind])
       $display("%0d failures like: %s", errors_of_kind[kind], kind);
