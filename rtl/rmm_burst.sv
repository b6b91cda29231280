// Burst detector: watch channels around the shared slice ring, with a round-robin event arbiter.
module rmm_burst
  import rmm_pkg::*;
(
  input  logic                                              clk,
  input  logic                                              reset,
  input  logic                                              test_enable,

  input  logic                                              burst_enable,
  input  logic [SLICE_SHIFT_WIDTH-1:0]                      slice_shift,
  input  logic [WATCH_CHANNELS-1:0][STREAM_WIDTH-1:0]       match_value,
  input  logic [WATCH_CHANNELS-1:0][STREAM_WIDTH-1:0]       match_mask,
  input  logic [WATCH_CHANNELS-1:0][WINDOW_WIDTH-1:0]       start_threshold,
  input  logic [WATCH_CHANNELS-1:0][WINDOW_WIDTH-1:0]       end_threshold,
  input  logic [WATCH_CHANNELS-1:0]                         channel_enable,
  input  logic                                              burst_judge_enable,
  input  logic [WATCH_CHANNELS-1:0]                         channel_judge_enable,

  input  logic                                              burst_frame_valid,
  input  logic [STREAM_WIDTH-1:0]                           burst_frame_stream,
  input  logic [LENGTH_WIDTH-1:0]                           burst_frame_length,
  input  logic                                              slice_boundary,
  input  logic [TOD_WIDTH-1:0]                              tod_sample,

  output logic                                              event_valid,
  output logic [CHANNEL_WIDTH-1:0]                          event_channel,
  output logic                                              event_end,
  output logic [WINDOW_WIDTH-1:0]                           event_window,
  output logic [WINDOW_WIDTH-1:0]                           event_peak,
  output logic [TOD_WIDTH-1:0]                              event_time,
  input  logic                                              event_ready,

  output logic [WATCH_CHANNELS-1:0][WINDOW_WIDTH-1:0]       window_sum,
  output logic [WATCH_CHANNELS-1:0][WINDOW_WIDTH-1:0]       peak_sum,
  output logic [WATCH_CHANNELS-1:0]                         in_burst,
  output logic [WATCH_CHANNELS-1:0]                         event_held,
  output logic [4:0]                                        events_dropped
);

  // FRAME STAGE
  logic [LENGTH_WIDTH-1:0]  frame_length;
  logic                     frame_clk;

  rmm_clock_gate u_frame_gate (
    .clk         (clk),
    .enable      (burst_frame_valid),
    .test_enable (test_enable),
    .gated_clk   (frame_clk)
  );

  always_ff @(posedge frame_clk) begin
    frame_length <= burst_frame_length;
  end

  // BOUNDARY PIPELINE
  // One ring write and one ring read serve a boundary, so a boundary is taken
  // only three cycles or more after the one before. A closer one is not taken
  // and its frames stay in the open slice.
  logic                 ring_ready;
  logic                 boundary_accept;
  logic                 boundary;
  logic                 delta_step;
  logic                 window_step;
  logic                 compare_step;
  logic                 decide_step;
  logic [TOD_WIDTH-1:0] first_time;
  logic [TOD_WIDTH-1:0] decide_time;
  logic                 first_time_clk;
  logic                 decide_time_clk;

  assign boundary_accept = slice_boundary & ring_ready & ~boundary & ~delta_step;

  always_ff @(posedge clk) begin
    if (reset) begin
      boundary <= 1'b0;
      delta_step <= 1'b0;
      window_step <= 1'b0;
      compare_step <= 1'b0;
      decide_step <= 1'b0;
    end else begin
      boundary <= boundary_accept;
      delta_step <= boundary;
      window_step <= delta_step;
      compare_step <= window_step;
      decide_step <= compare_step;
    end
  end

  rmm_clock_gate u_first_time_gate (
    .clk         (clk),
    .enable      (boundary_accept),
    .test_enable (test_enable),
    .gated_clk   (first_time_clk)
  );

  always_ff @(posedge first_time_clk) begin
    first_time <= tod_sample;
  end

  rmm_clock_gate u_decide_time_gate (
    .clk         (clk),
    .enable      (window_step),
    .test_enable (test_enable),
    .gated_clk   (decide_time_clk)
  );

  always_ff @(posedge decide_time_clk) begin
    decide_time <= first_time;
  end

  // SLICE SCALE
  // Two registers bring the scale to the boundary stage at the same offset
  // as the slice boundary itself, so a SLICE_SHIFT write applies from the
  // next sample on.
  logic [2:0] scale_next;
  logic [2:0] scale_early;
  logic [2:0] scale;

  always_comb begin
    if (slice_shift > 5'(SLICE_SCALE_BASE)) begin
      scale_next = 3'(slice_shift - 5'(SLICE_SCALE_BASE));
    end else begin
      scale_next = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      scale_early <= '0;
      scale <= '0;
    end else begin
      scale_early <= scale_next;
      scale <= scale_early;
    end
  end

  // RING CONTROL
  // After reset every slot is written with the zero counts of the closed
  // registers, then slot 0 is fetched so that the oldest counts are always
  // ready before the next boundary needs them.
  logic                          clearing;
  logic                          fetching;
  logic [RING_ADDRESS_WIDTH-1:0] slot;
  logic                          ring_enable;
  logic                          ring_write;
  logic [RING_ADDRESS_WIDTH-1:0] ring_address;
  logic [RING_WIDTH-1:0]         ring_write_data;
  logic [RING_WIDTH-1:0]         ring_read_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      clearing <= 1'b1;
      fetching <= 1'b0;
      ring_ready <= 1'b0;
      slot <= '0;
    end else if (clearing) begin
      slot <= slot + 1'b1;
      if (slot == RING_ADDRESS_WIDTH'(RING_SLOTS - 1)) begin
        clearing <= 1'b0;
        fetching <= 1'b1;
      end
    end else if (fetching) begin
      fetching <= 1'b0;
      ring_ready <= 1'b1;
    end else if (window_step) begin
      slot <= slot + 1'b1;
    end
  end

  assign ring_enable = clearing | fetching | delta_step | window_step;
  assign ring_write = clearing | delta_step;
  assign ring_address = window_step ? slot + 1'b1 : slot;

  rmm_ring_ram u_ring (
    .clk          (clk),
    .reset        (reset),
    .test_enable  (test_enable),
    .enable       (ring_enable),
    .write_enable (ring_write),
    .address      (ring_address),
    .write_data   (ring_write_data),
    .read_data    (ring_read_data)
  );

  // CHANNELS
  logic [WATCH_CHANNELS-1:0]                         event_take;
  logic [WATCH_CHANNELS-1:0]                         channel_dropped;
  logic [WATCH_CHANNELS-1:0]                         held_end;
  logic [WATCH_CHANNELS-1:0][WINDOW_WIDTH-1:0]       held_window;
  logic [WATCH_CHANNELS-1:0][WINDOW_WIDTH-1:0]       held_peak;
  logic [WATCH_CHANNELS-1:0][TOD_WIDTH-1:0]          held_time;

  if (WATCH_CHANNELS * SLICE_COUNT_WIDTH < RING_WIDTH) begin : g_ring_spare
    assign ring_write_data[RING_WIDTH-1:WATCH_CHANNELS*SLICE_COUNT_WIDTH] = '0;
  end

  for (genvar c = 0; c < WATCH_CHANNELS; c++) begin : g_channel
    rmm_burst_channel u_channel (
      .clk             (clk),
      .reset           (reset),
      .test_enable     (test_enable),
      .match_value     (match_value[c]),
      .match_mask      (match_mask[c]),
      .start_threshold (start_threshold[c]),
      .end_threshold   (end_threshold[c]),
      .channel_enable  (channel_enable[c]),
      .judge_enable    (burst_judge_enable & channel_judge_enable[c]),
      .arrival_valid   (burst_frame_valid & burst_enable),
      .arrival_stream  (burst_frame_stream),
      .frame_length    (frame_length),
      .boundary        (boundary),
      .scale           (scale),
      .closed_count    (ring_write_data[c*SLICE_COUNT_WIDTH +: SLICE_COUNT_WIDTH]),
      .oldest_count    (ring_read_data[c*SLICE_COUNT_WIDTH +: SLICE_COUNT_WIDTH]),
      .delta_step      (delta_step),
      .window_step     (window_step),
      .decide_step     (decide_step),
      .boundary_time   (decide_time),
      .window_sum      (window_sum[c]),
      .peak_sum        (peak_sum[c]),
      .in_burst        (in_burst[c]),
      .event_held      (event_held[c]),
      .event_dropped   (channel_dropped[c]),
      .event_take      (event_take[c]),
      .event_end       (held_end[c]),
      .event_window    (held_window[c]),
      .event_peak      (held_peak[c]),
      .event_time      (held_time[c])
    );
  end

  // EVENT ARBITER
  // The choice is registered first and the holding register is read a cycle
  // later through a registered select. The channel keeps its event held until
  // that read, and is left out of the choice meanwhile. Round robin keeps a
  // mask of the channels after the last one served.
  logic [WATCH_CHANNELS-1:0] request;
  logic [WATCH_CHANNELS-1:0] after_last;
  logic [WATCH_CHANNELS-1:0] masked_request;
  logic [WATCH_CHANNELS-1:0] candidates;
  logic [WATCH_CHANNELS-1:0] chosen_one;
  logic [WATCH_CHANNELS-1:0] grant_one;
  logic [CHANNEL_WIDTH-1:0]  chosen;
  logic                      grant_valid;
  logic [CHANNEL_WIDTH-1:0]  grant_channel;
  logic                      grant_move;
  logic                      grant_load;
  logic                      event_clk;

  assign request = event_held & ~(grant_valid ? grant_one : '0);
  assign masked_request = request & after_last;
  assign candidates = (masked_request != '0) ? masked_request : request;
  assign chosen_one = candidates & (~candidates + 1'b1);

  always_comb begin
    chosen = '0;
    for (int i = 0; i < WATCH_CHANNELS; i++) begin
      if (chosen_one[i]) begin
        chosen = CHANNEL_WIDTH'(i);
      end
    end
  end

  // The grant moves only into an empty output register, which keeps the
  // formatter's ready off the channels' holding registers. Two cycles an
  // event still serve all channels well inside the shortest slice.
  assign grant_move = grant_valid & ~event_valid;
  assign grant_load = (request != '0) & (~grant_valid | grant_move);
  assign event_take = grant_move ? grant_one : '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      grant_valid <= 1'b0;
      grant_one <= '0;
      grant_channel <= '0;
      after_last <= '1;
    end else begin
      if (grant_load) begin
        grant_valid <= 1'b1;
        grant_one <= chosen_one;
        grant_channel <= chosen;
        after_last <= ~((chosen_one << 1) - 1'b1);
      end else if (grant_move) begin
        grant_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      event_valid <= 1'b0;
    end else if (grant_move) begin
      event_valid <= 1'b1;
    end else if (event_ready) begin
      event_valid <= 1'b0;
    end
  end

  rmm_clock_gate u_event_gate (
    .clk         (clk),
    .enable      (grant_move),
    .test_enable (test_enable),
    .gated_clk   (event_clk)
  );

  always_ff @(posedge event_clk) begin
    event_channel <= grant_channel;
    event_end <= held_end[grant_channel];
    event_window <= held_window[grant_channel];
    event_peak <= held_peak[grant_channel];
    event_time <= held_time[grant_channel];
  end

  // DROPPED EVENTS
  // Registered before the count, because the drops wait for the arbiter's choice.
  logic [WATCH_CHANNELS-1:0] dropped_flags;

  always_ff @(posedge clk) begin
    if (reset) begin
      dropped_flags <= '0;
      events_dropped <= '0;
    end else begin
      dropped_flags <= channel_dropped;
      events_dropped <= 5'($countones(dropped_flags));
    end
  end

endmodule
