  logic          core_clk = 1'b0;
  logic          export_clk = 1'b0;
  logic          core_rst_n = 1'b1;
  logic          export_rst_n = 1'b1;
  logic          desc_valid = 1'b0;
  logic [63:0]   desc_data = '0;
  logic [63:0]   tod_ns = 64'd1_000_000;
  logic          m_axis_tready = 1'b0;
  logic [127:0]  m_axis_tdata;
  logic          m_axis_tvalid;
  logic [15:0]   scan_out;

  // CLOCKS
  always begin
    #471 core_clk = 1'b1;
    #472 core_clk = 1'b0;
  end

  always begin
    #1000 export_clk = ~export_clk;
  end

  always @(posedge core_clk) begin
    tod_ns <= tod_ns + 1;
  end

  rmm dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .desc_valid    (desc_valid),
    .desc_data     (desc_data),
    .tod_ns        (tod_ns),
    .export_clk    (export_clk),
    .export_rst_n  (export_rst_n),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .scan_en       (1'b0),
    .scan_in       (16'h0),
    .scan_out      (scan_out)
  );

  // DESCRIPTORS
  task automatic idle(int cycles);
    repeat (cycles) begin
      @(negedge core_clk);
      desc_valid = 1'b0;
      desc_data = '0;
    end
  endtask

  task automatic send(logic [63:0] descriptor);
    @(negedge core_clk);
    desc_valid = 1'b1;
    desc_data = descriptor;
  endtask
