// Bin and slice boundaries from the sampled time of day.
module rmm_timebase
  import rmm_pkg::*;
(
  input  logic                         core_clk,
  input  logic                         core_reset,
  input  logic [TOD_WIDTH-1:0]         tod,
  input  logic [BIN_PERIOD_WIDTH-1:0]  bin_period,
  input  logic [TOD_WIDTH-1:0]         first_boundary,
  input  logic                         arm,
  input  logic [SLICE_SHIFT_WIDTH-1:0] slice_shift,
  input  logic                         frame_counted,
  input  logic [TIMESTAMP_WIDTH-1:0]   frame_timestamp,
  output logic [TAG_WIDTH-1:0]         stamp,
  output logic                         slice_now,
  output logic                         armed,
  output logic [BIN_INDEX_WIDTH-1:0]   bin_index,
  output logic                         boundary_valid,
  output logic [1:0]                   boundary_cause,
  output logic [BIN_INDEX_WIDTH-1:0]   boundary_bin,
  output logic [TIMESTAMP_WIDTH-1:0]   boundary_last_timestamp,
  output logic [TOD_WIDTH-1:0]         boundary_tod
);

  localparam int HOLDOFF_WIDTH = $clog2(STEP_HOLDOFF_CYCLES + 1);

  logic [TOD_WIDTH-1:0]       next_boundary;
  logic [TOD_WIDTH-1:0]       next_plus_period;
  logic                       next_settled;     // next_plus_period follows next_boundary
  logic [TOD_WIDTH-1:0]       previous_tod;
  logic                       previous_valid;
  logic [HOLDOFF_WIDTH-1:0]   holdoff_count;
  logic                       holdoff_done;
  logic                       step_pending;
  logic [1:0]                 step_cause;
  logic [TIMESTAMP_WIDTH-1:0] last_timestamp;

  logic                       step_back;
  logic                       step_forward;
  logic                       step_now;
  logic                       normal_boundary;
  logic                       step_boundary;
  logic                       boundary_now;
  logic [1:0]                 cause_now;
  logic [TOD_WIDTH-1:0]       period;
  logic [TOD_WIDTH-1:0]       slice_mask;

  assign period = {{(TOD_WIDTH-BIN_PERIOD_WIDTH){1'b0}}, bin_period};

  // BOUNDARY DECISION
  // The sum one period past the next boundary is registered a cycle after the boundary moves, and that
  // sample makes no forward-step test. A forward step seen a sample late still waits out the holdoff.
  // Normal boundaries wait out the same holdoff, to avoid cutting a running sweep short when the time
  // of day jumps ahead by less than a step.
  assign step_back = previous_valid && (tod < previous_tod);
  assign step_forward = next_settled && (tod >= next_plus_period);
  assign step_now = armed && !arm && (step_back || step_forward);
  assign normal_boundary = armed && !arm && holdoff_done && !step_now && !step_pending && (tod >= next_boundary);
  assign step_boundary = armed && !arm && (step_pending || step_now) && holdoff_done;
  assign boundary_now = normal_boundary || step_boundary;

  always_comb begin
    if (normal_boundary) begin
      cause_now = CAUSE_NORMAL;
    end else if (step_pending) begin
      cause_now = step_cause;
    end else if (step_back) begin
      cause_now = CAUSE_STEP_BACK;
    end else begin
      cause_now = CAUSE_STEP_FORWARD;
    end
  end

  // Sample of the arming write belongs to bin 0.
  always_comb begin
    if (arm) begin
      stamp = '0;
    end else if (boundary_now) begin
      stamp = bin_index[TAG_WIDTH-1:0] + 1'b1;
    end else begin
      stamp = bin_index[TAG_WIDTH-1:0];
    end
  end

  // BOUNDARY STATE
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      armed <= 1'b0;
      bin_index <= '0;
      step_pending <= 1'b0;
      step_cause <= CAUSE_NORMAL;
      holdoff_count <= '0;
      holdoff_done <= 1'b0;
      next_boundary <= '0;
      next_settled <= 1'b0;
    end else begin
      next_settled <= !(arm || boundary_now);
      if (arm) begin
        armed <= 1'b1;
        bin_index <= '0;
        step_pending <= 1'b0;
        next_boundary <= first_boundary;
      end else if (normal_boundary) begin
        bin_index <= bin_index + 1'b1;
        next_boundary <= next_plus_period;
      end else if (step_boundary) begin
        bin_index <= bin_index + 1'b1;
        step_pending <= 1'b0;
        next_boundary <= tod + period;
      end else if (step_now && !step_pending) begin
        step_pending <= 1'b1;
        step_cause <= cause_now;
      end

      // Start at 2 on arm, because the arm pulse comes one cycle after the edge of the arming write and
      // the holdoff counts from that edge.
      if (arm) begin
        holdoff_count <= HOLDOFF_WIDTH'(2);
        holdoff_done <= 1'b0;
      end else if (boundary_now) begin
        holdoff_count <= HOLDOFF_WIDTH'(1);
        holdoff_done <= 1'b0;
      end else if (!holdoff_done) begin
        holdoff_count <= holdoff_count + 1'b1;
        holdoff_done <= holdoff_count == HOLDOFF_WIDTH'(STEP_HOLDOFF_CYCLES - 1);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    next_plus_period <= next_boundary + period;
  end

  // PREVIOUS SAMPLE AND SLICES
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      previous_valid <= 1'b0;
    end else begin
      previous_valid <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    previous_tod <= tod;
  end

  assign slice_mask = {TOD_WIDTH{1'b1}} << slice_shift;
  assign slice_now = previous_valid && (((tod ^ previous_tod) & slice_mask) != '0);

  // LAST COUNTED TIMESTAMP
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      last_timestamp <= '0;
    end else if (arm || boundary_now) begin
      last_timestamp <= frame_counted ? frame_timestamp : '0;
    end else if (frame_counted) begin
      last_timestamp <= frame_timestamp;
    end
  end

  // BOUNDARY EVENT
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      boundary_valid <= 1'b0;
    end else begin
      boundary_valid <= boundary_now;
    end
  end

  always_ff @(posedge core_clk) begin
    if (boundary_now) begin
      boundary_cause <= cause_now;
      boundary_bin <= bin_index;
      boundary_last_timestamp <= last_timestamp;
      boundary_tod <= tod;
    end
  end

endmodule
