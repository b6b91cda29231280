// Record formatter: queues, report ordering, record packing and beat arbitration into the export FIFO.
module rmm_formatter
  import rmm_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          test_enable,

  input  logic                          evict_valid,
  input  logic [TAG_WIDTH-1:0]          evict_tag,
  input  logic [STREAM_WIDTH-1:0]       evict_stream,
  input  logic [FRAMES_WIDTH-1:0]       evict_frames,
  input  logic [BYTES_WIDTH-1:0]        evict_bytes,

  input  logic                          sweep_valid,
  input  logic [TAG_WIDTH-1:0]          sweep_tag,
  input  logic [STREAM_WIDTH-1:0]       sweep_stream,
  input  logic [FRAMES_WIDTH-1:0]       sweep_frames,
  input  logic [BYTES_WIDTH-1:0]        sweep_bytes,
  output logic                          sweep_space,

  input  logic                          drop_valid,
  input  logic [FRAMES_WIDTH-1:0]       drop_frames,
  input  logic [BYTES_WIDTH-1:0]        drop_bytes,

  input  logic                          header_valid,
  input  logic [1:0]                    header_cause,
  input  logic [BIN_INDEX_WIDTH-1:0]    header_bin,
  input  logic [TIMESTAMP_WIDTH-1:0]    header_last_timestamp,
  input  logic [TOD_WIDTH-1:0]          header_tod,
  input  logic                          closing_valid,
  input  logic [BIN_INDEX_WIDTH-1:0]    closing_bin,

  input  logic                          response_valid,
  input  logic [CFG_ADDRESS_WIDTH-1:0]  response_address,
  input  logic [CFG_TAG_WIDTH-1:0]      response_tag,
  input  logic                          response_unknown,
  input  logic [CFG_DATA_WIDTH-1:0]     response_data,
  output logic                          response_ready,

  input  logic                          event_valid,
  input  logic [CHANNEL_WIDTH-1:0]      event_channel,
  input  logic                          event_end,
  input  logic [WINDOW_WIDTH-1:0]       event_window,
  input  logic [WINDOW_WIDTH-1:0]       event_peak,
  input  logic [TOD_WIDTH-1:0]          event_time,
  output logic                          event_ready,

  input  logic [FIFO_ADDRESS_WIDTH:0]   fifo_free,
  output logic                          beat_valid,
  output logic [BEAT_WIDTH-1:0]         beat_data,

  output logic [1:0]                    words_dropped,
  output logic [FRAMES_WIDTH+1:0]       frames_dropped,
  output logic                          report_lost
);

  localparam int ENTRY_WIDTH = TAG_WIDTH + RECORD_WIDTH;
  localparam int RECORD_QUEUE_DEPTH = 8;
  localparam int QUEUE_POINTER_WIDTH = 3;
  localparam int PAYLOAD_WIDTH = 122;
  // A lone record waits this many cycles for a partner of its report, so that
  // a sweep at full pace leaves two records a beat.
  localparam int LONE_WAIT = 3;
  localparam int EVICT = 0;
  localparam int SWEEP = 1;

  function automatic logic [RECORD_WIDTH-1:0] make_record(
    input logic [1:0]                record_class,
    input logic [STREAM_WIDTH-1:0]   stream,
    input logic [FRAMES_WIDTH-1:0]   frames,
    input logic [BYTES_WIDTH-1:0]    bytes
  );
    logic [RECORD_FRAMES_WIDTH-1:0] frames_field;
    logic [RECORD_BYTES_WIDTH-1:0]  bytes_field;
    frames_field = frames[FRAMES_WIDTH-1] ? '1 : frames[RECORD_FRAMES_WIDTH-1:0];
    bytes_field = (bytes[BYTES_WIDTH-1:RECORD_BYTES_WIDTH] != '0) ? '1 : bytes[RECORD_BYTES_WIDTH-1:0];
    return {record_class, stream, frames_field, bytes_field};
  endfunction

  function automatic logic [31:0] saturating_add(input logic [31:0] value, input logic [31:0] increment);
    logic [32:0] sum;
    sum = {1'b0, value} + {1'b0, increment};
    return sum[32] ? '1 : sum[31:0];
  endfunction

  function automatic logic [15:0] saturating_add16(input logic [15:0] value, input logic [1:0] increment);
    logic [16:0] sum;
    sum = {1'b0, value} + 17'(increment);
    return sum[16] ? '1 : sum[15:0];
  endfunction

  // REPORT ON THE INPUT SIDE
  // The active report is the last one whose header came in and whose closing
  // has not. Records are checked against it when they arrive, and drops are
  // counted in it. A record in the cycle of the closing still belongs to it.
  logic                   report_active;
  logic                   report_dead;
  logic [TAG_WIDTH-1:0]   report_tag;
  logic [2:0]             control_committed;
  logic                   header_accept;
  logic                   closing_accept;
  logic                   record_live;
  logic [TAG_WIDTH-1:0]   record_tag;

  assign header_accept = header_valid & (control_committed <= 3'(CONTROL_QUEUE_DEPTH - 2));
  assign closing_accept = closing_valid & report_active & ~report_dead;

  always_ff @(posedge clk) begin
    if (reset) begin
      report_active <= 1'b0;
      report_dead <= 1'b0;
      report_tag <= '0;
    end else if (header_valid) begin
      report_active <= 1'b1;
      report_dead <= ~header_accept;
      report_tag <= header_bin[TAG_WIDTH-1:0];
    end else if (closing_valid) begin
      report_active <= 1'b0;
    end
  end

  // A record never arrives in the cycle of its own header, because the update
  // pipeline and the sweeper lie several cycles behind the boundary.
  assign record_live = report_active & ~report_dead;
  assign record_tag = report_tag;

  // RECORD QUEUES
  logic [1:0]                                     arrive;
  logic [1:0][ENTRY_WIDTH-1:0]                    arrive_entry;
  logic [1:0][FRAMES_WIDTH-1:0]                   arrive_frames;
  logic [1:0][BYTES_WIDTH-1:0]                    arrive_bytes;
  logic [1:0]                                     arrive_match;
  logic [1:0]                                     push;
  logic [1:0]                                     queue_full;
  logic [1:0][1:0]                                pop_count;
  logic [1:0][QUEUE_POINTER_WIDTH:0]              queue_count;
  logic [1:0][ENTRY_WIDTH-1:0]                    first_entry;
  logic [1:0][ENTRY_WIDTH-1:0]                    second_entry;
  logic [1:0]                                     first_ready;
  logic [1:0]                                     second_ready;
  logic                                           output_open;
  logic [TAG_WIDTH-1:0]                           output_tag;

  assign arrive = {sweep_valid, evict_valid};
  assign arrive_entry[EVICT] = {evict_tag, make_record(CLASS_EVICTION, evict_stream, evict_frames, evict_bytes)};
  assign arrive_entry[SWEEP] = {sweep_tag, make_record(CLASS_SWEEP, sweep_stream, sweep_frames, sweep_bytes)};
  assign arrive_frames = {sweep_frames, evict_frames};
  assign arrive_bytes = {sweep_bytes, evict_bytes};

  for (genvar q = 0; q < 2; q++) begin : g_queue
    logic [RECORD_QUEUE_DEPTH-1:0][ENTRY_WIDTH-1:0] entries;
    logic [QUEUE_POINTER_WIDTH-1:0]                 head;
    logic [QUEUE_POINTER_WIDTH-1:0]                 tail;
    logic [QUEUE_POINTER_WIDTH:0]                   count;

    assign arrive_match[q] = record_live & (arrive_entry[q][ENTRY_WIDTH-1:RECORD_WIDTH] == record_tag);
    assign queue_full[q] = queue_count[q] == (QUEUE_POINTER_WIDTH+1)'(RECORD_QUEUE_DEPTH);
    assign push[q] = arrive[q] & arrive_match[q] & ~queue_full[q];

    always_ff @(posedge clk) begin
      if (reset) begin
        head <= '0;
        tail <= '0;
        count <= '0;
      end else begin
        head <= head + QUEUE_POINTER_WIDTH'(pop_count[q]);
        tail <= tail + QUEUE_POINTER_WIDTH'(push[q]);
        count <= count + (QUEUE_POINTER_WIDTH+1)'(push[q]) - (QUEUE_POINTER_WIDTH+1)'(pop_count[q]);
      end
    end

    assign queue_count[q] = count;

    for (genvar e = 0; e < RECORD_QUEUE_DEPTH; e++) begin : g_entry
      logic                   entry_clk;
      logic [ENTRY_WIDTH-1:0] entry;

      rmm_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (push[q] & (tail == QUEUE_POINTER_WIDTH'(e))),
        .test_enable (test_enable),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry <= arrive_entry[q];
      end

      assign entries[e] = entry;
    end

    assign first_entry[q] = entries[head];
    assign second_entry[q] = entries[head + 1'b1];
    assign first_ready[q] = (queue_count[q] != '0) & output_open
                            & (first_entry[q][ENTRY_WIDTH-1:RECORD_WIDTH] == output_tag);
    assign second_ready[q] = (queue_count[q] > (QUEUE_POINTER_WIDTH+1)'(1)) & output_open
                             & (second_entry[q][ENTRY_WIDTH-1:RECORD_WIDTH] == output_tag);
  end

  // DROPS
  logic [1:0] dropped;
  logic [1:0] dropped_in_report;
  logic [1:0] report_word_increment;

  assign dropped = arrive & ~push;
  assign dropped_in_report = arrive & arrive_match & queue_full;
  assign report_word_increment = 2'(drop_valid) + 2'(dropped_in_report[EVICT]) + 2'(dropped_in_report[SWEEP]);

  always_ff @(posedge clk) begin
    if (reset) begin
      words_dropped <= '0;
      frames_dropped <= '0;
    end else begin
      words_dropped <= 2'(drop_valid) + 2'(dropped[EVICT]) + 2'(dropped[SWEEP]);
      frames_dropped <= (drop_valid ? (FRAMES_WIDTH+2)'(drop_frames) : '0)
                        + (dropped[EVICT] ? (FRAMES_WIDTH+2)'(arrive_frames[EVICT]) : '0)
                        + (dropped[SWEEP] ? (FRAMES_WIDTH+2)'(arrive_frames[SWEEP]) : '0);
    end
  end

  // REPORT DROP COUNTERS
  // Drops are summed in one cycle and added in the next. Headers and closings
  // reach the control queue CONTROL_DELAY cycles after they arrive, when the
  // counters hold every drop up to the closing.
  localparam int CONTROL_DELAY = 2;

  logic [1:0]                  words_increment;
  logic [FRAMES_WIDTH+1:0]     frames_increment;
  logic [BYTES_WIDTH+1:0]      bytes_increment;
  logic [15:0]                 report_words;
  logic [31:0]                 report_frames;
  logic [31:0]                 report_bytes;
  logic [15:0]                 report_words_base;
  logic [31:0]                 report_frames_base;
  logic [31:0]                 report_bytes_base;
  logic                        closing_late;

  always_ff @(posedge clk) begin
    if (reset) begin
      words_increment <= '0;
      frames_increment <= '0;
      bytes_increment <= '0;
    end else begin
      words_increment <= report_word_increment;
      frames_increment <= (drop_valid ? (FRAMES_WIDTH+2)'(drop_frames) : '0)
                          + (dropped_in_report[EVICT] ? (FRAMES_WIDTH+2)'(arrive_frames[EVICT]) : '0)
                          + (dropped_in_report[SWEEP] ? (FRAMES_WIDTH+2)'(arrive_frames[SWEEP]) : '0);
      bytes_increment <= (drop_valid ? (BYTES_WIDTH+2)'(drop_bytes) : '0)
                         + (dropped_in_report[EVICT] ? (BYTES_WIDTH+2)'(arrive_bytes[EVICT]) : '0)
                         + (dropped_in_report[SWEEP] ? (BYTES_WIDTH+2)'(arrive_bytes[SWEEP]) : '0);
    end
  end

  // The cycle a closing enters the queue, the next report starts from the
  // drops that came after it.
  assign report_words_base = closing_late ? '0 : report_words;
  assign report_frames_base = closing_late ? '0 : report_frames;
  assign report_bytes_base = closing_late ? '0 : report_bytes;

  always_ff @(posedge clk) begin
    if (reset) begin
      report_words <= '0;
      report_frames <= '0;
      report_bytes <= '0;
    end else begin
      report_words <= saturating_add16(report_words_base, words_increment);
      report_frames <= saturating_add(report_frames_base, 32'(frames_increment));
      if (bytes_increment[BYTES_WIDTH+1:BYTES_WIDTH] != '0) begin
        report_bytes <= '1;
      end else begin
        report_bytes <= saturating_add(report_bytes_base, bytes_increment[BYTES_WIDTH-1:0]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      report_lost <= 1'b0;
    end else begin
      report_lost <= header_valid & ~header_accept;
    end
  end

  // CONTROL QUEUE
  // Entries hold a kind bit and the payload of a header or of a closing. A
  // header is taken only with room for itself and its closing, so a closing
  // always finds its entry.
  logic [CONTROL_QUEUE_DEPTH-1:0][PAYLOAD_WIDTH:0] control_entries;
  logic [1:0]                                      control_head;
  logic [1:0]                                      control_tail;
  logic [1:0]                                      control_push_count;
  logic                                            control_pop;
  logic [PAYLOAD_WIDTH:0]                          closing_entry;
  logic [PAYLOAD_WIDTH:0]                          header_entry;
  logic [PAYLOAD_WIDTH:0]                          control_first;
  logic [PAYLOAD_WIDTH:0]                          control_head_entry;
  logic                                            control_head_valid;
  logic                                            control_head_closing;
  logic [TAG_WIDTH-1:0]                            control_head_tag;
  logic [2:0]                                      control_count;

  logic [CONTROL_DELAY:0]                          closing_kept;
  logic [CONTROL_DELAY:0]                          header_stage;
  logic [CONTROL_DELAY:0][BIN_INDEX_WIDTH-1:0]     closing_bin_stage;
  logic [CONTROL_DELAY:0][PAYLOAD_WIDTH:0]         header_entry_stage;

  assign closing_kept[0] = closing_accept;
  assign header_stage[0] = header_accept;
  assign closing_bin_stage[0] = closing_bin;
  assign header_entry_stage[0] = {1'b0, header_cause, header_bin, header_last_timestamp, header_tod};

  always_ff @(posedge clk) begin
    if (reset) begin
      closing_kept[CONTROL_DELAY:1] <= '0;
      header_stage[CONTROL_DELAY:1] <= '0;
    end else begin
      closing_kept[CONTROL_DELAY:1] <= closing_kept[CONTROL_DELAY-1:0];
      header_stage[CONTROL_DELAY:1] <= header_stage[CONTROL_DELAY-1:0];
    end
  end

  for (genvar d = 1; d <= CONTROL_DELAY; d++) begin : g_delay
    logic                       closing_clk;
    logic                       header_clk;
    logic [BIN_INDEX_WIDTH-1:0] bin;
    logic [PAYLOAD_WIDTH:0]     entry;

    rmm_clock_gate u_closing_gate (
      .clk         (clk),
      .enable      (closing_kept[d-1]),
      .test_enable (test_enable),
      .gated_clk   (closing_clk)
    );

    always_ff @(posedge closing_clk) begin
      bin <= closing_bin_stage[d-1];
    end

    rmm_clock_gate u_header_gate (
      .clk         (clk),
      .enable      (header_stage[d-1]),
      .test_enable (test_enable),
      .gated_clk   (header_clk)
    );

    always_ff @(posedge header_clk) begin
      entry <= header_entry_stage[d-1];
    end

    assign closing_bin_stage[d] = bin;
    assign header_entry_stage[d] = entry;
  end

  // A lost report's closing is never queued, so the drops during it stay for the next report.
  assign closing_late = closing_kept[CONTROL_DELAY];
  assign closing_entry = {1'b1, closing_bin_stage[CONTROL_DELAY], report_words, report_frames, report_bytes, 18'd0};
  assign header_entry = header_entry_stage[CONTROL_DELAY];
  assign control_first = closing_kept[CONTROL_DELAY] ? closing_entry : header_entry;
  assign control_push_count = 2'(closing_kept[CONTROL_DELAY]) + 2'(header_stage[CONTROL_DELAY]);

  always_ff @(posedge clk) begin
    if (reset) begin
      control_head <= '0;
      control_tail <= '0;
      control_committed <= '0;
      control_count <= '0;
    end else begin
      control_count <= control_count + 3'(control_push_count) - 3'(control_pop);
      control_head <= control_head + 2'(control_pop);
      control_tail <= control_tail + control_push_count;
      control_committed <= control_committed + (header_accept ? 3'd2 : 3'd0) - 3'(control_pop);
    end
  end

  for (genvar e = 0; e < CONTROL_QUEUE_DEPTH; e++) begin : g_control
    logic                   first_write;
    logic                   second_write;
    logic                   entry_clk;
    logic [PAYLOAD_WIDTH:0] entry;

    assign first_write = (control_push_count != '0) & (control_tail == 2'(e));
    assign second_write = (control_push_count == 2'd2) & (control_tail + 2'd1 == 2'(e));

    rmm_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (first_write | second_write),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= second_write ? header_entry : control_first;
    end

    assign control_entries[e] = entry;
  end

  assign control_head_valid = control_count != '0;
  assign control_head_entry = control_entries[control_head];
  assign control_head_closing = control_head_entry[PAYLOAD_WIDTH];
  assign control_head_tag = control_head_closing
                            ? control_head_entry[PAYLOAD_WIDTH-BIN_INDEX_WIDTH+TAG_WIDTH-1 -: TAG_WIDTH]
                            : control_head_entry[PAYLOAD_WIDTH-BIN_INDEX_WIDTH+TAG_WIDTH-3 -: TAG_WIDTH];

  // BEAT SELECTION
  logic [FIFO_ADDRESS_WIDTH:0] free_beats;
  logic                        take_any;
  logic                        space_one;
  logic                        space_reserve;
  logic                        closing_blocked;
  logic                        control_ready;
  logic                        lone_release;
  logic [1:0]                  lone_wait;
  logic                        evict_pair;
  logic                        evict_go;
  logic                        sweep_pair;
  logic                        sweep_go;
  logic                        take_response;
  logic                        take_control;
  logic                        take_evict;
  logic                        take_event;
  logic                        take_sweep;
  logic                        record_beat;
  logic [RECORD_WIDTH-1:0]     record_first;
  logic [RECORD_WIDTH-1:0]     record_second;
  logic                        record_count_two;
  logic [BEAT_WIDTH-1:0]       beat_next;
  logic [15:0]                 records_sent;

  // The beat register writes the FIFO one cycle later, so it counts as used.
  // The free count drops to zero during an export reset with a beat still
  // in the register, hence the floor.
  always_comb begin
    if (fifo_free > (FIFO_ADDRESS_WIDTH+1)'(beat_valid)) begin
      free_beats = fifo_free - (FIFO_ADDRESS_WIDTH+1)'(beat_valid);
    end else begin
      free_beats = '0;
    end
  end

  // The space flags are registered. They count the beat chosen in this cycle
  // as written and ignore reads still crossing, so they never overstate.
  always_ff @(posedge clk) begin
    if (reset) begin
      space_one <= 1'b0;
      space_reserve <= 1'b0;
    end else if (take_any) begin
      space_one <= free_beats > (FIFO_ADDRESS_WIDTH+1)'(1);
      space_reserve <= free_beats > (FIFO_ADDRESS_WIDTH+1)'(RESERVE_BEATS);
    end else begin
      space_one <= free_beats > (FIFO_ADDRESS_WIDTH+1)'(0);
      space_reserve <= free_beats > (FIFO_ADDRESS_WIDTH+1)'(RESERVE_BEATS - 1);
    end
  end

  assign closing_blocked = (first_entry[EVICT][ENTRY_WIDTH-1:RECORD_WIDTH] == control_head_tag
                            && queue_count[EVICT] != '0)
                           || (first_entry[SWEEP][ENTRY_WIDTH-1:RECORD_WIDTH] == control_head_tag
                               && queue_count[SWEEP] != '0);
  assign control_ready = control_head_valid & ~(control_head_closing & closing_blocked);

  assign lone_release = (lone_wait == 2'(LONE_WAIT)) | (control_head_valid & control_head_closing);
  assign evict_pair = second_ready[EVICT] | first_ready[SWEEP];
  assign evict_go = first_ready[EVICT] & (evict_pair | lone_release);
  assign sweep_pair = second_ready[SWEEP];
  assign sweep_go = first_ready[SWEEP] & (sweep_pair | lone_release);

  assign take_response = response_valid & space_reserve;
  assign take_control = ~take_response & control_ready & space_one;
  assign take_evict = ~take_response & ~take_control & evict_go & space_one;
  assign take_event = ~take_response & ~take_control & ~take_evict & event_valid & space_reserve;
  assign take_sweep = ~take_response & ~take_control & ~take_evict & ~take_event & sweep_go & space_one;
  assign record_beat = take_evict | take_sweep;

  assign response_ready = take_response;
  assign event_ready = take_event;
  assign control_pop = take_control;

  always_comb begin
    pop_count = '0;
    record_first = '0;
    record_second = '0;
    record_count_two = 1'b0;
    if (take_evict) begin
      record_first = first_entry[EVICT][RECORD_WIDTH-1:0];
      pop_count[EVICT] = 2'd1;
      if (second_ready[EVICT]) begin
        record_second = second_entry[EVICT][RECORD_WIDTH-1:0];
        pop_count[EVICT] = 2'd2;
        record_count_two = 1'b1;
      end else if (first_ready[SWEEP]) begin
        record_second = first_entry[SWEEP][RECORD_WIDTH-1:0];
        pop_count[SWEEP] = 2'd1;
        record_count_two = 1'b1;
      end
    end else if (take_sweep) begin
      record_first = first_entry[SWEEP][RECORD_WIDTH-1:0];
      pop_count[SWEEP] = 2'd1;
      if (second_ready[SWEEP]) begin
        record_second = second_entry[SWEEP][RECORD_WIDTH-1:0];
        pop_count[SWEEP] = 2'd2;
        record_count_two = 1'b1;
      end
    end
  end

  always_comb begin
    if (take_response) begin
      beat_next = {CLASS_CONTROL, KIND_RESPONSE, 2'b00, response_address, response_tag,
                   response_unknown ? STATUS_UNKNOWN_ADDRESS : STATUS_OK, 62'd0, response_data};
    end else if (take_control && control_head_closing) begin
      beat_next = {CLASS_CONTROL, KIND_CLOSING, 2'b00, control_head_entry[PAYLOAD_WIDTH-1 -: BIN_INDEX_WIDTH],
                   records_sent, control_head_entry[PAYLOAD_WIDTH-BIN_INDEX_WIDTH-1 -: 80]};
    end else if (take_control) begin
      beat_next = {CLASS_CONTROL, KIND_HEADER, control_head_entry[PAYLOAD_WIDTH-1:0]};
    end else if (take_event) begin
      beat_next = {CLASS_CONTROL, event_end ? KIND_BURST_END : KIND_BURST_START, event_channel,
                   event_window, event_peak, 10'd0, event_time};
    end else begin
      beat_next = {record_first, record_second};
    end
  end

  // OUTPUT REPORT STATE
  always_ff @(posedge clk) begin
    if (reset) begin
      output_open <= 1'b0;
      output_tag <= '0;
      records_sent <= '0;
      lone_wait <= '0;
    end else begin
      if (take_control && !control_head_closing) begin
        output_open <= 1'b1;
        output_tag <= control_head_tag;
        records_sent <= '0;
      end else if (take_control) begin
        output_open <= 1'b0;
      end else if (record_beat) begin
        records_sent <= saturating_add16(records_sent, record_count_two ? 2'd2 : 2'd1);
      end

      if (record_beat || !(first_ready[EVICT] || first_ready[SWEEP])) begin
        lone_wait <= '0;
      end else if (lone_wait != 2'(LONE_WAIT)) begin
        lone_wait <= lone_wait + 1'b1;
      end
    end
  end

  // BEAT REGISTER
  logic beat_clk;

  assign take_any = take_response | take_control | record_beat | take_event;

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= take_any;
    end
  end

  // The gate opens whenever any source has something, which is known from
  // flip-flops early in the cycle. A beat loaded without take_any is never
  // written, because beat_valid stays low.
  logic beat_pending;

  assign beat_pending = response_valid | control_head_valid | event_valid
                        | (queue_count[EVICT] != '0) | (queue_count[SWEEP] != '0);

  rmm_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (beat_pending),
    .test_enable (test_enable),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= beat_next;
  end

  // SWEEP SPACE
  // Registered, so the sweeper may present one record more than its read
  // depth after the flag falls. The queue threshold leaves room for both.
  // The records of a lost report are dropped, not queued, so its sweep never
  // waits and retags every word even with the sink stalled.
  always_ff @(posedge clk) begin
    if (reset) begin
      sweep_space <= 1'b0;
    end else begin
      sweep_space <= ((free_beats >= (FIFO_ADDRESS_WIDTH+1)'(SWEEP_SPACE_BEATS + 1))
                      && (queue_count[SWEEP] <= (QUEUE_POINTER_WIDTH+1)'(RECORD_QUEUE_DEPTH - SWEEP_READ_DEPTH - 2)))
                     || (report_active && report_dead);
    end
  end

endmodule
