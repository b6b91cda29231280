// One burst watch channel: slice accumulator, window sum, hysteresis and event holding register.
module rmm_burst_channel
  import rmm_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         test_enable,

  input  logic [STREAM_WIDTH-1:0]      match_value,
  input  logic [STREAM_WIDTH-1:0]      match_mask,
  input  logic [WINDOW_WIDTH-1:0]      start_threshold,
  input  logic [WINDOW_WIDTH-1:0]      end_threshold,
  input  logic                         channel_enable,
  input  logic                         judge_enable,

  input  logic                         arrival_valid,
  input  logic [STREAM_WIDTH-1:0]      arrival_stream,
  input  logic [LENGTH_WIDTH-1:0]      frame_length,
  input  logic                         boundary,
  input  logic [2:0]                   scale,

  output logic [SLICE_COUNT_WIDTH-1:0] closed_count,
  input  logic [SLICE_COUNT_WIDTH-1:0] oldest_count,
  input  logic                         delta_step,
  input  logic                         window_step,
  input  logic                         decide_step,
  input  logic [TOD_WIDTH-1:0]         boundary_time,

  output logic [WINDOW_WIDTH-1:0]      window_sum,
  output logic [WINDOW_WIDTH-1:0]      peak_sum,
  output logic                         in_burst,
  output logic                         event_held,
  output logic                         event_dropped,

  input  logic                         event_take,
  output logic                         event_end,
  output logic [WINDOW_WIDTH-1:0]      event_window,
  output logic [WINDOW_WIDTH-1:0]      event_peak,
  output logic [TOD_WIDTH-1:0]         event_time
);

  // MATCH
  // The match is registered beside the frame stage, so the add below starts
  // from flip-flops.
  logic match;

  always_ff @(posedge clk) begin
    if (reset) begin
      match <= 1'b0;
    end else begin
      match <= arrival_valid & channel_enable & (((arrival_stream ^ match_value) & match_mask) == '0);
    end
  end

  // SLICE ACCUMULATOR
  logic [SLICE_SUM_WIDTH-1:0]  accumulator;
  logic [SLICE_SUM_WIDTH:0]    accumulator_sum;
  logic [SLICE_SUM_WIDTH-1:0]  accumulator_next;
  logic [SLICE_SUM_WIDTH-1:0]  scaled;
  logic [SLICE_SUM_WIDTH-1:0]  remainder_mask;
  logic [SLICE_SUM_WIDTH-1:0]  frame_added;
  logic                        accumulator_clk;

  assign frame_added = match ? SLICE_SUM_WIDTH'(frame_length) : '0;
  assign accumulator_sum = {1'b0, accumulator} + {1'b0, frame_added};
  assign scaled = accumulator >> scale;
  assign remainder_mask = ~(SLICE_SUM_WIDTH'('1) << scale);

  // The remainder is below 64 and a length below 16384, so the sum after a
  // boundary cannot overflow.
  always_comb begin
    if (boundary) begin
      accumulator_next = (accumulator & remainder_mask) + frame_added;
    end else if (accumulator_sum[SLICE_SUM_WIDTH]) begin
      accumulator_next = '1;
    end else begin
      accumulator_next = accumulator_sum[SLICE_SUM_WIDTH-1:0];
    end
  end

  rmm_clock_gate u_accumulator_gate (
    .clk         (clk),
    .enable      (boundary | match | reset),
    .test_enable (test_enable),
    .gated_clk   (accumulator_clk)
  );

  always_ff @(posedge accumulator_clk) begin
    if (reset) begin
      accumulator <= '0;
    end else begin
      accumulator <= accumulator_next;
    end
  end

  // CLOSED SLICE COUNT
  // Reset to zero, because the ring is cleared from these registers.
  logic closed_clk;

  rmm_clock_gate u_closed_gate (
    .clk         (clk),
    .enable      (boundary | reset),
    .test_enable (test_enable),
    .gated_clk   (closed_clk)
  );

  always_ff @(posedge closed_clk) begin
    if (reset) begin
      closed_count <= '0;
    end else if (scaled[SLICE_SUM_WIDTH-1:SLICE_COUNT_WIDTH] != '0) begin
      closed_count <= '1;
    end else begin
      closed_count <= scaled[SLICE_COUNT_WIDTH-1:0];
    end
  end

  // SUBTRACT COLUMN
  logic [SLICE_COUNT_WIDTH:0] delta;
  logic                       delta_clk;

  rmm_clock_gate u_delta_gate (
    .clk         (clk),
    .enable      (delta_step),
    .test_enable (test_enable),
    .gated_clk   (delta_clk)
  );

  always_ff @(posedge delta_clk) begin
    delta <= {1'b0, closed_count} - {1'b0, oldest_count};
  end

  // ADD COLUMN
  // The window is the exact sum of the 64 counts in the ring, at most
  // 64 x 65535, so it never leaves 22 bits.
  logic window_clk;

  rmm_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (window_step | reset),
    .test_enable (test_enable),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    if (reset) begin
      window_sum <= '0;
    end else begin
      window_sum <= window_sum + {{(WINDOW_WIDTH-SLICE_COUNT_WIDTH-1){delta[SLICE_COUNT_WIDTH]}}, delta};
    end
  end

  // COMPARE COLUMN
  // The thresholds and the enables are taken here, in the cycle that lines up
  // with their register writes.
  logic start_reached;
  logic above_peak;
  logic below_end;
  logic judged;

  always_ff @(posedge clk) begin
    start_reached <= window_sum >= start_threshold;
    above_peak <= window_sum > peak_sum;
    below_end <= window_sum < end_threshold;
    judged <= judge_enable;
  end

  // BURST STATE
  logic                    burst_start;
  logic                    peak_update;
  logic                    burst_end;
  logic                    burst_event;
  logic [WINDOW_WIDTH-1:0] peak_next;
  logic [TOD_WIDTH-1:0]    peak_time;
  logic [TOD_WIDTH-1:0]    peak_time_next;
  logic                    peak_clk;

  assign burst_start = decide_step & judged & ~in_burst & start_reached;
  assign peak_update = decide_step & judged & in_burst & above_peak;
  assign burst_end = decide_step & judged & in_burst & below_end;
  assign burst_event = burst_start | burst_end;
  assign peak_next = peak_update ? window_sum : peak_sum;
  assign peak_time_next = peak_update ? boundary_time : peak_time;

  always_ff @(posedge clk) begin
    if (reset) begin
      in_burst <= 1'b0;
    end else if (burst_start) begin
      in_burst <= 1'b1;
    end else if (burst_end) begin
      in_burst <= 1'b0;
    end
  end

  rmm_clock_gate u_peak_gate (
    .clk         (clk),
    .enable      (burst_start | peak_update | reset),
    .test_enable (test_enable),
    .gated_clk   (peak_clk)
  );

  always_ff @(posedge peak_clk) begin
    if (reset) begin
      peak_sum <= '0;
    end else begin
      peak_sum <= window_sum;
    end
  end

  always_ff @(posedge peak_clk) begin
    peak_time <= boundary_time;
  end

  // EVENT HOLDING REGISTER
  logic event_load;
  logic holding_clk;

  assign event_load = burst_event & (~event_held | event_take);
  assign event_dropped = burst_event & event_held & ~event_take;

  always_ff @(posedge clk) begin
    if (reset) begin
      event_held <= 1'b0;
    end else if (event_load) begin
      event_held <= 1'b1;
    end else if (event_take) begin
      event_held <= 1'b0;
    end
  end

  rmm_clock_gate u_holding_gate (
    .clk         (clk),
    .enable      (event_load),
    .test_enable (test_enable),
    .gated_clk   (holding_clk)
  );

  always_ff @(posedge holding_clk) begin
    event_end <= burst_end;
    event_window <= window_sum;
    event_peak <= burst_end ? peak_next : window_sum;
    event_time <= burst_end ? peak_time_next : boundary_time;
  end

endmodule
