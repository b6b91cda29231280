// West-edge input registers, descriptor decode and bin stamping.
module rmm_input
  import rmm_pkg::*;
(
  input  logic                          core_clk,
  input  logic                          core_reset,
  input  logic                          desc_valid,
  input  logic [DESC_WIDTH-1:0]         desc_data,
  input  logic [TOD_WIDTH-1:0]          tod_ns,
  input  logic                          count_enable,
  input  logic [BIN_PERIOD_WIDTH-1:0]   bin_period,
  input  logic [TOD_WIDTH-1:0]          first_boundary,
  input  logic                          arm,
  input  logic [SLICE_SHIFT_WIDTH-1:0]  slice_shift,
  input  logic                          ready,
  output logic                          cfg_valid,
  output logic                          cfg_write,
  output logic [CFG_ADDRESS_WIDTH-1:0]  cfg_address,
  output logic [CFG_TAG_WIDTH-1:0]      cfg_tag,
  output logic [CFG_DATA_WIDTH-1:0]     cfg_data,
  output logic                          unknown_type,
  output logic                          frame_ignored,
  output logic                          frame_counted,
  output logic                          burst_frame_valid,
  output logic [STREAM_WIDTH-1:0]       burst_frame_stream,
  output logic [LENGTH_WIDTH-1:0]       burst_frame_length,
  output logic [TOD_WIDTH-1:0]          tod_sample,
  output logic                          slice_boundary,
  output logic                          armed,
  output logic [BIN_INDEX_WIDTH-1:0]    bin_index,
  output logic                          lookup_valid,
  output logic [STREAM_WIDTH-1:0]       lookup_stream,
  output logic [LENGTH_WIDTH-1:0]       lookup_length,
  output logic [TAG_WIDTH-1:0]          lookup_stamp,
  output logic                          boundary_valid,
  output logic [1:0]                    boundary_cause,
  output logic [BIN_INDEX_WIDTH-1:0]    boundary_bin,
  output logic [TIMESTAMP_WIDTH-1:0]    boundary_last_timestamp,
  output logic [TOD_WIDTH-1:0]          boundary_tod
);

  logic                  desc_valid_q;
  logic [DESC_WIDTH-1:0] desc_q;
  logic [TOD_WIDTH-1:0]  tod_q;

  logic [7:0]            desc_type;
  logic                  valid;
  logic                  is_frame;
  logic                  counting;
  logic                  slice_now;

  // S1 INPUT REGISTERS
  // No reset and no logic here, because the pin budget leaves no room; reset qualifies the decode instead.
  always_ff @(posedge core_clk) begin
    desc_valid_q <= desc_valid;
    desc_q <= desc_data;
    tod_q <= tod_ns;
  end

  // DECODE
  assign desc_type = desc_q[TYPE_MSB:TYPE_LSB];
  assign valid = desc_valid_q && !core_reset;
  assign is_frame = valid && (desc_type == TYPE_FRAME);
  assign counting = ready && count_enable;

  assign cfg_valid = valid && ((desc_type == TYPE_WRITE) || (desc_type == TYPE_READ));
  assign cfg_write = desc_type == TYPE_WRITE;
  assign cfg_address = desc_q[CFG_ADDRESS_MSB:CFG_ADDRESS_LSB];
  assign cfg_tag = desc_q[CFG_TAG_MSB:CFG_TAG_LSB];
  assign cfg_data = desc_q[CFG_DATA_MSB:CFG_DATA_LSB];

  assign unknown_type = valid && (desc_type != TYPE_FRAME) && (desc_type != TYPE_WRITE) && (desc_type != TYPE_READ);
  assign frame_counted = is_frame && counting;
  assign frame_ignored = is_frame && !counting;

  // LOOKUP TOWARDS THE UPDATE PIPELINE
  assign lookup_valid = frame_counted;
  assign lookup_stream = desc_q[STREAM_MSB:STREAM_LSB];
  assign lookup_length = desc_q[LENGTH_MSB:LENGTH_LSB];

  rmm_timebase u_timebase (
    .core_clk                (core_clk),
    .core_reset              (core_reset),
    .tod                     (tod_q),
    .bin_period              (bin_period),
    .first_boundary          (first_boundary),
    .arm                     (arm),
    .slice_shift             (slice_shift),
    .frame_counted           (frame_counted),
    .frame_timestamp         (desc_q[TIMESTAMP_MSB:TIMESTAMP_LSB]),
    .stamp                   (lookup_stamp),
    .slice_now               (slice_now),
    .armed                   (armed),
    .bin_index               (bin_index),
    .boundary_valid          (boundary_valid),
    .boundary_cause          (boundary_cause),
    .boundary_bin            (boundary_bin),
    .boundary_last_timestamp (boundary_last_timestamp),
    .boundary_tod            (boundary_tod)
  );

  // S2 REGISTERS TOWARDS THE BURST DETECTOR
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      burst_frame_valid <= 1'b0;
      slice_boundary <= 1'b0;
    end else begin
      burst_frame_valid <= is_frame && ready;
      slice_boundary <= slice_now;
    end
  end

  always_ff @(posedge core_clk) begin
    burst_frame_stream <= desc_q[STREAM_MSB:STREAM_LSB];
    burst_frame_length <= desc_q[LENGTH_MSB:LENGTH_LSB];
    tod_sample <= tod_q;
  end

endmodule
