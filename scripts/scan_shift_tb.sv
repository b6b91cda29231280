`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int PATTERN_BITS = 256;
  localparam int LONGEST_CHAIN = 8192;

  logic          shift_clk = 1'b0;
  logic [15:0]   scan_in = '0;
  logic [15:0]   scan_out;
  logic [127:0]  m_axis_tdata;
  logic          m_axis_tvalid;

  // Both clock ports run the 100 MHz shift clock in phase. Chain 15 holds the export flops alone, so the
  // chains never cross between the two.
  always begin
    #5 shift_clk = ~shift_clk;
  end

  rmm dut (
    .core_clk      (shift_clk),
    .core_rst_n    (1'b1),
    .desc_valid    (1'b0),
    .desc_data     (64'h0),
    .tod_ns        (64'h0),
    .export_clk    (shift_clk),
    .export_rst_n  (1'b1),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b0),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  int       length [CHAINS];
  bit       inverts [CHAINS];
  bit       pattern [CHAINS][];
  int       wrong [CHAINS];
  int       first_wrong [CHAINS];
  int       cycles;
  int       flops = 0;
  int       failed_chains = 0;
  string    summary = "";

  initial begin
    // EXPECTED CHAINS
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])
          || !$value$plusargs($sformatf("inverts%0d=%%d", chain), inverts[chain])) begin
        $display("FAIL scan shift: no expected length and inversion for chain %0d", chain);
        $fatal(1, "scan shift");
      end
      if (length[chain] < 1 || length[chain] > LONGEST_CHAIN) begin
        $display("FAIL scan shift: chain %0d has an expected length of %0d", chain, length[chain]);
        $fatal(1, "scan shift");
      end
      // Spare flops are on no chain, since their inputs are tied and their outputs open, so no length counts them.
      flops += length[chain];
    end
    cycles = 0;
    foreach (length[chain]) begin
      cycles = (length[chain] > cycles) ? length[chain] : cycles;
    end
    cycles += PATTERN_BITS;

    // PATTERNS
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = new[cycles];
      foreach (pattern[chain][n]) begin
        pattern[chain][n] = 1'($urandom());
      end
      wrong[chain] = 0;
      first_wrong[chain] = -1;
    end

    // SHIFT
    // The bit driven before edge n leaves a chain of length L after edge n + L - 1, inverted where the chain
    // inverts. Each negedge first reads what the last edge shifted out, then drives the next bit.
    for (int n = 0; n <= cycles; n++) begin
      @(negedge shift_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int index;
        index = n - length[chain];
        if (index >= 0 && index < PATTERN_BITS && scan_out[chain] !== (pattern[chain][index] ^ inverts[chain])) begin
          if (wrong[chain] == 0) begin
            first_wrong[chain] = index;
          end
          wrong[chain]++;
        end
        if (n < cycles) begin
          scan_in[chain] = pattern[chain][n];
        end
      end
    end

    // VERDICT
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (wrong[chain] != 0) begin
        failed_chains++;
        $display("  chain %0d: %0d of %0d bits wrong, the first at bit %0d", chain, wrong[chain], PATTERN_BITS,
                 first_wrong[chain]);
        if (summary == "") begin
          summary = $sformatf(", such as chain %0d with %0d of %0d bits wrong", chain, wrong[chain], PATTERN_BITS);
        end
      end
    end
    if (failed_chains == 0) begin
      $display("PASS scan shift: %0d bits through each of %0d chains, %0d flops, in %0d shift cycles",
               PATTERN_BITS, CHAINS, flops, cycles);
    end else begin
      $display("FAIL scan shift: %0d of %0d chains wrong%s", failed_chains, CHAINS, summary);
      $fatal(1, "scan shift");
    end
    $finish;
  end

endmodule
