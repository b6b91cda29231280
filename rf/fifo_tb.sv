`timescale 1ns/1fs

module fifo_tb;
  import rmm_pkg::*;

  localparam int DEPTH = FIFO_DEPTH;
  localparam int FREE_LAG_BEATS = 3;            // beats the core may see fewer free than there are
  localparam int TAIL_EDGES = 3;                // export edges from a write to the output register load
  localparam int WINDOW_EDGES = 4;              // export cycles in which a core reset may still let a beat out
  localparam realtime RESET_LENGTH = 16.0;
  localparam realtime CORE_DRIVE = 0.1;
  localparam realtime SINK_DRIVE = 0.2;
  localparam realtime TIE = 0.001;
  localparam realtime OFFSET_BASE = 0.013;      // keeps a reset pin off the clock edge it is placed from
  localparam int ERRORS_SHOWN = 40;

  localparam int CORE = 1;
  localparam int EXPORT = 2;
  localparam int BOTH = 3;

  localparam int TRAFFIC_READY = 0;
  localparam int TRAFFIC_STALLED = 1;
  localparam int AT_FULL = 2;
  localparam int AT_EMPTY = 3;
  localparam int ONE_CROSSING = 4;

  typedef struct {
    logic [BEAT_WIDTH-1:0] data;
    realtime               write_time;
    longint                export_mark;     // export edges at or before the write
    bit                    tie;             // an export edge within 1 ps of the write
    bit                    into_empty;
    bit                    first_after_reset;
    realtime               deadline;        // latest load allowed after a core reset, 0 if none
  } beat_t;

  // RANDOM NUMBERS
  longint unsigned random_state = 64'h9e3779b97f4a7c15;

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

  // CLOCKS
  realtime core_period;
  realtime export_period;
  realtime core_start;
  realtime export_start;
  bit      clocks_set = 1'b0;
  logic    core_clk = 1'b0;
  logic    export_clk = 1'b0;
  longint  export_count = 0;
  realtime last_export_time = -1.0;
  realtime next_export_time = 0.0;

  initial begin : core_generator
    longint n;
    wait (clocks_set);
    n = 0;
    forever begin
      #(core_start + real'(n) * core_period - $realtime);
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
    next_export_time = export_start;
    forever begin
      #(export_start + real'(n) * export_period - $realtime);
      export_count++;
      last_export_time = $realtime;
      next_export_time = export_start + real'(n + 1) * export_period;
      export_clk = 1'b1;
      #(export_start + (real'(n) + 0.5) * export_period - $realtime);
      export_clk = 1'b0;
      n++;
    end
  end

  // DESIGN
  logic                          core_rst_n = 1'b0;
  logic                          export_rst_n = 1'b0;
  logic                          core_reset;
  logic                          export_reset;
  logic                          write_valid = 1'b0;
  logic [BEAT_WIDTH-1:0]         write_data = '0;
  logic [FIFO_ADDRESS_WIDTH:0]   core_free;
  logic                          read_valid;
  logic [BEAT_WIDTH-1:0]         read_data;
  logic                          read_ready;
  logic [BEAT_WIDTH-1:0]         m_axis_tdata;
  logic                          m_axis_tvalid;
  logic                          m_axis_tready = 1'b0;

  rmm_reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .rst_n_async (core_rst_n),
    .reset       (core_reset)
  );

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

  // CHECK COUNTS
  string test_name = "power-up";
  int    check_count [string];
  int    failure_count [string];
  string check_order [$];
  int    checks = 0;
  int    failures = 0;
  int    shown = 0;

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
      if (shown < ERRORS_SHOWN) begin
        $display("ERROR %0.3f ns, test %s: %s", $realtime, test_name, name);
      end
      shown++;
    end
    return ok;
  endfunction

  function automatic void detail(input string text);
    if (shown <= ERRORS_SHOWN) begin
      $display("      %s", text);
    end
  endfunction

  function automatic string describe(input logic [BEAT_WIDTH-1:0] data);
    return $sformatf("beat %0d/%0d", data[127:96], ~data[63:32]);
  endfunction

  // STIMULUS CONTROLS
  int          write_percent = 0;
  int          write_budget = 0;                // -1 for no limit
  int          sink_percent = 0;
  int          sink_pulses = 0;
  int unsigned next_number = 1;

  // REFERENCE MODEL
  beat_t   fifo_model [$];                      // written, not yet in the output register
  beat_t   stale [$];                           // dropped by the last core reset
  beat_t   output_beat;
  bit      output_valid = 1'b0;
  bit      monitors_on = 1'b0;
  bit      core_open = 1'b0;
  bit      first_pending = 1'b0;
  int      last_reset_kind = BOTH;
  realtime rise_time = 0.0;
  realtime settle_time = 0.0;
  realtime last_take_time = 0.0;
  int      export_fall_core_edges = 0;
  int      export_fall_edges = 0;

  longint  written = 0;
  longint  delivered = 0;
  longint  refused_in_reset = 0;
  longint  lost_export_window = 0;
  longint  dropped_core = 0;
  longint  dropped_export = 0;
  longint  window_loads = 0;
  longint  first_delivered = 0;
  longint  transfer_first_mark = -1;
  longint  transfer_last_mark = -1;
  int      tail_histogram [int];
  int      tail_ties = 0;
  int      phase_bins [8];
  realtime reopen_worst [4];
  realtime reopen_least [4] = '{1.0e9, 1.0e9, 1.0e9, 1.0e9};
  realtime core_release_time = 0.0;
  int      falls [4];
  int      held_falls [4];
  int      waiting_falls [4];
  int      crossing_falls [4];
  int      full_falls [4];
  int      empty_falls [4];
  realtime export_release_time = 0.0;

  always @(negedge core_reset) begin
    core_release_time = $realtime;
  end

  always @(negedge export_reset) begin
    export_release_time = $realtime;
  end

  function automatic void purge(input realtime now);
    while (fifo_model.size() > 0 && fifo_model[0].deadline > 0.0 && now > fifo_model[0].deadline) begin
      stale.push_back(fifo_model.pop_front());
      dropped_core++;
    end
  endfunction

  function automatic bit is_stale(input logic [BEAT_WIDTH-1:0] data);
    foreach (stale[i]) begin
      if (stale[i].data == data) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void core_fall(input realtime now);
    foreach (fifo_model[i]) begin
      if (fifo_model[i].deadline == 0.0) begin
        fifo_model[i].deadline = now + WINDOW_EDGES * export_period;
      end
    end
    stale.delete();
  endfunction

  function automatic void export_fall();
    dropped_export += fifo_model.size() + (output_valid ? 1 : 0);
    fifo_model.delete();
    stale.delete();
    output_valid = 1'b0;
    export_fall_edges = 0;
    export_fall_core_edges = 0;
  endfunction

  // A release takes 3 edges of its own clock. After a core reset the core also waits for the export
  // side to see the release and for the answer to cross back, and writes reopen within all of that.
  function automatic realtime reopen_bound(input int kind);
    if (kind == EXPORT) begin
      return 3.0 * export_period + 4.0 * core_period;
    end
    return 7.0 * core_period + 3.0 * export_period;
  endfunction

  // The first write after a core reset waits for the export side to see the release through two
  // flops and for its answer to cross back, so it cannot come before one export and one core period.
  function automatic void reopen(input realtime now);
    realtime delay;
    realtime after_release;
    delay = now - rise_time;
    core_open = 1'b1;
    settle_time = now + 4.0 * core_period;
    if (delay > reopen_worst[last_reset_kind]) begin
      reopen_worst[last_reset_kind] = delay;
    end
    if (!check(delay <= reopen_bound(last_reset_kind), "core takes beats again within the reset handshake")) begin
      detail($sformatf("reset kind %0d, free space %0.3f ns after the pins rose, bound %0.3f ns",
                       last_reset_kind, delay, reopen_bound(last_reset_kind)));
    end
    if (last_reset_kind & CORE) begin
      after_release = now - core_release_time;
      if (after_release < reopen_least[CORE]) begin
        reopen_least[CORE] = after_release;
      end
      if (!check(after_release >= export_period + core_period - TIE, "core writes only after the export side saw its reset end")) begin
        detail($sformatf("first write %0.3f ns after the core release", after_release));
      end
    end
    if (last_reset_kind & EXPORT) begin
      after_release = now - export_release_time;
      if (after_release < reopen_least[EXPORT]) begin
        reopen_least[EXPORT] = after_release;
      end
      if (!check(after_release >= core_period - TIE, "core writes only after the export release crossed")) begin
        detail($sformatf("first write %0.3f ns after the export release", after_release));
      end
    end
  endfunction

  // CORE SIDE MONITOR
  always @(posedge core_clk) begin
    realtime now;
    int      true_free;
    beat_t   beat;
    now = $realtime;
    if (monitors_on) begin
      purge(now);

      // full while the export side is in reset
      if (!export_rst_n) begin
        export_fall_core_edges++;
        if (export_fall_core_edges > 3 && !core_reset) begin
          if (!check(core_free == 0, "core sees a full FIFO in an export reset")) begin
            detail($sformatf("core_free %0d at core edge %0d of the reset", core_free, export_fall_core_edges));
          end
        end
      end

      // free count
      if (!core_open && core_rst_n && export_rst_n && !core_reset && core_free != 0) begin
        reopen(now);
      end
      if (core_open && !core_reset) begin
        true_free = DEPTH - fifo_model.size();
        if (!check(int'(core_free) <= true_free, "core_free never above the free beats")) begin
          detail($sformatf("core_free %0d, %0d beats in the FIFO", core_free, fifo_model.size()));
        end
        if (now >= settle_time) begin
          if (!check(int'(core_free) + FREE_LAG_BEATS >= true_free, "core_free within 3 beats of the free beats")) begin
            detail($sformatf("core_free %0d, %0d beats in the FIFO", core_free, fifo_model.size()));
          end
          if (now - last_take_time > 3.0 * core_period + TIE) begin
            if (!check(int'(core_free) == true_free, "core_free exact once the reads have crossed")) begin
              detail($sformatf("core_free %0d, %0d beats in the FIFO, last read %0.3f ns ago",
                               core_free, fifo_model.size(), now - last_take_time));
            end
          end
        end
      end

      // write
      if (write_valid) begin
        if (core_reset) begin
          refused_in_reset++;
        end else if (!export_rst_n) begin
          lost_export_window++;
        end else begin
          beat.data = write_data;
          beat.write_time = now;
          beat.export_mark = export_count;
          beat.tie = (now - last_export_time < TIE) || (next_export_time - now < TIE);
          beat.into_empty = (fifo_model.size() == 0) && !output_valid;
          beat.first_after_reset = first_pending;
          beat.deadline = 0.0;
          first_pending = 1'b0;
          fifo_model.push_back(beat);
          written++;
          if (write_budget > 0) begin
            write_budget--;
          end
        end
      end
    end
  end

  function automatic realtime export_edge_before(input beat_t beat);
    return export_start + real'(beat.export_mark - 1) * export_period;
  endfunction

  // EXPORT SIDE MONITOR
  always @(posedge export_clk) begin
    realtime now;
    bit      transfer;
    bit      register_free;
    bit      head_ok;
    bit      overdue;
    int      edges;
    int      bin;
    beat_t   beat;
    beat_t   overdue_beat;
    now = $realtime;
    if (monitors_on) begin
      purge(now);
      if (!export_rst_n || export_reset) begin
        export_fall_edges++;
      end

      if (export_reset) begin
        if (export_fall_edges >= 2) begin
          void'(check(!m_axis_tvalid, "m_axis_tvalid low in an export reset"));
        end
        output_valid = 1'b0;
      end else begin
        transfer = m_axis_tvalid && m_axis_tready;
        register_free = !output_valid || transfer;

        // output register
        if (output_valid) begin
          void'(check(m_axis_tvalid, "beat held in the output register until transferred"));
          if (!check(m_axis_tdata == output_beat.data, "m_axis_tdata is the beat loaded")) begin
            detail($sformatf("expected %s, got %s", describe(output_beat.data), describe(m_axis_tdata)));
          end
        end else begin
          if (!check(!m_axis_tvalid, "m_axis_tvalid only with a beat loaded")) begin
            detail($sformatf("shows %s", describe(m_axis_tdata)));
          end
        end
        if (transfer && output_valid) begin
          delivered++;
          if (transfer_first_mark < 0) begin
            transfer_first_mark = export_count;
          end
          transfer_last_mark = export_count;
          if (output_beat.first_after_reset) begin
            if (check(m_axis_tdata == output_beat.data, "first beat after a reset arrives intact")) begin
              first_delivered++;
            end
          end
          output_valid = 1'b0;
        end

        // A head that has crossed must load as soon as the output register is free.
        overdue = 1'b0;
        if (fifo_model.size() > 0 && fifo_model[0].deadline == 0.0 && register_free) begin
          overdue_beat = fifo_model[0];
          overdue = int'(export_count - overdue_beat.export_mark) >= TAIL_EDGES + (overdue_beat.tie ? 1 : 0);
        end

        // read port
        head_ok = fifo_model.size() > 0 && read_data == fifo_model[0].data;
        if (read_valid) begin
          if (!check(head_ok || (!read_ready && is_stale(read_data)),
                     "read_valid shows only the oldest beat written and not yet taken")) begin
            if (fifo_model.size() > 0) begin
              detail($sformatf("expected %s, read port shows %s", describe(fifo_model[0].data), describe(read_data)));
            end else begin
              detail($sformatf("FIFO empty, read port shows %s", describe(read_data)));
            end
          end
        end
        if (read_valid && read_ready) begin
          void'(check(register_free, "output register loads only when free"));
          if (head_ok) begin
            beat = fifo_model.pop_front();
            last_take_time = now;
            if (beat.deadline > 0.0) begin
              window_loads++;
            end else if (beat.into_empty) begin
              edges = int'(export_count - beat.export_mark);
              if (beat.tie) begin
                tail_ties++;
                void'(check(edges >= TAIL_EDGES - 1 && edges <= TAIL_EDGES + 1, "beat into an empty FIFO loads at e3"));
              end else begin
                if (!tail_histogram.exists(edges)) begin
                  tail_histogram[edges] = 0;
                end
                tail_histogram[edges]++;
                bin = int'((beat.write_time - export_edge_before(beat)) / export_period * 8.0);
                if (bin >= 0 && bin < 8) begin
                  phase_bins[bin]++;
                end
                if (!check(edges == TAIL_EDGES, "beat into an empty FIFO loads at e3")) begin
                  detail($sformatf("%s written at %0.3f ns loaded at export edge %0d after it",
                                   describe(beat.data), beat.write_time, edges));
                end
              end
            end
            output_beat = beat;
          end else begin
            output_beat.data = read_data;
            output_beat.first_after_reset = 1'b0;
          end
          output_valid = 1'b1;
        end

        if (overdue) begin
          if (!check(read_valid && read_ready && head_ok, "beat loaded by its third export edge once the output register is free")) begin
            detail($sformatf("%s written at %0.3f ns, export edge %0d after it, read_valid %0b read_ready %0b",
                             describe(overdue_beat.data), overdue_beat.write_time, int'(export_count - overdue_beat.export_mark),
                             read_valid, read_ready));
          end
        end
      end
    end
  end

`ifdef FIFO_IN_REGISTER_FILES
  // READ SEPARATION
  // The rows cross from core_clk to export_clk inside the macros, where the crossing checks do not
  // look. Every beat taken from the read port must have been read from its row at least one export
  // period after the core edge that wrote that row. Both macros are watched at their own ports.
  localparam int      MACROS = 2;
  localparam realtime NEVER = -1.0e9;
  localparam realtime STEP = 1.0e-6;            // one simulator step, the rounding of an edge time

  realtime row_write_time [MACROS][DEPTH];
  realtime data_read_time [MACROS] = '{default: NEVER};
  realtime data_write_time [MACROS] = '{default: NEVER};
  int      data_row [MACROS] = '{default: 0};
  longint  separation_count = 0;
  realtime separation_least = 1.0e9;
  int      separation_row = 0;

  initial begin
    foreach (row_write_time[macro, row]) begin
      row_write_time[macro][row] = NEVER;
    end
  end

  function automatic string macro_name(input int macro);
    return (macro == 0) ? "u_low" : "u_high";
  endfunction

  function automatic void note_write(input int macro, input bit enable, input int row, input realtime now);
    if (enable) begin
      row_write_time[macro][row] = now;
    end
  endfunction

  function automatic void note_read(input int macro, input bit enable, input int row, input realtime now);
    if (enable) begin
      data_read_time[macro] = now;
      data_write_time[macro] = row_write_time[macro][row];
      data_row[macro] = row;
    end
  endfunction

  function automatic void judge_read(input int macro);
    realtime separation;
    if (!check(data_write_time[macro] > NEVER, "beat read from a row that was written")) begin
      detail($sformatf("%s row %0d read at %0.3f ns", macro_name(macro), data_row[macro], data_read_time[macro]));
      return;
    end
    separation = data_read_time[macro] - data_write_time[macro];
    if (!check(separation >= export_period - STEP, "beat read from its row at least one export period after the core wrote it")) begin
      detail($sformatf("%s row %0d written at %0.3f ns, read at %0.3f ns, %0.1f ps apart, export period %0.1f ps",
                       macro_name(macro), data_row[macro], data_write_time[macro], data_read_time[macro],
                       separation * 1000.0, export_period * 1000.0));
    end
    if (separation < separation_least) begin
      separation_least = separation;
      separation_row = data_row[macro];
    end
  endfunction

  always @(posedge core_clk) begin
    note_write(0, u_export_fifo.u_ram.u_low.wen_in, int'(u_export_fifo.u_ram.u_low.waddr_in), $realtime);
    note_write(1, u_export_fifo.u_ram.u_high.wen_in, int'(u_export_fifo.u_ram.u_high.waddr_in), $realtime);
  end

  // A beat taken at an edge carries the data of the last read before that edge.
  always @(posedge export_clk) begin
    if (monitors_on && read_valid && read_ready) begin
      judge_read(0);
      judge_read(1);
      separation_count++;
    end
    note_read(0, u_export_fifo.u_ram.u_low.ren_in, int'(u_export_fifo.u_ram.u_low.raddr_in), $realtime);
    note_read(1, u_export_fifo.u_ram.u_high.ren_in, int'(u_export_fifo.u_ram.u_high.raddr_in), $realtime);
  end
`endif

  // STIMULUS
  function automatic logic [BEAT_WIDTH-1:0] make_beat(input int unsigned number);
    return {number, random32(), ~number, random32()};
  endfunction

  always @(posedge core_clk) begin
    #(CORE_DRIVE);
    if (!core_reset && core_free != 0 && write_budget != 0 && random_below(100) < write_percent) begin
      write_valid = 1'b1;
      write_data = make_beat(next_number);
      next_number++;
    end else begin
      write_valid = 1'b0;
    end
  end

  always @(posedge export_clk) begin
    #(SINK_DRIVE);
    if (sink_pulses > 0) begin
      m_axis_tready = 1'b1;
      sink_pulses--;
    end else begin
      m_axis_tready = random_below(100) < sink_percent;
    end
  end

  // SEQUENCE HELPERS
  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic export_cycles(input int count);
    repeat (count) @(posedge export_clk);
  endtask

  task automatic drain();
    realtime limit;
    write_percent = 0;
    write_budget = 0;
    sink_percent = 100;
    limit = $realtime + 2.0 * real'(DEPTH + 8) * export_period + 200.0;
    while ((fifo_model.size() > 0 || output_valid || !core_open) && $realtime < limit) begin
      @(posedge export_clk);
    end
    if (!check(fifo_model.size() == 0 && !output_valid, "every beat written arrives")) begin
      detail($sformatf("%0d beats never left, output register %0b", fifo_model.size(), output_valid));
      if (fifo_model.size() > 0) begin
        detail($sformatf("oldest missing is %s written at %0.3f ns", describe(fifo_model[0].data), fifo_model[0].write_time));
      end
      fifo_model.delete();
      output_valid = 1'b0;
    end
    void'(check(core_open, "core sees free space after the reset"));
    export_cycles(4);
    core_cycles(8);
  endtask

  task automatic wait_open();
    realtime limit;
    limit = $realtime + 200.0;
    while (!core_open && $realtime < limit) begin
      @(posedge core_clk);
    end
    void'(check(core_open, "core sees free space after the reset"));
  endtask

  task automatic wait_budget();
    realtime limit;
    limit = $realtime + 400.0;
    while (write_budget != 0 && $realtime < limit) begin
      @(posedge core_clk);
    end
    void'(check(write_budget == 0, "writes go ahead after the reset"));
  endtask

  task automatic wait_full();
    realtime limit;
    int      stable;
    limit = $realtime + 4.0 * real'(DEPTH) * core_period + 400.0;
    stable = 0;
    while (stable < 16 && $realtime < limit) begin
      @(posedge core_clk);
      stable = (core_free == 0) ? stable + 1 : 0;
    end
    void'(check(stable >= 16, "FIFO fills with the sink stalled"));
  endtask

  task automatic reset_fall(input int kind);
    falls[kind]++;
    held_falls[kind] += output_valid ? 1 : 0;
    waiting_falls[kind] += (read_valid && !read_ready) ? 1 : 0;
    crossing_falls[kind] += (fifo_model.size() > 0 && export_count - fifo_model[$].export_mark < TAIL_EDGES) ? 1 : 0;
    full_falls[kind] += (fifo_model.size() == DEPTH) ? 1 : 0;
    empty_falls[kind] += (fifo_model.size() == 0 && !output_valid) ? 1 : 0;
    if (kind & CORE) begin
      core_rst_n = 1'b0;
      core_fall($realtime);
    end
    if (kind & EXPORT) begin
      export_rst_n = 1'b0;
      export_fall();
    end
    core_open = 1'b0;
    first_pending = 1'b1;
    last_reset_kind = kind;
  endtask

  task automatic reset_rise();
    core_rst_n = 1'b1;
    export_rst_n = 1'b1;
    rise_time = $realtime;
  endtask

  function automatic string kind_name(input int kind);
    case (kind)
      CORE:    return "core";
      EXPORT:  return "export";
      default: return "both";
    endcase
  endfunction

  function automatic string condition_name(input int condition);
    case (condition)
      TRAFFIC_READY:   return "traffic, sink ready";
      TRAFFIC_STALLED: return "traffic, sink stalled";
      AT_FULL:         return "full";
      ONE_CROSSING:    return "one beat crossing";
      default:         return "empty";
    endcase
  endfunction

  // DIRECTED TESTS
  task automatic test_fill_drain();
    longint start_written;
    longint start_delivered;
    for (int round = 0; round < 3; round++) begin
      drain();
      start_written = written;
      sink_percent = 0;
      write_percent = 100;
      write_budget = -1;
      wait_full();
      core_cycles(64);
      if (!check(fifo_model.size() == DEPTH, "FIFO holds exactly its depth at full")) begin
        detail($sformatf("%0d beats in the FIFO", fifo_model.size()));
      end
      void'(check(output_valid, "output register holds the first beat at full"));
      if (!check(written - start_written == DEPTH + 1, "writes stop exactly at full")) begin
        detail($sformatf("%0d beats accepted", written - start_written));
      end
      void'(check(core_free == 0, "core_free is 0 at full"));

      // one beat out, one beat in, at full
      for (int pulse = 0; pulse < 4; pulse++) begin
        start_written = written;
        sink_pulses = 1;
        export_cycles(2);
        core_cycles(24);
        if (!check(written - start_written == 1, "one beat out of a full FIFO lets exactly one in")) begin
          detail($sformatf("%0d beats accepted", written - start_written));
        end
        void'(check(core_free == 0, "core_free is 0 at full"));
      end

      // drain back to back
      write_budget = 0;
      start_delivered = delivered;
      transfer_first_mark = -1;
      sink_percent = 100;
      drain();
      if (!check(delivered - start_delivered == DEPTH + 1, "drain from full delivers the depth and the output register")) begin
        detail($sformatf("%0d beats delivered", delivered - start_delivered));
      end
      if (!check(transfer_last_mark - transfer_first_mark == DEPTH, "drain from full moves one beat every export cycle")) begin
        detail($sformatf("%0d beats over %0d export cycles", DEPTH + 1, transfer_last_mark - transfer_first_mark));
      end
      void'(check(core_free == DEPTH, "core_free is the depth once empty"));
    end
  endtask

  task automatic test_empty_one();
    realtime limit;
    drain();
    for (int round = 0; round < 24; round++) begin
      sink_percent = (round % 3 == 0) ? 0 : 100;
      write_percent = 100;
      write_budget = 1;
      wait_budget();
      export_cycles(5 + random_below(4));
      void'(check(fifo_model.size() == 0, "one beat leaves the FIFO for the output register"));
      void'(check(!read_valid, "read_valid low once the only beat has left"));

      // a second beat into the empty FIFO behind a stalled sink
      if (round % 3 == 0) begin
        core_cycles(random_below(8));
        write_budget = 1;
        wait_budget();
        limit = $realtime + 20.0;
        while (!read_valid && $realtime < limit) begin
          @(posedge export_clk);
        end
        void'(check(read_valid && fifo_model.size() == 1, "beat behind a stalled sink shows on the read port"));
        export_cycles(random_below(6));
      end

      sink_percent = 100;
      drain();
      core_cycles(random_below(12));
      void'(check(core_free == DEPTH, "core_free is the depth once empty"));
    end
  endtask

  task automatic test_latency();
    int covered;
    drain();
    for (int round = 0; round < 64; round++) begin
      sink_percent = 100;
      write_percent = 100;
      write_budget = 1;
      wait_budget();
      drain();
      core_cycles(random_below(17));
    end
    covered = 0;
    foreach (phase_bins[i]) begin
      covered += (phase_bins[i] > 0) ? 1 : 0;
    end
    void'(check(covered == 8, "single writes cover every eighth of the export cycle"));
    void'(check(tail_histogram.size() > 0, "single writes measured"));
  endtask

  task automatic reset_case(input int kind, input int condition, input realtime offset);
    longint first_before;
    first_before = first_delivered;
    case (condition)
      TRAFFIC_READY: begin
        sink_percent = 100;
        write_percent = 60;
        write_budget = -1;
        core_cycles(20 + random_below(60));
      end
      TRAFFIC_STALLED: begin
        sink_percent = 100;
        write_percent = 60;
        write_budget = -1;
        core_cycles(20 + random_below(40));
        sink_percent = 0;
        export_cycles(2 + random_below(6));
      end
      AT_FULL: begin
        sink_percent = 0;
        write_percent = 100;
        write_budget = -1;
        wait_full();
      end
      ONE_CROSSING: begin
        drain();
        core_cycles(4 + random_below(20));
        write_percent = 100;
        write_budget = 1;
      end
      default: begin
        drain();
        core_cycles(4 + random_below(20));
      end
    endcase

    // place the fall after a write edge, or after a core edge when idle
    @(posedge core_clk);
    if (condition != AT_FULL && condition != AT_EMPTY) begin
      while (!write_valid) begin
        @(posedge core_clk);
      end
    end
    #(offset);

    reset_fall(kind);
    write_percent = 100;
    write_budget = 1 + random_below(8);
    #(RESET_LENGTH);
    reset_rise();
    sink_percent = 100;
    wait_open();
    wait_budget();
    drain();
    if (!check(first_delivered > first_before, "first beat after a reset arrives intact")) begin
      detail($sformatf("%s reset, %s, %0.2f ns after the write edge", kind_name(kind), condition_name(condition), offset));
    end
  endtask

  // Falls after a write edge step by a quarter nanosecond over three export cycles, so that a reset
  // meets the crossing beat in every cycle of its way to the output register.
  task automatic test_resets(input int kind);
    bit after_write;
    for (int condition = TRAFFIC_READY; condition <= ONE_CROSSING; condition++) begin
      after_write = condition != AT_FULL && condition != AT_EMPTY;
      for (int step = 0; step < (after_write ? 24 : 12); step++) begin
        reset_case(kind, condition, OFFSET_BASE + (after_write ? 0.25 : 0.5) * step);
      end
    end
  endtask

  task automatic test_gated_read_reset();
    longint  first_before;
    realtime limit;
    for (int kind = CORE; kind <= BOTH; kind++) begin
      for (int step = 0; step < 12; step++) begin
        drain();
        first_before = first_delivered;
        sink_percent = 0;
        write_percent = 100;
        write_budget = 2 + random_below(3);
        wait_budget();
        limit = $realtime + 40.0;
        while (!(output_valid && read_valid && !read_ready) && $realtime < limit) begin
          @(posedge export_clk);
        end
        void'(check(output_valid && read_valid && !read_ready, "head beat waits behind a stalled sink"));
        export_cycles(1 + random_below(5));
        #(OFFSET_BASE + step * export_period / 12.0);
        reset_fall(kind);
        write_percent = 100;
        write_budget = 1 + random_below(4);
        #(RESET_LENGTH);
        reset_rise();
        sink_percent = 100;
        wait_open();
        wait_budget();
        drain();
        void'(check(first_delivered > first_before, "first beat after a reset arrives intact"));
      end
    end
  endtask

  task automatic test_random(input realtime length, input bit with_resets);
    realtime limit;
    int      write_choices [7] = '{0, 10, 30, 50, 70, 90, 100};
    int      sink_choices [8] = '{0, 5, 25, 50, 75, 90, 100, 100};
    int      kind;
    drain();
    limit = $realtime + length;
    write_budget = -1;
    while ($realtime < limit) begin
      write_percent = write_choices[random_below(7)];
      sink_percent = sink_choices[random_below(8)];
      if (random_below(6) == 0) begin
        core_cycles(300 + random_below(400));
      end else begin
        core_cycles(5 + random_below(200));
      end
      if (with_resets && random_below(4) == 0) begin
        kind = 1 + random_below(3);
        #(random_between(0.0, 2.0));
        reset_fall(kind);
        #((random_below(3) == 0) ? RESET_LENGTH + random_between(0.0, 30.0) : RESET_LENGTH);
        reset_rise();
        wait_open();
      end
    end
    drain();
  endtask

  // RUN
  int seed = 1;

  task automatic run_test(input string name);
    int checks_before;
    int failures_before;
    checks_before = checks;
    failures_before = failures;
    test_name = name;
    case (name)
      "fill_drain":       test_fill_drain();
      "empty_one":        test_empty_one();
      "latency":          test_latency();
      "core_reset":       test_resets(CORE);
      "export_reset":     test_resets(EXPORT);
      "both_resets":      test_resets(BOTH);
      "gated_read_reset": test_gated_read_reset();
      "random":           test_random(150000.0, 1'b0);
      "random_resets":    test_random(150000.0, 1'b1);
      default: begin
        void'(check(1'b0, "known test name"));
        detail($sformatf("no test %s", name));
      end
    endcase
    $display("TEST %-17s seed %0d: %0d checks, %0d failed, %0.1f ns", name, seed, checks - checks_before,
             failures - failures_before, $realtime);
  endtask

  initial begin
    string test;
    string tests [$];
    if (!$value$plusargs("test=%s", test)) begin
      test = "all";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = random_state ^ (64'(seed) * 64'hd1b54a32d192ed03);
    repeat (4) void'(random32());

    // clock periods within 0.1% of nominal, and a free phase
    core_period = 0.943 * (1.0 + real'(random_below(2001) - 1000) * 1.0e-6);
    export_period = 2.0 * (1.0 + real'(random_below(2001) - 1000) * 1.0e-6);
    core_start = random_between(1.0, 1.0 + core_period);
    export_start = random_between(1.0, 1.0 + export_period);
    $display("seed %0d: core period %0.6f ns from %0.4f ns, export period %0.6f ns from %0.4f ns, depth %0d",
             seed, core_period, core_start, export_period, export_start, DEPTH);
    clocks_set = 1'b1;

    // power-up, both resets
    #(RESET_LENGTH + 4.0);
    monitors_on = 1'b1;
    last_reset_kind = BOTH;
    core_rst_n = 1'b1;
    export_rst_n = 1'b1;
    rise_time = $realtime;
    wait_open();

    if (test == "all") begin
      tests = '{"fill_drain", "empty_one", "latency", "core_reset", "export_reset", "both_resets",
                "gated_read_reset", "random", "random_resets"};
    end else begin
      tests.push_back(test);
    end
    foreach (tests[i]) begin
      run_test(tests[i]);
    end
    report(test);
  end

  initial begin
    #5ms;
    void'(check(1'b0, "bench finishes in time"));
    report("timeout");
  end

  task automatic report(input string test);
    int low;
    int high;
    if (test != "timeout") begin
      if (!check(written == delivered + dropped_core + dropped_export, "every beat written is delivered or dropped by a reset")) begin
        detail($sformatf("%0d written, %0d delivered, %0d dropped", written, delivered, dropped_core + dropped_export));
      end
    end
    $display("CHECKS");
    foreach (check_order[i]) begin
      $display("  %s: %0d, %0d failed", check_order[i], check_count[check_order[i]], failure_count[check_order[i]]);
    end
    $display("beats: %0d written, %0d delivered, %0d refused in a core reset, %0d lost in an export reset's first cycles",
             written, delivered, refused_in_reset, lost_export_window);
    $display("dropped by resets: %0d core, %0d export; %0d loaded inside a core reset's window",
             dropped_core, dropped_export, window_loads);
    for (int kind = CORE; kind <= BOTH; kind++) begin
      $display("%s resets: %0d, with a beat held in the output register %0d, a head waiting %0d, beats still crossing %0d, full %0d, empty %0d",
               kind_name(kind), falls[kind], held_falls[kind], waiting_falls[kind], crossing_falls[kind], full_falls[kind],
               empty_falls[kind]);
    end
    $display("writes reopen after the pins rise, worst: core %0.3f ns, export %0.3f ns, both %0.3f ns",
             reopen_worst[CORE], reopen_worst[EXPORT], reopen_worst[BOTH]);
    $display("first write after the synchronized release, least: core %0.3f ns, export %0.3f ns",
             reopen_least[CORE], reopen_least[EXPORT]);
    low = 1000;
    high = 0;
    foreach (tail_histogram[edges]) begin
      $display("tail: %0d writes into an empty FIFO loaded at export edge %0d", tail_histogram[edges], edges);
      low = (edges < low) ? edges : low;
      high = (edges > high) ? edges : high;
    end
    $display("tail: %0d writes within 1 ps of an export edge", tail_ties);
    if (tail_histogram.size() > 0) begin
      $display("FIGURE tail_edges_min %0d", low);
      $display("FIGURE tail_edges_max %0d", high);
    end
`ifdef FIFO_IN_REGISTER_FILES
    if (test != "timeout") begin
      void'(check(separation_count > 0, "read separation measured"));
    end
    if (separation_count > 0) begin
      $display("read separation: %0d beats taken, least %0.3f ps on row %0d, %0.3f ps over the export period",
               separation_count, separation_least * 1000.0, separation_row, (separation_least - export_period) * 1000.0);
      $display("FIGURE read_separation_min %0.3f ps, %0.6f export periods", separation_least * 1000.0,
               separation_least / export_period);
    end
`endif
    if (failures == 0 && checks > 0) begin
      $display("PASS fifo_tb test %s seed %0d depth %0d: %0d checks", test, seed, DEPTH, checks);
      $finish;
    end else begin
      $display("FAIL fifo_tb test %s seed %0d depth %0d: %0d of %0d checks failed", test, seed, DEPTH, failures, checks);
      $fatal(1, "fifo_tb failed");
    end
  endtask

endmodule
