  // BACKGROUND READS
  bit background_reads = 1'b0;
  int background_period = 200;

  function automatic logic [11:0] random_address();
    case (random_range(0, 5))
      0: return ADDR_FRAMES_COUNTED;
      1: return ADDR_BIN_INDEX;
      2: return ADDR_STATUS;
      3: return 12'(random_range(0, 15));
      4: return channel_address(random_range(0, CHANNELS - 1), 4'(random_range(0, 7)));
      default: return ADDR_IGNORED_FRAMES;
    endcase
  endfunction

  initial begin : background_reader
    forever begin
      @(negedge core_clk);
      if (background_reads && cycle % background_period == 0)
        void'(issue_read(random_address()));
    end
  end

  // SCRIPTED CYCLES
  function automatic void script_frame(int stream, int length);
    script_queue.push_back({1'b1, frame_descriptor(stream, length, stamp_counter)});
    stamp_counter++;
  endfunction

  function automatic void script_write(logic [11:0] address, logic [31:0] data);
    script_queue.push_back({1'b1, config_descriptor(TYPE_WRITE, address, 12'h0, data)});
  endfunction

  function automatic int script_read(logic [11:0] address);
    logic [11:0] tag;
    tag = tag_counter;
    tag_counter++;
    response_data.delete(int'(tag));
    script_queue.push_back({1'b1, config_descriptor(TYPE_READ, address, tag, 32'h0)});
    return int'(tag);
  endfunction

  // Reads spaced so that the response queue never overflows with the sink ready.
  task automatic read_paced(logic [11:0] address);
    void'(issue_read(address));
    cycles(4);
  endtask

  function automatic void script_idle(int count);
    repeat (count)
      script_queue.push_back({1'b0, 64'h0});
  endfunction

  // Reads on every other cycle from 26 ns before the time of day reaches the target until
  // about as long after it, so that the reads nearest the change fall inside its live window
  // and the outer ones outside it.
  task automatic read_around(logic [11:0] address, longint target, output int tags[$]);
    longint sampled;
    tags.delete();
    forever begin
      @(negedge core_clk);
      sampled = tod_offset + (now_ps() + (core_period_ps - core_period_ps / 2) + core_period_ps) / 1000;
      if (sampled >= target - 26)
        break;
    end
    repeat (28) begin
      tags.push_back(script_read(address));
      cycles(2);
    end
    flush_config();
  endtask

  function automatic void check_spread(int tags[$], longint change, string what);
    if (read_cycle[tags[0]] >= change - LIVE_CYCLES || read_cycle[tags[tags.size() - 1]] < change + LIVE_CYCLES)
      fail($sformatf("register scenario broken: reads at edges %0d to %0d do not leave the window of the %s at %0d",
                     read_cycle[tags[0]], read_cycle[tags[tags.size() - 1]], what, change));
  endfunction

  task automatic read_every_register();
    logic [31:0] data;
    for (int address = 0; address < 16; address++)
      read_paced(12'(address));
    for (int c = 0; c < CHANNELS; c++)
      for (int offset = 0; offset < CHANNEL_STRIDE; offset++)
        read_paced(channel_address(c, 4'(offset)));
    read_paced(12'h010);
    read_paced(12'h0FF);
    read_paced(12'h7FF);
    read_register(12'hFFF, data);
    read_missing_channels();
  endtask

  // Channels from WATCH_CHANNELS to 15 have no registers, so each of their addresses must
  // answer with status 1.
  task automatic read_missing_channels();
    int tags[$];
    logic [31:0] data;
    for (int c = CHANNELS; c < CHANNEL_SLOTS; c++)
      for (int offset = 0; offset < CHANNEL_STRIDE; offset++) begin
        tags.push_back(issue_read(channel_address(c, 4'(offset))));
        cycles(4);
      end
    foreach (tags[i])
      wait_response(tags[i], data);
  endtask

  // RESET PULSES
  int during_reset_tags[$];
  int after_reset_tags[$];

  // Releases the reset just after a falling core edge, so that the first read in the script is
  // sampled at the first core edge after the reset ends. Reads during the reset start once the
  // beats that the reset may still cut have been sent.
  task automatic pulse_reset(bit core, bit exporter, real length_ns, int reads_during, int reads_after);
    real start;
    real release_at;
    int count;
    @(negedge core_clk);
    start = $realtime;
    count = int'($ceil((length_ns + 1.0) / core_period_ns)) + 1;
    release_at = start + real'(count) * real'(core_period_ps) / 1000.0 + 0.05;
    #(release_at - length_ns - start);
    if (core) begin
      core_rst_n = 1'b0;
      traffic_on = 1'b0;
    end
    if (exporter)
      export_rst_n = 1'b0;
    during_reset_tags.delete();
    if (reads_during != 0) begin
      cycles(EXPORT_LOSS_CYCLES + 1);
      for (int i = 0; i < reads_during; i++)
        during_reset_tags.push_back(script_read(ADDR_ID));
    end
    while ($realtime < release_at - 1.5 * real'(core_period_ps) / 1000.0)
      @(negedge core_clk);
    after_reset_tags.delete();
    for (int i = 0; i < reads_after; i++)
      after_reset_tags.push_back(script_read(i % 2 == 0 ? ADDR_ID : ADDR_CONTROL));
    #(release_at - $realtime);
    if (core) begin
      release_aligned = 1'b1;
      core_rst_n = 1'b1;
    end
    if (exporter)
      export_rst_n = 1'b1;
  endtask

  // Reads from the first edge that the block takes must be answered. The model already fails
  // any answer to an earlier one.
  task automatic check_after_reset_reads(string what, int first_taken);
    cycles(300);
    foreach (after_reset_tags[i])
      if (i >= first_taken && !response_data.exists(after_reset_tags[i]))
        fail($sformatf("read at edge %0d after the %s reset pin rose was not answered", i + 1, what));
  endtask

  // While the core sees the export reset it has no free space, so the first reads fill the
  // response queue and are answered after the reset, and the rest are dropped and counted.
  task automatic check_during_reset_reads(logic [31:0] dropped_before);
    logic [31:0] dropped_after;
    int answered;
    cycles(300);
    read_register(ADDR_DROPPED_RESPONSES, dropped_after);
    answered = 0;
    foreach (during_reset_tags[i])
      answered += int'(response_data.exists(during_reset_tags[i]));
    $display("%0d reads during the export reset: %0d answered, %0d dropped", during_reset_tags.size(), answered,
             dropped_after - dropped_before);
    if (answered + int'(dropped_after - dropped_before) != during_reset_tags.size())
      fail($sformatf("%0d reads during the export reset, %0d answered and %0d counted in DROPPED_RESPONSES",
                     during_reset_tags.size(), answered, dropped_after - dropped_before));
    if (answered != RESPONSE_QUEUE_DEPTH)
      fail($sformatf("%0d reads during the export reset answered, expected the %0d that the response queue holds",
                     answered, RESPONSE_QUEUE_DEPTH));
  endtask

  // RUN: SUSTAINED WORKLOAD
  task automatic run_workload();
    watchdog_ns = 120000.0;
    tod_offset = TOD_ODD_BITS;
    bring_up(10000, 8, 2000, 2'b11);
    for (int c = 0; c < CHANNELS; c++)
      configure_channel(c, c << 6, 10'h3C0, 30000, 20000, 1'b1);
    flush_config();
    background_reads = 1'b1;
    background_period = 97;
    start_traffic(PATTERN_RANDOM, line_rate(64), 64, 64);

    // Half of the channels then take all the traffic, so the others end their bursts
    wait_tod(first_boundary_tod + 18000);
    stream_fixed_mask = 10'h200;
    stream_fixed_value = 0;
    wait_tod(first_boundary_tod + 34000);
    stream_fixed_mask = 0;
    write_register(ADDR_SLICE_SHIFT, 9);
    wait_tod(first_boundary_tod + 48000);
    background_reads = 1'b0;
  endtask

  // RUN: ONE FRAME EVERY CYCLE
  task automatic run_full_rate();
    watchdog_ns = 80000.0;
    bring_up(10000, 10, 2000, 2'b01);
    frames_driven = 0;
    start_traffic(PATTERN_RUNS, 1.0, 64, 1518);
    wait_tod(boundary_tod(2) + 4000);
    stop_traffic();
  endtask

  // RUN: SAME-STREAM RUNS THROUGH BOUNDARIES
  task automatic rotate_through(int index, int streams[$], real before_ns, real after_ns);
    wait_tod(boundary_tod(index) - longint'(before_ns));
    rotation = streams;
    rotation_index = 0;
    traffic_pattern = PATTERN_ROTATE;
    traffic_rate = 1.0;
    wait_tod(boundary_tod(index) + longint'(after_ns));
    traffic_pattern = PATTERN_RANDOM;
    traffic_rate = line_rate(64);
  endtask

  task automatic run_same_stream();
    watchdog_ns = 110000.0;
    bring_up(10000, 10, 2000, 2'b01);
    start_traffic(PATTERN_RANDOM, line_rate(64), 64, 1518);
    rotate_through(1, {0}, 1000, 3000);
    rotate_through(2, {0, 8}, 1000, 3000);
    rotate_through(3, {0, 8, 16}, 1000, 3000);

    // Four streams of one bank at one per cycle leave the bank no free slot, so the sweep of
    // report 4 is cut at the next boundary and its closing leaves then.
    lax_from_bin = 4;
    late_bound_check = 1'b1;
    rotate_through(4, {0, 8, 16, 24}, 1000, 11000);
  endtask

  // RUN: EVICTIONS IN DESCENDING ORDER AFTER A FULL BIN
  task automatic run_descending();
    watchdog_ns = 60000.0;
    tod_offset = TOD_EVEN_BITS;
    bring_up(10000, 10, 3000, 2'b01);
    descend_next = STREAMS - 1;
    start_traffic(PATTERN_DESCEND, line_rate(64), 64, 512);
    traffic_start_tod = boundary_tod(0);
    wait_tod(boundary_tod(0) + 4000);
    traffic_pattern = PATTERN_RANDOM;
    wait_tod(boundary_tod(1) - 300);
    descend_next = STREAMS - 1;
    start_traffic(PATTERN_DESCEND, 1.0, 64, 1518);
    traffic_start_tod = boundary_tod(1);
    traffic_frame_limit = frames_driven + STREAMS;
    wait_tod(boundary_tod(1) + 1500);
    start_traffic(PATTERN_RANDOM, line_rate(64), 64, 1518);
    wait_tod(boundary_tod(1) + 5000);
  endtask

  // RUN: EXACT SLICE SUMS ON LONG SLICES
  task automatic run_slice_accuracy();
    longint slice_one;
    longint slice_two;
    int partial_ns;
    int threshold;
    int full_threshold;
    logic [31:0] data;
    watchdog_ns = 110000.0;
    partial_ns = 2000;

    // Slice boundaries fall on multiples of 65,536 ns, the first one 9 us into the run
    slice_one = 64'h0000_0001_FFFF_0000;
    slice_two = slice_one + 65536;
    tod_offset = slice_one - 9000;
    bring_up(10000, 16, 2000, 2'b11);

    // A full window of 64 slices takes 4.2 ms, too long for this bench. The start threshold is
    // therefore 75% of line rate over the part of the window that the traffic fills (one full
    // slice and a short one before it). Exact sums reach about 4/3 of it, while lengths scaled
    // one by one would reach about 2/3.
    threshold = int'(0.75 * real'(65536 + partial_ns) * 50.0 / 147.0 * 127.0 / 64.0);
    full_threshold = int'(0.75 * 64.0 * 65536.0 * 50.0 / 147.0 * 127.0 / 64.0);
    configure_channel(0, 0, 0, threshold, 0, 1'b1);
    configure_channel(1, 0, 0, full_threshold, 0, 1'b1);
    configure_channel(2, 10'h155, 10'h3FF, 1, 0, 1'b1);
    flush_config();

    start_traffic(PATTERN_RANDOM, line_rate(127), 127, 127);
    traffic_start_tod = slice_one - partial_ns;
    traffic_stop_tod = slice_two + 50;
    wait_tod(slice_one + 200);
    read_register(channel_address(0, CHANNEL_WINDOW_SUM), data);
    wait_tod(slice_two + 200);
    read_register(channel_address(0, CHANNEL_WINDOW_SUM), data);
    read_register(channel_address(0, CHANNEL_PEAK_SUM), data);
    read_register(channel_address(0, CHANNEL_STATUS), data);
    read_register(channel_address(1, CHANNEL_WINDOW_SUM), data);
    if (!in_burst[0] || in_burst[1] || events_predicted != 1 + int'(in_burst[2]))
      fail($sformatf("slice scenario broken: threshold %0d, window %0d", threshold, window_sum[0]));
    $display("slice window %0d against start threshold %0d", window_sum[0], threshold);
  endtask

  // RUN: EVERY CHANNEL ON ONE SLICE, AND HELD EVENTS
  task automatic slice_traffic(longint first_slice, int slices);
    traffic_pattern = PATTERN_SLICE_BURST;
    traffic_start_tod = first_slice;
    traffic_stop_tod = first_slice + longint'(slices) * 64;
    traffic_frame_limit = 0;
    traffic_on = 1'b1;
  endtask

  function automatic longint next_slice(int ahead);
    return ((current_tod() >> 6) + ahead) << 6;
  endfunction

  task automatic run_burst_events();
    longint held;
    int unit;
    int tags[$];
    int status_tags[$];
    longint first;
    int peak_a;
    logic [63:0] peak_a_tod;
    event_t dropped;
    logic [31:0] dropped_before;
    logic [31:0] data;
    watchdog_ns = 40000.0;
    tod_offset = TOD_EVEN_BITS;
    bring_up(10000000, 6, 5000000, 2'b10);
    length_min = 100;
    length_max = 100;
    slice_burst_frames = 2 * CHANNELS;

    // Two frames per channel in every slice, so all windows are equal
    unit = 2 * 100;
    for (int c = 0; c < CHANNELS; c++)
      configure_channel(c, c << 6, 10'h3C0, 10 * unit, 5 * unit, 1'b1);
    flush_config();
    first = next_slice(2);
    slice_traffic(first, 20);
    wait_tod(first + 12 * 64);
    if (events_predicted != CHANNELS)
      fail($sformatf("burst scenario broken: %0d starts on one slice", events_predicted));
    wait_tod(first + 90 * 64);
    wait_events_done(2000.0);
    if (events_predicted != 2 * CHANNELS || events_pending() != 0)
      fail($sformatf("burst scenario broken: %0d events predicted, %0d pending", events_predicted, events_pending()));
    read_register(channel_address(7, CHANNEL_PEAK_SUM), data);

    // Burst A ends while the sink is stalled and the FIFO is too full for events, so its end
    // event waits in the formatter's event stage. The start event of burst B then waits in the
    // channel's holding register, and B's end event finds both taken and is dropped.
    for (int c = 1; c < CHANNELS; c++)
      write_register(channel_address(c, CHANNEL_CONTROL), 0);
    unit = 2 * CHANNELS * 100;
    configure_channel(0, 0, 10'h3C0, 5 * unit, 3 * unit, 1'b1);
    flush_config();
    read_register(ADDR_DROPPED_EVENTS, dropped_before);
    stream_fixed_mask = 10'h3C0;
    stream_fixed_value = 0;
    first = next_slice(2);
    slice_traffic(first, 10);
    wait_tod(first + 60 * 64);
    sink_mode = SINK_STALLED;
    for (int i = 0; i < 27; i++)
      tags.push_back(issue_read(ADDR_ID));
    delivered_events.delete();
    held = events_predicted;

    wait_tod(first + 73 * 64);
    peak_a = peak_sum[0];
    peak_a_tod = peak_tod[0];
    if (in_burst[0] || events_predicted != held + 1)
      fail("held-event scenario broken: burst A did not end during the stall");
    slice_traffic(first + 73 * 64, 12);
    wait_tod(first + 100 * 64);
    status_tags.push_back(issue_read(channel_address(0, CHANNEL_STATUS)));
    wait_tod(first + 160 * 64);
    status_tags.push_back(issue_read(channel_address(0, CHANNEL_STATUS)));
    flush_config();
    cycles(LIVE_CYCLES + 4);
    if (in_burst[0] || events_predicted != held + 3 || events_pending() != 3)
      fail($sformatf("held-event scenario broken: %0d events while stalled, %0d pending", events_predicted - held,
                     events_pending()));
    dropped = expected_events.pop_back();
    if (dropped.channel != 0 || dropped.kind != KIND_BURST_END)
      fail("held-event scenario broken: the third event is not the end of burst B");
    skipped_events++;

    sink_mode = SINK_READY;
    wait_events_done(2000.0);
    foreach (tags[i])
      wait_response(tags[i], data);
    if (delivered_events.size() != 2)
      fail($sformatf("%0d burst events delivered after the stall, expected the end of A and the start of B",
                     delivered_events.size()));
    else if (delivered_events[0].kind != KIND_BURST_END || delivered_events[0].peak != 22'(peak_a)
             || delivered_events[0].tod != peak_a_tod || delivered_events[1].kind != KIND_BURST_START
             || delivered_events[1].peak != delivered_events[1].window)
      fail($sformatf({"held events: kind %0d peak %0d tod %0d and kind %0d peak %0d, expected the end of A with ",
                      "peak %0d tod %0d and the start of B"}, delivered_events[0].kind, delivered_events[0].peak,
                     delivered_events[0].tod, delivered_events[1].kind, delivered_events[1].peak, peak_a, peak_a_tod));
    wait_response(status_tags[0], data);
    if (data != 32'h3)
      fail($sformatf("CHANNEL_STATUS during burst B with its start held: %h, expected 3", data));
    wait_response(status_tags[1], data);
    if (data != 32'h2)
      fail($sformatf("CHANNEL_STATUS after burst B with its start held: %h, expected 2", data));

    // Burst C after the stall comes out as usual
    first = next_slice(2);
    slice_traffic(first, 6);
    wait_tod(first + 12 * 64);
    wait_events_done(2000.0);
    if (events_predicted != held + 4 || events_pending() != 0)
      fail("held-event scenario broken: burst C did not start");
    read_register(ADDR_DROPPED_EVENTS, data);
    if (data != dropped_before + 1)
      fail($sformatf("DROPPED_EVENTS went from %0d to %0d over the stall, expected one drop", dropped_before, data));
    $display("held events: end of A with peak %0d and start of B delivered, end of B dropped", peak_a);
  endtask

  // RUN: TIME-OF-DAY STEPS AND A LONG SINK STALL
  // One frame every cycle from 40 cycles before a step boundary is due until 40 after it pins
  // down the bin of each frame around it.
  task automatic frames_around(longint due);
    while (cycle < due - 40)
      @(negedge core_clk);
    traffic_rate = 1.0;
    while (cycle < due + 40)
      @(negedge core_clk);
    traffic_rate = line_rate(64);
  endtask

  // Puts a write on the sample just before the next normal boundary. The time of day then
  // jumps by about 50 ns to the boundary, so that the sample of the boundary is known when the
  // write is queued.
  task automatic write_before_boundary(logic [11:0] address, logic [31:0] data);
    flush_config();
    while (tod_ns < next_boundary - 50)
      @(negedge core_clk);
    script_write(address, data);
    @(negedge core_clk);
    tod_jump_to = next_boundary;
  endtask

  task automatic run_time_steps();
    longint target;
    longint skipped;
    longint held;
    watchdog_ns = 160000.0;

    bring_up(10000, 10, 2000, 2'b01);
    start_traffic(PATTERN_RANDOM, line_rate(64), 64, 1518);
    background_reads = 1'b1;
    background_period = 211;

    // Forward to exactly one period past the next boundary, 3 us after a boundary
    wait_boundaries(1);
    cycles(3200);
    tod_jump_to = next_boundary + bin_period;
    wait_boundaries(1);
    if (last_boundary_cause != CAUSE_STEP_FORWARD || cycle - last_boundary_cycle > 4)
      fail("step scenario broken: forward step gave no boundary at once");

    // Back by 4 us
    cycles(5300);
    tod_offset -= 4000;
    wait_boundaries(1);
    if (last_boundary_cause != CAUSE_STEP_BACK)
      fail("step scenario broken: step back gave no boundary");

    // Back just after a normal boundary, then forward during the holdoff, which keeps the
    // cause of the first step. One frame every cycle around the end of the holdoff pins down
    // the bin of each frame.
    wait_boundaries(1);
    cycles(530);
    tod_offset -= 3000;
    cycles(1000);
    tod_offset += 30000;
    target = last_boundary_cycle + STEP_HOLDOFF_CYCLES;
    frames_around(target);
    if (last_boundary_cause != CAUSE_STEP_BACK || last_boundary_cycle != target)
      fail("step scenario broken: step boundary not at the end of the holdoff");

    // Forward by 4 us past the next boundary right after a normal boundary, which is less than
    // a step. The boundary waits for the holdoff, so the sweep of the bin just closed runs to
    // its end, and next then moves by one period.
    wait_boundaries(1);
    cycles(8);
    skipped = next_boundary;
    tod_jump_to = next_boundary + 4000;
    target = last_boundary_cycle + STEP_HOLDOFF_CYCLES;
    frames_around(target);
    if (last_boundary_cause != CAUSE_NORMAL || last_boundary_cycle != target
        || next_boundary != skipped + bin_period)
      fail("step scenario broken: the jump below a step was not held to the end of the holdoff");

    // A new period written on the sample before a boundary is not yet used for that boundary's
    // next, so the bin after it still has the old length
    write_before_boundary(ADDR_BIN_PERIOD, 12000);
    wait_boundaries(1);
    if (last_boundary_cycle != period_write_cycle + 1 || last_boundary_tod != skipped + 10000
        || next_boundary != skipped + 20000)
      fail("step scenario broken: the new period did not meet the boundary after the short bin");
    wait_boundaries(1);

    // Sink stalled over a boundary for longer than a bin
    wait_tod(last_boundary_tod + 9000);
    lax_from_bin = bin_open;
    events_may_drop = 1'b1;
    sink_mode = SINK_STALLED;
    cycles(12800);
    sink_mode = SINK_READY;
    wait_boundaries(1);

    // Re-arm while a step back waits for its holdoff, once the report before it has left. The
    // step must be forgotten and bin 0 closed at its own first boundary. No frame comes between
    // the arming and that boundary, so its header carries no stamp. The words of the bin left
    // open are dropped as stale.
    target = last_boundary_cycle + STEP_HOLDOFF_CYCLES - 200;
    while (!(last_closed_epoch == epoch && last_closed_bin == bin_open - 1) && cycle < target)
      @(negedge core_clk);
    tod_offset -= 3000;
    stop_traffic();
    cycles(20);
    held = boundaries;
    if (cycle >= target || !step_pending || bin_open[7:0] inside {8'hFF, 8'h00, 8'h01})
      fail("step scenario broken: no step pending after the last report left");
    configure(10000, 10, 5000, 2'b01);
    if (step_pending || boundaries != held)
      fail("step scenario broken: the step was taken before the re-arm");
    wait_boundaries(1);
    if (last_boundary_cause != CAUSE_NORMAL || last_boundary_tod != first_boundary_tod)
      fail("step scenario broken: bin 0 after the re-arm did not close at its first boundary");
    start_traffic(PATTERN_RANDOM, line_rate(64), 64, 1518);
    cycles(3000);
    background_reads = 1'b0;
  endtask

  // RUN: BYTES PAST 2^32 IN ONE BIN
  task automatic run_saturation();
    watchdog_ns = 280000.0;

    // The first boundary lies beyond the holdoff of the arming write, so it falls at its own
    // time and the traffic after it stays in bin 1. 262,400 frames of 16,383 bytes pass 2^32
    // bytes by 240 frames.
    bring_up(300000, 10, 3000, 2'b01);
    script_frame(6, 1000);
    script_frame(6, 1000);
    rotation = {5};
    rotation_index = 0;
    start_traffic(PATTERN_ROTATE, 1.0, 16383, 16383);
    traffic_start_tod = first_boundary_tod;
    traffic_frame_limit = frames_driven + 262400;
    wait (frames_driven >= traffic_frame_limit);
    cycles(20);
    stop_traffic();
    script_frame(6, 1000);
    script_frame(7, 16383);
    cycles(20);

    // A forward step closes the long bin at once
    tod_offset += 700000;
    wait_boundaries(1);
    if (bin_open != 2 || pair_bytes[pair_key(epoch, 1, 5)] < BANK_BYTES_MAX + 200 * 16383)
      fail("saturation scenario broken: stream 5 did not pass 2^32 bytes in bin 1 by 200 frames");
  endtask

  // RUN: BACKPRESSURE, RESERVES AND A SINGLE STREAM
  task automatic run_backpressure();
    watchdog_ns = 100000.0;
    bring_up(10000, 6, 2000, 2'b11);

    // One stream at line rate through a boundary
    rotation = {7};
    rotation_index = 0;
    start_traffic(PATTERN_ROTATE, line_rate(64), 64, 1518);
    wait_tod(boundary_tod(1) + 3000);
    traffic_pattern = PATTERN_RANDOM;

    // Evictions at one per cycle after the boundary, with responses and burst events
    for (int c = 0; c < CHANNELS; c++)
      configure_channel(c, c << 6, 10'h3C0, 6000, 3000, 1'b0);
    wait_tod(boundary_tod(2) - 300);
    for (int c = 0; c < CHANNELS; c++)
      write_register(channel_address(c, CHANNEL_CONTROL), 1);
    flush_config();
    descend_next = STREAMS - 1;
    start_traffic(PATTERN_DESCEND, 1.0, 300, 300);
    traffic_start_tod = boundary_tod(2);
    traffic_frame_limit = frames_driven + STREAMS;
    config_steals = 1'b1;
    background_reads = 1'b1;
    background_period = 8;
    wait_tod(boundary_tod(2) + 1200);
    background_period = 64;
    config_steals = 1'b0;
    wait_tod(boundary_tod(2) + 5500);
    for (int c = 0; c < CHANNELS; c++)
      write_register(channel_address(c, CHANNEL_CONTROL), 0);
    start_traffic(PATTERN_RANDOM, line_rate(64), 64, 1518);

    // Sink stalled from before a boundary over three more, so that evictions wait while the
    // next boundary comes and the control queue then loses reports
    wait_tod(boundary_tod(3) - 1000);
    lax_from_bin = 3;
    events_may_drop = 1'b1;
    sink_mode = SINK_STALLED;
    wait_tod(boundary_tod(6) + 2000);
    sink_mode = SINK_READY;
    wait_tod(boundary_tod(6) + 6000);
    background_reads = 1'b0;
    expect_lost_reports = 1'b1;
  endtask

  // RUN: REGISTERS
  task automatic run_registers();
    logic [31:0] data;
    int tags[$];
    logic [11:0] read_only[$];
    logic [31:0] periods[5] = '{32'hFFFF_FFFF, 32'h0, 32'd9_999, 32'd10_000_001, 32'd123_456};
    logic [31:0] shifts[5] = '{32'hFFFF_FFFF, 32'h0, 32'd5, 32'd17, 32'd9};
    watchdog_ns = 60000.0;
    reset_both(40.0);
    cycles(8);
    wait_ready();
    read_every_register();

    // Every writable field, all ones and a pattern
    write_register(ADDR_CONTROL, 32'hFFFF_FFFF);
    read_paced(ADDR_CONTROL);
    write_register(ADDR_CONTROL, 0);
    read_paced(ADDR_CONTROL);
    foreach (periods[i]) begin
      write_register(ADDR_BIN_PERIOD, periods[i]);
      read_paced(ADDR_BIN_PERIOD);
    end
    write_register(ADDR_FIRST_BOUNDARY_LOW, 32'hFFFF_FFFF);
    read_paced(ADDR_FIRST_BOUNDARY_LOW);
    write_register(ADDR_FIRST_BOUNDARY_LOW, 32'h5A5A_A5A5);
    read_paced(ADDR_FIRST_BOUNDARY_LOW);

    // STATUS is live, so only the reads more than 16 edges from the arming write are bound to
    // show armed as 0 and then 1
    flush_config();
    void'(script_read(ADDR_STATUS));
    script_idle(LIVE_CYCLES + 4);
    void'(script_read(ADDR_STATUS));
    script_write(ADDR_FIRST_BOUNDARY_HIGH, 32'h7FFF_FFFF);
    void'(script_read(ADDR_STATUS));
    script_idle(LIVE_CYCLES + 4);
    void'(script_read(ADDR_STATUS));
    flush_config();
    read_paced(ADDR_FIRST_BOUNDARY_HIGH);
    read_paced(ADDR_STATUS);
    foreach (shifts[i]) begin
      write_register(ADDR_SLICE_SHIFT, shifts[i]);
      read_paced(ADDR_SLICE_SHIFT);
    end
    for (int c = 0; c < CHANNELS; c++) begin
      for (int offset = 0; offset <= 4; offset++) begin
        write_register(channel_address(c, 4'(offset)), 32'hFFFF_FFFF);
        read_paced(channel_address(c, 4'(offset)));
      end
      configure_channel(c, c * 37, 10'h155 ^ c, c * 1000 + 7, c * 500 + 3, c[0]);
    end
    read_every_register();

    // Read-only and unknown addresses ignore writes
    for (int address = 0; address < 16; address++)
      if (!(address inside {1, 3, 4, 5, 6}))
        read_only.push_back(12'(address));
    for (int c = 0; c < CHANNELS; c++)
      for (int offset = 5; offset < CHANNEL_STRIDE; offset++)
        read_only.push_back(channel_address(c, 4'(offset)));
    for (int c = CHANNELS; c < CHANNEL_SLOTS; c++)
      for (int offset = 0; offset < CHANNEL_STRIDE; offset++)
        read_only.push_back(channel_address(c, 4'(offset)));
    read_only.push_back(12'h010);
    read_only.push_back(12'h0FF);
    read_only.push_back(12'hFFF);
    foreach (read_only[i])
      write_register(read_only[i], 32'hFFFF_FFFF);
    flush_config();
    sink_mode = SINK_RANDOM;
    sink_ready_percent = 70;
    read_every_register();
    sink_mode = SINK_READY;

    // Unknown descriptor types
    script_queue.push_back({1'b1, 8'h03, 56'h12_3456_789A_BCDE});
    script_queue.push_back({1'b1, 8'h80, 56'h0});
    script_queue.push_back({1'b1, 8'hFF, 56'hFF_FFFF_FFFF_FFFF});
    void'(script_read(ADDR_UNKNOWN_TYPES));

    // Accesses against frames on neighbouring cycles
    configure(10000, 6, 3000, 2'b00);
    configure_channel(0, 5, 10'h3FF, 22'h3F_FFFF, 0, 1'b1);
    configure_channel(1, 9, 10'h3FF, 22'h3F_FFFF, 0, 1'b0);
    flush_config();
    while ((current_tod() & 63) > 4)
      @(negedge core_clk);
    script_write(ADDR_CONTROL, 3);
    script_frame(5, 100);
    void'(script_read(ADDR_FRAMES_COUNTED));
    script_write(ADDR_CONTROL, 2);
    script_frame(5, 50);
    void'(script_read(ADDR_IGNORED_FRAMES));
    script_write(channel_address(0, CHANNEL_MATCH_VALUE), 6);
    script_frame(6, 70);
    script_frame(5, 1000);
    script_write(channel_address(1, CHANNEL_CONTROL), 1);
    script_frame(9, 30);
    script_write(channel_address(1, CHANNEL_CONTROL), 0);
    script_frame(9, 40);
    void'(script_read(ADDR_CONTROL));
    script_write(ADDR_CONTROL, 3);
    void'(script_read(ADDR_CONTROL));
    script_frame(5, 10);
    void'(script_read(ADDR_FRAMES_COUNTED));
    void'(script_read(ADDR_BIN_PERIOD));
    script_write(ADDR_BIN_PERIOD, 20000);
    void'(script_read(ADDR_BIN_PERIOD));
    void'(script_read(ADDR_ID));
    void'(script_read(ADDR_UNKNOWN_TYPES));

    // Reads just ahead of the descriptor that changes what they read
    void'(script_read(ADDR_FRAMES_COUNTED));
    script_frame(700, 64);
    void'(script_read(ADDR_UNKNOWN_TYPES));
    script_queue.push_back({1'b1, 8'h7E, 56'h0});
    void'(script_read(channel_address(0, CHANNEL_MATCH_VALUE)));
    script_write(channel_address(0, CHANNEL_MATCH_VALUE), 5);
    void'(script_read(channel_address(0, CHANNEL_MATCH_VALUE)));
    void'(script_read(ADDR_CONTROL));
    script_write(ADDR_CONTROL, 2);
    void'(script_read(ADDR_IGNORED_FRAMES));
    script_frame(700, 64);
    void'(script_read(ADDR_IGNORED_FRAMES));
    void'(script_read(ADDR_FRAMES_COUNTED));
    script_write(ADDR_CONTROL, 3);
    read_around(channel_address(0, CHANNEL_WINDOW_SUM), ((current_tod() >> 6) + 1) << 6, tags);
    check_spread(tags, last_slice_cycle, "slice boundary");
    cycles(150);
    read_register(channel_address(0, CHANNEL_WINDOW_SUM), data);
    read_register(channel_address(1, CHANNEL_WINDOW_SUM), data);
    if (window_sum[0] != 220 || window_sum[1] != 30)
      fail("register scenario broken: frames missed their slice");

    // Response queue overflow with the sink stalled
    sink_mode = SINK_STALLED;
    export_cycles(4);
    for (int i = 0; i < 40; i++)
      void'(script_read(ADDR_ID));
    cycles(200);
    sink_mode = SINK_READY;
    cycles(200);
    read_register(ADDR_DROPPED_RESPONSES, data);
    if (skipped_reads == 0 || longint'(data) != skipped_reads)
      fail($sformatf("DROPPED_RESPONSES %0d after %0d reads were lost", data, skipped_reads));

    // Frames through a boundary, with reads on the cycles around it
    start_traffic(PATTERN_RANDOM, line_rate(64), 64, 1518);
    read_around(ADDR_BIN_INDEX, next_boundary, tags);
    check_spread(tags, last_boundary_cycle, "boundary");
    cycles(3000);
  endtask

  // RUN: RESETS IN MID-TRAFFIC
  task automatic run_resets();
    longint target;
    logic [31:0] data;
    watchdog_ns = 120000.0;
    bring_up(10000, 10, 2000, 2'b01);
    background_reads = 1'b1;
    background_period = 50;
    start_traffic(PATTERN_RANDOM, line_rate(64), 64, 1518);

    // The sink takes 85% of the beats offered, so the flush target does not apply
    flush_limit_ns = 0.0;
    sink_ready_percent = 85;
    sink_mode = SINK_RANDOM;

    // Core reset alone while report 1 flushes and a beat waits at the output
    wait_boundaries(2);
    cycles(300);
    sink_mode = SINK_STALLED;
    cycles(12);
    background_reads = 1'b0;
    pulse_reset(1'b1, 1'b0, 16.0, 0, 6);
    quiet_channels();
    script_write(ADDR_CONTROL, 3);
    for (int i = 0; i < 60; i++)
      script_frame(random_range(0, STREAMS - 1), 64);
    export_cycles(25);
    sink_mode = SINK_RANDOM;
    check_after_reset_reads("core", RESET_SETTLE_CYCLES - 1);
    wait_ready();
    script_frame(3, 64);
    void'(script_read(ADDR_FRAMES_COUNTED));
    void'(script_read(ADDR_IGNORED_FRAMES));
    configure(10000, 10, 2000, 2'b01);
    background_reads = 1'b1;
    start_traffic(PATTERN_RANDOM, line_rate(64), 64, 1518);

    // Export reset alone in the middle of a bin, with responses in the FIFO
    wait_boundaries(1);
    wait_reports_done(4000.0);
    cycles(1000);
    sink_mode = SINK_STALLED;
    for (int i = 0; i < 10; i++)
      void'(issue_read(ADDR_ID));
    cycles(40);
    pulse_reset(1'b0, 1'b1, 16.0, 0, 3);
    sink_mode = SINK_RANDOM;
    check_after_reset_reads("export", 0);

    // Export reset alone with eight reads during it
    background_reads = 1'b0;
    cycles(200);
    read_register(ADDR_DROPPED_RESPONSES, data);
    pulse_reset(1'b0, 1'b1, 16.0, 8, 0);
    check_during_reset_reads(data);
    background_reads = 1'b1;

    // Export reset alone while a report leaves, after a short stall has filled the FIFO. The
    // reports that were leaving may be cut, and the next one must be whole.
    wait_boundaries(1);
    cycles(250);
    sink_mode = SINK_STALLED;
    cycles(60);
    pulse_reset(1'b0, 1'b1, 16.0, 0, 3);
    sink_mode = SINK_RANDOM;
    check_after_reset_reads("export", 0);
    if (broken_report.size() == 0)
      fail("reset scenario broken: no report was leaving at the export reset");
    wait_boundaries(1);
    wait_reports_done(4000.0);
    finish_traffic();
    final_checks();

    // Both together
    start_traffic(PATTERN_RANDOM, line_rate(64), 64, 1518);
    cycles(2000);
    pulse_reset(1'b1, 1'b1, 16.0, 0, 6);
    quiet_channels();
    check_after_reset_reads("core and export", RESET_SETTLE_CYCLES - 1);
    wait_ready();

    // The first boundary of the new epoch lies 25 us in the past, which is a forward step.
    // With no boundary since arming, its holdoff counts from the arming write.
    configure(10000, 10, -25000, 2'b01);
    target = last_boundary_cycle + STEP_HOLDOFF_CYCLES;
    start_traffic(PATTERN_RANDOM, line_rate(64), 64, 1518);
    frames_around(target);
    if (boundaries != 1 || last_boundary_cause != CAUSE_STEP_FORWARD || last_boundary_cycle != target)
      fail("reset scenario broken: the first boundary was not a step at the end of the holdoff");
    cycles(2000);
    background_reads = 1'b0;
  endtask

  // RUN: RESETS AT EVERY PHASE OF A TRANSFER BETWEEN THE CLOCKS
  // A response leaves about 16 ns after its read is sampled, so reset edges from 0.5 to 20 ns
  // after the read fall before, during and after its crossing to the export side.
  task automatic run_reset_phase();
    int probes[$];
    int delivered;
    int tag;
    longint predicted;
    longint first_taken;
    logic [31:0] data;
    watchdog_ns = 40000.0;
    bring_up(10000, 10, 1000000, 2'b00);
    for (int i = 0; i < 44; i++) begin
      bit core;
      core = i >= 22;
      sink_mode = (i % 3 == 2) ? SINK_RANDOM : SINK_READY;
      sink_ready_percent = 60;
      @(negedge core_clk);
      probes.push_back(script_read(ADDR_ID));
      #(0.5 + 0.91 * real'(i % 22));
      if (core)
        core_rst_n = 1'b0;
      else
        export_rst_n = 1'b0;
      #16.0;
      release_aligned = 1'b0;
      core_rst_n = 1'b1;
      export_rst_n = 1'b1;
      cycles(RESET_SETTLE_CYCLES + 2);
      if (core)
        quiet_channels();
      for (int j = 0; j < 6; j++)
        tag = script_read(j % 2 == 0 ? ADDR_ID : ADDR_STATUS);
      wait_response(tag, data);
      cycles(20);
    end
    delivered = 0;
    foreach (probes[i])
      delivered += response_data.exists(probes[i]);
    $display("%0d of %0d responses crossing at a reset were delivered", delivered, probes.size());
    if (delivered == 0 || delivered == probes.size())
      fail("reset phase scenario broken: the resets missed the crossing");
    sink_mode = SINK_READY;
    wait_ready();

    // Slices restart when the ring clear ends, before ready. Channel 0, enabled with 64 ns
    // slices right after a core reset, starts a burst with an empty window at the first slice
    // boundary taken. The reset is timed so that this boundary comes between the end of the
    // ring clear and ready.
    while (current_tod() % 64 != 22)
      @(negedge core_clk);
    predicted = events_predicted;
    pulse_reset(1'b1, 1'b0, 16.0, 0, RESET_SETTLE_CYCLES - 1);
    script_write(ADDR_SLICE_SHIFT, 6);
    script_write(ADDR_CONTROL, 2);
    script_write(channel_address(0, CHANNEL_CONTROL), 1);
    wait_ready();
    first_taken = core_rise_cycle + RESET_SETTLE_CYCLES - 1;
    $display("first slice boundary %0d edges after the first edge taken", first_slice_cycle - first_taken);
    if (events_predicted != predicted + 1 || first_slice_cycle < first_taken + RING_SLOTS
        || first_slice_cycle > first_taken + ROWS)
      fail("reset phase scenario broken: no burst start between the end of the ring clear and ready");
    wait_events_done(2000.0);

    // A first boundary 500 ns in the past waits for the holdoff from the arming write. Frames
    // counted before the arming share bin 0 with those after it, and one frame every cycle
    // around the end of the holdoff pins down the boundary.
    script_write(ADDR_CONTROL, 1);
    for (int i = 0; i < 8; i++)
      script_frame(random_range(0, STREAMS - 1), random_range(64, 1518));
    flush_config();
    configure(10000, 10, -500, 2'b01);
    start_traffic(PATTERN_RANDOM, line_rate(64), 64, 1518);
    frames_around(arm_cycle + STEP_HOLDOFF_CYCLES);
    if (boundaries != 1 || last_boundary_cause != CAUSE_NORMAL
        || last_boundary_cycle != arm_cycle + STEP_HOLDOFF_CYCLES)
      fail("reset phase scenario broken: the past first boundary was not taken at the end of the holdoff");
    wait_boundaries(1);
  endtask

  // FIGURES
  function automatic void print_figures();
    case (test_name)
      "workload": $display("FIGURE flush_ns %0d", int'($ceil(flush_max_ns)));
      "full_rate": begin
        $display("FIGURE descriptors_per_cycle %0.4f", real'(record_frames_received) / real'(frames_driven));
        $display("FIGURE flush_ns %0d", int'($ceil(flush_max_ns)));
        if (record_frames_received < frames_driven)
          fail($sformatf("%0d of %0d frames offered reached a record", record_frames_received, frames_driven));
      end
      "same_stream": begin
        $display("FIGURE late_flush_ns %0d", int'($ceil(late_flush_max_ns)));
        $display("late flush bound %0.0f ns, in-envelope flush %0.0f ns", late_bound_ns, flush_max_ns);
        if (late_flush_reports == 0)
          fail("no report above the envelope was closed");
      end
      default: if (flush_reports != 0)
        $display("largest flush %0.0f ns over %0d reports", flush_max_ns, flush_reports);
    endcase
  endfunction
