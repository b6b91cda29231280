// Slice ring: the 64 x 256 macro with its output registered beside it.
module rmm_ring_ram (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,
  input  logic         enable,
  input  logic         write_enable,
  input  logic [5:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  logic [255:0] macro_data;
  logic         read_pending;
  logic         capture_clk;
  logic         macro_clk;

  // MACRO
  // The macro clock runs only in accessed cycles, because the macro draws its clock power on every edge.
  rmm_clock_gate u_macro_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (macro_clk)
  );

  fakeram7_64x256 u_macro (
    .clk     (macro_clk),
    .ce_in   (enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (macro_data)
  );

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= enable & ~write_enable;
    end
  end

  rmm_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (test_enable),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    read_data <= macro_data;
  end

endmodule
