// Export FIFO: 64 beats of flip-flops, written on the core clock and read on the export clock.
module rmm_export_fifo
  import rmm_pkg::*;
(
  input  logic                          core_clk,
  input  logic                          core_reset,
  input  logic                          export_clk,
  input  logic                          export_reset,
  input  logic                          test_enable,

  input  logic                          write_valid,
  input  logic [BEAT_WIDTH-1:0]         write_data,
  output logic [FIFO_ADDRESS_WIDTH:0]   core_free,

  output logic                          read_valid,
  output logic [BEAT_WIDTH-1:0]         read_data,
  input  logic                          read_ready
);

  localparam int POINTER_WIDTH = FIFO_ADDRESS_WIDTH + 1;

  function automatic logic [POINTER_WIDTH-1:0] to_gray(input logic [POINTER_WIDTH-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [POINTER_WIDTH-1:0] from_gray(input logic [POINTER_WIDTH-1:0] value);
    logic [POINTER_WIDTH-1:0] result;
    result[POINTER_WIDTH-1] = value[POINTER_WIDTH-1];
    for (int i = POINTER_WIDTH - 2; i >= 0; i--) begin
      result[i] = result[i+1] ^ value[i];
    end
    return result;
  endfunction

  // RESET HANDSHAKE
  // Each side learns the reset of the other through a synchronizer. The core
  // side also waits for the export side to see its own reset end, so that no
  // beat is written while the export side still drops the FIFO contents.
  logic export_reset_core;
  logic core_reset_export;
  logic core_reset_ack;
  logic core_open;

  rmm_sync u_export_reset_core (
    .clk   (core_clk),
    .reset (1'b0),
    .d     (export_reset),
    .q     (export_reset_core)
  );

  rmm_sync u_core_reset_export (
    .clk   (export_clk),
    .reset (1'b0),
    .d     (core_reset),
    .q     (core_reset_export)
  );

  rmm_sync u_core_reset_ack (
    .clk   (core_clk),
    .reset (1'b0),
    .d     (core_reset_export),
    .q     (core_reset_ack)
  );

  assign core_open = ~core_reset & ~export_reset_core & ~core_reset_ack;

  // WRITE POINTER
  // A core reset alone keeps the write pointer, so that the export side can
  // empty the FIFO by taking up the pointer it sees. Only an export reset
  // returns both pointers to zero.
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] write_gray;
  logic [POINTER_WIDTH-1:0] read_gray_core;
  logic [POINTER_WIDTH-1:0] read_pointer_core;
  logic [POINTER_WIDTH-1:0] used;
  logic                     write_accept;
  logic [POINTER_WIDTH-1:0] read_gray;

  assign used = write_pointer - read_pointer_core;
  assign write_accept = write_valid & core_open & (used != POINTER_WIDTH'(FIFO_DEPTH));
  assign core_free = core_open ? POINTER_WIDTH'(FIFO_DEPTH) - used : '0;

  always_ff @(posedge core_clk) begin
    if (export_reset_core) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (write_accept) begin
      write_pointer <= write_pointer + 1'b1;
      write_gray <= to_gray(write_pointer + 1'b1);
    end
  end

  rmm_sync #(
    .WIDTH (POINTER_WIDTH)
  ) u_read_pointer_sync (
    .clk   (core_clk),
    .reset (export_reset_core),
    .d     (read_gray),
    .q     (read_gray_core)
  );

  always_ff @(posedge core_clk) begin
    if (export_reset_core) begin
      read_pointer_core <= '0;
    end else begin
      read_pointer_core <= from_gray(read_gray_core);
    end
  end

  // ENTRIES
  logic [FIFO_DEPTH-1:0][BEAT_WIDTH-1:0] entries;

  for (genvar e = 0; e < FIFO_DEPTH; e++) begin : g_entry
    logic                  entry_clk;
    logic [BEAT_WIDTH-1:0] entry;

    rmm_clock_gate u_entry_gate (
      .clk         (core_clk),
      .enable      (write_accept & (write_pointer[FIFO_ADDRESS_WIDTH-1:0] == FIFO_ADDRESS_WIDTH'(e))),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= write_data;
    end

    assign entries[e] = entry;
  end

  // READ POINTER
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH-1:0] write_gray_export;
  logic                     empty;

  rmm_sync #(
    .WIDTH (POINTER_WIDTH)
  ) u_write_pointer_sync (
    .clk   (export_clk),
    .reset (export_reset),
    .d     (write_gray),
    .q     (write_gray_export)
  );

  assign empty = read_gray == write_gray_export;
  assign read_valid = ~empty & ~core_reset_export & ~export_reset;
  assign read_data = entries[read_pointer[FIFO_ADDRESS_WIDTH-1:0]];

  // While the core is in reset the read pointer follows the write pointer,
  // which drops every beat that has not reached the output register.
  always_ff @(posedge export_clk) begin
    if (export_reset) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else if (core_reset_export) begin
      read_pointer <= from_gray(write_gray_export);
      read_gray <= write_gray_export;
    end else if (read_valid & read_ready) begin
      read_pointer <= read_pointer + 1'b1;
      read_gray <= to_gray(read_pointer + 1'b1);
    end
  end

endmodule
