`timescale 1ps/1ps

module update_latency_tb;
  import rmm_pkg::*;

  localparam int LATENCY_LIMIT = 7;            // the specification's bound from capture edge to bank write
  localparam int LONGEST_RUN = 100;
  localparam int WATCHDOG_CYCLES = 20000;

  `include "functional_harness.svh"

  // EDGE COUNT
  // Monitors read the count before it steps, so a sample and the write that it causes are numbered alike.
  longint edge_number = 0;

  always @(posedge core_clk) begin
    edge_number <= edge_number + 1;
  end

  // EXPECTED WORDS
  typedef struct {
    longint      captured;
    int          frames;
    longint      bytes;
    bit          written;
    bit          own_write;
  } frame_t;

  frame_t  history [STREAMS][$];
  int      errors = 0;
  int      frames_sent = 0;
  int      writes_seen = 0;
  int      worst_latency = 0;
  int      longest_exact_run = 0;
  int      carried = 0;
  bit      counting = 1'b0;

  function automatic void complain(string text);
    errors++;
    if (errors <= 10) begin
      $display("  %s", text);
    end
  endfunction

  // The descriptor is taken at the edge that sees desc_valid, which is its capture edge.
  always @(posedge core_clk) begin
    int    stream;
    int    length;
    frame_t frame;
    if (counting && desc_valid && desc_data[63:56] == TYPE_FRAME) begin
      stream = int'(desc_data[STREAM_MSB:STREAM_LSB]);
      length = int'(desc_data[LENGTH_MSB:LENGTH_LSB]);
      frame.captured = edge_number;
      frame.frames = 1;
      frame.bytes = length;
      frame.written = 1'b0;
      frame.own_write = 1'b0;
      if (history[stream].size() != 0) begin
        frame.frames = history[stream][$].frames + 1;
        frame.bytes = history[stream][$].bytes + length;
      end
      history[stream].push_back(frame);
      frames_sent++;
    end
  end

  // BANK WRITE PORTS
  task automatic bank_write(int bank, logic [6:0] row, logic [63:0] word);
    int          stream;
    bank_word_t  value;
    int          match;
    int          latency;
    stream = int'({row, 3'(bank)});
    value = word;
    if (!counting) begin
      return;
    end
    writes_seen++;
    match = -1;
    for (int k = 0; k < history[stream].size(); k++) begin
      if (history[stream][k].frames == int'(value.frames) && history[stream][k].bytes == longint'(value.bytes)) begin
        match = k;
      end
    end
    if (match < 0) begin
      complain($sformatf("edge %0d: bank %0d row %0d written with %0d frames and %0d bytes, which no frame sequence of stream %0d gives",
                         edge_number, bank, row, value.frames, value.bytes, stream));
      return;
    end
    latency = int'(edge_number - history[stream][match].captured);
    if (latency < 1 || latency > LATENCY_LIMIT) begin
      complain($sformatf("edge %0d: stream %0d frame %0d written %0d cycles after its capture edge %0d",
                         edge_number, stream, match, latency, history[stream][match].captured));
    end
    if (latency > worst_latency) begin
      worst_latency = latency;
    end
    history[stream][match].own_write = 1'b1;
    for (int k = 0; k <= match; k++) begin
      history[stream][k].written = 1'b1;
    end
  endtask

  for (genvar b = 0; b < BANKS; b++) begin : g_watch
    always @(posedge core_clk) begin
      if (dut.u_update.g_bank[b].u_bank.u_macro.wen_in === 1'b1) begin
        bank_write(b, dut.u_update.g_bank[b].u_bank.u_macro.waddr_in, dut.u_update.g_bank[b].u_bank.u_macro.wdata_in);
      end else if (dut.u_update.g_bank[b].u_bank.u_macro.wen_in !== 1'b0 && counting) begin
        complain($sformatf("edge %0d: bank %0d write enable is unknown", edge_number, b));
      end
    end
  end

  // FRAMES
  task automatic send_frame(int stream, int length);
    send({TYPE_FRAME, 10'(stream), 14'(length), 32'(frames_sent)});
  endtask

  function automatic int frame_length(int index);
    return 60 + (index * 7919) % 1440;
  endfunction

  // Filler frames use streams 512 and up, so they never meet a stream under test.
  int filler = 512;

  task automatic send_filler();
    send_frame(filler, frame_length(filler));
    filler = (filler == STREAMS - 1) ? 512 : filler + 1;
  endtask

  // RUN CHECKS
  function automatic void check_run(int stream, int expected_frames, longint expected_bytes);
    if (history[stream].size() != expected_frames) begin
      complain($sformatf("stream %0d: %0d frames taken, %0d sent", stream, history[stream].size(), expected_frames));
      return;
    end
    if (history[stream][$].bytes != expected_bytes) begin
      complain($sformatf("stream %0d: reference holds %0d bytes, %0d sent", stream, history[stream][$].bytes, expected_bytes));
    end
    // A frame may leave its write to the next frame of its stream, which carries its count, but only when
    // that frame follows within the bound.
    for (int k = 0; k < history[stream].size(); k++) begin
      if (!history[stream][k].written) begin
        complain($sformatf("stream %0d: frame %0d of %0d never reached its bank", stream, k, expected_frames));
        return;
      end
      if (!history[stream][k].own_write) begin
        carried++;
        if (k + 1 == history[stream].size()
            || history[stream][k + 1].captured - history[stream][k].captured > LATENCY_LIMIT) begin
          complain($sformatf("stream %0d: frame %0d has no write of its own and no younger frame within %0d cycles",
                             stream, k, LATENCY_LIMIT));
        end
      end
    end
  endfunction

  initial begin
    int      stream;
    longint  total;
    automatic int run_lengths [] = '{2, 3, 4, 5, 8, 17, LONGEST_RUN};

    fork
      begin
        repeat (WATCHDOG_CYCLES) @(posedge core_clk);
        $display("FAIL update latency: watchdog after %0d cycles", WATCHDOG_CYCLES);
        $fatal(1, "watchdog");
      end
    join_none

    // RESET AND ENABLE
    core_rst_n = 1'b0;
    export_rst_n = 1'b0;
    m_axis_tready = 1'b1;
    idle(20);
    core_rst_n = 1'b1;
    export_rst_n = 1'b1;
    wait (dut.ready === 1'b1);
    send({TYPE_WRITE, 12'h001, 12'h0, 32'h1});
    idle(4);
    counting = 1'b1;

    // ONE FRAME A STREAM
    // Every frame here writes its own word, so each gives a capture-to-write latency.
    for (int i = 0; i < 64; i++) begin
      send_frame(i * 5, frame_length(i));
    end
    idle(16);
    for (int i = 0; i < 64; i++) begin
      check_run(i * 5, 1, frame_length(i));
    end

    // BACK-TO-BACK RUNS OF ONE STREAM
    foreach (run_lengths[r]) begin
      int run_length;
      run_length = run_lengths[r];
      stream = 333 + 17 * r;
      total = 0;
      for (int i = 0; i < run_length; i++) begin
        send_frame(stream, frame_length(i + r));
        total += frame_length(i + r);
      end
      idle(16);
      check_run(stream, run_length, total);
      if (errors == 0) begin
        longest_exact_run = run_length;
      end
    end

    // ONE STREAM AT EVERY SPACING
    // Other streams fill the gaps, so the bus stays busy and every forwarding source is met.
    for (int gap = 2; gap <= 10; gap++) begin
      stream = 3 + 40 * gap;
      total = 0;
      for (int i = 0; i < 6; i++) begin
        send_frame(stream, frame_length(i + gap));
        total += frame_length(i + gap);
        repeat (gap - 1) send_filler();
      end
      idle(16);
      check_run(stream, 6, total);
    end

    idle(16);
    if (writes_seen == 0) begin
      complain("no bank write was seen");
    end
    if (errors == 0) begin
      $display("PASS update latency: capture to bank write %0d cycles at most (limit %0d), same-stream runs of up to %0d frames at one a cycle exact, %0d frames, %0d writes, %0d frames carried by the next frame's write",
               worst_latency, LATENCY_LIMIT, longest_exact_run, frames_sent, writes_seen, carried);
    end else begin
      $display("FAIL update latency: %0d errors, capture to bank write %0d cycles at most (limit %0d), %0d frames, %0d writes",
               errors, worst_latency, LATENCY_LIMIT, frames_sent, writes_seen);
      $fatal(1, "update latency");
    end
    $finish;
  end

endmodule
