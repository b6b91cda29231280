  // RUN: TAG ALIAS UNDER A LONG SINK STALL
  // Sixteen streams hold frames of bin 1 when the sink stalls. Their words go stale and must be dropped and
  // retagged at every boundary, because bin 257 has the same 8-bit tag and a word left with tag 1 would add
  // its old counts to the frames of the new bin.
  localparam int ALIAS_STREAMS = 16;

  task automatic run_tag_alias();
    int stall_bins;
    longint alias_bin;
    longint stall_start_ps;
    longint stall_end_ps;
    longint key;
    int stale_records;

    if (!$value$plusargs("stall_bins=%d", stall_bins))
      stall_bins = 256;
    alias_bin = 1 + longint'(stall_bins);
    watchdog_ns = 10000.0 * real'(stall_bins + 16);
    bring_up(10000, 10, 2000, 2'b01);
    lost_drops_check = 1'b1;

    // Random traffic keeps to streams 0 to 511, so that nothing meets the words of streams 1008 to 1023,
    // which fill rows 126 and 127 of every bank
    start_traffic(PATTERN_RANDOM, line_rate(64), 64, 1518);
    stream_fixed_mask = 10'h200;
    stream_fixed_value = 0;
    wait_boundaries(1);
    cycles(1000);
    for (int i = 0; i < ALIAS_STREAMS; i++) begin
      script_frame(STREAMS - ALIAS_STREAMS + i, 100 + i);
      script_frame(STREAMS - ALIAS_STREAMS + i, 1000);
    end
    flush_config();
    wait_reports_done(4000.0);

    // The sweep visits rows in ascending order, so rows 126 and 127 are still waiting for FIFO space when
    // the next boundary cuts the sweep of bin 1
    lax_from_bin = 1;
    lax_until_bin = alias_bin;
    sink_mode = SINK_STALLED;
    stall_start_ps = now_ps();
    traffic_rate = 0.02;
    wait_boundaries(int'(alias_bin - bin_open));
    if (bin_open != alias_bin)
      fail($sformatf("alias scenario broken: bin %0d open instead of %0d", bin_open, alias_bin));
    cycles(1000);
    for (int i = 0; i < ALIAS_STREAMS; i++)
      script_frame(STREAMS - ALIAS_STREAMS + i, 64 + 3 * i);
    flush_config();
    while (now_ps() - stall_start_ps < longint'(stall_bins) * longint'(bin_period) * 1000 + 64'd5_000_000)
      @(negedge core_clk);
    stall_end_ps = now_ps();
    sink_mode = SINK_READY;
    traffic_rate = line_rate(64);
    stream_fixed_mask = 0;
    if (bin_open != alias_bin)
      fail("alias scenario broken: the stall ended outside the new bin");

    // The report of the new bin opens after hundreds of lost ones
    wait_boundaries(1);
    wait_reports_done(20000.0);
    stale_records = 0;
    for (int i = 0; i < ALIAS_STREAMS; i++) begin
      key = pair_key(epoch, 1, STREAMS - ALIAS_STREAMS + i);
      if (!pair_frames.exists(key) || pair_frames[key] != 2)
        fail($sformatf("alias scenario broken: stream %0d has no frames in bin 1", STREAMS - ALIAS_STREAMS + i));
      stale_records += int'(pair_received.exists(key));
      if (!pair_received.exists(pair_key(epoch, alias_bin, STREAMS - ALIAS_STREAMS + i)))
        fail($sformatf("no record of stream %0d in report %0d", STREAMS - ALIAS_STREAMS + i, alias_bin));
    end
    if (stale_records != 0)
      fail($sformatf("alias scenario broken: %0d of the bin 1 words left as records before the stall", stale_records));
    if (alias_bin[7:0] != 8'd1)
      fail($sformatf("alias scenario broken: bin %0d has tag %0d, the stale words had tag 1", alias_bin,
                     alias_bin[7:0]));
    $display("tag alias: sink stalled %0.1f us over %0d boundaries, bin %0d has tag %0d, %0d reports lost",
             real'(stall_end_ps - stall_start_ps) / 1.0e6, stall_bins, alias_bin, alias_bin[7:0], lost_reports_seen);
  endtask

  // RUN: JOINT TRAFFIC ENVELOPE
  // Three boundaries with the sink ready, each at the joint limit D + 2.12 B <= 1,497 in 2,651 edges:
  // reads that hold the sweep and then a four-stream rotation on bank 0, burst events on every channel with
  // reads and frames, and frames alone at line rate.
  localparam int ENVELOPE_BIN_NS = 20000;
  localparam int EVENT_BASE = 100;             // bytes of each channel in every slice
  localparam int EVENT_SWING = 60;             // swing that makes the window cross both thresholds

  bit slice_frames_on = 1'b0;
  int slice_frames_first = 0;                  // slice of the first frames, counted by the driver

  function automatic int event_stream(int channel);
    return STREAMS / 2 + 8 * channel;
  endfunction

  // After 64 slices of equal counts the window is full. In the next 64 slices each count is the base
  // plus or minus the swing, opposite to the slice 64 before, so the window alternates between two
  // values and every enabled channel starts and ends a burst on alternate slices.
  initial begin : slice_frames
    longint slice;
    int age;
    int length;
    forever begin
      @(negedge core_clk);
      if (slice_frames_on && (tod_ns >> driver_slice_shift) != slice) begin
        slice = tod_ns >> driver_slice_shift;
        if (slice_frames_first < 0)
          slice_frames_first = int'(slice);
        age = int'(slice) - slice_frames_first;
        length = EVENT_BASE;
        if (age >= RING_SLOTS)
          length = EVENT_BASE + ((age % 2 == 0) ? EVENT_SWING : -EVENT_SWING);

        // Ahead of any reads on the script, so that every frame stays in its slice
        for (int c = 0; c < CHANNELS; c++) begin
          script_queue.push_front({1'b1, frame_descriptor(event_stream(c), length, stamp_counter)});
          stamp_counter++;
        end
      end else if (!slice_frames_on)
        slice = tod_ns >> driver_slice_shift;
    end
  end

  // Reads on the script, first a group back to back and then with the given gap. A gap of 2.125 edges,
  // 17 edges for 8 reads, is just below the 2 ns a beat of the sink, so the FIFO stays above the sweep's
  // threshold.
  function automatic void script_read_train(int count, int group, bit sink_pace, ref int tags[$]);
    for (int i = 0; i < count; i++) begin
      tags.push_back(script_read(i % 2 == 0 ? ADDR_ID : ADDR_FRAMES_COUNTED));
      if (i >= group)
        script_idle(sink_pace ? ((i % 8 == 7) ? 2 : 1) : 3);
    end
  endfunction

  task automatic wait_bin_open(longint bin);
    while (bin_open < bin)
      @(negedge core_clk);
  endtask

  localparam int ENVELOPE_CASES = 4;

  real envelope_flush[ENVELOPE_CASES];
  real envelope_joint[ENVELOPE_CASES];
  int envelope_frames_peak[ENVELOPE_CASES];

  task automatic envelope_case_end(int index);
    wait_tod(last_boundary_tod + 2600);
    wait_reports_done(4000.0);
    envelope_flush[index] = last_flush_ns;
    envelope_joint[index] = envelope_joint_max;
    envelope_frames_peak[index] = envelope_frames_max;
  endtask

  task automatic envelope_case_start();
    envelope_joint_max = 0.0;
    envelope_frames_max = 0;
  endtask

  // Channel c counts stream 512 + 8c alone, one frame a slice of 128 ns. The windows alternate from
  // 1.2 us before the boundary, so 13 events come every slice. 150 reads follow the boundary, and
  // random frames on streams 0 to 511 fill the rest of the limit.
  task automatic envelope_events(int index, bit sink_pace, ref int tags[$]);
    longint events_before;
    start_traffic(PATTERN_RANDOM, 0.135, 64, 1518);
    stream_fixed_mask = 10'h200;
    stream_fixed_value = 0;
    wait_tod(last_boundary_tod + ENVELOPE_BIN_NS - 9500);
    for (int c = 0; c < CHANNELS; c++)
      write_register(channel_address(c, CHANNEL_CONTROL), 1);
    flush_config();
    slice_frames_first = -1;
    slice_frames_on = 1'b1;
    envelope_case_start();
    events_before = events_predicted;
    wait_bin_open(index + 2);
    script_read_train(150, 20, sink_pace, tags);
    flush_config();
    envelope_case_end(index);
    if (events_predicted - events_before < 13 * 20)
      fail($sformatf("envelope scenario broken: %0d burst events in case %0d", events_predicted - events_before,
                     index + 1));
    wait_tod(last_boundary_tod + 6000);
    for (int c = 0; c < CHANNELS; c++)
      write_register(channel_address(c, CHANNEL_CONTROL), 0);
    slice_frames_on = 1'b0;
    traffic_rate = 0.0;
  endtask

  task automatic run_envelope();
    int extra_reads;
    int tags[$];
    logic [31:0] data;
    logic [31:0] dropped_events;

    if (!$value$plusargs("extra_reads=%d", extra_reads))
      extra_reads = 0;
    watchdog_ns = 200000.0;
    bring_up(ENVELOPE_BIN_NS, 7, 3000, 2'b11);
    lost_drops_check = 1'b1;
    for (int c = 0; c < CHANNELS; c++)
      configure_channel(c, event_stream(c), 10'h3FF, RING_SLOTS * EVENT_BASE + EVENT_SWING,
                        RING_SLOTS * EVENT_BASE + 1, 1'b0);
    flush_config();
    envelope_check = 1'b1;

    // Case 1, reads and then a rotation. Every stream holds frames of bin 1. The frames stop 900 ns
    // before the boundary, and 500 reads after it keep the FIFO above 16 beats for about 1,060 edges, so
    // the sweep waits. Four streams of bank 0 then take 437 frames at line rate, which sums to the limit.
    wait_boundaries(1);
    cycles(1000);
    descend_next = STREAMS - 1;
    start_traffic(PATTERN_DESCEND, 0.25, 64, 1518);
    cycles(4200);
    traffic_pattern = PATTERN_RANDOM;
    while (tod_ns < next_boundary - 900)
      @(negedge core_clk);
    traffic_rate = 0.0;
    envelope_case_start();
    wait_bin_open(2);
    script_read_train(500 + extra_reads, 20, 1'b1, tags);
    flush_config();
    rotation = {0, 8, 16, 24};
    rotation_index = 0;
    traffic_pattern = PATTERN_ROTATE;
    traffic_rate = line_rate(64);
    traffic_frame_limit = frames_driven + 437;
    envelope_case_end(0);

    // Case 2, events with reads every 4 edges and frames
    envelope_events(1, 1'b0, tags);

    // Case 3, frames alone at line rate over all streams in descending order, and three reads after the
    // boundary
    wait_tod(last_boundary_tod + ENVELOPE_BIN_NS - 3000);
    stream_fixed_mask = 0;
    descend_next = STREAMS - 1;
    start_traffic(PATTERN_DESCEND, line_rate(64), 64, 1518);
    cycles(1900);
    traffic_pattern = PATTERN_RANDOM;
    envelope_case_start();
    wait_bin_open(4);
    for (int i = 0; i < 3; i++)
      tags.push_back(issue_read(ADDR_ID));
    envelope_case_end(2);
    wait_tod(last_boundary_tod + 4000);
    stop_traffic();

    // Nothing lost so far
    cycles(200);
    foreach (tags[i])
      if (!response_data.exists(tags[i]))
        fail($sformatf("read tag %0d of the envelope run was not answered", tags[i]));
    read_register(ADDR_DROPPED_RESPONSES, data);
    read_register(ADDR_DROPPED_EVENTS, dropped_events);
    if (data != 0 || skipped_reads != 0 || dropped_events != 0 || skipped_events != 0)
      fail($sformatf("DROPPED_RESPONSES %0d and DROPPED_EVENTS %0d in the first three cases", data, dropped_events));

    // Case 4, as case 2 with the reads at the sink's pace. Responses rank above events, so the events wait
    // for more than a slice, and the next event of each channel finds its holding register full. Drops
    // are allowed here and must be counted.
    events_may_drop = 1'b1;
    envelope_events(3, 1'b1, tags);
    finish_traffic();
    read_register(ADDR_DROPPED_EVENTS, data);
    $display("envelope case 4: %0d burst events dropped and counted", data - dropped_events);

    foreach (envelope_joint[i]) begin
      $display("envelope case %0d: at most %0d frame descriptors and D + 2.12 B = %0.1f in %0d edges, flush %0.0f ns",
               i + 1, envelope_frames_peak[i], envelope_joint[i], ENVELOPE_CYCLES, envelope_flush[i]);
      if (envelope_joint[i] < ENVELOPE_JOINT - 20.0)
        fail($sformatf("envelope scenario broken: case %0d reaches only D + 2.12 B = %0.1f", i + 1,
                       envelope_joint[i]));
    end
  endtask

  // RUN: TAG ALIAS UNDER A SLOW SINK
  // The sink takes a few percent of the beats, so every header still finds room in the control queue and no
  // report is lost, while evictions keep the FIFO full. Row 0 of every bank holds a record in even bins and
  // row 1 in odd bins, and neither is touched in the next bin, so each sweep meets a record in its first
  // rows. Sixteen streams in rows 126 and 127 count frames in the first bin and then stay idle until the bin
  // with the same 8-bit tag.
  localparam int SLOW_FILL_FIRST = 16;         // rows 2 to 125
  localparam int SLOW_FILL_LAST = STREAMS - ALIAS_STREAMS - 1;

  bit slow_watch = 1'b0;
  longint slow_first_bin = 0;
  longint slow_last_bin = 0;
  longint slow_sweep_records = 0;
  longint slow_beats = 0;
  longint slow_empty_offers = 0;

  // A sweep record of a report in the slow phase means that the FIFO had room for the sweep
  always @(posedge export_clk) begin : slow_sink_watch
    if (slow_watch && export_rst_n && m_axis_tready && m_axis_tvalid === 1'b1) begin
      slow_beats++;
      if (report_open && open_report.bin >= slow_first_bin && open_report.bin <= slow_last_bin
          && m_axis_tdata[127:126] != 2'b11)
        slow_sweep_records += longint'(m_axis_tdata[127:126] == CLASS_SWEEP)
                              + longint'(m_axis_tdata[63:62] == CLASS_SWEEP);
    end else if (slow_watch && m_axis_tready)
      slow_empty_offers++;
  end

  function automatic void script_blockers(longint bin);
    for (int bank = 0; bank < BANKS; bank++)
      script_frame(((bin % 2 == 0) ? 0 : BANKS) + bank, 100);
  endfunction

  task automatic run_slow_sink();
    int sink_percent;
    int alias_bins;
    longint alias_bin;
    longint key;
    longint closings_before;
    longint lost_before;
    longint drops_before;
    int stale_records;

    if (!$value$plusargs("sink_percent=%d", sink_percent))
      sink_percent = 3;
    if (!$value$plusargs("alias_bins=%d", alias_bins))
      alias_bins = 256;
    watchdog_ns = 10000.0 * real'(alias_bins + 16);
    bring_up(10000, 10, 2000, 2'b01);
    lost_drops_check = 1'b1;

    // Filler rotation over rows 2 to 125, one frame a stream every 10.4 us
    wait_boundaries(1);
    for (int stream = SLOW_FILL_FIRST; stream <= SLOW_FILL_LAST; stream++)
      rotation.push_back(stream);
    rotation_index = 0;
    start_traffic(PATTERN_ROTATE, 0.09, 64, 1518);
    lax_from_bin = bin_open;
    sink_mode = SINK_RANDOM;
    sink_ready_percent = sink_percent;
    cycles(200);
    script_blockers(bin_open);
    flush_config();

    // First bin of the alias
    wait_boundaries(1);
    slow_first_bin = bin_open;
    alias_bin = slow_first_bin + longint'(alias_bins);
    slow_last_bin = alias_bin - 1;
    lax_until_bin = alias_bin + 1;
    closings_before = closings_received;
    lost_before = lost_reports_seen;
    drops_before = closing_words;
    slow_watch = 1'b1;
    cycles(200);
    script_blockers(bin_open);
    for (int i = 0; i < ALIAS_STREAMS; i++) begin
      script_frame(STREAMS - ALIAS_STREAMS + i, 100 + i);
      script_frame(STREAMS - ALIAS_STREAMS + i, 1000);
    end
    flush_config();

    while (bin_open < alias_bin) begin
      wait_boundaries(1);
      cycles(200);
      script_blockers(bin_open);
      flush_config();
    end

    // The alias bin, then the sink ready before its sweep
    for (int i = 0; i < ALIAS_STREAMS; i++)
      script_frame(STREAMS - ALIAS_STREAMS + i, 64 + 3 * i);
    flush_config();
    wait_tod(last_boundary_tod + 8000);
    slow_watch = 1'b0;
    stop_traffic();
    sink_mode = SINK_READY;
    if (bin_open != alias_bin)
      fail("slow sink scenario broken: the sink was made ready outside the alias bin");
    wait_boundaries(1);
    wait_reports_done(20000.0);

    // Scenario from the ports
    $display("slow sink: %0d%% ready, %0d beats over %0d bins, %0d empty offers, %0d closings, %0d reports lost, %0d words dropped in closings, %0d sweep records in reports %0d to %0d",
             sink_percent, slow_beats, alias_bin - slow_first_bin, slow_empty_offers,
             closings_received - closings_before, lost_reports_seen - lost_before, closing_words - drops_before,
             slow_sweep_records, slow_first_bin, slow_last_bin);
    if (lost_reports_seen != lost_before)
      fail($sformatf("slow sink scenario broken: %0d reports lost", lost_reports_seen - lost_before));
    // The sink must leave the FIFO without room for the sweep's records, which shows in the closings' drops.
    if (closing_words == drops_before)
      fail($sformatf("slow sink scenario broken: no word dropped in reports %0d to %0d", slow_first_bin,
                     slow_last_bin));
    stale_records = 0;
    for (int i = 0; i < ALIAS_STREAMS; i++) begin
      key = pair_key(epoch, slow_first_bin, STREAMS - ALIAS_STREAMS + i);
      if (!pair_frames.exists(key) || pair_frames[key] != 2)
        fail($sformatf("slow sink scenario broken: stream %0d has no frames in bin %0d",
                       STREAMS - ALIAS_STREAMS + i, slow_first_bin));
      stale_records += int'(pair_received.exists(key));
      if (!pair_received.exists(pair_key(epoch, alias_bin, STREAMS - ALIAS_STREAMS + i)))
        fail($sformatf("no record of stream %0d in report %0d", STREAMS - ALIAS_STREAMS + i, alias_bin));
    end
    if (stale_records != 0)
      fail($sformatf("slow sink scenario broken: %0d records of bin %0d arrived", stale_records, slow_first_bin));
    if (alias_bin[7:0] != slow_first_bin[7:0])
      fail($sformatf("slow sink scenario broken: bin %0d has tag %0d, bin %0d tag %0d", alias_bin, alias_bin[7:0],
                     slow_first_bin, slow_first_bin[7:0]));
  endtask
