// Read-modify-write pipeline of the stream words, with forwarding, eviction and the eight banks.
module rmm_update
  import rmm_pkg::*;
(
  input  logic                         core_clk,
  input  logic                         core_reset,
  input  logic                         scan_enable,
  input  logic                         lookup_valid,
  input  logic [STREAM_WIDTH-1:0]      lookup_stream,
  input  logic [LENGTH_WIDTH-1:0]      lookup_length,
  input  logic [TAG_WIDTH-1:0]         lookup_stamp,
  input  logic [TAG_WIDTH-1:0]         open_tag,
  input  logic                         boundary_valid,
  input  logic [1:0]                   boundary_cause,
  input  logic [BIN_INDEX_WIDTH-1:0]   boundary_bin,
  input  logic [TIMESTAMP_WIDTH-1:0]   boundary_last_timestamp,
  input  logic [TOD_WIDTH-1:0]         boundary_tod,
  input  logic                         sweep_space,
  output logic                         ready,
  output logic                         sweep_running,
  output logic                         evict_valid,
  output logic [TAG_WIDTH-1:0]         evict_tag,
  output logic [STREAM_WIDTH-1:0]      evict_stream,
  output logic [FRAMES_WIDTH-1:0]      evict_frames,
  output logic [BYTES_WIDTH-1:0]       evict_bytes,
  output logic                         sweep_valid,
  output logic [TAG_WIDTH-1:0]         sweep_tag,
  output logic [STREAM_WIDTH-1:0]      sweep_stream,
  output logic [FRAMES_WIDTH-1:0]      sweep_frames,
  output logic [BYTES_WIDTH-1:0]       sweep_bytes,
  output logic                         drop_valid,
  output logic [FRAMES_WIDTH-1:0]      drop_frames,
  output logic [BYTES_WIDTH-1:0]       drop_bytes,
  output logic                         header_valid,
  output logic [1:0]                   header_cause,
  output logic [BIN_INDEX_WIDTH-1:0]   header_bin,
  output logic [TIMESTAMP_WIDTH-1:0]   header_last_timestamp,
  output logic [TOD_WIDTH-1:0]         header_tod,
  output logic                         closing_valid,
  output logic [BIN_INDEX_WIDTH-1:0]   closing_bin
);

  localparam int INFLIGHT = 7;

  // S2 lookup against the three frames ahead
  logic                          match_p2;
  logic                          match_p2b;
  logic                          match_p3;
  logic                          read_needed;
  logic [BANKS-1:0]              update_read;

  // Stage registers
  logic                          p2_valid;
  logic [STREAM_WIDTH-1:0]       p2_stream;
  logic [LENGTH_WIDTH-1:0]       p2_length;
  logic [TAG_WIDTH-1:0]          p2_stamp;

  logic                          p2b_valid;
  logic [STREAM_WIDTH-1:0]       p2b_stream;
  logic [LENGTH_WIDTH-1:0]       p2b_length;
  logic [TAG_WIDTH-1:0]          p2b_stamp;
  logic                          p2b_superseded;   // a younger frame of the stream will write

  logic                          p3_valid;
  logic [STREAM_WIDTH-1:0]       p3_stream;
  logic [LENGTH_WIDTH-1:0]       p3_length;
  logic [TAG_WIDTH-1:0]          p3_stamp;
  logic                          p3_superseded;
  logic                          p3_from_a;
  logic                          p3_from_w1;
  logic                          p3_from_w2;
  logic                          p3_forward_same;
  logic                          p3_forward_previous;
  bank_word_t                    p3_word;
  logic                          p3_clk;

  logic                          a_valid;
  logic [STREAM_WIDTH-1:0]       a_stream;
  bank_word_t                    a_word;
  logic                          a_clk;
  logic                          w1_valid;
  logic [STREAM_WIDTH-1:0]       w1_stream;
  bank_word_t                    w1_word;
  logic                          w1_clk;
  logic                          w2_valid;
  logic [STREAM_WIDTH-1:0]       w2_stream;
  bank_word_t                    w2_word;
  logic                          w2_clk;

  // S3 forwarding compares
  logic                          from_a;
  logic                          from_w1;
  logic                          from_w2;
  logic [TAG_WIDTH-1:0]          forward_tag;
  bank_word_t                    selected_word;

  // S4 update
  bank_word_t                    old_word;
  logic                          forwarded;
  logic                          same_bin;
  logic                          previous_bin;
  logic                          old_counted;
  logic [BYTES_WIDTH:0]          byte_sum;
  logic [BYTES_WIDTH-1:0]        bytes_added;
  logic [FRAMES_WIDTH-1:0]       frames_added;
  bank_word_t                    new_word;
  logic                          evict_now;
  logic                          drop_now;
  logic                          write_now;
  logic [BANKS-1:0]              update_write;

  // Banks and sweeper
  logic [BANKS-1:0][WORD_WIDTH-1:0]          bank_word;
  logic [BANKS-1:0]                          sweep_read;
  logic [ROW_WIDTH-1:0]                      sweep_read_row;
  logic [BANKS-1:0]                          sweep_write;
  logic [ROW_WIDTH-1:0]                      sweep_write_row;
  logic [WORD_WIDTH-1:0]                     sweep_write_word;
  logic                                      sweep_drop;
  logic [FRAMES_WIDTH-1:0]                   sweep_drop_frames;
  logic [BYTES_WIDTH-1:0]                    sweep_drop_bytes;
  logic [INFLIGHT-1:0]                       inflight_valid;
  logic [INFLIGHT-1:0][STREAM_WIDTH-1:0]     inflight_stream;
  logic [INFLIGHT-1:0][TAG_WIDTH-1:0]        inflight_stamp;

  // S2 LOOKUP
  // A frame with the same stream up to three ahead supplies the old word, so the bank is not read.
  assign match_p2 = lookup_valid && p2_valid && (lookup_stream == p2_stream);
  assign match_p2b = lookup_valid && p2b_valid && (lookup_stream == p2b_stream);
  assign match_p3 = lookup_valid && p3_valid && (lookup_stream == p3_stream);
  assign read_needed = lookup_valid && !match_p2 && !match_p2b && !match_p3;

  always_comb begin
    update_read = '0;
    update_read[lookup_stream[BANK_WIDTH-1:0]] = read_needed;
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      p2_valid <= 1'b0;
      p2b_valid <= 1'b0;
      p3_valid <= 1'b0;
      a_valid <= 1'b0;
      w1_valid <= 1'b0;
      w2_valid <= 1'b0;
    end else begin
      p2_valid <= lookup_valid;
      p2b_valid <= p2_valid;
      p3_valid <= p2b_valid;
      a_valid <= p3_valid;
      w1_valid <= a_valid;
      w2_valid <= w1_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    p2_stream <= lookup_stream;
    p2_length <= lookup_length;
    p2_stamp <= lookup_stamp;
    p2b_stream <= p2_stream;
    p2b_length <= p2_length;
    p2b_stamp <= p2_stamp;
    p2b_superseded <= match_p2;
    p3_stream <= p2b_stream;
    p3_length <= p2b_length;
    p3_stamp <= p2b_stamp;
    p3_superseded <= p2b_superseded || match_p2b;
  end

  // S3 FORWARDING COMPARES
  // Sources as they will stand in S4: P3 moves to A, A to W1, W1 to W2.
  assign from_a = p3_valid && (p2b_stream == p3_stream);
  assign from_w1 = !from_a && a_valid && (p2b_stream == a_stream);
  assign from_w2 = !from_a && !from_w1 && w1_valid && (p2b_stream == w1_stream);

  always_comb begin
    if (from_a) begin
      forward_tag = p3_stamp;
    end else if (from_w1) begin
      forward_tag = a_word.tag;
    end else begin
      forward_tag = w1_word.tag;
    end
  end

  assign selected_word = bank_word[p2b_stream[BANK_WIDTH-1:0]];

  always_ff @(posedge core_clk) begin
    p3_from_a <= from_a;
    p3_from_w1 <= from_w1;
    p3_from_w2 <= from_w2;
    p3_forward_same <= forward_tag == p2b_stamp;
    p3_forward_previous <= forward_tag + 1'b1 == p2b_stamp;
  end

  rmm_clock_gate u_p3_gate (
    .clk         (core_clk),
    .enable      (p2b_valid),
    .test_enable (scan_enable),
    .gated_clk   (p3_clk)
  );

  always_ff @(posedge p3_clk) begin
    p3_word <= selected_word;
  end

  // S4 UPDATE
  // Same-stream loop: A, the four-way select, the adder and the restart select, back to A.
  always_comb begin
    if (p3_from_a) begin
      old_word = a_word;
    end else if (p3_from_w1) begin
      old_word = w1_word;
    end else if (p3_from_w2) begin
      old_word = w2_word;
    end else begin
      old_word = p3_word;
    end
  end

  // Tag checks of forwarded words were registered in S3, so only a bank word is compared here.
  assign forwarded = p3_from_a || p3_from_w1 || p3_from_w2;
  assign same_bin = forwarded ? p3_forward_same : (p3_word.tag == p3_stamp);
  assign previous_bin = forwarded ? p3_forward_previous : (p3_word.tag + 1'b1 == p3_stamp);
  assign old_counted = forwarded || (p3_word.frames != '0);

  // Saturation select comes from the carry and from the old frame count, never from the new sum.
  assign byte_sum = {1'b0, old_word.bytes} + {{(BYTES_WIDTH + 1 - LENGTH_WIDTH){1'b0}}, p3_length};
  assign bytes_added = byte_sum[BYTES_WIDTH] ? {BYTES_WIDTH{1'b1}} : byte_sum[BYTES_WIDTH-1:0];
  assign frames_added = (old_word.frames == '1) ? old_word.frames : old_word.frames + 1'b1;

  always_comb begin
    new_word.tag = p3_stamp;
    if (same_bin) begin
      new_word.frames = frames_added;
      new_word.bytes = bytes_added;
    end else begin
      new_word.frames = FRAMES_WIDTH'(1);
      new_word.bytes = {{(BYTES_WIDTH - LENGTH_WIDTH){1'b0}}, p3_length};
    end
  end

  assign evict_now = p3_valid && !same_bin && previous_bin && old_counted;
  assign drop_now = p3_valid && !same_bin && !previous_bin && old_counted;

  // S5 write, skipped when a younger frame of the stream carries the newer sum.
  assign write_now = p3_valid && !p3_superseded && !match_p3;

  always_comb begin
    update_write = '0;
    update_write[p3_stream[BANK_WIDTH-1:0]] = write_now;
  end

  // RESULT REGISTERS
  rmm_clock_gate u_a_gate (
    .clk         (core_clk),
    .enable      (p3_valid),
    .test_enable (scan_enable),
    .gated_clk   (a_clk)
  );

  rmm_clock_gate u_w1_gate (
    .clk         (core_clk),
    .enable      (a_valid),
    .test_enable (scan_enable),
    .gated_clk   (w1_clk)
  );

  rmm_clock_gate u_w2_gate (
    .clk         (core_clk),
    .enable      (w1_valid),
    .test_enable (scan_enable),
    .gated_clk   (w2_clk)
  );

  always_ff @(posedge a_clk) begin
    a_stream <= p3_stream;
    a_word <= new_word;
  end

  always_ff @(posedge w1_clk) begin
    w1_stream <= a_stream;
    w1_word <= a_word;
  end

  always_ff @(posedge w2_clk) begin
    w2_stream <= w1_stream;
    w2_word <= w1_word;
  end

  // EVICTIONS AND DROPS
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      evict_valid <= 1'b0;
      drop_valid <= 1'b0;
    end else begin
      evict_valid <= evict_now;
      drop_valid <= drop_now || sweep_drop;
    end
  end

  always_ff @(posedge core_clk) begin
    if (evict_now) begin
      evict_tag <= old_word.tag;
      evict_stream <= p3_stream;
      evict_frames <= old_word.frames;
      evict_bytes <= old_word.bytes;
    end
    if (drop_now) begin
      drop_frames <= old_word.frames;
      drop_bytes <= old_word.bytes;
    end else if (sweep_drop) begin
      drop_frames <= sweep_drop_frames;
      drop_bytes <= sweep_drop_bytes;
    end
  end

  // BANKS
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    rmm_bank_ram u_bank (
      .core_clk     (core_clk),
      .core_reset   (core_reset),
      .scan_enable  (scan_enable),
      .read_enable  (update_read[b] || sweep_read[b]),
      .read_row     (update_read[b] ? lookup_stream[STREAM_WIDTH-1:BANK_WIDTH] : sweep_read_row),
      .write_enable (update_write[b] || sweep_write[b]),
      .write_row    (update_write[b] ? p3_stream[STREAM_WIDTH-1:BANK_WIDTH] : sweep_write_row),
      .write_word   (update_write[b] ? new_word : sweep_write_word),
      .read_word    (bank_word[b])
    );
  end

  // SWEEPER
  // Updates whose bank access can interleave with a sweep read and its write, youngest first.
  assign inflight_valid = {w2_valid, w1_valid, a_valid, p3_valid, p2b_valid, p2_valid, lookup_valid};
  assign inflight_stream = {w2_stream, w1_stream, a_stream, p3_stream, p2b_stream, p2_stream, lookup_stream};
  assign inflight_stamp = {w2_word.tag, w1_word.tag, a_word.tag, p3_stamp, p2b_stamp, p2_stamp, open_tag};

  rmm_sweeper #(
    .INFLIGHT (INFLIGHT)
  ) u_sweeper (
    .core_clk                (core_clk),
    .core_reset              (core_reset),
    .boundary_valid          (boundary_valid),
    .boundary_cause          (boundary_cause),
    .boundary_bin            (boundary_bin),
    .boundary_last_timestamp (boundary_last_timestamp),
    .boundary_tod            (boundary_tod),
    .sweep_space             (sweep_space),
    .update_read             (update_read),
    .update_write            (update_write),
    .update_drop             (drop_now),
    .inflight_valid          (inflight_valid),
    .inflight_stream         (inflight_stream),
    .inflight_stamp          (inflight_stamp),
    .bank_word               (bank_word),
    .sweep_read              (sweep_read),
    .sweep_read_row          (sweep_read_row),
    .sweep_write             (sweep_write),
    .sweep_write_row         (sweep_write_row),
    .sweep_write_word        (sweep_write_word),
    .sweep_drop              (sweep_drop),
    .sweep_drop_frames       (sweep_drop_frames),
    .sweep_drop_bytes        (sweep_drop_bytes),
    .ready                   (ready),
    .sweep_running           (sweep_running),
    .sweep_valid             (sweep_valid),
    .sweep_tag               (sweep_tag),
    .sweep_stream            (sweep_stream),
    .sweep_frames            (sweep_frames),
    .sweep_bytes             (sweep_bytes),
    .header_valid            (header_valid),
    .header_cause            (header_cause),
    .header_bin              (header_bin),
    .header_last_timestamp   (header_last_timestamp),
    .header_tod              (header_tod),
    .closing_valid           (closing_valid),
    .closing_bin             (closing_bin)
  );

endmodule
