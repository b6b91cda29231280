  // MODEL STATE
  longint cycle = 0;
  int epoch = 0;
  bit model_in_reset = 1'b1;
  longint core_fall_cycle = -1000;
  longint core_rise_cycle = -1000;
  longint export_fall_cycle = -1000;
  bit model_ready = 1'b0;                      // set once a STATUS read has shown ready
  longint ready_from = -1;                     // edge from which ready is known to be 1
  bit release_aligned = 1'b0;                  // the last core reset rose well clear of an edge
  bit have_previous_tod = 1'b0;
  logic [63:0] previous_tod = '0;

  logic [1:0] control;
  logic [23:0] bin_period;
  logic [23:0] period_before;                  // period in force before the last BIN_PERIOD write
  longint period_write_cycle;
  logic [31:0] first_low;
  logic [31:0] first_high;
  logic [4:0] slice_shift;
  longint frames_counted;
  longint ignored_frames;
  longint unknown_types;

  bit armed;
  logic [63:0] next_boundary;
  longint bin_open;                            // open bin of this epoch, not wrapped
  longint last_boundary_cycle;
  longint arm_cycle;
  longint sweep_start_cycle;
  bit step_pending;
  logic [1:0] step_cause;
  longint boundaries;
  int last_closed_epoch = -1;                  // report whose closing the sink took last
  longint last_closed_bin = -1;
  logic [63:0] last_boundary_tod;
  logic [1:0] last_boundary_cause;

  longint pair_frames[longint];
  longint pair_bytes[longint];
  bit pair_received[longint];
  int bin_pairs[longint];
  logic [31:0] bin_last_stamp[longint];
  longint boundary_frames[longint];
  longint boundary_beats[longint];
  longint frames_sampled = 0;
  longint reads_sampled = 0;

  typedef struct packed {
    int epoch;
    longint bin;
    logic [1:0] cause;
    logic [31:0] last_stamp;
    logic [63:0] tod;
    longint time_ps;
  } report_t;

  report_t expected_reports[$];

  logic [9:0] match_value[CHANNELS];
  logic [9:0] match_mask[CHANNELS];
  logic [21:0] start_threshold[CHANNELS];
  logic [21:0] end_threshold[CHANNELS];
  bit channel_enable[CHANNELS];
  int accumulator[CHANNELS];
  int window_sum[CHANNELS];
  int ring[CHANNELS][RING_SLOTS];
  int ring_slot;
  bit in_burst[CHANNELS];
  int peak_sum[CHANNELS];
  logic [63:0] peak_tod[CHANNELS];
  longint last_slice_cycle;
  longint first_slice_cycle;
  longint slice_boundaries;

  typedef struct packed {
    logic [3:0] channel;
    logic [3:0] kind;
    logic [21:0] window;
    logic [21:0] peak;
    logic [63:0] tod;
  } event_t;

  event_t expected_events[$];                  // one queue, since arrays of queues misbehave in Verilator
  event_t delivered_events[$];
  longint events_predicted;

  typedef struct packed {
    logic [11:0] tag;
    logic [11:0] address;
    logic [1:0] status;
    logic [31:0] value;
    logic [31:0] mask;
    bit live;
    bit judged;                                // the live window has passed
    int choices;
    logic [LIVE_CHOICES-1:0][31:0] choice_value;
    logic [LIVE_CHOICES-1:0][31:0] choice_mask;
    logic [31:0] answer;
    bit optional;
    bit forbidden;
    int epoch;
    longint cycle;
  } read_t;

  read_t outstanding_reads[$];
  read_t early_answers[$];                     // answered before their live window closed
  longint read_cycle[int];

  function automatic longint pair_key(int pair_epoch, longint bin, int stream);
    return (longint'(pair_epoch) << 44) | (bin << 12) | longint'(stream);
  endfunction

  function automatic longint bin_key(int key_epoch, longint bin);
    return (longint'(key_epoch) << 32) | bin;
  endfunction

  function automatic longint minimum(longint a, longint b);
    return (a < b) ? a : b;
  endfunction

  // RESET VALUES
  function automatic void model_reset();
    control = '0;
    bin_period = BIN_PERIOD_RESET;
    period_before = BIN_PERIOD_RESET;
    period_write_cycle = -1000;
    first_low = '0;
    first_high = '0;
    slice_shift = SLICE_SHIFT_RESET;
    frames_counted = 0;
    ignored_frames = 0;
    unknown_types = 0;
    armed = 1'b0;
    next_boundary = '0;
    bin_open = 0;
    last_boundary_cycle = cycle;
    arm_cycle = -1000;
    sweep_start_cycle = -1000;
    step_pending = 1'b0;
    step_cause = CAUSE_NORMAL;
    boundaries = 0;
    ring_slot = 0;
    last_slice_cycle = -1000;
    first_slice_cycle = -1;
    slice_boundaries = 0;
    model_ready = 1'b0;
    ready_from = -1;
    have_previous_tod = 1'b0;
    for (int c = 0; c < CHANNELS; c++) begin
      match_value[c] = '0;
      match_mask[c] = '0;
      start_threshold[c] = '0;
      end_threshold[c] = '0;
      channel_enable[c] = 1'b0;
      accumulator[c] = 0;
      window_sum[c] = 0;
      in_burst[c] = 1'b0;
      peak_sum[c] = 0;
      peak_tod[c] = '0;
      for (int s = 0; s < RING_SLOTS; s++)
        ring[c][s] = 0;
    end
  endfunction

  initial model_reset();

  // TIMEBASE
  function automatic void take_boundary(logic [1:0] cause, logic [63:0] tod);
    report_t report;
    longint key;
    key = bin_key(epoch, bin_open);
    report.epoch = epoch;
    report.bin = bin_open;
    report.cause = cause;
    report.last_stamp = bin_last_stamp.exists(key) ? bin_last_stamp[key] : 32'h0;
    report.tod = tod;
    report.time_ps = now_ps();
    expected_reports.push_back(report);
    boundary_frames[key] = frames_sampled;
    boundary_beats[key] = beats_received;
    bin_open++;
    last_boundary_cycle = cycle;
    sweep_start_cycle = cycle;
    last_boundary_tod = tod;
    last_boundary_cause = cause;
    boundaries++;
  endfunction

  // The arm sample, right after the arming write, is left alone. The sample after it and the
  // sample after a boundary look for a step back only. No boundary of either kind is taken
  // within the holdoff, which runs from the last boundary or from the arming write.
  function automatic void model_timebase(logic [63:0] tod);
    bit step;
    bit back_only;
    bit holdoff_over;
    logic [23:0] period;
    logic [1:0] cause;
    if (cycle == arm_cycle + 1)
      return;

    // The timebase holds next + BIN_PERIOD in a register, so a new period reaches the forward
    // test and the next boundary one sample after the write. A step boundary uses it at once.
    period = (cycle == period_write_cycle + 1) ? period_before : bin_period;
    back_only = cycle == arm_cycle + 2 || cycle == last_boundary_cycle + 1;
    holdoff_over = cycle - last_boundary_cycle >= STEP_HOLDOFF_CYCLES;

    step = 1'b0;
    cause = CAUSE_NORMAL;
    if (have_previous_tod && tod < previous_tod) begin
      step = 1'b1;
      cause = CAUSE_STEP_BACK;
    end else if (!back_only && {1'b0, tod} >= {1'b0, next_boundary} + {41'b0, period}) begin
      step = 1'b1;
      cause = CAUSE_STEP_FORWARD;
    end
    if (step && !step_pending) begin
      step_pending = 1'b1;
      step_cause = cause;
    end

    if (!holdoff_over)
      return;
    if (step_pending) begin
      take_boundary(step_cause, tod);
      next_boundary = tod + {40'b0, bin_period};
      step_pending = 1'b0;
    end else if (tod >= next_boundary) begin
      take_boundary(CAUSE_NORMAL, tod);
      next_boundary = next_boundary + {40'b0, period};
    end
  endfunction

  // BURST DETECTOR
  function automatic void push_event(int channel, logic [3:0] kind, int window, int peak, logic [63:0] tod);
    event_t item;
    item.channel = 4'(channel);
    item.kind = kind;
    item.window = window[21:0];
    item.peak = peak[21:0];
    item.tod = tod;
    expected_events.push_back(item);
    if (trace)
      $display("TRACE %0.3f core %0d: channel %0d event %0d window %0d peak %0d tod %0d", $realtime, cycle, channel,
               kind, window, peak, tod);
    events_predicted++;
  endfunction

  function automatic void model_slice_boundary(logic [63:0] tod);
    int scale;
    scale = (slice_shift > SLICE_SCALE_BASE) ? int'(slice_shift) - SLICE_SCALE_BASE : 0;
    for (int c = 0; c < CHANNELS; c++) begin
      int closed;
      closed = accumulator[c] >> scale;
      if (closed > 65535)
        closed = 65535;
      accumulator[c] = accumulator[c] & ((1 << scale) - 1);
      window_sum[c] = (window_sum[c] + closed - ring[c][ring_slot]) & ((1 << WINDOW_WIDTH) - 1);
      if (trace && closed != 0)
        $display("TRACE %0.3f core %0d: slice %0d closes %0d on channel %0d, window %0d", $realtime, cycle, tod,
                 closed, c, window_sum[c]);
      ring[c][ring_slot] = closed;
      if (control[1] && channel_enable[c]) begin
        if (!in_burst[c]) begin
          if (window_sum[c] >= int'(start_threshold[c])) begin
            in_burst[c] = 1'b1;
            peak_sum[c] = window_sum[c];
            peak_tod[c] = tod;
            push_event(c, KIND_BURST_START, window_sum[c], window_sum[c], tod);
          end
        end else begin
          if (window_sum[c] > peak_sum[c]) begin
            peak_sum[c] = window_sum[c];
            peak_tod[c] = tod;
          end
          if (window_sum[c] < int'(end_threshold[c])) begin
            in_burst[c] = 1'b0;
            push_event(c, KIND_BURST_END, window_sum[c], peak_sum[c], peak_tod[c]);
          end
        end
      end
    end
    ring_slot = (ring_slot + 1) % RING_SLOTS;
    if (slice_boundaries == 0)
      first_slice_cycle = cycle;
    last_slice_cycle = cycle;
    slice_boundaries++;
  endfunction

  // DESCRIPTORS
  function automatic void model_frame(logic [63:0] descriptor);
    int stream;
    int length;
    longint key;
    stream = int'(descriptor[STREAM_MSB:STREAM_LSB]);
    length = int'(descriptor[LENGTH_MSB:LENGTH_LSB]);
    if (model_ready && control[1]) begin
      for (int c = 0; c < CHANNELS; c++)
        if (channel_enable[c] && ((stream[9:0] ^ match_value[c]) & match_mask[c]) == 10'd0)
          accumulator[c] = int'(minimum(longint'(accumulator[c]) + length, ACCUMULATOR_MAX));
    end
    if (!(model_ready && control[0])) begin
      ignored_frames++;
      return;
    end
    frames_counted++;
    key = pair_key(epoch, bin_open, stream);
    if (!pair_frames.exists(key)) begin
      pair_frames[key] = 0;
      pair_bytes[key] = 0;
      if (bin_pairs.exists(bin_key(epoch, bin_open)))
        bin_pairs[bin_key(epoch, bin_open)]++;
      else
        bin_pairs[bin_key(epoch, bin_open)] = 1;
    end
    pair_frames[key]++;
    pair_bytes[key] += length;
    bin_last_stamp[bin_key(epoch, bin_open)] = descriptor[TIMESTAMP_MSB:TIMESTAMP_LSB];
  endfunction

  function automatic void model_write(logic [11:0] address, logic [31:0] data);
    int channel;
    case (address)
      ADDR_CONTROL: control = data[1:0];
      ADDR_BIN_PERIOD: begin
        period_before = bin_period;
        period_write_cycle = cycle;
        if (data < {8'b0, BIN_PERIOD_MIN})
          bin_period = BIN_PERIOD_MIN;
        else if (data > {8'b0, BIN_PERIOD_MAX})
          bin_period = BIN_PERIOD_MAX;
        else
          bin_period = data[23:0];
      end
      ADDR_FIRST_BOUNDARY_LOW: first_low = data;
      ADDR_FIRST_BOUNDARY_HIGH: begin
        first_high = data;
        armed = 1'b1;
        next_boundary = {data, first_low};
        step_pending = 1'b0;
        // Unless the open bin is already 0, the new bin 0 is numbered from the next multiple of
        // 2^24, so that its frames stay apart from those of the bin that the arming abandons.
        if (bin_open[23:0] != 0)
          bin_open = ((bin_open >> 24) + 1) << 24;
        bin_last_stamp.delete(bin_key(epoch, bin_open));
        last_boundary_cycle = cycle;
        arm_cycle = cycle;
      end
      ADDR_SLICE_SHIFT: begin
        if (data < {27'b0, SLICE_SHIFT_MIN})
          slice_shift = SLICE_SHIFT_MIN;
        else if (data > {27'b0, SLICE_SHIFT_MAX})
          slice_shift = SLICE_SHIFT_MAX;
        else
          slice_shift = data[4:0];
      end
      default: begin
        if (address >= ADDR_CHANNEL_BASE && address < ADDR_CHANNEL_BASE + CHANNELS * CHANNEL_STRIDE) begin
          channel = int'(address - ADDR_CHANNEL_BASE) / CHANNEL_STRIDE;
          case (address[3:0])
            CHANNEL_MATCH_VALUE: match_value[channel] = data[9:0];
            CHANNEL_MATCH_MASK: match_mask[channel] = data[9:0];
            CHANNEL_START_THRESHOLD: start_threshold[channel] = data[21:0];
            CHANNEL_END_THRESHOLD: end_threshold[channel] = data[21:0];
            CHANNEL_CONTROL: channel_enable[channel] = data[0];
            default: ;
          endcase
        end
      end
    endcase
  endfunction

  function automatic logic [31:0] saturated32(longint value);
    return (value > 64'hFFFF_FFFF) ? 32'hFFFF_FFFF : value[31:0];
  endfunction

  // LIVE VALUES
  typedef struct packed {
    logic [2:0] status;
    logic [2:0] status_known;
    logic [23:0] bin_index;
    logic [CHANNELS-1:0][WINDOW_WIDTH-1:0] window;
    logic [CHANNELS-1:0][WINDOW_WIDTH-1:0] peak;
    logic [CHANNELS-1:0] in_burst;
    logic [CHANNELS-1:0] none_held;             // no event of the channel still to come out
  } live_t;

  typedef struct packed {
    logic [31:0] value;
    logic [31:0] mask;
  } reading_t;

  live_t live_history[HISTORY_DEPTH];

  function automatic bit is_live(logic [11:0] address);
    if (address == ADDR_STATUS || address == ADDR_BIN_INDEX)
      return 1'b1;
    return address >= ADDR_CHANNEL_BASE && address < ADDR_CHANNEL_BASE + CHANNELS * CHANNEL_STRIDE
           && address[3:0] inside {CHANNEL_WINDOW_SUM, CHANNEL_PEAK_SUM, CHANNEL_STATUS};
  endfunction

  // The sweep visits one word per cycle at most, so its closing cannot be queued within 1,024
  // edges of the boundary. Ready stays low while the 128 rows are cleared after a core reset,
  // and is known high only from 16 edges after a read that showed it.
  function automatic live_t live_now();
    live_t state;
    longint reset_end;
    state = '0;
    state.status_known = 3'b111;
    state.none_held = '1;
    reset_end = core_rise_cycle + RESET_SETTLE_CYCLES - 1;
    if (model_in_reset || cycle < reset_end)
      return state;

    if (ready_from >= 0 && cycle >= ready_from)
      state.status[0] = 1'b1;
    else if (cycle >= reset_end + ROWS - 1)
      state.status_known[0] = 1'b0;
    if (boundaries != 0 && cycle - sweep_start_cycle < STREAMS)
      state.status[1] = 1'b1;
    else if (boundaries != 0 && !(last_closed_epoch == epoch && last_closed_bin == bin_open - 1))
      state.status_known[1] = 1'b0;
    state.status[2] = armed;
    state.bin_index = bin_open[23:0];

    for (int c = 0; c < CHANNELS; c++) begin
      state.window[c] = window_sum[c][WINDOW_WIDTH-1:0];
      state.peak[c] = peak_sum[c][WINDOW_WIDTH-1:0];
      state.in_burst[c] = in_burst[c];
    end
    foreach (expected_events[i])
      state.none_held[int'(expected_events[i].channel)] = 1'b0;
    return state;
  endfunction

  function automatic reading_t live_view(live_t state, logic [11:0] address);
    reading_t reading;
    int channel;
    reading.value = '0;
    reading.mask = 32'hFFFF_FFFF;
    channel = int'(address - ADDR_CHANNEL_BASE) / CHANNEL_STRIDE;
    if (address == ADDR_STATUS) begin
      reading.value = {29'b0, state.status};
      reading.mask = {29'h1FFF_FFFF, state.status_known};
    end else if (address == ADDR_BIN_INDEX)
      reading.value = {8'b0, state.bin_index};
    else if (address[3:0] == CHANNEL_WINDOW_SUM)
      reading.value = {10'b0, state.window[channel]};
    else if (address[3:0] == CHANNEL_PEAK_SUM)
      reading.value = {10'b0, state.peak[channel]};
    else begin
      reading.value = {31'b0, state.in_burst[channel]};
      reading.mask = {30'h3FFF_FFFF, state.none_held[channel], 1'b1};
    end
    return reading;
  endfunction

  // Collects every distinct value that the read's register held over its window.
  function automatic read_t with_choices(read_t item);
    reading_t reading;
    bit seen;
    item.choices = 0;
    item.judged = 1'b1;
    for (longint x = item.cycle - LIVE_CYCLES; x <= item.cycle + LIVE_CYCLES; x++) begin
      if (x < 0)
        continue;
      reading = live_view(live_history[int'(x % HISTORY_DEPTH)], item.address);
      seen = 1'b0;
      for (int i = 0; i < item.choices; i++)
        if (item.choice_mask[i] == reading.mask && item.choice_value[i] == (reading.value & reading.mask))
          seen = 1'b1;
      if (seen)
        continue;
      if (item.choices == LIVE_CHOICES) begin
        fail($sformatf("read of %h at edge %0d: more than %0d values to keep", item.address, item.cycle, LIVE_CHOICES));
        break;
      end
      item.choice_value[item.choices] = reading.value & reading.mask;
      item.choice_mask[item.choices] = reading.mask;
      item.choices++;
    end
    return item;
  endfunction

  function automatic read_t model_read(logic [11:0] address, logic [11:0] tag);
    read_t item;
    reading_t reading;
    int channel;
    item = '0;
    item.tag = tag;
    item.address = address;
    item.status = STATUS_OK;
    item.mask = 32'hFFFF_FFFF;
    item.epoch = epoch;
    item.cycle = cycle;
    read_cycle[int'(tag)] = cycle;
    if (is_live(address)) begin
      reading = live_view(live_now(), address);
      item.value = reading.value;
      item.mask = reading.mask;
      item.live = 1'b1;
      return item;
    end
    case (address)
      ADDR_ID: item.value = ID_VALUE;
      ADDR_CONTROL: item.value = {30'b0, control};
      ADDR_BIN_PERIOD: item.value = {8'b0, bin_period};
      ADDR_FIRST_BOUNDARY_LOW: item.value = first_low;
      ADDR_FIRST_BOUNDARY_HIGH: item.value = first_high;
      ADDR_SLICE_SHIFT: item.value = {27'b0, slice_shift};
      ADDR_FRAMES_COUNTED: item.value = frames_counted[31:0];
      ADDR_IGNORED_FRAMES: item.value = saturated32(ignored_frames);
      ADDR_UNKNOWN_TYPES: item.value = saturated32(unknown_types);
      ADDR_DROPPED_WORDS, ADDR_DROPPED_FRAMES, ADDR_DROPPED_RESPONSES, ADDR_DROPPED_EVENTS, ADDR_LOST_REPORTS:
        item.mask = '0;                        // checked against the output at the end of the run
      default: begin
        if (address >= ADDR_CHANNEL_BASE && address < ADDR_CHANNEL_BASE + CHANNELS * CHANNEL_STRIDE
            && address[3:0] <= CHANNEL_CONTROL) begin
          channel = int'(address - ADDR_CHANNEL_BASE) / CHANNEL_STRIDE;
          case (address[3:0])
            CHANNEL_MATCH_VALUE: item.value = {22'b0, match_value[channel]};
            CHANNEL_MATCH_MASK: item.value = {22'b0, match_mask[channel]};
            CHANNEL_START_THRESHOLD: item.value = {10'b0, start_threshold[channel]};
            CHANNEL_END_THRESHOLD: item.value = {10'b0, end_threshold[channel]};
            default: item.value = {31'b0, channel_enable[channel]};
          endcase
        end else begin
          item.status = STATUS_UNKNOWN_ADDRESS;
          item.value = '0;
        end
      end
    endcase
    return item;
  endfunction

  function automatic void model_ignored_read(bit valid, logic [63:0] descriptor, bit forbidden);
    read_t item;
    if (valid && descriptor[TYPE_MSB:TYPE_LSB] == TYPE_READ) begin
      item = model_read(descriptor[CFG_ADDRESS_MSB:CFG_ADDRESS_LSB], descriptor[CFG_TAG_MSB:CFG_TAG_LSB]);
      item.optional = 1'b1;
      item.forbidden = forbidden;
      outstanding_reads.push_back(item);
    end
  endfunction

  // ONE CORE EDGE
  function automatic void model_edge();
    logic [63:0] tod;
    logic [63:0] descriptor;
    bit valid;
    tod = tod_ns;
    descriptor = desc_data;
    valid = desc_valid;

    if (!core_rst_n) begin
      if (!model_in_reset) begin
        model_in_reset = 1'b1;
        core_fall_cycle = cycle;
        checker_core_reset();
      end
      model_ignored_read(valid, descriptor, 1'b1);
      return;
    end

    if (model_in_reset) begin
      model_in_reset = 1'b0;
      core_rise_cycle = cycle;
      epoch++;
      model_reset();
      checker_new_epoch();
    end

    // The synchronized reset ends at the third edge after the pin rises
    if (cycle - core_rise_cycle < RESET_SETTLE_CYCLES - 1) begin
      model_ignored_read(valid, descriptor, 1'b1);
      return;
    end

    if (armed)
      model_timebase(tod);
    // Slices start once the ring is cleared, 64 edges after the first edge taken. A slice
    // boundary within 3 edges of the last one taken is skipped, and its frames stay in the
    // open slice.
    if (have_previous_tod && (tod >> slice_shift) != (previous_tod >> slice_shift) && cycle - last_slice_cycle >= 3
        && cycle - core_rise_cycle >= RESET_SETTLE_CYCLES - 1 + RING_SLOTS)
      model_slice_boundary(tod);

    if (trace && valid)
      $display("TRACE %0.3f core %0d: descriptor %h tod %0d", $realtime, cycle, descriptor, tod);
    if (valid) begin
      case (descriptor[TYPE_MSB:TYPE_LSB])
        TYPE_FRAME: begin
          frames_sampled++;
          model_frame(descriptor);
        end
        TYPE_WRITE: model_write(descriptor[CFG_ADDRESS_MSB:CFG_ADDRESS_LSB], descriptor[CFG_DATA_MSB:CFG_DATA_LSB]);
        TYPE_READ: begin
          read_t item;
          reads_sampled++;
          item = model_read(descriptor[CFG_ADDRESS_MSB:CFG_ADDRESS_LSB], descriptor[CFG_TAG_MSB:CFG_TAG_LSB]);
          item.optional = (!release_aligned && cycle - core_rise_cycle < RESET_SETTLE_CYCLES)
                          || cycle - export_fall_cycle <= EXPORT_LOSS_CYCLES;
          outstanding_reads.push_back(item);
        end
        default: unknown_types++;
      endcase
    end

    previous_tod = tod;
    have_previous_tod = 1'b1;
  endfunction

  // Gives each live read its values once the edges after it are known. A read answered
  // before then waits in early_answers.
  function automatic void close_live_windows();
    read_t item;
    for (int i = outstanding_reads.size() - 1; i >= 0 && outstanding_reads[i].cycle >= cycle - LIVE_CYCLES; i--)
      if (outstanding_reads[i].live && outstanding_reads[i].cycle == cycle - LIVE_CYCLES)
        outstanding_reads[i] = with_choices(outstanding_reads[i]);
    while (early_answers.size() != 0 && early_answers[0].cycle <= cycle - LIVE_CYCLES) begin
      item = with_choices(early_answers.pop_front());
      judge_read(item, item.answer);
    end
  endfunction

  // TRAFFIC ENVELOPE
  // Frame descriptors D, and register reads and burst events B, over the last 2,651 edges
  localparam int ENVELOPE_CYCLES = 2651;
  localparam int ENVELOPE_FRAMES = 1489;
  localparam real ENVELOPE_JOINT = 1497.0;
  localparam real ENVELOPE_WEIGHT = 2.12;

  int envelope_frames[ENVELOPE_CYCLES];
  int envelope_others[ENVELOPE_CYCLES];
  longint envelope_frames_seen = 0;
  longint envelope_others_seen = 0;
  int window_frames = 0;
  int window_others = 0;
  int envelope_frames_max = 0;
  real envelope_joint_max = 0.0;
  longint envelope_joint_cycle = 0;
  bit envelope_check = 1'b0;
  bit envelope_failed = 1'b0;

  function automatic void envelope_step();
    int slot;
    int frames;
    int others;
    real joint;
    slot = int'(cycle % ENVELOPE_CYCLES);
    frames = int'(frames_sampled - envelope_frames_seen);
    others = int'(reads_sampled + events_predicted - envelope_others_seen);
    envelope_frames_seen = frames_sampled;
    envelope_others_seen = reads_sampled + events_predicted;
    window_frames += frames - envelope_frames[slot];
    window_others += others - envelope_others[slot];
    envelope_frames[slot] = frames;
    envelope_others[slot] = others;
    joint = real'(window_frames) + ENVELOPE_WEIGHT * real'(window_others);
    if (window_frames > envelope_frames_max)
      envelope_frames_max = window_frames;
    if (joint > envelope_joint_max) begin
      envelope_joint_max = joint;
      envelope_joint_cycle = cycle;
    end
    if (envelope_check && !envelope_failed && (window_frames > ENVELOPE_FRAMES || joint > ENVELOPE_JOINT)) begin
      envelope_failed = 1'b1;
      fail($sformatf("traffic above the envelope at edge %0d: %0d frame descriptors and %0d reads and events in %0d edges",
                     cycle, window_frames, window_others, ENVELOPE_CYCLES));
    end
  endfunction

  always @(posedge core_clk) begin : model
    cycle++;
    model_edge();
    envelope_step();
    live_history[int'(cycle % HISTORY_DEPTH)] = live_now();
    close_live_windows();
  end

  always @(negedge export_rst_n) begin : export_reset_seen
    export_fall_cycle = cycle;
    for (int i = 0; i < outstanding_reads.size(); i++)
      outstanding_reads[i].optional = 1'b1;
  end
