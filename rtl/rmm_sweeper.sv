// Clears the banks after reset and flushes each closed bin in bank slots the update pipeline leaves free.
module rmm_sweeper
  import rmm_pkg::*;
#(
  parameter int INFLIGHT = 7
) (
  input  logic                                       core_clk,
  input  logic                                       core_reset,
  input  logic                                       boundary_valid,
  input  logic [1:0]                                 boundary_cause,
  input  logic [BIN_INDEX_WIDTH-1:0]                 boundary_bin,
  input  logic [TIMESTAMP_WIDTH-1:0]                 boundary_last_timestamp,
  input  logic [TOD_WIDTH-1:0]                       boundary_tod,
  input  logic                                       sweep_space,
  input  logic [BANKS-1:0]                           update_read,
  input  logic [BANKS-1:0]                           update_write,
  input  logic                                       update_drop,
  input  logic [INFLIGHT-1:0]                        inflight_valid,
  input  logic [INFLIGHT-1:0][STREAM_WIDTH-1:0]      inflight_stream,
  input  logic [INFLIGHT-1:0][TAG_WIDTH-1:0]         inflight_stamp,
  input  logic [BANKS-1:0][WORD_WIDTH-1:0]           bank_word,
  output logic [BANKS-1:0]                           sweep_read,
  output logic [ROW_WIDTH-1:0]                       sweep_read_row,
  output logic [BANKS-1:0]                           sweep_write,
  output logic [ROW_WIDTH-1:0]                       sweep_write_row,
  output logic [WORD_WIDTH-1:0]                      sweep_write_word,
  output logic                                       sweep_drop,
  output logic [FRAMES_WIDTH-1:0]                    sweep_drop_frames,
  output logic [BYTES_WIDTH-1:0]                     sweep_drop_bytes,
  output logic                                       ready,
  output logic                                       sweep_running,
  output logic                                       sweep_valid,
  output logic [TAG_WIDTH-1:0]                       sweep_tag,
  output logic [STREAM_WIDTH-1:0]                    sweep_stream,
  output logic [FRAMES_WIDTH-1:0]                    sweep_frames,
  output logic [BYTES_WIDTH-1:0]                     sweep_bytes,
  output logic                                       header_valid,
  output logic [1:0]                                 header_cause,
  output logic [BIN_INDEX_WIDTH-1:0]                 header_bin,
  output logic [TIMESTAMP_WIDTH-1:0]                 header_last_timestamp,
  output logic [TOD_WIDTH-1:0]                       header_tod,
  output logic                                       closing_valid,
  output logic [BIN_INDEX_WIDTH-1:0]                 closing_bin
);

  // Drain cycles before a closing beat, so that evictions from updates still in flight go out first.
  // After a boundary the closing leaves with the last eviction of its bin and the next header with it,
  // one cycle ahead of the first eviction of the new bin.
  localparam logic [1:0] DRAIN_AFTER_SWEEP = 2'd2;
  localparam logic [1:0] DRAIN_AFTER_BOUNDARY = 2'd0;

  typedef enum logic [1:0] {
    PHASE_IDLE,
    PHASE_SWEEP,
    PHASE_DRAIN
  } phase_t;

  phase_t                              phase;
  logic                                clearing;
  logic [ROW_WIDTH-1:0]                clear_row;
  logic [1:0]                          drain_count;
  logic [BIN_INDEX_WIDTH-1:0]          sweep_bin;
  logic [TAG_WIDTH-1:0]                old_tag;
  logic [TAG_WIDTH-1:0]                new_tag;
  logic [BANKS-1:0][ROW_WIDTH:0]       row_pointer;
  logic [BANKS-1:0]                    bank_busy;
  logic                                candidate_valid;
  logic [BANK_WIDTH-1:0]               candidate_bank;

  logic                                header_pending;
  logic [1:0]                          pending_cause;
  logic [BIN_INDEX_WIDTH-1:0]          pending_bin;
  logic [TIMESTAMP_WIDTH-1:0]          pending_last_timestamp;
  logic [TOD_WIDTH-1:0]                pending_tod;

  logic                                op1_valid;
  logic [BANK_WIDTH-1:0]               op1_bank;
  logic [ROW_WIDTH-1:0]                op1_row;
  logic                                op2_valid;
  logic [BANK_WIDTH-1:0]               op2_bank;
  logic [ROW_WIDTH-1:0]                op2_row;
  logic                                op3_valid;
  logic [BANK_WIDTH-1:0]               op3_bank;
  logic [ROW_WIDTH-1:0]                op3_row;
  bank_word_t                          op3_word;

  logic [BANKS-1:0]                    bank_done;
  logic [BANKS-1:0]                    eligible;
  logic                                choice_valid;
  logic [BANK_WIDTH-1:0]               choice_bank;
  logic                                issue;
  logic                                sweep_complete;
  logic                                closing_now;
  logic                                start;

  logic [STREAM_WIDTH-1:0]             op3_stream;
  logic [INFLIGHT-1:0]                 conflict;
  logic [INFLIGHT-1:0]                 conflict_new;
  logic                                word_record;
  logic                                word_current;
  logic                                word_stale;
  logic                                resolve;
  logic                                behind;
  logic                                record_dropped;
  logic                                visited;
  logic                                write_wanted;
  logic                                commit;

  // ISSUE
  // The bank to visit is chosen a cycle ahead, so that no choice waits for the update pipeline's reads.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_done[b] = row_pointer[b][ROW_WIDTH];
    end
  end

  always_comb begin
    eligible = ~bank_done & ~bank_busy;
    eligible[candidate_bank] = eligible[candidate_bank] && !candidate_valid;
  end

  always_comb begin
    logic [BANK_WIDTH-1:0] bank;
    choice_valid = 1'b0;
    choice_bank = '0;
    for (int i = BANKS; i >= 1; i--) begin
      bank = candidate_bank + BANK_WIDTH'(i);
      if (eligible[bank]) begin
        choice_valid = 1'b1;
        choice_bank = bank;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset || start || boundary_valid || phase != PHASE_SWEEP) begin
      candidate_valid <= 1'b0;
    end else begin
      candidate_valid <= choice_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      candidate_bank <= '0;
    end else if (choice_valid) begin
      candidate_bank <= choice_bank;
    end
  end

  // The update pipeline keeps the read port when both want it, and the sweeper then tries again.
  always_comb begin
    sweep_read = '0;
    sweep_read[candidate_bank] = candidate_valid && !boundary_valid;
  end

  assign issue = candidate_valid && !boundary_valid && !update_read[candidate_bank];

  assign sweep_read_row = row_pointer[candidate_bank][ROW_WIDTH-1:0];

  // READ PIPELINE
  always_ff @(posedge core_clk) begin
    if (core_reset || boundary_valid) begin
      op1_valid <= 1'b0;
      op2_valid <= 1'b0;
      op3_valid <= 1'b0;
    end else begin
      op1_valid <= issue;
      op2_valid <= op1_valid;
      op3_valid <= op2_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    op1_bank <= candidate_bank;
    op1_row <= sweep_read_row;
    op2_bank <= op1_bank;
    op2_row <= op1_row;
    op3_bank <= op2_bank;
    op3_row <= op2_row;
    op3_word <= bank_word[op2_bank];
  end

  // RESOLVE
  // Every update whose bank access interleaves with this read and its write is still in the in-flight list.
  assign op3_stream = {op3_row, op3_bank};

  always_comb begin
    for (int i = 0; i < INFLIGHT; i++) begin
      conflict[i] = inflight_valid[i] && (inflight_stream[i] == op3_stream);
      conflict_new[i] = conflict[i] && (inflight_stamp[i] == new_tag);
    end
  end

  assign word_record = (op3_word.tag == old_tag) && (op3_word.frames != '0);
  assign word_current = op3_word.tag == new_tag;
  assign word_stale = !word_record && !word_current && (op3_word.frames != '0);

  assign resolve = op3_valid && !boundary_valid;

  // The update pipeline keeps the write port when both want it.
  always_comb begin
    visited = 1'b0;
    write_wanted = 1'b0;
    if (resolve) begin
      if (conflict != '0) begin
        visited = conflict_new != '0;
      end else if (word_current) begin
        visited = 1'b1;
      end else if (word_record && !sweep_space && !behind) begin
        visited = 1'b0;
      end else if ((word_stale || record_dropped) && update_drop) begin
        visited = 1'b0;
      end else begin
        write_wanted = 1'b1;
        visited = !update_write[op3_bank];
      end
    end
  end

  assign commit = write_wanted && !update_write[op3_bank];

  // BANK WRITES
  always_comb begin
    sweep_write = '0;
    if (clearing) begin
      sweep_write = '1;
    end else begin
      sweep_write[op3_bank] = write_wanted;
    end
  end

  assign sweep_write_row = clearing ? clear_row : op3_row;
  assign sweep_write_word = clearing ? '0 : {new_tag, {(FRAMES_WIDTH + BYTES_WIDTH){1'b0}}};

  // After a sweep cut short by a boundary, a record that finds no room is dropped and counted instead of
  // waited for. That sweep then visits every row, so a slow sink can never keep a stale word from its
  // retagging for the 256 bins that the tag takes to come round.
  assign record_dropped = word_record && !sweep_space && behind;
  assign sweep_drop = commit && (word_stale || record_dropped);
  assign sweep_drop_frames = op3_word.frames;
  assign sweep_drop_bytes = op3_word.bytes;

  // ROW POINTERS
  assign sweep_complete = (phase == PHASE_SWEEP) && (bank_done == '1) && !op1_valid && !op2_valid && !op3_valid;
  assign closing_now = (phase == PHASE_DRAIN) && (drain_count == '0) && !boundary_valid;
  assign start = ((phase == PHASE_IDLE) || closing_now) && header_pending && !clearing;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      row_pointer <= '0;
      bank_busy <= '0;
    end else if (start) begin
      row_pointer <= '0;
      bank_busy <= '0;
    end else if (boundary_valid) begin
      bank_busy <= '0;
    end else begin
      if (issue) begin
        bank_busy[candidate_bank] <= 1'b1;
      end
      if (op3_valid) begin
        bank_busy[op3_bank] <= 1'b0;
      end
      if (visited) begin
        row_pointer[op3_bank] <= row_pointer[op3_bank] + 1'b1;
      end
    end
  end

  // INITIAL CLEAR
  // Ready rises at the edge that writes the last row.
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      clearing <= 1'b1;
      clear_row <= '0;
      ready <= 1'b0;
    end else begin
      ready <= !clearing;
      if (clearing) begin
        clear_row <= clear_row + 1'b1;
        clearing <= clear_row != '1;
      end
    end
  end

  // REPORT SEQUENCE
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      phase <= PHASE_IDLE;
      drain_count <= '0;
      header_pending <= 1'b0;
      header_valid <= 1'b0;
      closing_valid <= 1'b0;
      behind <= 1'b0;
    end else begin
      header_valid <= 1'b0;
      closing_valid <= 1'b0;

      if (boundary_valid) begin
        header_pending <= 1'b1;
      end else if (start) begin
        header_pending <= 1'b0;
        header_valid <= 1'b1;
      end

      case (phase)
        PHASE_IDLE: begin
          if (start) begin
            phase <= PHASE_SWEEP;
          end
        end
        PHASE_SWEEP: begin
          if (boundary_valid) begin
            phase <= PHASE_DRAIN;
            drain_count <= DRAIN_AFTER_BOUNDARY;
            behind <= 1'b1;
          end else if (sweep_complete) begin
            phase <= PHASE_DRAIN;
            drain_count <= DRAIN_AFTER_SWEEP;
            behind <= 1'b0;
          end
        end
        default: begin
          if (boundary_valid) begin
            drain_count <= DRAIN_AFTER_BOUNDARY;
          end else if (!closing_now) begin
            drain_count <= drain_count - 1'b1;
          end else begin
            phase <= start ? PHASE_SWEEP : PHASE_IDLE;
            closing_valid <= 1'b1;
          end
        end
      endcase
    end
  end

  always_ff @(posedge core_clk) begin
    if (boundary_valid) begin
      pending_cause <= boundary_cause;
      pending_bin <= boundary_bin;
      pending_last_timestamp <= boundary_last_timestamp;
      pending_tod <= boundary_tod;
    end
    if (start) begin
      sweep_bin <= pending_bin;
      old_tag <= pending_bin[TAG_WIDTH-1:0];
      new_tag <= pending_bin[TAG_WIDTH-1:0] + 1'b1;
      header_cause <= pending_cause;
      header_bin <= pending_bin;
      header_last_timestamp <= pending_last_timestamp;
      header_tod <= pending_tod;
    end
    if (closing_now) begin
      closing_bin <= sweep_bin;
    end
  end

  assign sweep_running = (phase != PHASE_IDLE) || header_pending;

  // SWEEP RECORDS
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      sweep_valid <= 1'b0;
    end else begin
      sweep_valid <= commit && word_record && !record_dropped;
    end
  end

  always_ff @(posedge core_clk) begin
    if (commit && word_record) begin
      sweep_tag <= op3_word.tag;
      sweep_stream <= op3_stream;
      sweep_frames <= op3_word.frames;
      sweep_bytes <= op3_word.bytes;
    end
  end

endmodule
