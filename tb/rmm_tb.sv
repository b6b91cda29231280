`timescale 1ns/1ps

module rmm_tb;

  import rmm_pkg::*;

  localparam int CHANNELS = WATCH_CHANNELS;
  localparam longint RECORD_FRAMES_MAX = (64'd1 << RECORD_FRAMES_WIDTH) - 1;
  localparam longint RECORD_BYTES_MAX = (64'd1 << RECORD_BYTES_WIDTH) - 1;
  localparam longint BANK_FRAMES_MAX = (64'd1 << FRAMES_WIDTH) - 1;
  localparam longint BANK_BYTES_MAX = (64'd1 << BYTES_WIDTH) - 1;
  localparam int ACCUMULATOR_MAX = (1 << SLICE_SUM_WIDTH) - 1;
  localparam int EXPORT_PHASE_PS = 371;        // keeps the export edges off the core grid
  localparam int RESET_SETTLE_CYCLES = 3;      // edges from a reset pin's rise to the first one taken
  localparam int LIVE_CYCLES = 16;             // live registers may show a value from this many edges either side
  localparam int LIVE_CHOICES = 8;             // distinct values kept for one live read
  localparam int HISTORY_DEPTH = 64;           // edges of live values kept, at least 2 * LIVE_CYCLES + 1
  localparam int CHANNEL_SLOTS = 1 << CHANNEL_WIDTH;
  localparam int DRAIN_EXPORT_CYCLES = 40;     // old beats may still leave after a core reset
  localparam int CUT_EXPORT_CYCLES = 4;        // the export side has seen a core reset by then
  localparam int EXPORT_LOSS_CYCLES = 3;       // beats sent this many core edges after export_rst_n falls may be lost

  // Time of day offsets for some runs. Between them and the default every bit from 16 to 62 of
  // the times in headers and events is seen both set and clear.
  localparam longint TOD_ODD_BITS = 64'h2AAA_AAAA_AAAA_0000;
  localparam longint TOD_EVEN_BITS = 64'h5555_5555_5555_0000;

  // PORTS
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b1;                   // falls at time 0, so that the pin edge clears the synchronizer
  logic desc_valid = 1'b0;
  logic [63:0] desc_data = '0;
  logic [63:0] tod_ns = '0;
  logic export_clk = 1'b0;
  logic export_rst_n = 1'b1;
  logic [127:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tready = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  rmm dut (.*);

  // RUN CONTROL
  string test_name = "workload";
  int errors = 0;
  string first_error = "";
  real watchdog_ns = 0.0;
  longint beats_received = 0;
  bit trace = 1'b0;

  initial trace = $test$plusargs("trace");

  int errors_of_kind[string];

  // Prints the first few failures of each kind, named by the message up to its colon or, where
  // it has none, up to its first number.
  function automatic void fail(string message);
    string kind;
    kind = message;
    for (int i = 0; i < message.len() && i < 40; i++)
      if (message[i] == ":") begin
        kind = message.substr(0, i - 1);
        break;
      end
    if (kind == message)
      for (int i = 0; i < message.len(); i++)
        if (message[i] inside {["0":"9"]} || i == 40) begin
          kind = message.substr(0, i - 1);
          break;
        end
    errors++;
    if (errors == 1)
      first_error = message;
    if (errors_of_kind.exists(kind))
      errors_of_kind[kind]++;
    else
      errors_of_kind[kind] = 1;
    if (errors_of_kind[kind] <= 4)
      $display("ERROR %0.3f ns: %s", $realtime, message);
  endfunction

  longint unsigned random_state = 64'h2545_F491_4F6C_DD1D;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[31:0] ^ random_state[63:32];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  // CLOCKS
  real core_period_ns = 0.943;
  int core_period_ps = 943;

  initial begin
    int high_ps;
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 0.943;
    core_period_ps = int'(core_period_ns * 1000.0);
    high_ps = core_period_ps / 2;
    forever begin
      #(real'(core_period_ps - high_ps) / 1000.0) core_clk = 1'b1;
      #(real'(high_ps) / 1000.0) core_clk = 1'b0;
    end
  end

  initial begin
    #(real'(EXPORT_PHASE_PS) / 1000.0);
    forever begin
      export_clk = 1'b1;
      #1.0 export_clk = 1'b0;
      #1.0;
    end
  end

  function automatic longint now_ps();
    return longint'($realtime * 1000.0 + 0.5);
  endfunction

  task automatic cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic export_cycles(int count);
    repeat (count) @(negedge export_clk);
  endtask

  // STIMULUS STATE
  localparam int PATTERN_RANDOM = 0;
  localparam int PATTERN_RUNS = 1;
  localparam int PATTERN_ROTATE = 2;
  localparam int PATTERN_DESCEND = 3;
  localparam int PATTERN_SLICE_BURST = 4;

  logic [64:0] script_queue[$];                 // bit 64 is valid, one entry per cycle
  logic [63:0] config_queue[$];
  bit traffic_on = 1'b0;
  int traffic_pattern = PATTERN_RANDOM;
  real traffic_rate = 0.0;                      // frames per core cycle
  real rate_credit = 0.0;
  longint traffic_start_tod = 0;
  longint traffic_stop_tod = 0;                 // 0 keeps the traffic going
  bit config_steals = 1'b0;                     // a queued access takes a due frame's slot
  int length_min = 64;
  int length_max = 64;
  int stream_fixed_mask = 0;                    // stream bits taken from stream_fixed_value
  int stream_fixed_value = 0;
  int rotation[$];
  int rotation_index = 0;
  int run_stream = 0;
  int run_left = 0;
  int descend_next = STREAMS - 1;
  int slice_burst_frames = 32;
  int slice_burst_left = 0;
  int slice_burst_index = 0;
  int driver_slice_shift = 10;
  longint frames_driven = 0;
  longint traffic_frame_limit = 0;              // 0 keeps the traffic going
  logic [31:0] stamp_counter = 32'h1000_0000;
  longint tod_offset = 64'h0000_0001_FFFF_0000;
  longint tod_jump_to = 0;                      // time of day for the next sample, then onwards from it
  logic [11:0] tag_counter = '0;

  function automatic logic [63:0] frame_descriptor(int stream, int length, logic [31:0] stamp);
    logic [9:0] stream_field;
    logic [13:0] length_field;
    stream_field = stream[9:0];
    length_field = length[13:0];
    return {TYPE_FRAME, stream_field, length_field, stamp};
  endfunction

  function automatic logic [63:0] config_descriptor(logic [7:0] kind, logic [11:0] address, logic [11:0] tag,
                                                    logic [31:0] data);
    return {kind, address, tag, data};
  endfunction

  function automatic int next_stream();
    int stream;
    case (traffic_pattern)
      PATTERN_RUNS: begin
        if (run_left == 0) begin
          int choice;
          choice = random_range(0, 9);
          run_stream = random_range(0, STREAMS - 1);
          case (choice)
            0: run_left = 1;
            1: run_left = 2;
            2: run_left = 3;
            3: run_left = random_range(40, 400);
            default: run_left = 1;
          endcase
        end
        run_left--;
        stream = run_stream;
      end
      PATTERN_ROTATE: begin
        stream = rotation[rotation_index];
        rotation_index = (rotation_index + 1) % rotation.size();
      end
      PATTERN_DESCEND: begin
        stream = descend_next;
        descend_next = (descend_next == 0) ? STREAMS - 1 : descend_next - 1;
      end
      PATTERN_SLICE_BURST: begin
        stream = ((slice_burst_index % CHANNELS) << 6) | random_range(0, 63);
        slice_burst_index++;
      end
      default: stream = random_range(0, STREAMS - 1);
    endcase
    return (stream & ~stream_fixed_mask) | (stream_fixed_value & stream_fixed_mask);
  endfunction

  // DESCRIPTOR DRIVER
  always @(posedge core_clk) begin : driver
    logic [63:0] next_tod;
    logic [63:0] data;
    bit valid;
    bit frame_due;
    bit active;
    if (tod_jump_to != 0) begin
      tod_offset = tod_jump_to - (now_ps() + core_period_ps) / 1000;
      tod_jump_to = 0;
    end
    next_tod = tod_offset + (now_ps() + core_period_ps) / 1000;
    valid = 1'b0;
    data = '0;
    active = traffic_on && (next_tod >= traffic_start_tod) && (traffic_stop_tod == 0 || next_tod < traffic_stop_tod)
             && (traffic_frame_limit == 0 || frames_driven < traffic_frame_limit);
    frame_due = 1'b0;
    if (active) begin
      if (traffic_pattern == PATTERN_SLICE_BURST) begin
        if ((next_tod >> driver_slice_shift) != (tod_ns >> driver_slice_shift)) begin
          slice_burst_left = slice_burst_frames;
          slice_burst_index = 0;
        end
        frame_due = slice_burst_left > 0;
      end else begin
        rate_credit += traffic_rate;
        frame_due = rate_credit >= 1.0;
      end
    end
    if (script_queue.size() != 0) begin
      logic [64:0] entry;
      entry = script_queue.pop_front();
      valid = entry[64];
      data = entry[63:0];
    end else if (config_queue.size() != 0 && (!frame_due || config_steals)) begin
      valid = 1'b1;
      data = config_queue.pop_front();
    end else if (frame_due) begin
      valid = 1'b1;
      data = frame_descriptor(next_stream(), random_range(length_min, length_max), stamp_counter);
      stamp_counter++;
      frames_driven++;
      if (traffic_pattern == PATTERN_SLICE_BURST)
        slice_burst_left--;
      else
        rate_credit -= 1.0;
    end
    desc_valid <= valid;
    desc_data <= data;
    tod_ns <= next_tod;
  end

  function automatic longint current_tod();
    return tod_offset + now_ps() / 1000;
  endfunction

  // SINK
  localparam int SINK_READY = 0;
  localparam int SINK_STALLED = 1;
  localparam int SINK_RANDOM = 2;
  int sink_mode = SINK_READY;
  int sink_ready_percent = 100;

  always @(posedge export_clk) begin : sink
    case (sink_mode)
      SINK_STALLED: m_axis_tready <= 1'b0;
      SINK_RANDOM: m_axis_tready <= random_range(0, 99) < sink_ready_percent;
      default: m_axis_tready <= 1'b1;
    endcase
  end

`include "rmm_tb_model.svh"
`include "rmm_tb_checker.svh"
`include "rmm_tb_tasks.svh"
`include "rmm_tb_runs.svh"
`include "rmm_tb_long_runs.svh"

  // WATCHDOG
  initial begin
    wait (watchdog_ns > 0.0);
    #(watchdog_ns);
    $display("BENCH FAIL watchdog: run %s still busy after %0.0f ns", test_name, watchdog_ns);
    $error("run %s hung", test_name);
    $finish;
  end

  initial begin
    longint unsigned seed;
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed))
      random_state ^= seed * 64'h9E37_79B9_7F4A_7C15;
    case (test_name)
      "workload": run_workload();
      "full_rate": run_full_rate();
      "same_stream": run_same_stream();
      "descending": run_descending();
      "slice_accuracy": run_slice_accuracy();
      "burst_events": run_burst_events();
      "time_steps": run_time_steps();
      "saturation": run_saturation();
      "backpressure": run_backpressure();
      "registers": run_registers();
      "resets": run_resets();
      "reset_phase": run_reset_phase();
      "tag_alias": run_tag_alias();
      "envelope": run_envelope();
      "slow_sink": run_slow_sink();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    end_run();
  end

endmodule
