`timescale 1ns/1fs

module fifo_reset_tb;
  import rmm_pkg::*;

  localparam int NEW_BEATS = 5;
  localparam int LEARN_EDGES = 4;               // export cycles in which a core reset may still let an old beat out
  localparam realtime LEAD_LEAST = 0.00002;
  localparam realtime LEAD_MOST = 0.0004;
  localparam realtime MIX_DELAY = 0.00045;      // after the write edge, short of the nearest export edge
  localparam int TRIALS_DEFAULT = 600;
  localparam string TORN_LABEL = "unreadable";

  // Far above the longest trial, which fills the FIFO at the slowest sink and then drains twice its depth.
  localparam realtime TRIAL_TIME_MOST = 5000.0;

`include "reset_bench.svh"

  // ERRORS
  function automatic void show_error(input string name);
    $display("ERROR %0.3f ns, trial %0d: %s", $realtime, trial_number, name);
  endfunction

  // DESIGN
  // Two copies of the FIFO take the same inputs. The early one sees the core reset rise just
  // before the write edge and the late one just after it.
  logic                        early_rst_n = 1'b0;
  logic                        late_rst_n = 1'b0;
  logic                        export_rst_n = 1'b0;
  logic                        early_reset;
  logic                        late_reset;
  logic                        export_reset;
  logic                        write_valid = 1'b0;
  logic [BEAT_WIDTH-1:0]       write_data = '0;
  logic                        read_ready = 1'b0;
  logic [FIFO_ADDRESS_WIDTH:0] early_free;
  logic [FIFO_ADDRESS_WIDTH:0] late_free;
  logic                        early_read_valid;
  logic                        late_read_valid;
  logic [BEAT_WIDTH-1:0]       early_read_data;
  logic [BEAT_WIDTH-1:0]       late_read_data;

  rmm_reset_sync u_early_reset_sync (
    .clk         (core_clk),
    .rst_n_async (early_rst_n),
    .reset       (early_reset)
  );

  rmm_reset_sync u_late_reset_sync (
    .clk         (core_clk),
    .rst_n_async (late_rst_n),
    .reset       (late_reset)
  );

  rmm_reset_sync u_export_reset_sync (
    .clk         (export_clk),
    .rst_n_async (export_rst_n),
    .reset       (export_reset)
  );

  rmm_export_fifo u_early_fifo (
    .core_clk     (core_clk),
    .core_reset   (early_reset),
    .export_clk   (export_clk),
    .export_reset (export_reset),
    .test_enable  (1'b0),
    .write_valid  (write_valid),
    .write_data   (write_data),
    .core_free    (early_free),
    .read_valid   (early_read_valid),
    .read_data    (early_read_data),
    .read_ready   (read_ready)
  );

  rmm_export_fifo u_late_fifo (
    .core_clk     (core_clk),
    .core_reset   (late_reset),
    .export_clk   (export_clk),
    .export_reset (export_reset),
    .test_enable  (1'b0),
    .write_valid  (write_valid),
    .write_data   (write_data),
    .core_free    (late_free),
    .read_valid   (late_read_valid),
    .read_data    (late_read_data),
    .read_ready   (read_ready)
  );

  // The copy that goes on after the mix
  bit                          late_base = 1'b0;
  logic [FIFO_ADDRESS_WIDTH:0] core_free;
  logic                        read_valid;
  logic [BEAT_WIDTH-1:0]       read_data;

  assign core_free = late_base ? late_free : early_free;
  assign read_valid = late_base ? late_read_valid : early_read_valid;
  assign read_data = late_base ? late_read_data : early_read_data;

  // STATE MIXING
  // State missing from these lists keeps the value of the base copy, which is drawn at random.
  function automatic void deposit_check(input logic [BEAT_WIDTH-1:0] seen, input logic [BEAT_WIDTH-1:0] meant,
                                        input string name);
    if (!check(seen == meant, "the simulator keeps a value written into the design")) begin
      $display("      %s reads %h after %h was written", name, seen, meant);
    end
  endfunction

`define MIX_PAIR(late, early, name) \
  begin \
    logic [BEAT_WIDTH-1:0] meant; \
    if (late_base) begin \
      meant = blend(BEAT_WIDTH'(late), BEAT_WIDTH'(early), $bits(late), name, random_bits()); \
      late = meant; \
      deposit_check(BEAT_WIDTH'(late), meant, name); \
    end else begin \
      meant = blend(BEAT_WIDTH'(early), BEAT_WIDTH'(late), $bits(early), name, random_bits()); \
      early = meant; \
      deposit_check(BEAT_WIDTH'(early), meant, name); \
    end \
  end

`define COPY_PAIR(late, early) \
  if (late_base) begin \
    early = late; \
  end else begin \
    late = early; \
  end

`define SAME_PAIR(late, early, name) \
  if (!check(BEAT_WIDTH'(late) == BEAT_WIDTH'(early), "export side alike in both copies at the write edge")) begin \
    $display("      %s: late %h, early %h", name, late, early); \
  end

`define MIX(path) `MIX_PAIR(u_late_fifo.path, u_early_fifo.path, `"path`")
`define COPY(path) `COPY_PAIR(u_late_fifo.path, u_early_fifo.path)
`define SAME(path) `SAME_PAIR(u_late_fifo.path, u_early_fifo.path, `"path`")

  task automatic mix_core_state();
    `MIX(write_pointer)
    `MIX(write_gray)
    `MIX(read_pointer_core)
    `MIX(u_read_pointer_sync.first_stage)
    `MIX(u_read_pointer_sync.second_stage)
    `MIX(u_export_reset_core.first_stage)
    `MIX(u_export_reset_core.second_stage)
    `MIX(u_core_reset_ack.first_stage)
    `MIX(u_core_reset_ack.second_stage)
    `MIX_PAIR(u_late_reset_sync.stages, u_early_reset_sync.stages, "reset synchronizer")
    mix_rows();
  endtask

  task automatic compare_export_state();
    `SAME(read_pointer)
    `SAME(read_gray)
    `SAME(u_write_pointer_sync.first_stage)
    `SAME(u_write_pointer_sync.second_stage)
    `SAME(u_core_reset_export.first_stage)
    `SAME(u_core_reset_export.second_stage)
`ifdef FIFO_IN_REGISTER_FILES
    `SAME(u_ram.u_low.rdata_out)
    `SAME(u_ram.u_high.rdata_out)
`endif
  endtask

  // The other copy takes the base copy's state after both resets, so the two start alike.
  task automatic copy_state();
    `COPY(write_pointer)
    `COPY(write_gray)
    `COPY(read_pointer_core)
    `COPY(u_read_pointer_sync.first_stage)
    `COPY(u_read_pointer_sync.second_stage)
    `COPY(u_export_reset_core.first_stage)
    `COPY(u_export_reset_core.second_stage)
    `COPY(u_core_reset_ack.first_stage)
    `COPY(u_core_reset_ack.second_stage)
    `COPY(read_pointer)
    `COPY(read_gray)
    `COPY(u_write_pointer_sync.first_stage)
    `COPY(u_write_pointer_sync.second_stage)
    `COPY(u_core_reset_export.first_stage)
    `COPY(u_core_reset_export.second_stage)
    copy_rows();
  endtask

  // STORAGE ROWS
`ifdef FIFO_IN_REGISTER_FILES
  task automatic mix_rows();
    for (int row = 0; row < DEPTH; row++) begin
      `MIX_PAIR(u_late_fifo.u_ram.u_low.memory[row], u_early_fifo.u_ram.u_low.memory[row], $sformatf("u_low row %0d", row))
      `MIX_PAIR(u_late_fifo.u_ram.u_high.memory[row], u_early_fifo.u_ram.u_high.memory[row], $sformatf("u_high row %0d", row))
    end
  endtask

  task automatic copy_rows();
    for (int row = 0; row < DEPTH; row++) begin
      `COPY(u_ram.u_low.memory[row])
      `COPY(u_ram.u_high.memory[row])
    end
    `COPY(u_ram.u_low.rdata_out)
    `COPY(u_ram.u_high.rdata_out)
  endtask
`else
  // A flip-flop entry can only be named with a constant index, so each row has its own process.
  event mix_request;
  event copy_request;
  int   rows_done = 0;

  for (genvar e = 0; e < DEPTH; e++) begin : g_row
    always @(mix_request) begin
      `MIX_PAIR(u_late_fifo.g_entry[e].entry, u_early_fifo.g_entry[e].entry, $sformatf("entry %0d", e))
      rows_done++;
    end

    always @(copy_request) begin
      `COPY(g_entry[e].entry)
      rows_done++;
    end
  end

  task automatic mix_rows();
    rows_done = 0;
    -> mix_request;
    wait (rows_done == DEPTH);
  endtask

  task automatic copy_rows();
    rows_done = 0;
    -> copy_request;
    wait (rows_done == DEPTH);
  endtask
`endif

  // TRIAL STATE
  int                    read_percent = 100;
  logic [BEAT_WIDTH-1:0] old_waiting [$];
  int                    old_in_window = 0;
  int                    free_most = 0;
  realtime               window_end = 0.0;

  // CORE SIDE
  always @(posedge core_clk) begin
    if (phase != IDLE) begin
      if (alike) begin
        if (!check(early_free == late_free, "both copies alike before the reset")) begin
          $display("      core_free early %0d, late %0d", early_free, late_free);
        end
      end
      if (int'(core_free) > free_most) begin
        free_most = int'(core_free);
      end
      if (phase == TRAFFIC && write_valid && (early_free != 0 || late_free != 0)) begin
        old_waiting.push_back(write_data);
        old_accepted++;
      end
      if (phase == RELEASED && write_valid && core_free != 0) begin
        new_written.push_back(write_data);
        new_accepted++;
      end
    end
  end

  // EXPORT SIDE
  always @(posedge export_clk) begin
    if (phase != IDLE) begin
      if (alike) begin
        if (!check(early_read_valid == late_read_valid && (!early_read_valid || early_read_data == late_read_data),
                   "both copies alike before the reset")) begin
          $display("      read_valid early %0b, late %0b", early_read_valid, late_read_valid);
        end
      end
      quiet = read_valid ? 0 : quiet + 1;
      if (read_valid && read_ready) begin
        if (phase == TRAFFIC) begin
          if (!check(old_waiting.size() > 0 && read_data == old_waiting[0], "beats leave in order before the reset")) begin
            $display("      took %s", describe(read_data));
          end
          if (old_waiting.size() > 0) begin
            void'(old_waiting.pop_front());
          end
        end else if ($realtime <= window_end && old_waiting.size() > 0 && read_data == old_waiting[0]) begin
          void'(old_waiting.pop_front());
          old_in_window++;
        end else begin
          after_reset.push_back(read_data);
        end
      end
    end
  end

  always @(posedge export_clk) begin
    #(DRIVE);
    read_ready = (phase == TRAFFIC) ? random_below(100) < read_percent : 1'b1;
  end

  // RESETS
  task automatic all_resets();
    #(random_between(0.0, 2.0));
    early_rst_n = 1'b0;
    late_rst_n = 1'b0;
    export_rst_n = 1'b0;
    #(RESET_LENGTH + random_between(0.0, 4.0));
    early_rst_n = 1'b1;
    late_rst_n = 1'b1;
    export_rst_n = 1'b1;
    wait_open(1'b1);
  endtask

  task automatic wait_open(input bit both);
    int edges;
    edges = 0;
    do begin
      @(posedge core_clk);
      #(DRIVE);
      edges++;
    end while ((core_free == 0 || (both && (early_free == 0 || late_free == 0))) && edges < OPEN_EDGES);
    void'(check(edges < OPEN_EDGES, "writes reopen after the reset"));
  endtask

  // DEPOSIT CHECK
  // Writes a pointer and a storage row of the late copy from the testbench and looks for them at
  // its ports, so that a simulator that ignored such writes would fail here.
  task automatic show_deposits();
    logic [BEAT_WIDTH-1:0] pattern;
    pattern = random_bits();
    @(posedge core_clk);
    #(DRIVE);
    u_late_fifo.write_pointer = POINTER_WIDTH'(5);
    #(0.001);
    void'(check(late_free == DEPTH - 5 && early_free == DEPTH, "a write into write_pointer shows at core_free"));
    @(posedge core_clk);
    #(DRIVE);
    void'(check(late_free == DEPTH - 5, "a value written into write_pointer holds over a core edge"));
    $display("deposit: write_pointer of the late copy set to 5, core_free %0d there and %0d in the early copy",
             late_free, early_free);
`ifdef FIFO_IN_REGISTER_FILES
    u_late_fifo.u_ram.u_low.memory[0] = pattern[63:0];
    u_late_fifo.u_ram.u_high.memory[0] = pattern[127:64];
    repeat (2) @(posedge export_clk);
    #(DRIVE);
`else
    u_late_fifo.g_entry[0].entry = pattern;
    #(0.001);
`endif
    void'(check(late_read_data == pattern && early_read_data != pattern, "a write into storage row 0 shows at read_data"));
    $display("deposit: row 0 of the late copy set to %h, read_data %h there and %h in the early copy",
             pattern, late_read_data, early_read_data);
  endtask

  // TRIAL
  int old_window_most = 0;

  task automatic run_trial(input int target);
    int                          edges;
    realtime                     edge_time;
    realtime                     late_lag;
    logic [POINTER_WIDTH-1:0]    early_pointer;
    logic [POINTER_WIDTH-1:0]    late_pointer;
    logic [POINTER_WIDTH-1:0]    early_gray;
    logic [POINTER_WIDTH-1:0]    late_gray;
    logic [POINTER_WIDTH-1:0]    mixed_pointer;
    logic [POINTER_WIDTH-1:0]    mixed_gray;
    string                       base_name;
    logic [POINTER_WIDTH-1:0]    read_pointer_after;

    // both resets, then the two copies made alike
    phase = IDLE;
    all_resets();
    copy_state();
    late_base = random_below(2);
    start_trial();
    old_waiting.delete();
    old_in_window = 0;
    free_most = 0;
    write_percent = (random_below(3) == 0) ? 100 : 40 + random_below(61);
    read_percent = (random_below(3) == 0) ? 100 : 20 + random_below(81);
    window_end = 1.0e12;

    // traffic up to the target pointer
    alike = 1'b1;
    phase = TRAFFIC;
    forever begin
      @(posedge core_clk);
      #(DRIVE);
      if (old_accepted == target && early_free != 0) begin
        break;
      end
      write_valid = old_accepted < target && random_below(100) < write_percent;
      write_data = make_beat(OLD_KIND, old_accepted + 1);
    end

    // write edge E with the core reset in its window
    alike = 1'b0;
    write_valid = 1'b1;
    write_data = make_beat(OLD_KIND, target + 1);
    edge_time = next_core_edge($realtime);
    late_lag = random_between(LEAD_LEAST, LEAD_MOST);
    #(edge_time - random_between(LEAD_LEAST, LEAD_MOST) - $realtime);
    early_rst_n = 1'b0;
    fall_time = $realtime;
    window_end = fall_time + LEARN_EDGES * export_period + 0.001;
    #(edge_time + late_lag - $realtime);
    late_rst_n = 1'b0;
    #(edge_time + MIX_DELAY - $realtime);
    if (!check(edge_distance(edge_time, export_start, export_period) > MIX_DELAY && last_export_edge < fall_time,
               "no export edge near the write edge")) begin
      $display("      write edge %0.6f ns, last export edge %0.6f ns", edge_time, last_export_edge);
    end

    early_pointer = u_early_fifo.write_pointer;
    late_pointer = u_late_fifo.write_pointer;
    early_gray = u_early_fifo.write_gray;
    late_gray = u_late_fifo.write_gray;
    compare_export_state();
    mix_core_state();
    mixed_pointer = late_base ? u_late_fifo.write_pointer : u_early_fifo.write_pointer;
    mixed_gray = late_base ? u_late_fifo.write_gray : u_early_fifo.write_gray;
    split_trials += (split_bits > 0) ? 1 : 0;
    phase = HELD;
    write_valid = 1'b0;

    // hold, release, reopen
    #(fall_time + RESET_LENGTH + ((random_below(3) == 0) ? 0.0 : random_between(0.0, 24.0)) - $realtime);
    early_rst_n = 1'b1;
    late_rst_n = 1'b1;
    edges = 0;
    do begin
      @(posedge core_clk);
      #(DRIVE);
      edges++;
    end while (core_free == 0 && edges < OPEN_EDGES);
    void'(check(core_free != 0, "writes reopen after the core reset"));
    read_pointer_after = late_base ? u_late_fifo.read_pointer : u_early_fifo.read_pointer;
    phase = RELEASED;

    // numbered beats, then drain
    edges = 0;
    while (new_accepted < NEW_BEATS && edges < OPEN_EDGES) begin
      write_valid = random_below(100) < write_percent;
      write_data = make_beat(NEW_KIND, new_accepted + 1);
      @(posedge core_clk);
      #(DRIVE);
      edges++;
    end
    write_valid = 1'b0;
    void'(check(new_accepted == NEW_BEATS, "all numbered beats accepted after the reset"));
    quiet = 0;
    edges = 0;
    while (quiet < QUIET_EDGES && after_reset.size() <= 2 * DEPTH + NEW_BEATS + 8 && edges < 4 * DEPTH) begin
      @(posedge export_clk);
      #(DRIVE);
      edges++;
    end

    // judge
    sort_beats(old_accepted);
    void'(check(beats_as_written(), "beats after a core reset are those written after it, each once, in order"));
    void'(check(free_most <= DEPTH, "core_free never above the depth"));
    old_window_most = (old_in_window > old_window_most) ? old_in_window : old_window_most;

    if (finish_trial(target)) begin
      base_name = late_base ? "late" : "early";
      $display("FAILED trial %0d: write pointer 0x%h to 0x%h at the edge, %s copy as base", trial_number, POINTER_WIDTH'(target),
               POINTER_WIDTH'(target + 1), base_name);
      $display("      write_pointer early 0x%h late 0x%h mixed 0x%h, write_gray early 0x%h late 0x%h mixed 0x%h, read pointer 0x%h after the reset",
               early_pointer, late_pointer, mixed_pointer, early_gray, late_gray, mixed_gray, read_pointer_after);
      $display("      %0d beats after the reset for %0d written (%0d new, %0d old, %0d torn or not written in this trial), %0d old in the window, core_free up to %0d of %0d",
               after_reset.size(), new_written.size(), new_seen, old_seen, foreign_seen, old_in_window, free_most, DEPTH);
      $display("      split at the edge (%0d bits):%s", split_bits, split_names);
      $display("      first beats: %s", first_beats);
    end
  endtask

  // RUN
  initial begin
    int picked;
    read_plusargs();
    $display("seed %0d: core period %0.3f ns, export period %0.3f ns from %0.4f ns, depth %0d, %0d trials",
             seed, core_period, export_period, export_start, DEPTH, trials);
    clocks_set = 1'b1;

    all_resets();
    show_deposits();

    // pointers where several bits change at the edge, then random ones
    targets = '{8'h13, 8'h17, 8'h0f, 8'h1f, 8'h3f, 8'h07, DEPTH - 1, 2 * DEPTH - 1, 0};
    for (int i = 0; i < trials; i++) begin
      picked = (i < 8 * targets.size()) ? targets[i % targets.size()] : random_below(2 * DEPTH);
      run_trial(picked % (2 * DEPTH));
    end
    report();
  end

  task automatic report();
    report_checks();
    report_targets("write pointer", "the edge");
    $display("trials: %0d run, %0d failed, %0d with state split at the write edge, at most %0d old beats in a reset's window",
             trials_run, trials_failed, split_trials, old_window_most);
    report_verdict("fifo_reset_tb");
  endtask

endmodule
