`timescale 1ps/1ps

module reset_x_tb;

  localparam int RESET_PS = 16000;              // the specification's shortest reset of either domain
  localparam int STALLED_EXPORT_CYCLES = 64;
  localparam int RUN_EXPORT_CYCLES = 400;

  `include "functional_harness.svh"

  // OUTPUT WATCH
  bit      watching = 1'b0;
  bit      beat_seen = 1'b0;
  int      edges = 0;
  int      beats = 0;
  int      unknown_control = 0;
  int      unknown_data = 0;
  int      unknown_scan_bits = 0;
  string   first_fault = "";
  string   view = "rtl";

  function automatic void note_fault(string text);
    if (first_fault == "") begin
      first_fault = text;
    end
  endfunction

  // tdata is an unreset data register, so it is judged on every beat and on every edge after the first beat.
  always @(posedge export_clk) begin
    if (watching) begin
      edges++;
      if ($isunknown(m_axis_tvalid)) begin
        unknown_control++;
        note_fault($sformatf("m_axis_tvalid is %b at %0t ps", m_axis_tvalid, $time));
      end
      if ((m_axis_tvalid === 1'b1 || beat_seen) && $isunknown(m_axis_tdata)) begin
        unknown_data++;
        note_fault($sformatf("m_axis_tdata is %h at %0t ps", m_axis_tdata, $time));
      end
      if (m_axis_tvalid === 1'b1 && m_axis_tready) begin
        beats++;
        beat_seen = 1'b1;
      end
    end
  end

  initial begin
    void'($value$plusargs("view=%s", view));

    // BOTH RESETS FROM AN UNKNOWN START
    #3000;
    core_rst_n = 1'b0;
    export_rst_n = 1'b0;
    #RESET_PS;
    core_rst_n = 1'b1;
    export_rst_n = 1'b1;
    watching = 1'b1;

    // A stalled sink first, so that an unreset valid cannot be cleared by a taken beat.
    repeat (STALLED_EXPORT_CYCLES) @(posedge export_clk);
    m_axis_tready = 1'b1;

    // Two register reads, for beats whose data must be known.
    repeat (200) @(posedge core_clk);
    send({8'h02, 12'h000, 12'h001, 32'h0});   // read ID
    send({8'h02, 12'h002, 12'h002, 32'h0});   // read STATUS
    idle(1);
    repeat (RUN_EXPORT_CYCLES) @(posedge export_clk);

    // Spare flops are on no chain and drive no port, and they hold a known 0 from the first clock edge, so no
    // output here can show them.
    foreach (scan_out[bit_index]) begin
      unknown_scan_bits += $isunknown(scan_out[bit_index]);
    end
    if (beats < 2) begin
      note_fault($sformatf("%0d of 2 response beats left the block", beats));
    end
    if (unknown_control == 0 && unknown_data == 0 && beats >= 2) begin
      $display("PASS reset x %s: m_axis_tvalid known on all %0d export edges after both resets, m_axis_tdata known on %0d beats and after them, %0d of 16 scan_out bits unknown at the end",
               view, edges, beats, unknown_scan_bits);
    end else begin
      $display("FAIL reset x %s: m_axis_tvalid unknown on %0d of %0d export edges, m_axis_tdata unknown on %0d, %0d beats, first: %s",
               view, unknown_control, edges, unknown_data, beats, first_fault);
      $fatal(1, "reset x");
    end
    $finish;
  end

endmodule
