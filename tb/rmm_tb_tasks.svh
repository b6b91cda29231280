  // REGISTER ACCESS
  function automatic void write_register(logic [11:0] address, logic [31:0] data);
    config_queue.push_back(config_descriptor(TYPE_WRITE, address, 12'h0, data));
  endfunction

  function automatic int issue_read(logic [11:0] address);
    logic [11:0] tag;
    tag = tag_counter;
    tag_counter++;
    response_data.delete(int'(tag));
    config_queue.push_back(config_descriptor(TYPE_READ, address, tag, 32'h0));
    return int'(tag);
  endfunction

  task automatic wait_response(int tag, output logic [31:0] data);
    longint limit;
    limit = now_ps() + 64'd40_000_000;
    while (!response_data.exists(tag)) begin
      @(negedge core_clk);
      if (now_ps() > limit) begin
        fail($sformatf("no response to read tag %0d", tag));
        data = '0;
        return;
      end
    end
    data = response_data[tag];
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] data);
    wait_response(issue_read(address), data);
  endtask

  task automatic flush_config();
    while (config_queue.size() != 0 || script_queue.size() != 0)
      @(negedge core_clk);
    cycles(2);
  endtask

  function automatic logic [11:0] channel_address(int channel, logic [3:0] offset);
    return ADDR_CHANNEL_BASE + 12'(channel * CHANNEL_STRIDE) + {8'b0, offset};
  endfunction

  function automatic void configure_channel(int channel, int value, int mask, int start, int finish, bit enable);
    write_register(channel_address(channel, CHANNEL_MATCH_VALUE), value);
    write_register(channel_address(channel, CHANNEL_MATCH_MASK), mask);
    write_register(channel_address(channel, CHANNEL_START_THRESHOLD), start);
    write_register(channel_address(channel, CHANNEL_END_THRESHOLD), finish);
    write_register(channel_address(channel, CHANNEL_CONTROL), {31'b0, enable});
  endfunction

  // BRING-UP

  // A read that shows ready proves only that ready had risen by the end of its live window,
  // so frames are taken as counted from there on.
  task automatic wait_ready();
    logic [31:0] status;
    repeat (300) begin
      read_register(ADDR_STATUS, status);
      if (status[0]) begin
        while (ready_from < 0 || cycle < ready_from)
          @(negedge core_clk);
        model_ready = 1'b1;
        return;
      end
      cycles(8);
    end
    fail("STATUS.ready never rose");
  endtask

  task automatic reset_both(real length_ns);
    core_rst_n = 1'b0;
    export_rst_n = 1'b0;
    #(length_ns);
    release_aligned = 1'b0;
    export_rst_n = 1'b1;
    #(3.3);
    core_rst_n = 1'b1;
  endtask

  function automatic void arm_at(longint boundary);
    write_register(ADDR_FIRST_BOUNDARY_LOW, boundary[31:0]);
    write_register(ADDR_FIRST_BOUNDARY_HIGH, boundary[63:32]);
  endfunction

  longint first_boundary_tod = 0;

  task automatic configure(int period_ns, int shift, longint first_delay_ns, logic [1:0] control_value);
    write_register(ADDR_BIN_PERIOD, period_ns);
    write_register(ADDR_SLICE_SHIFT, shift);
    driver_slice_shift = shift;
    first_boundary_tod = current_tod() + first_delay_ns;
    arm_at(first_boundary_tod);
    write_register(ADDR_CONTROL, {30'b0, control_value});
    flush_config();
  endtask

  // Start thresholds go to their maximum before ready, so that no channel can start a burst
  // before the run has set it up.
  function automatic void quiet_channels();
    for (int c = 0; c < CHANNELS; c++)
      write_register(channel_address(c, CHANNEL_START_THRESHOLD), 32'h003F_FFFF);
  endfunction

  task automatic bring_up(int period_ns, int shift, longint first_delay_ns, logic [1:0] control_value);
    reset_both(40.0);
    cycles(8);
    quiet_channels();
    wait_ready();
    configure(period_ns, shift, first_delay_ns, control_value);
  endtask

  // TRAFFIC
  function automatic real line_rate(int length);
    return 50.0 / real'(length + 20) * core_period_ns;   // 400 Gb/s with 20 bytes of preamble and gap
  endfunction

  function automatic void start_traffic(int pattern, real rate, int low, int high);
    traffic_pattern = pattern;
    traffic_rate = rate;
    rate_credit = 0.0;
    length_min = low;
    length_max = high;
    traffic_start_tod = 0;
    traffic_stop_tod = 0;
    traffic_frame_limit = 0;
    traffic_on = 1'b1;
  endfunction

  function automatic void stop_traffic();
    traffic_on = 1'b0;
    stream_fixed_mask = 0;
    stream_fixed_value = 0;
  endfunction

  function automatic longint boundary_tod(int index);
    return first_boundary_tod + longint'(index) * longint'(bin_period);
  endfunction

  task automatic wait_tod(longint tod);
    while (current_tod() < tod)
      @(negedge core_clk);
  endtask

  task automatic wait_boundaries(int count);
    longint target;
    longint limit;
    target = boundaries + count;
    limit = now_ps() + (longint'(count) + 1) * longint'(bin_period) * 1000 + 64'd5_000_000;
    while (boundaries < target) begin
      @(negedge core_clk);
      if (now_ps() > limit) begin
        fail("expected bin boundary did not happen");
        return;
      end
    end
  endtask

  task automatic wait_reports_done(real timeout_ns);
    longint limit;
    limit = now_ps() + longint'(timeout_ns * 1000.0);
    while (expected_reports.size() != 0 || report_open) begin
      @(negedge export_clk);
      if (now_ps() > limit) begin
        fail($sformatf("%0d reports still missing or open after %0.0f ns", expected_reports.size() + report_open,
                       timeout_ns));
        return;
      end
    end
  endtask

  function automatic int events_pending();
    return expected_events.size();
  endfunction

  task automatic wait_events_done(real timeout_ns);
    longint limit;
    limit = now_ps() + longint'(timeout_ns * 1000.0);
    while (events_pending() != 0 && now_ps() < limit)
      @(negedge export_clk);
  endtask

  // Stops the traffic and closes the last bin that holds frames, so every counted frame is
  // either in a received record or counted as dropped.
  task automatic finish_traffic();
    stop_traffic();
    sink_mode = SINK_READY;
    flush_config();
    cycles(16);
    if (armed && bin_pairs.exists(bin_key(epoch, bin_open)))
      wait_boundaries(1);
    wait_reports_done(real'(bin_period) + 20000.0);
    wait_events_done(20000.0);
  endtask

  // END OF RUN
  bit skip_final_checks = 1'b0;
  bit lost_drops_check = 1'b1;
  bit expect_lost_reports = 1'b0;

  task automatic final_checks();
    logic [31:0] dropped_words;
    logic [31:0] dropped_frames;
    logic [31:0] dropped_responses;
    logic [31:0] dropped_events;
    logic [31:0] lost_reports;
    logic [31:0] ignored;
    longint missing_words;
    longint missing_frames;
    longint missing_bytes;
    longint open_frames;
    longint broken_words;
    longint broken_frames;
    longint broken_bytes;
    longint lost_words;
    longint lost_frames;
    longint lost_bytes;

    read_register(ADDR_FRAMES_COUNTED, ignored);
    read_register(ADDR_IGNORED_FRAMES, ignored);
    read_register(ADDR_UNKNOWN_TYPES, ignored);
    read_register(ADDR_DROPPED_WORDS, dropped_words);
    read_register(ADDR_DROPPED_FRAMES, dropped_frames);
    read_register(ADDR_LOST_REPORTS, lost_reports);
    read_register(ADDR_DROPPED_EVENTS, dropped_events);
    read_register(ADDR_DROPPED_RESPONSES, dropped_responses);

    // Records of reports cut by an export reset may be missing without a count.
    missing_words = 0;
    missing_frames = 0;
    missing_bytes = 0;
    broken_words = 0;
    broken_frames = 0;
    broken_bytes = 0;
    open_frames = 0;
    lost_words = 0;
    lost_frames = 0;
    lost_bytes = 0;
    foreach (pair_frames[key]) begin
      if ((key >> 44) == longint'(epoch)) begin
        if (((key >> 12) & 64'hFFFF_FFFF) >= bin_open)
          open_frames += pair_frames[key];
        else if (!pair_received.exists(key) && broken_report.exists(key >> 12)) begin
          broken_words++;
          broken_frames += minimum(pair_frames[key], BANK_FRAMES_MAX);
          broken_bytes += minimum(pair_bytes[key], BANK_BYTES_MAX);
        end else if (!pair_received.exists(key)) begin
          missing_words++;
          missing_frames += minimum(pair_frames[key], BANK_FRAMES_MAX);
          missing_bytes += minimum(pair_bytes[key], BANK_BYTES_MAX);
        end
      end
    end

    if (open_frames != 0)
      fail($sformatf("%0d frames still in the open bin at the end of the run", open_frames));
    if (longint'(dropped_words) < missing_words || longint'(dropped_words) > missing_words + broken_words
        || longint'(dropped_frames) < missing_frames || longint'(dropped_frames) > missing_frames + broken_frames)
      fail($sformatf("DROPPED_WORDS %0d and DROPPED_FRAMES %0d, but %0d records with %0d frames never arrived%s",
                     dropped_words, dropped_frames, missing_words, missing_frames,
                     broken_words != 0 ? $sformatf(" and %0d with %0d frames were cut by a reset", broken_words,
                                                   broken_frames) : ""));
    if (frames_counted < record_frames_received + longint'(dropped_frames) + open_frames
        || frames_counted > record_frames_received + longint'(dropped_frames) + open_frames + broken_frames)
      fail($sformatf("frames counted %0d, in records %0d, dropped %0d", frames_counted, record_frames_received,
                     dropped_frames));
    if (expect_lost_reports && lost_reports_seen == 0)
      fail("scenario broken: no report was lost");
    if (longint'(lost_reports) != lost_reports_seen)
      fail($sformatf("LOST_REPORTS %0d, %0d reports missing", lost_reports, lost_reports_seen));
    if (lost_reports == 0 && broken_report.size() == 0
        && (closing_words != longint'(dropped_words) || closing_frames != longint'(dropped_frames)
            || closing_bytes != missing_bytes))
      fail($sformatf("closing beats drop %0d words %0d frames %0d bytes, expected %0d %0d %0d", closing_words,
                     closing_frames, closing_bytes, dropped_words, dropped_frames, missing_bytes));
    // With reports lost, the closings miss only what those reports would have sent
    if (lost_drops_check && lost_reports != 0 && broken_report.size() == 0) begin
      foreach (pair_frames[key])
        if ((key >> 44) == longint'(epoch) && lost_bin.exists(key >> 12) && !pair_received.exists(key)) begin
          lost_words++;
          lost_frames += minimum(pair_frames[key], BANK_FRAMES_MAX);
          lost_bytes += minimum(pair_bytes[key], BANK_BYTES_MAX);
        end
      if (closing_words > longint'(dropped_words) || closing_frames > longint'(dropped_frames)
          || closing_bytes > missing_bytes
          || (!closing_saturated && (longint'(dropped_words) > closing_words + lost_words
                                     || longint'(dropped_frames) > closing_frames + lost_frames
                                     || missing_bytes > closing_bytes + lost_bytes)))
        fail($sformatf("closings drop %0d words %0d frames %0d bytes of %0d %0d %0d, lost reports explain %0d %0d %0d",
                       closing_words, closing_frames, closing_bytes, dropped_words, dropped_frames, missing_bytes,
                       lost_words, lost_frames, lost_bytes));
      $display("drops: %0d words in closings, %0d in the counters alone, %0d records of lost reports",
               closing_words, longint'(dropped_words) - closing_words, lost_words);
    end
    if (events_pending() != 0 && !events_may_drop)
      fail($sformatf("%0d burst events never arrived", events_pending()));
    if (longint'(dropped_events) != skipped_events + events_pending())
      fail($sformatf("DROPPED_EVENTS %0d, %0d events missing", dropped_events, skipped_events + events_pending()));
    if (longint'(dropped_responses) < skipped_reads
        || longint'(dropped_responses) > skipped_reads + skipped_optional_reads)
      fail($sformatf("DROPPED_RESPONSES %0d, %0d responses missing (%0d more were allowed)", dropped_responses,
                     skipped_reads, skipped_optional_reads));
    $display("checked %0d beats, %0d records (%0d evictions), %0d closings, %0d lost reports, %0d frames counted, %0d dropped, %0d cut by a reset, %0d events predicted",
             beats_received, records_received, eviction_records, closings_received, lost_reports_seen, frames_counted,
             dropped_frames, broken_frames, events_predicted);
  endtask

  task automatic end_run();
    if (!skip_final_checks) begin
      finish_traffic();
      final_checks();
    end
    while (early_answers.size() != 0)
      @(negedge core_clk);
    print_figures();
    foreach (errors_of_kind[kind])
      $display("%0d failures like: %s", errors_of_kind[kind], kind);
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL %0d checks failed, first: %s", errors, first_error);
      $error("run %s failed", test_name);
    end
    $finish;
  endtask
