// AXI4-Stream output register on the export clock.
module rmm_axis_out
  import rmm_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  test_enable,

  input  logic                  read_valid,
  input  logic [BEAT_WIDTH-1:0] read_data,
  output logic                  read_ready,

  output logic [BEAT_WIDTH-1:0] m_axis_tdata,
  output logic                  m_axis_tvalid,
  input  logic                  m_axis_tready
);

  logic load;
  logic data_clk;

  assign read_ready = ~m_axis_tvalid | m_axis_tready;
  assign load = read_valid & read_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      m_axis_tvalid <= 1'b0;
    end else if (load) begin
      m_axis_tvalid <= 1'b1;
    end else if (m_axis_tready) begin
      m_axis_tvalid <= 1'b0;
    end
  end

  rmm_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (test_enable),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    m_axis_tdata <= read_data;
  end

endmodule
