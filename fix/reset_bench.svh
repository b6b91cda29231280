  // SETTINGS
  localparam int DEPTH = FIFO_DEPTH;
  localparam int POINTER_WIDTH = FIFO_ADDRESS_WIDTH + 1;
  localparam realtime RESET_LENGTH = 16.0;
  localparam realtime DRIVE = 0.1;
  localparam int QUIET_EDGES = 16;
  localparam int OPEN_EDGES = 400;
  localparam int FAILURES_SHOWN = 200;

  localparam int IDLE = 0;
  localparam int TRAFFIC = 1;
  localparam int HELD = 2;
  localparam int RELEASED = 3;

  localparam logic [7:0] OLD_KIND = 8'h0b;
  localparam logic [7:0] NEW_KIND = 8'h0e;

  // RANDOM NUMBERS
  longint unsigned random_state = 64'h2545f4914f6cdd1d;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32];
  endfunction

  function automatic int random_below(input int limit);
    return int'(random32() % limit);
  endfunction

  function automatic realtime random_between(input realtime low, input realtime high);
    return low + (high - low) * (real'(random32()) / 4294967296.0);
  endfunction

  function automatic logic [BEAT_WIDTH-1:0] random_bits();
    return {random32(), random32(), random32(), random32()};
  endfunction

  // CLOCKS
  // Both periods are whole picoseconds and the export clock starts half a picosecond off the
  // picosecond grid of the core clock, so no export edge ever comes within 0.5 ps of a core edge.
  realtime core_period = 0.943;
  realtime export_period = 2.0;
  realtime core_start = 1.0;
  realtime export_start = 1.0;
  bit      clocks_set = 1'b0;
  logic    core_clk = 1'b0;
  logic    export_clk = 1'b0;
  realtime last_core_edge = -1.0;
  realtime last_export_edge = -1.0;
  int      export_edges = 0;

  initial begin : core_generator
    longint n;
    wait (clocks_set);
    n = 0;
    forever begin
      #(core_start + real'(n) * core_period - $realtime);
      last_core_edge = $realtime;
      core_clk = 1'b1;
      #(core_start + (real'(n) + 0.5) * core_period - $realtime);
      core_clk = 1'b0;
      n++;
    end
  end

  initial begin : export_generator
    longint n;
    wait (clocks_set);
    n = 0;
    forever begin
      #(export_start + real'(n) * export_period - $realtime);
      last_export_edge = $realtime;
      export_edges++;
      export_clk = 1'b1;
      #(export_start + (real'(n) + 0.5) * export_period - $realtime);
      export_clk = 1'b0;
      n++;
    end
  end

  function automatic realtime next_core_edge(input realtime now);
    return core_start + $ceil((now - core_start) / core_period) * core_period;
  endfunction

  function automatic realtime next_export_edge(input realtime now);
    return export_start + $ceil((now - export_start) / export_period) * export_period;
  endfunction

  function automatic realtime edge_distance(input realtime when, input realtime start, input realtime period);
    realtime previous;
    previous = start + $floor((when - start) / period) * period;
    return (when - previous < previous + period - when) ? when - previous : previous + period - when;
  endfunction

  // CHECK COUNTS
  // Each bench prints its own error line through show_error.
  int unsigned trial_number = 0;
  int    check_count [string];
  int    failure_count [string];
  string check_order [$];
  int    checks = 0;
  int    failures = 0;

  function automatic bit check(input bit ok, input string name);
    if (!check_count.exists(name)) begin
      check_count[name] = 0;
      failure_count[name] = 0;
      check_order.push_back(name);
    end
    check_count[name]++;
    checks++;
    if (!ok) begin
      failure_count[name]++;
      failures++;
      if (failures <= FAILURES_SHOWN) begin
        show_error(name);
      end
    end
    return ok;
  endfunction

  // STATE MIXING
  // Every bit in which the two copies differ right after the edge is taken from the other copy
  // where pick has a 1, and the result is written into the base copy. Each bench draws its own
  // pick.
  int    split_bits = 0;
  string split_names = "";
  int    split_count [string];
  bit    unsplit = 1'b0;                        // each copy keeps its own state, as in a zero-delay simulation

  function automatic logic [BEAT_WIDTH-1:0] blend(input logic [BEAT_WIDTH-1:0] base, input logic [BEAT_WIDTH-1:0] other,
                                                  input int width, input string name, input logic [BEAT_WIDTH-1:0] pick);
    logic [BEAT_WIDTH-1:0] differ;
    logic [BEAT_WIDTH-1:0] used;
    used = (width >= BEAT_WIDTH) ? '1 : ((BEAT_WIDTH'(1) << width) - 1'b1);
    differ = (base ^ other) & used;
    if (differ != '0) begin
      split_bits += $countones(differ);
      split_names = {split_names, " ", name};
      if (!split_count.exists(name)) begin
        split_count[name] = 0;
      end
      split_count[name]++;
    end
    if (unsplit) begin
      pick = '0;
    end
    return (base ^ (differ & pick)) & used;
  endfunction

  // BEATS
  function automatic logic [BEAT_WIDTH-1:0] make_beat(input logic [7:0] kind, input int unsigned number);
    logic [31:0] label;
    label = {kind, 24'(number)};
    return {32'(trial_number), label, ~32'(trial_number), ~label};
  endfunction

  function automatic string describe(input logic [BEAT_WIDTH-1:0] data);
    string kind;
    if (data[127:96] != ~data[63:32] || data[95:64] != ~data[31:0]) begin
      return $sformatf("%s %h", TORN_LABEL, data);
    end
    case (data[95:88])
      NEW_KIND: kind = "new";
      OLD_KIND: kind = "old";
      default:  kind = "unknown";
    endcase
    return $sformatf("trial %0d %s %0d", data[127:96], kind, data[87:64]);
  endfunction

  // TRIAL STATE
  int                    phase = IDLE;
  bit                    alike = 1'b0;          // both copies still take the same inputs to the same state
  int                    write_percent = 100;
  int                    old_accepted = 0;
  int                    new_accepted = 0;
  logic [BEAT_WIDTH-1:0] new_written [$];
  logic [BEAT_WIDTH-1:0] after_reset [$];
  int                    quiet = 0;
  realtime               fall_time = 0.0;
  int                    failures_before = 0;
  int                    new_seen = 0;
  int                    old_seen = 0;
  int                    foreign_seen = 0;
  string                 first_beats = "";

  function automatic void start_trial();
    trial_number++;
    new_written.delete();
    after_reset.delete();
    old_accepted = 0;
    new_accepted = 0;
    split_bits = 0;
    split_names = "";
    failures_before = failures;
  endfunction

  // Old beats count as such only up to number old_last.
  function automatic void sort_beats(input int unsigned old_last);
    new_seen = 0;
    old_seen = 0;
    foreign_seen = 0;
    first_beats = "";
    foreach (after_reset[i]) begin
      if (after_reset[i] == make_beat(NEW_KIND, after_reset[i][87:64])) begin
        new_seen++;
      end else if (after_reset[i] == make_beat(OLD_KIND, after_reset[i][87:64]) && after_reset[i][87:64] <= old_last) begin
        old_seen++;
      end else begin
        foreign_seen++;
      end
      if (i < 8) begin
        first_beats = {first_beats, (i > 0) ? ", " : "", describe(after_reset[i])};
      end
    end
  endfunction

  function automatic bit beats_as_written();
    if (after_reset.size() != new_written.size()) begin
      return 1'b0;
    end
    foreach (after_reset[i]) begin
      if (after_reset[i] != new_written[i]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // TRIAL COUNTS
  int trials_run = 0;
  int trials_failed = 0;
  int split_trials = 0;
  int target_trials [int];
  int target_failures [int];

  // Returns whether the trial failed and is still among those shown.
  function automatic bit finish_trial(input int target);
    trials_run++;
    if (!target_trials.exists(target)) begin
      target_trials[target] = 0;
      target_failures[target] = 0;
    end
    target_trials[target]++;
    if (failures == failures_before) begin
      return 1'b0;
    end
    trials_failed++;
    target_failures[target]++;
    return trials_failed <= FAILURES_SHOWN;
  endfunction

  // RUN
  int seed = 1;
  int trials = TRIALS_DEFAULT;
  int targets [$];

  task automatic read_plusargs();
    real period_ns;
    if ($value$plusargs("seed=%d", seed)) begin
      random_state ^= 64'(seed) * 64'h9e3779b97f4a7c15;
    end
    repeat (4) void'(random32());
    void'($value$plusargs("trials=%d", trials));
    unsplit = $test$plusargs("unsplit");
    if ($value$plusargs("core_period_ns=%f", period_ns)) begin
      core_period = real'($rtoi(period_ns * 1000.0 + 0.5)) / 1000.0;
    end
    export_start = core_start + (real'(random_below(2000)) + 0.5) / 1000.0;
  endtask

  initial begin : watchdog
    wait (clocks_set);
    #(TRIAL_TIME_MOST * real'(trials + 1));
    void'(check(1'b0, "bench finishes in time"));
    report();
  end

  function automatic bit is_directed(input int target);
    foreach (targets[i]) begin
      if (targets[i] % (2 * DEPTH) == target) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // REPORT
  task automatic report_checks();
    $display("CHECKS");
    foreach (check_order[i]) begin
      $display("  %s: %0d, %0d failed", check_order[i], check_count[check_order[i]], failure_count[check_order[i]]);
    end
  endtask

  task automatic report_targets(input string pointer_name, input string edge_name);
    foreach (target_trials[target]) begin
      if (is_directed(target)) begin
        $display("%s 0x%h at %s: %0d trials, %0d failed", pointer_name, POINTER_WIDTH'(target), edge_name,
                 target_trials[target], target_failures[target]);
      end
    end
  endtask

  task automatic report_verdict(input string bench);
    if (failures == 0 && checks > 0 && trials_run == trials) begin
      $display("PASS %s seed %0d depth %0d: %0d trials, %0d checks", bench, seed, DEPTH, trials_run, checks);
      $finish;
    end else begin
      $display("FAIL %s seed %0d depth %0d: %0d of %0d trials failed, %0d of %0d checks failed", bench, seed, DEPTH,
               trials_failed, trials_run, failures, checks);
      $fatal(1, "%s failed", bench);
    end
  endtask
