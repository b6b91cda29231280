// Register file: configuration writes, delayed reads with a response queue, status and counters.
module rmm_regs
  import rmm_pkg::*;
(
  input  logic                                         clk,
  input  logic                                         reset,
  input  logic                                         test_enable,

  input  logic                                         cfg_valid,
  input  logic                                         cfg_write,
  input  logic [CFG_ADDRESS_WIDTH-1:0]                 cfg_address,
  input  logic [CFG_TAG_WIDTH-1:0]                     cfg_tag,
  input  logic [CFG_DATA_WIDTH-1:0]                    cfg_data,

  input  logic                                         unknown_type,
  input  logic                                         frame_ignored,
  input  logic                                         frame_counted,
  input  logic [1:0]                                   words_dropped,
  input  logic [FRAMES_WIDTH+1:0]                      frames_dropped,
  input  logic                                         report_lost,
  input  logic [4:0]                                   events_dropped,

  input  logic                                         ready,
  input  logic                                         sweep_running,
  input  logic                                         armed,
  input  logic [BIN_INDEX_WIDTH-1:0]                   bin_index,
  input  logic [WATCH_CHANNELS-1:0][WINDOW_WIDTH-1:0]  window_sum,
  input  logic [WATCH_CHANNELS-1:0][WINDOW_WIDTH-1:0]  peak_sum,
  input  logic [WATCH_CHANNELS-1:0]                    in_burst,
  input  logic [WATCH_CHANNELS-1:0]                    event_held,

  output logic                                         count_enable,
  output logic                                         burst_enable,
  output logic [BIN_PERIOD_WIDTH-1:0]                  bin_period,
  output logic [TOD_WIDTH-1:0]                         first_boundary,
  output logic                                         arm,
  output logic [SLICE_SHIFT_WIDTH-1:0]                 slice_shift,
  output logic [WATCH_CHANNELS-1:0][STREAM_WIDTH-1:0]  match_value,
  output logic [WATCH_CHANNELS-1:0][STREAM_WIDTH-1:0]  match_mask,
  output logic [WATCH_CHANNELS-1:0][WINDOW_WIDTH-1:0]  start_threshold,
  output logic [WATCH_CHANNELS-1:0][WINDOW_WIDTH-1:0]  end_threshold,
  output logic [WATCH_CHANNELS-1:0]                    channel_enable,
  output logic                                         burst_judge_enable,
  output logic [WATCH_CHANNELS-1:0]                    channel_judge_enable,

  output logic                                         response_valid,
  output logic [CFG_ADDRESS_WIDTH-1:0]                 response_address,
  output logic [CFG_TAG_WIDTH-1:0]                     response_tag,
  output logic                                         response_unknown,
  output logic [CFG_DATA_WIDTH-1:0]                    response_data,
  input  logic                                         response_ready
);

  // Every register takes effect where its unit uses it, as many cycles after
  // the write as that unit lies behind the input stage, so that a write
  // applies to the descriptors after it and to none before it. A read samples
  // each register at the same offset.
  localparam int MATCH_STAGE = 1;               // frames are matched one cycle after the input stage
  localparam int JUDGE_STAGE = 5;               // windows are compared five cycles after it
  localparam int READ_STAGES = JUDGE_STAGE + 1;

  function automatic logic [31:0] saturating_add(input logic [31:0] value, input logic [31:0] increment);
    logic [32:0] sum;
    sum = {1'b0, value} + {1'b0, increment};
    return sum[32] ? '1 : sum[31:0];
  endfunction

  // WRITE DECODE
  logic                             global_write;
  logic                             channel_write;
  logic [CHANNEL_WIDTH-1:0]         write_channel;
  logic [3:0]                       write_field;

  assign global_write = cfg_valid & cfg_write & (cfg_address[11:4] == 8'h00);
  assign channel_write = cfg_valid & cfg_write & (cfg_address[11:8] == ADDR_CHANNEL_BASE[11:8]);
  assign write_channel = cfg_address[7:4];
  assign write_field = cfg_address[3:0];

  // GLOBAL CONFIGURATION
  logic                     control_write;
  logic                     period_write;
  logic                     low_write;
  logic                     high_write;
  logic                     shift_write;
  logic                     period_clk;
  logic [BIN_PERIOD_WIDTH-1:0] period_clamped;
  logic [SLICE_SHIFT_WIDTH-1:0] shift_clamped;

  assign control_write = global_write & (cfg_address[3:0] == ADDR_CONTROL[3:0]);
  assign period_write = global_write & (cfg_address[3:0] == ADDR_BIN_PERIOD[3:0]);
  assign low_write = global_write & (cfg_address[3:0] == ADDR_FIRST_BOUNDARY_LOW[3:0]);
  assign high_write = global_write & (cfg_address[3:0] == ADDR_FIRST_BOUNDARY_HIGH[3:0]);
  assign shift_write = global_write & (cfg_address[3:0] == ADDR_SLICE_SHIFT[3:0]);

  // The clamp takes the whole written word, so a value above 24 bits becomes the maximum.
  always_comb begin
    if (cfg_data < 32'(BIN_PERIOD_MIN)) begin
      period_clamped = BIN_PERIOD_MIN;
    end else if (cfg_data > 32'(BIN_PERIOD_MAX)) begin
      period_clamped = BIN_PERIOD_MAX;
    end else begin
      period_clamped = cfg_data[BIN_PERIOD_WIDTH-1:0];
    end

    if (cfg_data < 32'(SLICE_SHIFT_MIN)) begin
      shift_clamped = SLICE_SHIFT_MIN;
    end else if (cfg_data > 32'(SLICE_SHIFT_MAX)) begin
      shift_clamped = SLICE_SHIFT_MAX;
    end else begin
      shift_clamped = cfg_data[SLICE_SHIFT_WIDTH-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      count_enable <= 1'b0;
      burst_enable <= 1'b0;
      slice_shift <= SLICE_SHIFT_RESET;
      arm <= 1'b0;
    end else begin
      if (control_write) begin
        count_enable <= cfg_data[0];
        burst_enable <= cfg_data[1];
      end
      if (shift_write) begin
        slice_shift <= shift_clamped;
      end
      arm <= high_write;
    end
  end

  rmm_clock_gate u_period_gate (
    .clk         (clk),
    .enable      (period_write | reset),
    .test_enable (test_enable),
    .gated_clk   (period_clk)
  );

  always_ff @(posedge period_clk) begin
    if (reset) begin
      bin_period <= BIN_PERIOD_RESET;
    end else begin
      bin_period <= period_clamped;
    end
  end

  // FIRST_BOUNDARY_LOW and FIRST_BOUNDARY_HIGH
  for (genvar w = 0; w < 2; w++) begin : g_boundary
    logic        word_clk;
    logic [31:0] word;

    rmm_clock_gate u_word_gate (
      .clk         (clk),
      .enable      ((w == 0 ? low_write : high_write) | reset),
      .test_enable (test_enable),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      if (reset) begin
        word <= '0;
      end else begin
        word <= cfg_data;
      end
    end

    assign first_boundary[32*w +: 32] = word;
  end


  // CHANNEL WRITE PIPELINE
  logic [JUDGE_STAGE:0]                           late_valid;
  logic [JUDGE_STAGE:0][CHANNEL_WIDTH-1:0]        late_channel;
  logic [JUDGE_STAGE:0][2:0]                      late_field;
  logic [JUDGE_STAGE:0][WINDOW_WIDTH-1:0]         late_data;

  assign late_valid[0] = channel_write & (write_field <= CHANNEL_CONTROL);
  assign late_channel[0] = write_channel;
  assign late_field[0] = write_field[2:0];
  assign late_data[0] = cfg_data[WINDOW_WIDTH-1:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      late_valid[JUDGE_STAGE:1] <= '0;
    end else begin
      late_valid[JUDGE_STAGE:1] <= late_valid[JUDGE_STAGE-1:0];
    end
  end

  for (genvar s = 1; s <= JUDGE_STAGE; s++) begin : g_late
    logic                     stage_clk;
    logic [CHANNEL_WIDTH-1:0] stage_channel;
    logic [2:0]               stage_field;
    logic [WINDOW_WIDTH-1:0]  stage_data;

    rmm_clock_gate u_stage_gate (
      .clk         (clk),
      .enable      (late_valid[s-1]),
      .test_enable (test_enable),
      .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      stage_channel <= late_channel[s-1];
      stage_field <= late_field[s-1];
      stage_data <= late_data[s-1];
    end

    assign late_channel[s] = stage_channel;
    assign late_field[s] = stage_field;
    assign late_data[s] = stage_data;
  end

  // CHANNEL CONFIGURATION
  // Match value, match mask and the channel enable serve the frame match.
  // The thresholds and a second copy of the enable serve the judgement.
  logic [JUDGE_STAGE-1:0] burst_enable_delay;

  always_ff @(posedge clk) begin
    if (reset) begin
      burst_enable_delay <= '0;
    end else begin
      burst_enable_delay <= {burst_enable_delay[JUDGE_STAGE-2:0], burst_enable};
    end
  end

  assign burst_judge_enable = burst_enable_delay[JUDGE_STAGE-1];

  for (genvar c = 0; c < WATCH_CHANNELS; c++) begin : g_channel
    logic match_selected;
    logic judge_selected;

    assign match_selected = late_valid[MATCH_STAGE] & (late_channel[MATCH_STAGE] == CHANNEL_WIDTH'(c));
    assign judge_selected = late_valid[JUDGE_STAGE] & (late_channel[JUDGE_STAGE] == CHANNEL_WIDTH'(c));

    always_ff @(posedge clk) begin
      if (reset) begin
        channel_enable[c] <= 1'b0;
        channel_judge_enable[c] <= 1'b0;
      end else begin
        if (match_selected & (late_field[MATCH_STAGE] == CHANNEL_CONTROL[2:0])) begin
          channel_enable[c] <= late_data[MATCH_STAGE][0];
        end
        if (judge_selected & (late_field[JUDGE_STAGE] == CHANNEL_CONTROL[2:0])) begin
          channel_judge_enable[c] <= late_data[JUDGE_STAGE][0];
        end
      end
    end

    for (genvar f = 0; f < 4; f++) begin : g_field
      localparam int WIDTH = (f < 2) ? STREAM_WIDTH : WINDOW_WIDTH;
      localparam int STAGE = (f < 2) ? MATCH_STAGE : JUDGE_STAGE;

      logic             field_clk;
      logic [WIDTH-1:0] field;

      rmm_clock_gate u_field_gate (
        .clk         (clk),
        .enable      ((late_valid[STAGE] & (late_channel[STAGE] == CHANNEL_WIDTH'(c))
                       & (late_field[STAGE] == 3'(f))) | reset),
        .test_enable (test_enable),
        .gated_clk   (field_clk)
      );

      always_ff @(posedge field_clk) begin
        if (reset) begin
          field <= '0;
        end else begin
          field <= late_data[STAGE][WIDTH-1:0];
        end
      end

      if (f == CHANNEL_MATCH_VALUE) begin : g_value
        assign match_value[c] = field;
      end else if (f == CHANNEL_MATCH_MASK) begin : g_mask
        assign match_mask[c] = field;
      end else if (f == CHANNEL_START_THRESHOLD) begin : g_start
        assign start_threshold[c] = field;
      end else begin : g_end
        assign end_threshold[c] = field;
      end
    end
  end

  // COUNTERS
  // Descriptor pulses from the input stage are delayed to meet the drops,
  // which reach here from the update pipeline, at the late read sample.
  logic [JUDGE_STAGE-1:0][2:0] pulse_delay;
  logic                        late_counted;
  logic                        late_ignored;
  logic                        late_unknown;
  logic [31:0] frames_counted_count;
  logic [31:0] ignored_frames_count;
  logic [31:0] unknown_types_count;
  logic [31:0] dropped_words_count;
  logic [31:0] dropped_frames_count;
  logic [31:0] dropped_responses_count;
  logic [31:0] dropped_events_count;
  logic [31:0] lost_reports_count;
  logic        response_dropped;

  always_ff @(posedge clk) begin
    if (reset) begin
      pulse_delay <= '0;
    end else begin
      pulse_delay <= {pulse_delay[JUDGE_STAGE-2:0], {frame_counted, frame_ignored, unknown_type}};
    end
  end

  assign {late_counted, late_ignored, late_unknown} = pulse_delay[JUDGE_STAGE-1];

  always_ff @(posedge clk) begin
    if (reset) begin
      frames_counted_count <= '0;
      ignored_frames_count <= '0;
      unknown_types_count <= '0;
      dropped_words_count <= '0;
      dropped_frames_count <= '0;
      dropped_responses_count <= '0;
      dropped_events_count <= '0;
      lost_reports_count <= '0;
    end else begin
      frames_counted_count <= frames_counted_count + 32'(late_counted);
      ignored_frames_count <= saturating_add(ignored_frames_count, 32'(late_ignored));
      unknown_types_count <= saturating_add(unknown_types_count, 32'(late_unknown));
      dropped_words_count <= saturating_add(dropped_words_count, 32'(words_dropped));
      dropped_frames_count <= saturating_add(dropped_frames_count, 32'(frames_dropped));
      dropped_responses_count <= saturating_add(dropped_responses_count, 32'(response_dropped));
      dropped_events_count <= saturating_add(dropped_events_count, 32'(events_dropped));
      lost_reports_count <= saturating_add(lost_reports_count, 32'(report_lost));
    end
  end

  // READ PIPELINE
  // Stage s holds a read s cycles after the input stage. The data is taken
  // from the global registers at the input stage, from the match registers
  // at stage MATCH_STAGE + 1 and from everything else at the last stage.
  logic [READ_STAGES:0]                          read_valid;
  logic [READ_STAGES:0][CFG_ADDRESS_WIDTH-1:0]   read_address;
  logic [READ_STAGES:0][CFG_TAG_WIDTH-1:0]       read_tag;
  logic [READ_STAGES:0][CFG_DATA_WIDTH:0]        read_result;
  logic [CFG_DATA_WIDTH:0]                       global_result;
  logic [CFG_DATA_WIDTH:0]                       match_result;
  logic [CFG_DATA_WIDTH:0]                       late_result;

  assign read_valid[0] = cfg_valid & ~cfg_write;
  assign read_address[0] = cfg_address;
  assign read_tag[0] = cfg_tag;
  assign read_result[0] = global_result;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid[READ_STAGES:1] <= '0;
    end else begin
      read_valid[READ_STAGES:1] <= read_valid[READ_STAGES-1:0];
    end
  end

  for (genvar s = 1; s <= READ_STAGES; s++) begin : g_read
    logic                         stage_clk;
    logic [CFG_ADDRESS_WIDTH-1:0] stage_address;
    logic [CFG_TAG_WIDTH-1:0]     stage_tag;
    logic [CFG_DATA_WIDTH:0]      stage_result;

    rmm_clock_gate u_stage_gate (
      .clk         (clk),
      .enable      (read_valid[s-1]),
      .test_enable (test_enable),
      .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      stage_address <= read_address[s-1];
      stage_tag <= read_tag[s-1];
      stage_result <= (s == MATCH_STAGE + 2) ? match_result : read_result[s-1];
    end

    assign read_address[s] = stage_address;
    assign read_tag[s] = stage_tag;
    assign read_result[s] = stage_result;
  end

  // GLOBAL REGISTERS AT THE INPUT STAGE
  // A result is {unknown, data}. Addresses that are not global pass a
  // placeholder that a later stage replaces.
  always_comb begin
    global_result = '0;
    if (cfg_address[11:4] != 8'h00) begin
      global_result = {1'b1, 32'd0};
    end else begin
      case (cfg_address[3:0])
        ADDR_ID[3:0]:                  global_result = {1'b0, ID_VALUE};
        ADDR_CONTROL[3:0]:             global_result = {1'b0, 30'd0, burst_enable, count_enable};
        ADDR_BIN_PERIOD[3:0]:          global_result = {1'b0, 32'(bin_period)};
        ADDR_FIRST_BOUNDARY_LOW[3:0]:  global_result = {1'b0, first_boundary[31:0]};
        ADDR_FIRST_BOUNDARY_HIGH[3:0]: global_result = {1'b0, first_boundary[63:32]};
        ADDR_SLICE_SHIFT[3:0]:         global_result = {1'b0, 32'(slice_shift)};
        default:                       global_result = '0;
      endcase
    end
  end

  // CHANNEL MATCH REGISTERS
  logic [CFG_ADDRESS_WIDTH-1:0] match_address;
  logic [CHANNEL_WIDTH-1:0]     match_channel;
  logic                         match_known;

  assign match_address = read_address[MATCH_STAGE + 1];
  assign match_channel = match_address[7:4];
  assign match_known = (match_address[11:8] == ADDR_CHANNEL_BASE[11:8]) && (32'(match_channel) < WATCH_CHANNELS);

  always_comb begin
    match_result = read_result[MATCH_STAGE + 1];
    if (match_known) begin
      case (match_address[3:0])
        CHANNEL_MATCH_VALUE: match_result = {1'b0, 32'(match_value[match_channel])};
        CHANNEL_MATCH_MASK:  match_result = {1'b0, 32'(match_mask[match_channel])};
        CHANNEL_CONTROL:     match_result = {1'b0, 32'(channel_enable[match_channel])};
        default:             match_result = read_result[MATCH_STAGE + 1];
      endcase
    end
  end

  // LATE REGISTERS
  logic [CFG_ADDRESS_WIDTH-1:0] address;
  logic [CHANNEL_WIDTH-1:0]     read_channel;
  logic                         channel_known;

  assign address = read_address[READ_STAGES];
  assign read_channel = address[7:4];
  assign channel_known = (address[11:8] == ADDR_CHANNEL_BASE[11:8]) && (32'(read_channel) < WATCH_CHANNELS);

  always_comb begin
    late_result = read_result[READ_STAGES];
    if (address[11:4] == 8'h00) begin
      case (address[3:0])
        ADDR_STATUS[3:0]:            late_result = {1'b0, 29'd0, armed, sweep_running, ready};
        ADDR_BIN_INDEX[3:0]:         late_result = {1'b0, 32'(bin_index)};
        ADDR_FRAMES_COUNTED[3:0]:    late_result = {1'b0, frames_counted_count};
        ADDR_IGNORED_FRAMES[3:0]:    late_result = {1'b0, ignored_frames_count};
        ADDR_UNKNOWN_TYPES[3:0]:     late_result = {1'b0, unknown_types_count};
        ADDR_DROPPED_WORDS[3:0]:     late_result = {1'b0, dropped_words_count};
        ADDR_DROPPED_FRAMES[3:0]:    late_result = {1'b0, dropped_frames_count};
        ADDR_DROPPED_RESPONSES[3:0]: late_result = {1'b0, dropped_responses_count};
        ADDR_DROPPED_EVENTS[3:0]:    late_result = {1'b0, dropped_events_count};
        ADDR_LOST_REPORTS[3:0]:      late_result = {1'b0, lost_reports_count};
        default:                     late_result = read_result[READ_STAGES];
      endcase
    end else if (channel_known) begin
      case (address[3:0])
        CHANNEL_START_THRESHOLD: late_result = {1'b0, 32'(start_threshold[read_channel])};
        CHANNEL_END_THRESHOLD:   late_result = {1'b0, 32'(end_threshold[read_channel])};
        CHANNEL_WINDOW_SUM:      late_result = {1'b0, 32'(window_sum[read_channel])};
        CHANNEL_PEAK_SUM:        late_result = {1'b0, 32'(peak_sum[read_channel])};
        CHANNEL_STATUS:          late_result = {1'b0, 30'd0, event_held[read_channel], in_burst[read_channel]};
        default:                 late_result = read_result[READ_STAGES];
      endcase
    end
  end

  // RESPONSE QUEUE
  localparam int ENTRY_WIDTH = CFG_ADDRESS_WIDTH + CFG_TAG_WIDTH + 1 + CFG_DATA_WIDTH;

  logic [RESPONSE_QUEUE_DEPTH-1:0][ENTRY_WIDTH-1:0] queue;
  logic                                             answer_valid;
  logic [ENTRY_WIDTH-1:0]                           answer;
  logic                                             answer_clk;
  logic [1:0]                                       head;
  logic [1:0]                                       tail;
  logic [2:0]                                       count;
  logic                                             push;
  logic                                             pop;

  // The answer is registered once more before the queue, to keep the late
  // multiplexer off the queue's write path.
  always_ff @(posedge clk) begin
    if (reset) begin
      answer_valid <= 1'b0;
    end else begin
      answer_valid <= read_valid[READ_STAGES];
    end
  end

  rmm_clock_gate u_answer_gate (
    .clk         (clk),
    .enable      (read_valid[READ_STAGES]),
    .test_enable (test_enable),
    .gated_clk   (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    answer <= {address, read_tag[READ_STAGES], late_result};
  end

  assign pop = response_valid & response_ready;
  assign push = answer_valid & (count != 3'(RESPONSE_QUEUE_DEPTH));
  assign response_dropped = answer_valid & (count == 3'(RESPONSE_QUEUE_DEPTH));
  assign response_valid = count != '0;
  assign {response_address, response_tag, response_unknown, response_data} = queue[head];

  always_ff @(posedge clk) begin
    if (reset) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      if (push) begin
        tail <= tail + 1'b1;
      end
      if (pop) begin
        head <= head + 1'b1;
      end
      count <= count + 3'(push) - 3'(pop);
    end
  end

  for (genvar e = 0; e < RESPONSE_QUEUE_DEPTH; e++) begin : g_entry
    logic                   entry_clk;
    logic [ENTRY_WIDTH-1:0] entry;

    rmm_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push & (tail == 2'(e))),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= answer;
    end

    assign queue[e] = entry;
  end

endmodule
