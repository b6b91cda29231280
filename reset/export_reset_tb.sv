`timescale 1ns/1fs

// EXPORT SIDE AS RMM JOINS IT
module export_reset_side
  import rmm_pkg::*;
(
  input  logic                        core_clk,
  input  logic                        core_reset,
  input  logic                        export_clk,
  input  logic                        export_rst_n,
  input  logic                        write_valid,
  input  logic [BEAT_WIDTH-1:0]       write_data,
  output logic [FIFO_ADDRESS_WIDTH:0] core_free,
  output logic [BEAT_WIDTH-1:0]       m_axis_tdata,
  output logic                        m_axis_tvalid,
  input  logic                        m_axis_tready
);

  logic                  export_reset;
  logic                  read_valid;
  logic [BEAT_WIDTH-1:0] read_data;
  logic                  read_ready;

  rmm_reset_sync u_export_reset_sync (
    .clk         (export_clk),
    .rst_n_async (export_rst_n),
    .reset       (export_reset)
  );

  rmm_export_fifo u_export_fifo (
    .core_clk     (core_clk),
    .core_reset   (core_reset),
    .export_clk   (export_clk),
    .export_reset (export_reset),
    .test_enable  (1'b0),
    .write_valid  (write_valid),
    .write_data   (write_data),
    .core_free    (core_free),
    .read_valid   (read_valid),
    .read_data    (read_data),
    .read_ready   (read_ready)
  );

  rmm_axis_out u_axis_out (
    .clk           (export_clk),
    .reset         (export_reset),
    .test_enable   (1'b0),
    .read_valid    (read_valid),
    .read_data     (read_data),
    .read_ready    (read_ready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready)
  );

endmodule

module export_reset_tb;
  import rmm_pkg::*;

  localparam realtime LEAD_LEAST = 0.000005;
  localparam realtime LEAD_MOST = 0.0009;
  localparam realtime MIX_DELAY = 0.00095;      // after the late fall, still short of any core edge
  localparam realtime KEEP_DELAY = 0.0005;
  localparam realtime CORE_MARGIN = 0.005;      // least distance from the loading edge to a core edge
  localparam int CORE_EDGES_OPEN = 3;           // core edges after the fall at which a write may still be taken
  localparam int RELEASE_EDGES = 3;
  localparam int NEW_BEATS_MOST = 40;
  localparam int TRIALS_DEFAULT = 400;
  localparam string TORN_LABEL = "torn";

  // Far above the longest trial, which waits up to 8 depths of export edges for its loading edge.
  localparam realtime TRIAL_TIME_MOST = 10000.0;

  localparam int MIX = 0;
  localparam int KEEP = 1;
  localparam int COPY = 2;

`include "reset_bench.svh"

  // ERRORS
  function automatic void show_error(input string name);
    $display("ERROR %0.6f ns, trial %0d: %s", $realtime, trial_number, name);
  endfunction

  // DESIGN
  // Two copies take the same inputs. The early one sees export_rst_n fall just before the
  // loading edge and the late one just after it.
  logic                        core_rst_n = 1'b0;
  logic                        early_rst_n = 1'b0;
  logic                        late_rst_n = 1'b0;
  logic                        core_reset;
  logic                        write_valid = 1'b0;
  logic [BEAT_WIDTH-1:0]       write_data = '0;
  logic [FIFO_ADDRESS_WIDTH:0] early_free;
  logic [FIFO_ADDRESS_WIDTH:0] late_free;
  logic [BEAT_WIDTH-1:0]       early_tdata;
  logic [BEAT_WIDTH-1:0]       late_tdata;
  logic                        early_tvalid;
  logic                        late_tvalid;
  logic                        m_axis_tready = 1'b1;

  rmm_reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .rst_n_async (core_rst_n),
    .reset       (core_reset)
  );

  export_reset_side u_early (
    .core_clk      (core_clk),
    .core_reset    (core_reset),
    .export_clk    (export_clk),
    .export_rst_n  (early_rst_n),
    .write_valid   (write_valid),
    .write_data    (write_data),
    .core_free     (early_free),
    .m_axis_tdata  (early_tdata),
    .m_axis_tvalid (early_tvalid),
    .m_axis_tready (m_axis_tready)
  );

  export_reset_side u_late (
    .core_clk      (core_clk),
    .core_reset    (core_reset),
    .export_clk    (export_clk),
    .export_rst_n  (late_rst_n),
    .write_valid   (write_valid),
    .write_data    (write_data),
    .core_free     (late_free),
    .m_axis_tdata  (late_tdata),
    .m_axis_tvalid (late_tvalid),
    .m_axis_tready (m_axis_tready)
  );

  // The copy that goes on after the mix
  bit                          late_base = 1'b0;
  logic [FIFO_ADDRESS_WIDTH:0] core_free;
  logic [BEAT_WIDTH-1:0]       m_axis_tdata;
  logic                        m_axis_tvalid;

  assign core_free = late_base ? late_free : early_free;
  assign m_axis_tdata = late_base ? late_tdata : early_tdata;
  assign m_axis_tvalid = late_base ? late_tvalid : early_tvalid;

  // STATE MIXING
  // The clock gate's latch is a primitive of the cell model and cannot be written. It only
  // holds the gated clock high or low until the falling edge, where it opens again in both
  // copies, so its choice at the edge is made on m_axis_tdata instead: in most trials the
  // whole register comes from one copy, as when the gate pulses or not, and in the rest bit by
  // bit, as a runt pulse can leave it.
  int                    state_action = MIX;
  bit                    data_whole = 1'b1;
  logic [BEAT_WIDTH-1:0] written [string];

  // A register takes one draw for the whole and four for single bits, whichever it uses, and a
  // flip-flop row takes the four alone. The seeds' trials depend on this order of draws.
  function automatic logic [BEAT_WIDTH-1:0] register_pick(input bit whole);
    logic [BEAT_WIDTH-1:0] one_copy;
    logic [BEAT_WIDTH-1:0] bits;
    one_copy = {BEAT_WIDTH{random32() >= 32'h8000_0000}};
    bits = random_bits();
    return whole ? one_copy : bits;
  endfunction

  function automatic void written_check(input logic [BEAT_WIDTH-1:0] seen, input string name);
    if (!check(seen === written[name], "the simulator keeps a value written into the design")) begin
      $display("      %s reads %h after %h was written", name, seen, written[name]);
    end
  endfunction

`define STATE_PAIR(late, early, name, pick) \
  case (state_action) \
    MIX: begin \
      if (late_base) begin \
        written[name] = blend(BEAT_WIDTH'(late), BEAT_WIDTH'(early), $bits(late), name, pick); \
        late = written[name]; \
        written_check(BEAT_WIDTH'(late), name); \
      end else begin \
        written[name] = blend(BEAT_WIDTH'(early), BEAT_WIDTH'(late), $bits(early), name, pick); \
        early = written[name]; \
        written_check(BEAT_WIDTH'(early), name); \
      end \
    end \
    KEEP: begin \
      written_check(late_base ? BEAT_WIDTH'(late) : BEAT_WIDTH'(early), name); \
    end \
    default: begin \
      if (late_base) begin \
        early = late; \
      end else begin \
        late = early; \
      end \
    end \
  endcase

`define STATE(path) `STATE_PAIR(u_late.path, u_early.path, `"path`", register_pick(1'b0))

  task automatic visit_state(input int action);
    state_action = action;

    // export side
    `STATE(u_export_reset_sync.stages)
    `STATE(u_export_fifo.read_pointer)
    `STATE(u_export_fifo.read_gray)
    `STATE(u_export_fifo.u_write_pointer_sync.first_stage)
    `STATE(u_export_fifo.u_write_pointer_sync.second_stage)
    `STATE(u_export_fifo.u_core_reset_export.first_stage)
    `STATE(u_export_fifo.u_core_reset_export.second_stage)
`ifdef EXPORT_RESET_READ_SYNC
    `STATE(u_export_fifo.u_export_reset_read.first_stage)
    `STATE(u_export_fifo.u_export_reset_read.second_stage)
`endif
`ifdef FIFO_IN_REGISTER_FILES
    `STATE(u_export_fifo.u_ram.u_low.rdata_out)
    `STATE(u_export_fifo.u_ram.u_high.rdata_out)
`endif
    `STATE(u_axis_out.m_axis_tvalid)
    `STATE_PAIR(u_late.u_axis_out.m_axis_tdata, u_early.u_axis_out.m_axis_tdata, "u_axis_out.m_axis_tdata",
                register_pick(data_whole))

    // core side
    `STATE(u_export_fifo.write_pointer)
    `STATE(u_export_fifo.write_gray)
    `STATE(u_export_fifo.read_pointer_core)
    `STATE(u_export_fifo.u_read_pointer_sync.first_stage)
    `STATE(u_export_fifo.u_read_pointer_sync.second_stage)
    `STATE(u_export_fifo.u_export_reset_core.first_stage)
    `STATE(u_export_fifo.u_export_reset_core.second_stage)
    `STATE(u_export_fifo.u_core_reset_ack.first_stage)
    `STATE(u_export_fifo.u_core_reset_ack.second_stage)
    `STATE(u_export_fifo.u_core_reset_write.first_stage)
    `STATE(u_export_fifo.u_core_reset_write.second_stage)
    visit_rows();
  endtask

  // STORAGE ROWS
`ifdef FIFO_IN_REGISTER_FILES
  task automatic visit_rows();
    for (int row = 0; row < DEPTH; row++) begin
      `STATE_PAIR(u_late.u_export_fifo.u_ram.u_low.memory[row], u_early.u_export_fifo.u_ram.u_low.memory[row],
                  $sformatf("u_low row %0d", row), register_pick(1'b0))
      `STATE_PAIR(u_late.u_export_fifo.u_ram.u_high.memory[row], u_early.u_export_fifo.u_ram.u_high.memory[row],
                  $sformatf("u_high row %0d", row), register_pick(1'b0))
    end
  endtask
`else
  // A flip-flop entry can only be named with a constant index, so each row has its own process.
  event row_request;
  int   rows_done = 0;

  for (genvar e = 0; e < DEPTH; e++) begin : g_row
    always @(row_request) begin
      `STATE_PAIR(u_late.u_export_fifo.g_entry[e].entry, u_early.u_export_fifo.g_entry[e].entry,
                  $sformatf("entry %0d", e), random_bits())
      rows_done++;
    end
  end

  task automatic visit_rows();
    rows_done = 0;
    -> row_request;
    wait (rows_done == DEPTH);
  endtask
`endif

  // POINTERS
  function automatic logic [POINTER_WIDTH-1:0] from_gray(input logic [POINTER_WIDTH-1:0] value);
    logic [POINTER_WIDTH-1:0] result;
    result[POINTER_WIDTH-1] = value[POINTER_WIDTH-1];
    for (int i = POINTER_WIDTH - 2; i >= 0; i--) begin
      result[i] = result[i+1] ^ value[i];
    end
    return result;
  endfunction

  // TRIAL STATE
  bit                    writing = 1'b0;
  int                    old_expected = 1;
  bit                    transferred [string];
  int                    loading_edge = 0;
  int unsigned           loaded_number = 0;
  logic [BEAT_WIDTH-1:0] window_offer = '0;
  bit                    window_valid = 1'b0;
  bit                    fallen = 1'b0;
  bit                    risen = 1'b0;
  realtime               rise_time = 0.0;
  realtime               reset_end = 0.0;
  int                    late_writes = 0;

  // CORE SIDE
  // Inputs change just after a core edge and are judged at the falling edge, where they and
  // core_free stand as the next rising edge takes them.
  always @(posedge core_clk) begin
    #(DRIVE);
    write_valid = writing && random_below(100) < write_percent;
    write_data = (phase == RELEASED) ? make_beat(NEW_KIND, new_accepted + 1) : make_beat(OLD_KIND, old_accepted + 1);
  end

  always @(negedge core_clk) begin
    realtime upcoming;
    if (phase != IDLE) begin
      upcoming = last_core_edge + core_period;
      if (alike) begin
        if (!check(early_free == late_free, "both copies alike before the reset")) begin
          $display("      core_free early %0d, late %0d", early_free, late_free);
        end
      end
      if (write_valid && core_free != 0) begin
        if (write_data[95:88] == NEW_KIND) begin
          new_written.push_back(write_data);
          new_accepted++;
        end else begin
          old_accepted++;
        end
        if (fallen && !risen && upcoming > next_core_edge(fall_time) + (real'(CORE_EDGES_OPEN) - 0.5) * core_period) begin
          late_writes++;
        end
      end
    end
  end

  // EXPORT SIDE
  // m_axis_tready is held at 1, so the offer that stands at a falling edge is transferred at
  // the next rising edge exactly when m_axis_tvalid is 1.
  always @(negedge export_clk) begin
    int      upcoming;
    realtime upcoming_time;
    string   key;
    if (phase != IDLE) begin
      upcoming = export_edges + 1;
      upcoming_time = last_export_edge + export_period;
      if (alike) begin
        if (!check(early_tvalid == late_tvalid && (!early_tvalid || early_tdata == late_tdata)
                   && u_early.read_valid == u_late.read_valid && (!u_early.read_valid || u_early.read_data == u_late.read_data),
                   "both copies alike before the reset")) begin
          $display("      tvalid early %0b, late %0b, read_valid early %0b, late %0b", early_tvalid, late_tvalid,
                   u_early.read_valid, u_late.read_valid);
        end
      end

      if (fallen && upcoming == loading_edge + 1) begin
        window_valid = m_axis_tvalid;
        window_offer = m_axis_tdata;
        if (!check(!m_axis_tvalid || m_axis_tdata == make_beat(OLD_KIND, loaded_number + 1),
                   "between E and E+1 the port offers nothing or beat n+1")) begin
          $display("      offered %s after beat %0d", describe(m_axis_tdata), loaded_number);
        end
      end
      if (fallen && upcoming >= loading_edge + 2 && (!risen || upcoming_time < reset_end + 0.5 * export_period)) begin
        void'(check(!m_axis_tvalid, "m_axis_tvalid is 0 from the second export edge after the fall until the reset ends"));
      end

      quiet = m_axis_tvalid ? 0 : quiet + 1;
      if (m_axis_tvalid && m_axis_tready) begin
        key = $sformatf("%h", m_axis_tdata);
        if (!check(!transferred.exists(key), "no beat is transferred twice")) begin
          $display("      %s taken again at export edge %0d, E being %0d", describe(m_axis_tdata), upcoming, loading_edge);
        end
        transferred[key] = 1'b1;
        if (!fallen || upcoming <= loading_edge) begin
          if (!check(m_axis_tdata == make_beat(OLD_KIND, old_expected), "beats leave in order before the reset")) begin
            $display("      took %s for old %0d", describe(m_axis_tdata), old_expected);
          end
          old_expected++;
        end else if (upcoming >= loading_edge + 2) begin
          after_reset.push_back(m_axis_tdata);
        end
      end
    end
  end

  // RESETS
  task automatic all_resets();
    int edges;
    #(random_between(0.0, 2.0));
    core_rst_n = 1'b0;
    early_rst_n = 1'b0;
    late_rst_n = 1'b0;
    #(RESET_LENGTH + random_between(0.0, 4.0));
    core_rst_n = 1'b1;
    early_rst_n = 1'b1;
    late_rst_n = 1'b1;
    edges = 0;
    do begin
      @(posedge core_clk);
      #(DRIVE);
      edges++;
    end while ((early_free == 0 || late_free == 0) && edges < OPEN_EDGES);
    void'(check(edges < OPEN_EDGES, "writes open after both resets"));
  endtask

  // DEPOSIT CHECK
  // Writes the output register and the read pointer of the late copy from the testbench and
  // looks for them at its ports, so that a simulator that ignored such writes would fail here.
  task automatic show_deposits();
    logic [BEAT_WIDTH-1:0] pattern;
    pattern = random_bits();
    repeat (RELEASE_EDGES + 1) @(negedge export_clk);
    u_late.u_axis_out.m_axis_tdata = pattern;
    u_late.u_axis_out.m_axis_tvalid = 1'b1;
    #(0.001);
    void'(check(late_tvalid && late_tdata == pattern && !(early_tvalid && early_tdata == pattern),
                "a write into the output register shows at the port"));
    $display("deposit: output register of the late copy set to %h, port %0b %h there and %0b %h in the early copy",
             pattern, late_tvalid, late_tdata, early_tvalid, early_tdata);
    u_late.u_export_fifo.read_gray = POINTER_WIDTH'(5);
    #(0.001);
    void'(check(u_late.read_valid && !u_early.read_valid, "a write into read_gray shows at read_valid"));
    $display("deposit: read_gray of the late copy set to 5, read_valid %0b there and %0b in the early copy",
             u_late.read_valid, u_early.read_valid);
    all_resets();
  endtask

  // TRIAL
  int late_base_trials = 0;
  int window_beats = 0;
  int visible_least = 1 << 30;
  int visible_most = 0;
  int whole_trials = 0;
  int whole_failed = 0;

  task automatic run_trial(input int target);
    int                       edges;
    int                       first_number;
    int                       visible;
    int                       new_target;
    bit                       found;
    realtime                  edge_time;
    realtime                  lead;
    realtime                  lag;
    realtime                  late_fall;
    logic [POINTER_WIDTH-1:0] pointer;
    string                    base_name;
    string                    mix_name;

    // both resets, then the two copies made alike
    phase = IDLE;
    writing = 1'b0;
    all_resets();
    visit_state(COPY);
    late_base = random_below(2);
    late_base_trials += late_base ? 1 : 0;
    start_trial();
    transferred.delete();
    old_expected = 1;
    late_writes = 0;
    fallen = 1'b0;
    risen = 1'b0;
    loading_edge = 1 << 30;
    write_percent = is_directed(target) ? 100 : 30 + random_below(71);
    first_number = (target == 0) ? 2 * DEPTH : target;
    new_target = 1 + random_below(NEW_BEATS_MOST);

    // traffic up to an edge E that loads beat n + 1 behind beat n, with n at or past the target
    alike = 1'b1;
    phase = TRAFFIC;
    writing = 1'b1;
    found = 1'b0;
    edges = 0;
    while (!found && edges < 8 * DEPTH + OPEN_EDGES) begin
      @(negedge export_clk);
      edges++;
      edge_time = last_export_edge + export_period;
      loaded_number = m_axis_tdata[87:64];
      found = m_axis_tvalid && m_axis_tdata == make_beat(OLD_KIND, loaded_number) && int'(loaded_number) >= first_number
              && u_early.read_valid && u_late.read_valid && edge_distance(edge_time, core_start, core_period) >= CORE_MARGIN;
      if (is_directed(target) && found && loaded_number % (2 * DEPTH) != target) begin
        found = int'(loaded_number) >= first_number + 2 * DEPTH;
      end
    end
    if (!check(found, "a loading edge is found")) begin
      return;
    end
    void'(check(u_early.read_data == make_beat(OLD_KIND, loaded_number + 1), "the FIFO head at E is beat n+1"));
    pointer = u_early.u_export_fifo.read_pointer;
    visible = int'(POINTER_WIDTH'(from_gray(u_early.u_export_fifo.write_gray_export) - pointer));
    visible_least = (visible < visible_least) ? visible : visible_least;
    visible_most = (visible > visible_most) ? visible : visible_most;

    // export_rst_n falls just before E in the early copy and just after it in the late one
    lead = random_between(LEAD_LEAST, LEAD_MOST);
    lag = random_between(LEAD_LEAST, LEAD_MOST);
    #(edge_time - lead - $realtime);
    alike = 1'b0;
    loading_edge = export_edges + 1;
    early_rst_n = 1'b0;
    fall_time = $realtime;
    fallen = 1'b1;
    phase = HELD;
    #(edge_time + lag - $realtime);
    late_rst_n = 1'b0;
    late_fall = $realtime;
    #(edge_time + MIX_DELAY - $realtime);
    if (!check(last_export_edge - edge_time < LEAD_LEAST && edge_time - last_export_edge < LEAD_LEAST
               && edge_distance(edge_time, core_start, core_period) >= CORE_MARGIN
               && next_core_edge(fall_time) > $realtime + KEEP_DELAY,
               "no core edge near the loading edge")) begin
      $display("      loading edge %0.6f ns, last export edge %0.6f ns", edge_time, last_export_edge);
    end

    // mix, then look again once the design has settled
    data_whole = random_below(4) != 0;
    whole_trials += data_whole ? 1 : 0;
    visit_state(MIX);
    split_trials += (split_bits > 0) ? 1 : 0;
    #(KEEP_DELAY);
    visit_state(KEEP);

    // hold, release, traffic again
    #(late_fall + RESET_LENGTH + ((random_below(3) == 0) ? 0.0 : random_between(0.0, 24.0)) - $realtime);
    early_rst_n = 1'b1;
    late_rst_n = 1'b1;
    rise_time = $realtime;
    reset_end = next_export_edge(rise_time) + (RELEASE_EDGES - 1) * export_period;
    risen = 1'b1;
    phase = RELEASED;
    edges = 0;
    while (new_accepted < new_target && edges < OPEN_EDGES) begin
      @(posedge core_clk);
      edges++;
    end
    void'(check(new_accepted >= new_target, "writes reopen after the export reset"));
    @(posedge core_clk);
    writing = 1'b0;
    quiet = 0;
    edges = 0;
    while ((quiet < QUIET_EDGES || after_reset.size() < new_written.size()) && edges < 4 * DEPTH) begin
      @(negedge export_clk);
      edges++;
    end

    // judge
    void'(check(late_writes == 0, "no write taken while the export reset is held"));
    sort_beats(24'hff_ffff);
    void'(check(beats_as_written(), "after the release the beats written after the reset leave in order, none lost, none older"));
    window_beats += window_valid ? 1 : 0;

    whole_failed += (data_whole && failures != failures_before) ? 1 : 0;
    if (finish_trial(target)) begin
      base_name = late_base ? "late" : "early";
      $display("FAILED trial %0d: beat %0d out and beat %0d loading at E, read pointer 0x%h, %0d beats seen by the read side, %s copy as base",
               trial_number, loaded_number, loaded_number + 1, pointer, visible, base_name);
      $display("      fall %0.1f fs before E, %0.1f fs after E, held %0.3f ns", lead * 1.0e6, lag * 1.0e6,
               rise_time - late_fall);
      $display("      offered between E and E+1: %s", window_valid ? describe(window_offer) : "nothing");
      $display("      %0d beats after the reset for %0d written (%0d new, %0d old, %0d torn or foreign)",
               after_reset.size(), new_written.size(), new_seen, old_seen, foreign_seen);
      mix_name = data_whole ? "whole" : "bit by bit";
      $display("      split at the edge (%0d bits, m_axis_tdata %s):%s", split_bits, mix_name, split_names);
      $display("      first beats after the reset: %s", first_beats);
    end
  endtask

  // RUN
  initial begin
    int    picked;
    string mode_name;
    read_plusargs();
    mode_name = unsplit ? ", unsplit" : "";
    $display("seed %0d: core period %0.3f ns, export period %0.3f ns from %0.4f ns, depth %0d, %0d trials%s",
             seed, core_period, export_period, export_start, DEPTH, trials, mode_name);
    clocks_set = 1'b1;

    all_resets();
    show_deposits();

    // read pointers where several bits change at E, then random ones
    targets = '{8'h13, 8'h17, 8'h0f, 8'h1f, 8'h3f, 8'h07, DEPTH - 1, 2 * DEPTH - 1, 0};
    for (int i = 0; i < trials; i++) begin
      picked = (i < 4 * targets.size()) ? targets[i % targets.size()] % (2 * DEPTH) : 1 + random_below(2 * DEPTH - 1);
      run_trial(picked);
    end
    report();
  end

  task automatic report();
    report_checks();
    foreach (split_count[name]) begin
      $display("split at E in %0d trials: %s", split_count[name], name);
    end
    report_targets("read pointer", "E");
    $display("trials: %0d run, %0d failed, %0d with state split at E, %0d with the late copy as base, %0d with a beat offered between E and E+1, %0d to %0d beats seen by the read side at E",
             trials_run, trials_failed, split_trials, late_base_trials, window_beats, visible_least, visible_most);
    $display("trials: %0d with m_axis_tdata mixed whole, %0d of them failed, %0d mixed bit by bit, %0d of them failed",
             whole_trials, whole_failed, trials_run - whole_trials, trials_failed - whole_failed);
    report_verdict("export_reset_tb");
  endtask

endmodule
