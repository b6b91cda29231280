// One stream bank: a 128x64 register-file macro with every input registered.
module rmm_bank_ram
  import rmm_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_reset,
  input  logic                   scan_enable,
  input  logic                   read_enable,
  input  logic [ROW_WIDTH-1:0]   read_row,
  input  logic                   write_enable,
  input  logic [ROW_WIDTH-1:0]   write_row,
  input  logic [WORD_WIDTH-1:0]  write_word,
  output logic [WORD_WIDTH-1:0]  read_word
);

  logic                  read_enable_q;
  logic [ROW_WIDTH-1:0]  read_row_q;
  logic                  write_enable_q;
  logic [ROW_WIDTH-1:0]  write_row_q;
  logic [WORD_WIDTH-1:0] write_word_q;
  logic                  write_clk;
  logic                  macro_read_clk;
  logic                  macro_write_clk;

  // MACRO INPUT REGISTERS
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      read_enable_q <= 1'b0;
      write_enable_q <= 1'b0;
    end else begin
      read_enable_q <= read_enable;
      write_enable_q <= write_enable;
    end
  end

  always_ff @(posedge core_clk) begin
    read_row_q <= read_row;
  end

  rmm_clock_gate u_write_gate (
    .clk         (core_clk),
    .enable      (write_enable),
    .test_enable (scan_enable),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_row_q <= write_row;
    write_word_q <= write_word;
  end

  // MACRO CLOCK GATES
  // Each macro clock pin runs only in the cycle where its port is enabled, because the macro draws its
  // clock power on every edge whether or not the port is used.
  rmm_clock_gate u_read_clock_gate (
    .clk         (core_clk),
    .enable      (read_enable_q),
    .test_enable (scan_enable),
    .gated_clk   (macro_read_clk)
  );

  rmm_clock_gate u_write_clock_gate (
    .clk         (core_clk),
    .enable      (write_enable_q),
    .test_enable (scan_enable),
    .gated_clk   (macro_write_clk)
  );

  // MACRO
  fakeregfile_128x64 u_macro (
    .rclk      (macro_read_clk),
    .wclk      (macro_write_clk),
    .ren_in    (read_enable_q),
    .raddr_in  (read_row_q),
    .rdata_out (read_word),
    .wen_in    (write_enable_q),
    .waddr_in  (write_row_q),
    .wdata_in  (write_word_q),
    .wmask_in  ({WORD_WIDTH{1'b1}})
  );

endmodule
