  // CHECKER STATE
  bit report_open = 1'b0;
  bit export_loss = 1'b0;                      // an export reset may have cut the reports leaving
  bit broken_report[longint];
  report_t open_report;
  int report_records;
  int bin_received[longint];
  longint records_received;
  longint eviction_records = 0;
  longint record_frames_received;
  longint closing_words;
  longint closing_frames;
  longint closing_bytes;
  longint closings_received;
  bit closing_saturated;
  longint lost_reports_seen;
  longint skipped_reads;
  longint skipped_optional_reads;
  longint skipped_events;
  bit drain_pending = 1'b0;
  longint drain_until_ps = 0;

  // per-run expectations, set by the runs
  longint lax_from_bin = 64'h7FFF_FFFF_FFFF_FFFF;  // reports from this bin on may drop words
  longint lax_until_bin = 64'h7FFF_FFFF_FFFF_FFFF; // and strict again from this bin
  bit events_may_drop = 1'b0;
  real flush_limit_ns = 2500.0;
  real flush_max_ns = 0.0;
  real late_flush_max_ns = 0.0;
  real last_flush_ns = 0.0;
  longint flush_reports = 0;
  longint late_flush_reports = 0;

  bit late_bound_check = 1'b0;
  real late_bound_ns = 0.0;

  // Flush bound above the envelope: the sweep needs 1,028 slots plus one for every frame
  // descriptor that may have blocked it, or the sink needs its beats, plus 40 ns of latency.
  function automatic real late_flush_bound(longint blocking, longint beats);
    real by_slots;
    real by_sink;
    by_slots = core_period_ns * real'(1028 + blocking);
    by_sink = 2.0 * real'(beats);
    return ((by_slots > by_sink) ? by_slots : by_sink) + 40.0;
  endfunction

  logic [31:0] response_data[int];

  function automatic void checker_counters_clear();
    records_received = 0;
    record_frames_received = 0;
    closing_words = 0;
    closing_frames = 0;
    closing_bytes = 0;
    closings_received = 0;
    closing_saturated = 1'b0;
    lost_reports_seen = 0;
    skipped_reads = 0;
    skipped_optional_reads = 0;
    skipped_events = 0;
  endfunction

  initial checker_counters_clear();

  function automatic void checker_core_reset();
    for (int i = 0; i < outstanding_reads.size(); i++)
      outstanding_reads[i].optional = 1'b1;
  endfunction

  function automatic void checker_new_epoch();
    checker_counters_clear();
    broken_report.delete();
    drain_pending = 1'b1;
    drain_until_ps = now_ps() + 2000 * DRAIN_EXPORT_CYCLES;
  endfunction

  // Beats of the old epoch can leave until the export side has seen the core reset, so the
  // old report is abandoned only after that.
  function automatic void checker_tick();
    if (drain_pending && now_ps() > drain_until_ps) begin
      drain_pending = 1'b0;
      if (report_open && open_report.epoch != epoch)
        report_open = 1'b0;
      export_loss = 1'b0;
      while (expected_reports.size() != 0 && expected_reports[0].epoch != epoch)
        void'(expected_reports.pop_front());
      expected_events.delete();
    end
  endfunction

  // An export reset loses the beats in the FIFO without a count, so the reports that were
  // leaving may lack their header, records or closing. The stream is whole again from the next
  // header on.
  always @(negedge export_rst_n) begin : export_reset_cut
    export_loss = 1'b1;
    if (report_open)
      broken_report[bin_key(open_report.epoch, open_report.bin)] = 1'b1;
    foreach (expected_reports[i])
      broken_report[bin_key(expected_reports[i].epoch, expected_reports[i].bin)] = 1'b1;
  end

  function automatic bit is_broken(report_t report);
    return broken_report.exists(bin_key(report.epoch, report.bin));
  endfunction

  function automatic bit report_is_strict(report_t report);
    return (report.bin < lax_from_bin || report.bin >= lax_until_bin) && !is_broken(report);
  endfunction

  // Drops counted while no report was open go into the next report sent, so a report that follows lost
  // ones may carry drops that are not its own.
  bit lost_bin[longint];
  bit report_carries_drops = 1'b0;

  // Takes the first waiting report that holds an unsent record of the stream as the open one,
  // its header having been lost.
  function automatic bit adopt_report(int stream);
    report_t report;
    longint key;
    for (int i = 0; i < expected_reports.size(); i++) begin
      key = pair_key(expected_reports[i].epoch, expected_reports[i].bin, stream);
      if (is_broken(expected_reports[i]) && pair_frames.exists(key) && !pair_received.exists(key)) begin
        for (int j = 0; j <= i; j++)
          report = expected_reports.pop_front();
        open_report = report;
        report_open = 1'b1;
        report_records = 0;
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // RATE RECORDS
  function automatic void check_record(logic [63:0] record, int half);
    logic [1:0] record_class;
    int stream;
    longint frames;
    longint bytes;
    longint key;
    record_class = record[63:62];
    stream = int'(record[61:52]);
    frames = longint'(record[51:29]);
    bytes = longint'(record[28:0]);
    if (record_class == CLASS_EMPTY) begin
      if (half == 0)
        fail("rate-record beat with an empty first half");
      else if (record != 64'h0)
        fail($sformatf("empty second half is not zero: %h", record));
      return;
    end
    if (record_class == CLASS_CONTROL) begin
      fail($sformatf("second half of a rate-record beat has class 11: %h", record));
      return;
    end
    key = pair_key(open_report.epoch, open_report.bin, stream);
    if (export_loss && (!report_open || is_broken(open_report))
        && (!report_open || !pair_frames.exists(key) || pair_received.exists(key)))
      void'(adopt_report(stream));
    if (!report_open) begin
      fail($sformatf("record of stream %0d outside any report", stream));
      return;
    end
    key = pair_key(open_report.epoch, open_report.bin, stream);
    if (!pair_frames.exists(key)) begin
      fail($sformatf("record of stream %0d in report %0d, which counted no frame of it (frames %0d bytes %0d)",
                     stream, open_report.bin[23:0], frames, bytes));
      return;
    end
    if (pair_received.exists(key)) begin
      fail($sformatf("second record of stream %0d in report %0d", stream, open_report.bin[23:0]));
      return;
    end
    pair_received[key] = 1'b1;
    if (record_class == CLASS_EVICTION)
      eviction_records++;
    if (frames != minimum(pair_frames[key], RECORD_FRAMES_MAX) || bytes != minimum(pair_bytes[key], RECORD_BYTES_MAX))
      fail($sformatf("record of stream %0d in report %0d: frames %0d bytes %0d, expected %0d and %0d",
                     stream, open_report.bin[23:0], frames, bytes, minimum(pair_frames[key], RECORD_FRAMES_MAX),
                     minimum(pair_bytes[key], RECORD_BYTES_MAX)));
    report_records++;
    if (bin_received.exists(bin_key(open_report.epoch, open_report.bin)))
      bin_received[bin_key(open_report.epoch, open_report.bin)]++;
    else
      bin_received[bin_key(open_report.epoch, open_report.bin)] = 1;
    if (open_report.epoch == epoch) begin
      records_received++;
      record_frames_received += frames;
    end
  endfunction

  // HEADERS AND CLOSINGS
  function automatic void check_header(logic [127:0] beat);
    int index;
    report_t report;
    if (report_open && !(export_loss && is_broken(open_report)))
      fail($sformatf("header of bin %0d while report %0d is open", beat[119:96], open_report.bin[23:0]));
    index = -1;
    for (int i = 0; i < expected_reports.size(); i++)
      if (expected_reports[i].bin[23:0] == beat[119:96]) begin
        index = i;
        break;
      end
    if (index < 0) begin
      fail($sformatf("header of bin %0d with no boundary behind it", beat[119:96]));
      return;
    end
    report_carries_drops = 1'b0;
    for (int i = 0; i < index; i++) begin
      report = expected_reports.pop_front();
      if (report.epoch == epoch && !is_broken(report)) begin
        lost_reports_seen++;
        lost_bin[bin_key(report.epoch, report.bin)] = 1'b1;
        report_carries_drops = 1'b1;
      end
      if (report_is_strict(report))
        fail($sformatf("report %0d never opened", report.bin[23:0]));
    end
    report = expected_reports.pop_front();
    if (export_rst_n)
      export_loss = 1'b0;
    if (beat[121:120] != report.cause || beat[95:64] != report.last_stamp || beat[63:0] != report.tod)
      fail($sformatf("header of bin %0d: cause %0d stamp %h tod %0d, expected %0d %h %0d", report.bin[23:0],
                     beat[121:120], beat[95:64], beat[63:0], report.cause, report.last_stamp, report.tod));
    open_report = report;
    report_open = 1'b1;
    report_records = 0;
  endfunction

  function automatic void check_closing(logic [127:0] beat);
    real flush_ns;
    longint key;
    int received;
    if (beat[121:120] != 2'b00)
      fail($sformatf("closing beat with unused bits set: %h", beat));
    if (export_loss && (!report_open || beat[119:96] != open_report.bin[23:0])) begin
      for (int i = 0; i < expected_reports.size(); i++)
        if (expected_reports[i].bin[23:0] == beat[119:96] && is_broken(expected_reports[i])) begin
          for (int j = 0; j <= i; j++)
            open_report = expected_reports.pop_front();
          report_open = 1'b1;
          report_records = 0;
          break;
        end
    end
    if (!report_open) begin
      fail($sformatf("closing of bin %0d outside any report", beat[119:96]));
      return;
    end
    if (beat[119:96] != open_report.bin[23:0])
      fail($sformatf("closing of bin %0d while report %0d is open", beat[119:96], open_report.bin[23:0]));
    if (is_broken(open_report)) begin
      if (beat[95:80] < minimum(report_records, 65535))
        fail($sformatf("closing of bin %0d counts %0d records, %0d arrived", open_report.bin[23:0], beat[95:80],
                       report_records));
    end else if (beat[95:80] != minimum(report_records, 65535))
      fail($sformatf("closing of bin %0d counts %0d records, %0d arrived", open_report.bin[23:0], beat[95:80],
                     report_records));
    key = bin_key(open_report.epoch, open_report.bin);
    received = bin_received.exists(key) ? bin_received[key] : 0;
    flush_ns = real'(now_ps() - open_report.time_ps) / 1000.0;
    if (open_report.epoch == epoch) begin
      closing_words += beat[79:64];
      closing_frames += beat[63:32];
      closing_bytes += beat[31:0];
      closings_received++;
      if (beat[79:64] == 16'hFFFF || beat[63:32] == 32'hFFFF_FFFF || beat[31:0] == 32'hFFFF_FFFF)
        closing_saturated = 1'b1;
    end
    if (report_is_strict(open_report)) begin
      if (beat[79:0] != 80'h0 && !report_carries_drops)
        fail($sformatf("closing of bin %0d drops %0d words %0d frames %0d bytes", open_report.bin[23:0], beat[79:64],
                       beat[63:32], beat[31:0]));
      if (received != (bin_pairs.exists(key) ? bin_pairs[key] : 0))
        fail($sformatf("report %0d closed with %0d of %0d records", open_report.bin[23:0], received,
                       bin_pairs.exists(key) ? bin_pairs[key] : 0));
      if (flush_ns > flush_max_ns)
        flush_max_ns = flush_ns;
      last_flush_ns = flush_ns;
      flush_reports++;
      if (flush_limit_ns > 0.0 && flush_ns > flush_limit_ns)
        fail($sformatf("report %0d flushed in %0.1f ns", open_report.bin[23:0], flush_ns));
    end else if (!is_broken(open_report)) begin
      real bound_ns;
      longint blocking;
      longint next_key;
      next_key = bin_key(open_report.epoch, open_report.bin + 1);
      blocking = (boundary_frames.exists(next_key) ? boundary_frames[next_key] : frames_sampled) - boundary_frames[key];
      bound_ns = late_flush_bound(blocking, beats_received - boundary_beats[key]);
      if (flush_ns > late_flush_max_ns) begin
        late_flush_max_ns = flush_ns;
        late_bound_ns = bound_ns;
      end
      late_flush_reports++;
      if (late_bound_check && flush_ns > bound_ns)
        fail($sformatf("report %0d flushed in %0.1f ns above the envelope, bound %0.1f ns", open_report.bin[23:0],
                       flush_ns, bound_ns));
    end
    last_closed_epoch = open_report.epoch;
    last_closed_bin = open_report.bin;
    report_open = 1'b0;
  endfunction

  // BURST EVENTS
  function automatic void check_event(logic [127:0] beat);
    int channel;
    int index;
    int earlier[$];
    event_t item;
    channel = int'(beat[121:118]);
    if (beat[73:64] != 10'h0)
      fail($sformatf("burst event with unused bits set: %h", beat));
    if (channel >= CHANNELS) begin
      fail($sformatf("burst event of channel %0d", channel));
      return;
    end
    item.channel = beat[121:118];
    item.kind = beat[125:122];
    item.window = beat[117:96];
    item.peak = beat[95:74];
    item.tod = beat[63:0];
    index = -1;
    for (int i = 0; i < expected_events.size(); i++)
      if (expected_events[i].channel == item.channel) begin
        if (expected_events[i] == item) begin
          index = i;
          break;
        end
        earlier.push_back(i);
      end
    if (index < 0) begin
      fail($sformatf("unexpected burst event: channel %0d kind %0d window %0d peak %0d tod %0d%s", channel,
                     item.kind, item.window, item.peak, item.tod,
                     earlier.size() != 0 ?
                     $sformatf(", next expected kind %0d window %0d peak %0d tod %0d", expected_events[earlier[0]].kind,
                               expected_events[earlier[0]].window, expected_events[earlier[0]].peak,
                               expected_events[earlier[0]].tod) : ""));
      return;
    end

    // Events of the channel that were due before this one were dropped
    if (earlier.size() != 0 && !events_may_drop)
      fail($sformatf("%0d burst events of channel %0d lost", earlier.size(), channel));
    skipped_events += earlier.size();
    delivered_events.push_back(item);
    expected_events.delete(index);
    for (int i = earlier.size() - 1; i >= 0; i--)
      expected_events.delete(earlier[i]);
  endfunction

  // REGISTER RESPONSES
  function automatic string choice_text(read_t item);
    string text;
    if (!item.live)
      return $sformatf("%h", item.value & item.mask);
    text = "";
    for (int i = 0; i < item.choices; i++) begin
      text = {text, i == 0 ? "" : " or ", $sformatf("%h", item.choice_value[i])};
      if (item.choice_mask[i] != 32'hFFFF_FFFF)
        text = {text, $sformatf(" under mask %h", item.choice_mask[i])};
    end
    return text;
  endfunction

  function automatic void judge_read(read_t item, logic [31:0] data);
    bit match;
    match = !item.live && (data & item.mask) == (item.value & item.mask);
    for (int i = 0; i < item.choices; i++)
      if ((data & item.choice_mask[i]) == item.choice_value[i])
        match = 1'b1;
    if (!match)
      fail($sformatf("read of %h: %h, expected %s (tag %0d, edge %0d)", item.address, data, choice_text(item), item.tag,
                     item.cycle));
  endfunction

  function automatic void check_response(logic [127:0] beat);
    int index;
    read_t item;
    logic [31:0] data;
    if (beat[121:120] != 2'b00 || beat[93:32] != 62'h0)
      fail($sformatf("response with unused bits set: %h", beat));
    index = -1;
    for (int i = 0; i < outstanding_reads.size(); i++)
      if (outstanding_reads[i].tag == beat[107:96]) begin
        index = i;
        break;
      end
    if (index < 0) begin
      fail($sformatf("response with tag %0d to no read", beat[107:96]));
      return;
    end
    for (int i = 0; i < index; i++) begin
      item = outstanding_reads.pop_front();
      if (item.epoch == epoch) begin
        if (item.optional || item.forbidden)
          skipped_optional_reads++;
        else
          skipped_reads++;
      end
    end
    item = outstanding_reads.pop_front();
    data = beat[31:0];
    if (item.forbidden)
      fail($sformatf("read of %h sampled in core reset was answered", item.address));
    if (beat[119:108] != item.address || beat[95:94] != item.status)
      fail($sformatf("response tag %0d: address %h status %0d, expected %h %0d", item.tag, beat[119:108],
                     beat[95:94], item.address, item.status));
    else if (item.live && !item.judged) begin
      item.answer = data;
      early_answers.push_back(item);
    end else
      judge_read(item, data);
    if (item.address == ADDR_STATUS && data[0] && item.epoch == epoch && ready_from < 0)
      ready_from = item.cycle + LIVE_CYCLES;
    response_data[int'(item.tag)] = data;
  endfunction

  longint core_cut_ps = 0;
  int old_beats_after_cut = 0;

  always @(negedge core_rst_n) begin : core_reset_seen
    core_cut_ps = now_ps() + 2000 * CUT_EXPORT_CYCLES + 1000;
    old_beats_after_cut = 0;
  end

  function automatic void take_beat(logic [127:0] beat);
    beats_received++;
    if (trace)
      $display("TRACE %0.3f beat %h", $realtime, beat);
    if ((!core_rst_n || drain_pending) && now_ps() > core_cut_ps
        && !(beat[127:126] == CLASS_CONTROL && beat[125:122] == KIND_RESPONSE)) begin
      old_beats_after_cut++;
      if (old_beats_after_cut > 1)
        fail("more than the output register's beat left after the core reset reached the export side");
    end
    if (beat[127:126] == CLASS_CONTROL) begin
      case (beat[125:122])
        KIND_HEADER: check_header(beat);
        KIND_CLOSING: check_closing(beat);
        KIND_BURST_START, KIND_BURST_END: check_event(beat);
        KIND_RESPONSE: check_response(beat);
        default: fail($sformatf("control beat of kind %0d", beat[125:122]));
      endcase
    end else begin
      check_record(beat[127:64], 0);
      check_record(beat[63:0], 1);
    end
  endfunction

  // AXI4-STREAM MONITOR
  bit beat_held = 1'b0;
  logic [127:0] held_data;
  int export_reset_edges = 0;
  bit export_reset_done = 1'b0;

  always @(posedge export_clk) begin : monitor
    // The synchronizer clears at the pin, so the output register is reset at the first edge
    // and no beat is transferred while the pin is low.
    if (!export_rst_n) begin
      export_reset_edges++;
      if (export_reset_edges >= 2 && m_axis_tvalid !== 1'b0)
        fail("m_axis_tvalid not low during export reset");
      beat_held = 1'b0;
    end else begin
      if (export_reset_edges != 0)
        export_reset_done = 1'b1;
      export_reset_edges = 0;
      if (export_reset_done && $isunknown(m_axis_tvalid))
        fail("m_axis_tvalid unknown after reset");
      if (beat_held && (m_axis_tvalid !== 1'b1 || m_axis_tdata !== held_data))
        fail("beat withdrawn or changed before it was accepted");
      beat_held = 1'b0;
      if (m_axis_tvalid === 1'b1) begin
        if ($isunknown(m_axis_tdata))
          fail("m_axis_tdata unknown while valid");
        else if (m_axis_tready)
          take_beat(m_axis_tdata);
        else begin
          beat_held = 1'b1;
          held_data = m_axis_tdata;
        end
      end
    end
    checker_tick();
  end
