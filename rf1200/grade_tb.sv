`timescale 1ns/1ps

module grade_tb;

  // FIGURES OF THE INTERFACE AND THE SPECIFICATION
  localparam logic [7:0] TYPE_FRAME = 8'h00;
  localparam logic [7:0] TYPE_WRITE = 8'h01;
  localparam logic [7:0] TYPE_READ = 8'h02;

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CONTROL = 12'h001;
  localparam logic [11:0] ADDRESS_STATUS = 12'h002;
  localparam logic [11:0] ADDRESS_BIN_PERIOD = 12'h003;
  localparam logic [11:0] ADDRESS_FIRST_LOW = 12'h004;
  localparam logic [11:0] ADDRESS_FIRST_HIGH = 12'h005;
  localparam logic [11:0] ADDRESS_SLICE_SHIFT = 12'h006;
  localparam logic [11:0] ADDRESS_FRAMES_COUNTED = 12'h008;
  localparam logic [11:0] ADDRESS_IGNORED_FRAMES = 12'h009;
  localparam logic [11:0] ADDRESS_UNKNOWN_TYPES = 12'h00A;
  localparam logic [11:0] ADDRESS_DROPPED_WORDS = 12'h00B;
  localparam logic [11:0] ADDRESS_DROPPED_FRAMES = 12'h00C;
  localparam logic [11:0] ADDRESS_DROPPED_RESPONSES = 12'h00D;
  localparam logic [11:0] ADDRESS_DROPPED_EVENTS = 12'h00E;
  localparam logic [11:0] ADDRESS_LOST_REPORTS = 12'h00F;
  localparam logic [31:0] ID_VALUE = 32'h524D_4D02;
  localparam logic [11:0] ADDRESS_CHANNEL_BASE = 12'h100;
  localparam logic [3:0] OFFSET_MATCH_MASK = 4'd1;
  localparam logic [3:0] OFFSET_END_THRESHOLD = 4'd3;
  localparam logic [3:0] OFFSET_CHANNEL_CONTROL = 4'd4;
  localparam int CHANNELS = 13;
  localparam logic [31:0] CONTROL_COUNT = 32'h1;
  localparam logic [31:0] CONTROL_COUNT_AND_BURSTS = 32'h3;
  localparam int SLICE_SHIFT_SHORTEST = 6;      // 64 ns slices
  localparam int SLICE_NS = 64;

  localparam int STREAMS = 1024;
  localparam int BIN_PERIOD = 10000;            // ns, the shortest the register takes
  localparam longint HOLDOFF_PS = 2_500_000;
  localparam longint FLUSH_PS = 2_500_000;
  localparam longint ENVELOPE_PS = 2_500_000;
  localparam int ENVELOPE_FRAMES = 1489;
  localparam real ENVELOPE_JOINT = 1497.0;
  localparam real JOINT_WEIGHT = 2.12;
  localparam real JOINT_REACHED = 1490.0;       // an envelope end must come this close to the limit
  localparam int FIFO_BEATS = 128;
  localparam int RESERVE_TABLE_BEATS = 118;     // worst case in use of the grade's reserve table, of 128
  localparam int EXPORT_PERIOD_PS = 2000;
  localparam int EXPORT_PHASE_PS = 411;         // keeps the export edges off the core edges
  localparam int READ_TRAIN = 706;              // reads that fill the joint limit alone
  localparam int LINE_READS = 3;                // reads that fit beside line rate
  localparam int DETAILS_SHOWN = 4;

  // PORTS
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic desc_valid = 1'b0;
  logic [63:0] desc_data = '0;
  logic [63:0] tod_ns = '0;
  logic export_clk = 1'b0;
  logic export_rst_n = 1'b1;
  logic [127:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tready = 1'b1;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  rmm dut (.*);

  // CHECKS
  string test_name = "holdoff";
  int checks = 0;
  int failures = 0;
  int failures_of[string];

  function automatic bit check(bit condition, string message);
    checks++;
    if (condition)
      return 1'b1;
    failures++;
    if (!failures_of.exists(message))
      failures_of[message] = 0;
    failures_of[message]++;
    if (failures_of[message] <= DETAILS_SHOWN)
      $display("ERROR %0.3f ns: %s", $realtime, message);
    return 1'b0;
  endfunction

  function automatic void detail(string text);
    $display("  %s", text);
  endfunction

  longint unsigned random_state = 64'h6A09_E667_F3BC_C908;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[31:0] ^ random_state[63:32];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  // CLOCKS
  real core_period_ns = 0.833;
  longint core_period_ps = 833;
  int window_edges = 3001;
  int export_phase_ps = EXPORT_PHASE_PS;
  int export_stretch_ps = 0;                    // added once to the next low phase, which moves the phase

  initial begin
    if (!$value$plusargs("core_period_ns=%f", core_period_ns))
      core_period_ns = 0.833;
    core_period_ps = longint'(core_period_ns * 1000.0);
    window_edges = int'(ENVELOPE_PS / core_period_ps);
    forever begin
      #(real'(core_period_ps - core_period_ps / 2) / 1000.0) core_clk = 1'b1;
      #(real'(core_period_ps / 2) / 1000.0) core_clk = 1'b0;
    end
  end

  initial begin
    void'($value$plusargs("export_phase_ps=%d", export_phase_ps));
    #(real'(export_phase_ps) / 1000.0);
    forever begin
      export_clk = 1'b1;
      #(real'(EXPORT_PERIOD_PS / 2) / 1000.0) export_clk = 1'b0;
      #(real'(EXPORT_PERIOD_PS / 2 + export_stretch_ps) / 1000.0);
      export_stretch_ps = 0;
    end
  end

  // The time goes through a variable, because the simulator took $realtime in a product as whole units.
  function automatic longint now_ps();
    realtime now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  task automatic cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  // EDGE LOG
  // Edge n is the n-th rising edge of core_clk, counted from 0. Each keeps its time and the time of day that
  // the block sampled there, and tod_edge gives the first edge of the latest run of each time of day, which is
  // the edge that a header's time of day names.
  longint edge_ps[$];
  longint edge_tod[$];
  longint tod_edge[longint];

  typedef struct {
    longint edge_index;
    int     stream;
    int     length;
    int     stamp;
  } frame_t;

  frame_t frames[$];
  longint read_edges[$];
  longint event_edges[$];                       // one entry for each burst event raised
  int read_order[$];
  longint arm_edge = -1;

  // BURST EVENTS RAISED
  // The envelope counts events where the channels raise them, which the stream shows only later, so the
  // bench takes the raise from each channel's decision.
  logic [CHANNELS-1:0] raised;
  bit events_watch = 1'b0;                      // the channels hold their reset values

  for (genvar c = 0; c < CHANNELS; c++) begin : g_raised
    assign raised[c] = dut.u_burst.g_channel[c].u_channel.burst_event;
  end

  // ENVELOPE
  // B counts register reads and burst events, D frame descriptors.
  bit window_frame[];
  int window_b[];
  int window_frames = 0;
  int window_b_count = 0;
  int frames_max = 0;
  real joint_max = 0.0;
  longint joint_max_edge = 0;

  function automatic void envelope_step(longint n, bit frame, int b);
    int slot;
    real joint;
    if (window_frame.size() == 0) begin
      window_frame = new[window_edges];
      window_b = new[window_edges];
    end
    slot = int'(n % window_edges);
    window_frames += int'(frame) - int'(window_frame[slot]);
    window_b_count += b - window_b[slot];
    window_frame[slot] = frame;
    window_b[slot] = b;
    joint = real'(window_frames) + JOINT_WEIGHT * real'(window_b_count);
    if (window_frames > frames_max)
      frames_max = window_frames;
    if (joint > joint_max) begin
      joint_max = joint;
      joint_max_edge = n;
    end
  endfunction

  function automatic void log_edge();
    longint n;
    logic [7:0] kind;
    int events;
    n = edge_ps.size();
    edge_ps.push_back(now_ps());
    edge_tod.push_back(longint'(tod_ns));
    if (n == 0 || edge_tod[n - 1] != longint'(tod_ns))
      tod_edge[longint'(tod_ns)] = n;
    kind = desc_data[63:56];
    events = events_watch ? $countones(raised) : 0;
    repeat (events) event_edges.push_back(n);
    envelope_step(n, desc_valid && kind == TYPE_FRAME, int'(desc_valid && kind == TYPE_READ) + events);
    if (desc_valid) begin
      if (kind == TYPE_FRAME)
        frames.push_back('{n, int'(desc_data[55:46]), int'(desc_data[45:32]), int'(desc_data[31:0])});
      else if (kind == TYPE_READ) begin
        read_edges.push_back(n);
        read_order.push_back(int'(desc_data[43:32]));
      end else if (kind == TYPE_WRITE && desc_data[55:44] == ADDRESS_FIRST_HIGH)
        arm_edge = n;
    end
  endfunction

  function automatic longint last_edge();
    return longint'(edge_ps.size()) - 1;
  endfunction

  function automatic longint last_tod();
    return edge_tod.size() == 0 ? 0 : edge_tod[edge_tod.size() - 1];
  endfunction

  // DESCRIPTOR DRIVER
  // The time of day follows simulated time in whole nanoseconds. Where a test needs each edge to carry its own
  // value, it moves by one count per core edge instead.
  bit tod_per_edge = 1'b0;
  longint tod_base = 64'h0000_0012_3456_0000;
  longint tod_jump = 0;

  logic [64:0] script[$];                       // one entry per edge, bit 64 is valid
  longint script_gate_tod = 0;                  // the script waits for an edge with this time of day
  logic [63:0] scheduled[longint];              // descriptors for given edges, ahead of everything else
  logic [63:0] side_reads[$];                   // reads that take edges the frame source leaves free

  bit source_on = 1'b0;
  bit source_descending = 1'b0;
  int source_numerator = 1;                     // frames per source_denominator edges
  int source_denominator = 1;
  int source_credit = 0;
  int source_low = 0;                           // stream range
  int source_high = STREAMS - 1;
  int source_next = STREAMS - 1;
  int length_low = 64;
  int length_high = 127;
  int stamp_counter = 32'h1000_0000;
  int tag_counter = 0;

  function automatic logic [63:0] frame_descriptor(int stream, int length);
    logic [63:0] data;
    data = {TYPE_FRAME, 10'(stream), 14'(length), 32'(stamp_counter)};
    stamp_counter++;
    return data;
  endfunction

  function automatic logic [63:0] config_descriptor(logic [7:0] kind, logic [11:0] address, int tag,
                                                    logic [31:0] data);
    return {kind, address, 12'(tag), data};
  endfunction

  function automatic logic [63:0] source_frame();
    int stream;
    if (source_descending) begin
      stream = source_next;
      source_next = (source_next == source_low) ? source_high : source_next - 1;
    end else
      stream = random_range(source_low, source_high);
    return frame_descriptor(stream, random_range(length_low, length_high));
  endfunction

  always @(posedge core_clk) begin : driver
    longint next_edge;
    logic [63:0] data;
    bit valid;
    bit due;
    log_edge();
    next_edge = last_edge() + 1;

    tod_base += tod_jump;
    tod_jump = 0;

    due = 1'b0;
    if (source_on) begin
      source_credit += source_numerator;
      if (source_credit >= source_denominator) begin
        source_credit -= source_denominator;
        due = 1'b1;
      end
    end

    valid = 1'b0;
    data = '0;
    if (scheduled.exists(next_edge)) begin
      valid = 1'b1;
      data = scheduled[next_edge];
      scheduled.delete(next_edge);
    end else if (script.size() != 0 && last_tod() >= script_gate_tod) begin
      {valid, data} = script.pop_front();
    end else if (due) begin
      valid = 1'b1;
      data = source_frame();
    end else if (side_reads.size() != 0) begin
      valid = 1'b1;
      data = side_reads.pop_front();
    end

    desc_valid <= valid;
    desc_data <= data;
    if (tod_per_edge)
      tod_ns <= tod_base + next_edge;
    else
      tod_ns <= tod_base + (now_ps() + core_period_ps) / 1000;
  end

  function automatic void script_frame(int stream, int length);
    script.push_back({1'b1, frame_descriptor(stream, length)});
  endfunction

  function automatic void script_idle(int count);
    repeat (count) script.push_back({1'b0, 64'h0});
  endfunction

  function automatic void script_write(logic [11:0] address, logic [31:0] data);
    script.push_back({1'b1, config_descriptor(TYPE_WRITE, address, 0, data)});
  endfunction

  // READS
  typedef struct {
    logic [11:0] address;
    bit          known;
    logic [31:0] value;
  } read_t;

  read_t reads_issued[int];
  logic [31:0] response_data[int];

  function automatic int new_read(logic [11:0] address, bit known, logic [31:0] value, output logic [63:0] data);
    int tag;
    tag = tag_counter;
    tag_counter = (tag_counter + 1) % 4096;
    reads_issued[tag] = '{address, known, value};
    response_data.delete(tag);
    data = config_descriptor(TYPE_READ, address, tag, 32'h0);
    return tag;
  endfunction

  function automatic int script_read(logic [11:0] address, bit known = 1'b0, logic [31:0] value = '0);
    logic [63:0] data;
    int tag;
    tag = new_read(address, known, value, data);
    script.push_back({1'b1, data});
    return tag;
  endfunction

  function automatic int side_read(logic [11:0] address, bit known = 1'b0, logic [31:0] value = '0);
    logic [63:0] data;
    int tag;
    tag = new_read(address, known, value, data);
    side_reads.push_back(data);
    return tag;
  endfunction

  task automatic wait_response(int tag, output logic [31:0] data);
    longint limit;
    limit = now_ps() + 64'd20_000_000;
    while (!response_data.exists(tag) && now_ps() < limit)
      @(negedge core_clk);
    void'(check(response_data.exists(tag), "every read answered"));
    data = response_data.exists(tag) ? response_data[tag] : '0;
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] data);
    wait_response(script_read(address), data);
  endtask

  // OUTPUT STREAM
  typedef struct {
    longint edge_index;
    longint tod;
    int     cause;
    int     last_stamp;
    longint accept_ps;
    int     records;
    int     evictions;
    bit     closed;
  } report_t;

  typedef struct {
    int frames;
    int bytes;
    int record_class;
  } record_t;

  report_t reports[$];
  record_t received[longint];
  bit report_open = 1'b0;
  longint beats_taken = 0;
  longint record_count = 0;
  longint responses_taken = 0;

  function automatic longint record_key(longint bin, int stream);
    return bin * STREAMS + longint'(stream);
  endfunction

  function automatic void take_header(logic [127:0] beat, longint at_ps);
    report_t report;
    longint bin;
    bin = longint'(beat[119:96]);
    if (!check(!report_open, "a header comes only after the closing of the report before it"))
      detail($sformatf("header of bin %0d while report %0d is open", bin, reports.size() - 1));
    if (!check(bin == longint'(reports.size()), "reports in bin order from bin 0 and none lost"))
      detail($sformatf("header of bin %0d, expected bin %0d", bin, reports.size()));
    report.tod = longint'(beat[63:0]);
    report.cause = int'(beat[121:120]);
    report.last_stamp = int'(beat[95:64]);
    report.accept_ps = 0;
    report.records = 0;
    report.evictions = 0;
    report.closed = 1'b0;
    report.edge_index = -1;
    if (check(tod_edge.exists(report.tod), "a header carries a time of day that was sampled"))
      report.edge_index = tod_edge[report.tod];
    else
      detail($sformatf("header of bin %0d carries %0d", bin, report.tod));
    if (reports.size() != 0 && !check(report.edge_index > reports[reports.size() - 1].edge_index,
                                      "boundaries in order of their edges"))
      detail($sformatf("bin %0d closed at edge %0d, bin %0d at edge %0d", reports.size() - 1,
                       reports[reports.size() - 1].edge_index, bin, report.edge_index));
    reports.push_back(report);
    report_open = 1'b1;
  endfunction

  function automatic void take_closing(logic [127:0] beat, longint at_ps);
    int index;
    longint flush_ps;
    index = reports.size() - 1;
    if (!check(report_open && longint'(beat[119:96]) == longint'(index), "a closing ends the open report")) begin
      detail($sformatf("closing of bin %0d, open report %0d", beat[119:96], report_open ? index : -1));
      return;
    end
    void'(check(beat[121:120] == 2'b00, "unused bits of a control beat are 0"));
    if (!check(int'(beat[95:80]) == reports[index].records, "a closing counts the records of its report"))
      detail($sformatf("closing of bin %0d counts %0d records, %0d arrived", index, beat[95:80],
                       reports[index].records));
    if (!check(beat[79:0] == '0, "no word, frame or byte dropped in a report"))
      detail($sformatf("closing of bin %0d drops %0d words, %0d frames, %0d bytes", index, beat[79:64],
                       beat[63:32], beat[31:0]));
    reports[index].accept_ps = at_ps;
    reports[index].closed = 1'b1;
    report_open = 1'b0;
    if (reports[index].edge_index >= 0) begin
      flush_ps = at_ps - edge_ps[reports[index].edge_index];
      $display("FIGURE flush_ns %0.3f report %0d, %0d records, %0d of them evictions", real'(flush_ps) / 1000.0,
               index, reports[index].records, reports[index].evictions);
      if (!check(flush_ps <= FLUSH_PS, "flush within 2,500 ns of the boundary sample"))
        detail($sformatf("report %0d accepted %0.3f ns after its boundary", index, real'(flush_ps) / 1000.0));
    end
  endfunction

  function automatic void take_record(logic [63:0] half);
    int index;
    longint key;
    int record_class;
    record_class = int'(half[63:62]);
    record_count++;
    index = reports.size() - 1;
    if (!check(report_open, "a record comes inside a report"))
      return;
    if (!check(record_class == 1 || record_class == 2, "a record is an eviction or a sweep record")) begin
      detail($sformatf("record %016h in report %0d", half, index));
      return;
    end
    key = record_key(index, int'(half[61:52]));
    if (!check(!received.exists(key), "one record for each stream in a report")) begin
      detail($sformatf("stream %0d twice in report %0d", half[61:52], index));
      return;
    end
    received[key] = '{int'(half[51:29]), int'(half[28:0]), record_class};
    reports[index].records++;
    if (record_class == 1)
      reports[index].evictions++;
  endfunction

  function automatic void take_response(logic [127:0] beat);
    int tag;
    tag = int'(beat[107:96]);
    responses_taken++;
    void'(check(beat[121:120] == 2'b00 && beat[93:32] == '0, "unused bits of a control beat are 0"));
    // A response that skips reads shows those reads lost. The order is taken up again after them.
    if (!check(read_order.size() != 0 && read_order[0] == tag, "responses in the order of their reads, none lost"))
      detail($sformatf("response tag %0d, next read tag %0d", tag, read_order.size() != 0 ? read_order[0] : -1));
    while (read_order.size() != 0 && read_order[0] != tag)
      void'(read_order.pop_front());
    if (read_order.size() == 0)
      return;
    void'(read_order.pop_front());
    if (!check(reads_issued.exists(tag) && beat[119:108] == reads_issued[tag].address && beat[95:94] == 2'b00,
               "a response names the address of its read with status ok"))
      return;
    if (reads_issued[tag].known && !check(beat[31:0] == reads_issued[tag].value, "a response returns the register"))
      detail($sformatf("read of %03h returned %08h, expected %08h", beat[119:108], beat[31:0],
                       reads_issued[tag].value));
    response_data[tag] = beat[31:0];
  endfunction

  // The events of each channel alternate between start and end from the reset on.
  int events_taken = 0;
  bit channel_in_burst[CHANNELS];

  function automatic void take_event(logic [127:0] beat, bit burst_end);
    int channel;
    channel = int'(beat[121:118]);
    events_taken++;
    void'(check(beat[73:64] == '0, "unused bits of a control beat are 0"));
    if (!check(channel < CHANNELS, "a burst event names a channel that exists")) begin
      detail($sformatf("event of channel %0d", channel));
      return;
    end
    if (!check(channel_in_burst[channel] == burst_end, "the events of a channel alternate between start and end"))
      detail($sformatf("channel %0d sent two %s events in a row", channel, burst_end ? "end" : "start"));
    if (!burst_end && !check(beat[95:74] == beat[117:96], "a start event carries its window as the peak"))
      detail($sformatf("channel %0d: window %0d, peak %0d", channel, beat[117:96], beat[95:74]));
    channel_in_burst[channel] = !burst_end;
  endfunction

  function automatic void take_beat(logic [127:0] beat, longint at_ps);
    beats_taken++;
    if (beat[127:126] != 2'b11) begin
      take_record(beat[127:64]);
      if (beat[63:0] != '0)
        take_record(beat[63:0]);
      return;
    end
    case (beat[125:122])
      4'd0: take_header(beat, at_ps);
      4'd1: take_closing(beat, at_ps);
      4'd2: take_event(beat, 1'b0);
      4'd3: take_event(beat, 1'b1);
      4'd4: take_response(beat);
      default: begin
        void'(check(1'b0, "no beat of an unknown kind"));
        detail($sformatf("beat %032h", beat));
      end
    endcase
  endfunction

  // The output register is unknown until the first export edge of the power-up reset.
  bit sink_watch = 1'b0;

  always @(posedge export_clk)
    if (sink_watch && m_axis_tvalid && m_axis_tready)
      take_beat(m_axis_tdata, now_ps());

  // FIFO USE
  // The core side's view, write pointer less the synchronized read pointer, is what the formatter's
  // admission levels and the reserve table count. The table also counts the formatter's beat register,
  // which holds the beat that the FIFO takes at the next edge, so the peak is taken both ways.
  localparam int POINTER_BITS = $clog2(FIFO_BEATS) + 1;

  bit fifo_watch = 1'b0;                        // the pointers hold their reset values
  int fifo_used = 0;
  int fifo_used_peak = 0;
  longint fifo_used_peak_edge = 0;
  int counted_peak = 0;                         // with the beat register
  int run_peak = 0;
  int run_counted_peak = 0;
  int reserve_table_beats = RESERVE_TABLE_BEATS;
  int responses_written = 0;                    // beats that the formatter took from each source
  int events_written = 0;
  int first_evict_level = 0;                    // set to -1 to take the level at the next eviction beat

  always @(posedge core_clk) begin : fifo_use
    logic [POINTER_BITS-1:0] used;
    int counted;
    used = dut.u_export_fifo.write_pointer - dut.u_export_fifo.read_pointer_core;
    fifo_used = int'(used);
    counted = int'(used) + int'(dut.u_formatter.beat_valid);
    if (fifo_watch) begin
      if (int'(used) > fifo_used_peak) begin
        fifo_used_peak = int'(used);
        fifo_used_peak_edge = last_edge();
      end
      if (counted > counted_peak)
        counted_peak = counted;
      if (int'(used) > run_peak)
        run_peak = int'(used);
      if (counted > run_counted_peak)
        run_counted_peak = counted;
      responses_written += int'(dut.u_formatter.take_response);
      events_written += int'(dut.u_formatter.take_event);
      if (dut.u_formatter.take_evict && first_evict_level < 0)
        first_evict_level = counted;
    end
  end

  // BRING-UP
  task automatic bring_up();
    logic [31:0] status;
    logic [31:0] data;
    core_rst_n = 1'b0;
    export_rst_n = 1'b0;
    #40.0;
    sink_watch = 1'b1;
    export_rst_n = 1'b1;
    core_rst_n = 1'b1;
    cycles(8);
    status = '0;
    for (int i = 0; i < 40 && !status[0]; i++) begin
      read_register(ADDRESS_STATUS, status);
      cycles(16);
    end
    if (!check(status[0], "STATUS.ready rises after reset"))
      return;
    fifo_watch = 1'b1;
    events_watch = 1'b1;
    foreach (channel_in_burst[c])
      channel_in_burst[c] = 1'b0;
    read_register(ADDRESS_ID, data);
    void'(check(data == ID_VALUE, "ID reads the identifier"));
    script_write(ADDRESS_BIN_PERIOD, BIN_PERIOD);
    script_write(ADDRESS_CONTROL, 32'h1);
    read_register(ADDRESS_BIN_PERIOD, data);
    void'(check(data == BIN_PERIOD, "BIN_PERIOD reads what was written"));
  endtask

  // Arms the timebase with its first boundary lead counts of the time of day after the arming write.
  longint first_boundary = 0;

  task automatic arm(longint lead);
    first_boundary = last_tod() + lead;
    script_write(ADDRESS_FIRST_LOW, first_boundary[31:0]);
    script_write(ADDRESS_FIRST_HIGH, first_boundary[63:32]);
    while (script.size() != 0)
      @(negedge core_clk);
    cycles(2);
  endtask

  task automatic wait_tod(longint tod);
    while (last_tod() < tod)
      @(negedge core_clk);
  endtask

  task automatic wait_edge(longint edge_index);
    while (last_edge() < edge_index)
      @(negedge core_clk);
  endtask

  task automatic wait_script();
    while (script.size() != 0)
      @(negedge core_clk);
  endtask

  task automatic wait_header(int bin);
    longint limit;
    limit = now_ps() + 2 * longint'(BIN_PERIOD) * 1000;
    while (reports.size() <= bin && now_ps() < limit)
      @(negedge core_clk);
    if (!check(reports.size() > bin, "expected boundary taken"))
      detail($sformatf("no header of bin %0d", bin));
  endtask

  // Every stream gets one or two frames, in a random order, on every third edge, which is below line rate.
  task automatic fill_all_streams();
    int order[STREAMS];
    int other;
    int swap;
    foreach (order[i])
      order[i] = i;
    for (int i = STREAMS - 1; i > 0; i--) begin
      other = random_range(0, i);
      swap = order[i];
      order[i] = order[other];
      order[other] = swap;
    end
    foreach (order[i]) begin
      repeat (random_range(1, 2)) begin
        script_frame(order[i], random_range(64, 1518));
        script_idle(2);
      end
    end
    wait_script();
  endtask

  // END OF A TEST
  // Stops the traffic, waits for the boundary after the last frame and the closing of its report, and reads
  // the counters.
  task automatic finish();
    longint final_edge;
    longint limit;
    logic [31:0] data;
    source_on = 1'b0;
    wait_script();
    while (side_reads.size() != 0)
      @(negedge core_clk);
    cycles(4);
    final_edge = last_edge();
    limit = now_ps() + 3 * longint'(BIN_PERIOD) * 1000;
    while (now_ps() < limit && !(reports.size() != 0 && reports[reports.size() - 1].edge_index > final_edge
                                 && reports[reports.size() - 1].closed))
      @(negedge core_clk);
    void'(check(reports.size() != 0 && reports[reports.size() - 1].closed
                && reports[reports.size() - 1].edge_index > final_edge, "the last bin with frames is reported"));

    read_register(ADDRESS_FRAMES_COUNTED, data);
    if (!check(data == 32'(frames.size()), "FRAMES_COUNTED counts every frame"))
      detail($sformatf("FRAMES_COUNTED %0d, %0d frames sent", data, frames.size()));
    read_register(ADDRESS_IGNORED_FRAMES, data);
    void'(check(data == 0, "IGNORED_FRAMES stays 0"));
    read_register(ADDRESS_UNKNOWN_TYPES, data);
    void'(check(data == 0, "UNKNOWN_TYPES stays 0"));
    read_register(ADDRESS_DROPPED_WORDS, data);
    if (!check(data == 0, "DROPPED_WORDS stays 0"))
      detail($sformatf("DROPPED_WORDS %0d", data));
    read_register(ADDRESS_DROPPED_FRAMES, data);
    if (!check(data == 0, "DROPPED_FRAMES stays 0"))
      detail($sformatf("DROPPED_FRAMES %0d", data));
    read_register(ADDRESS_DROPPED_RESPONSES, data);
    if (!check(data == 0, "DROPPED_RESPONSES stays 0"))
      detail($sformatf("DROPPED_RESPONSES %0d", data));
    read_register(ADDRESS_DROPPED_EVENTS, data);
    void'(check(data == 0, "DROPPED_EVENTS stays 0"));
    read_register(ADDRESS_LOST_REPORTS, data);
    void'(check(data == 0, "LOST_REPORTS stays 0"));
    cycles(64);
    void'(check(read_order.size() == 0, "every read answered"));
    if (!check(events_taken == event_edges.size(), "every burst event raised reaches the sink"))
      detail($sformatf("%0d events raised, %0d reached the sink", event_edges.size(), events_taken));
    check_records();
  endtask

  // Each frame belongs to the bin that is open after its sample, so the edges that the headers name place it.
  // Every stream with frames in a closed bin must leave exactly one record there with its exact counts.
  task automatic check_records();
    longint frames_of[longint];
    longint bytes_of[longint];
    int last_stamp[int];
    int bin;
    int wrong;
    longint key;
    bin = 0;
    foreach (frames[i]) begin
      while (bin < reports.size() && reports[bin].edge_index >= 0 && frames[i].edge_index >= reports[bin].edge_index)
        bin++;
      if (!check(bin < reports.size(), "every frame is in a bin that was reported")) begin
        detail($sformatf("frame of stream %0d at edge %0d after the last boundary", frames[i].stream,
                         frames[i].edge_index));
        continue;
      end
      key = record_key(bin, frames[i].stream);
      if (!frames_of.exists(key)) begin
        frames_of[key] = 0;
        bytes_of[key] = 0;
      end
      frames_of[key]++;
      bytes_of[key] += frames[i].length;
      last_stamp[bin] = frames[i].stamp;
    end

    wrong = 0;
    foreach (frames_of[k]) begin
      if (!check(received.exists(k), "every stream with frames in a bin leaves a record")) begin
        if (++wrong <= DETAILS_SHOWN)
          detail($sformatf("no record of stream %0d in report %0d", k % STREAMS, k / STREAMS));
      end else if (!check(longint'(received[k].frames) == frames_of[k] && longint'(received[k].bytes) == bytes_of[k],
                          "a record carries the frames and bytes of its bin")) begin
        if (++wrong <= DETAILS_SHOWN)
          detail($sformatf("stream %0d in report %0d: %0d frames %0d bytes, expected %0d and %0d", k % STREAMS,
                           k / STREAMS, received[k].frames, received[k].bytes, frames_of[k], bytes_of[k]));
      end
    end
    foreach (received[k])
      if (!check(frames_of.exists(k), "no record without frames"))
        if (++wrong <= DETAILS_SHOWN)
          detail($sformatf("record of stream %0d in report %0d", k % STREAMS, k / STREAMS));

    foreach (reports[r]) begin
      if (!check(reports[r].last_stamp == (last_stamp.exists(r) ? last_stamp[r] : 0),
                 "a header carries the timestamp of the last frame of its bin"))
        detail($sformatf("header of bin %0d carries %08h, expected %08h", r, reports[r].last_stamp,
                         last_stamp.exists(r) ? last_stamp[r] : 0));
    end
    $display("records: %0d frames in %0d records of %0d reports, %0d beats, %0d responses, %0d events",
             frames.size(), received.size(), reports.size(), beats_taken, responses_taken, events_taken);
  endtask

  // The core writes until its own count reaches the depth, so the depth is what the table is held to.
  function automatic void check_fifo_use();
    $display("FIGURE fifo_used_peak %0d beats at %0.3f ns, %0d with the beat register, depth %0d, table %0d",
             fifo_used_peak, real'(edge_ps[fifo_used_peak_edge]) / 1000.0, counted_peak, FIFO_BEATS,
             reserve_table_beats);
    if (!check(counted_peak <= FIFO_BEATS, "FIFO use within its depth as the core counts it"))
      detail($sformatf("%0d beats used with the beat register, depth %0d", counted_peak, FIFO_BEATS));
    if (!check(counted_peak <= reserve_table_beats, "FIFO use within the worst case of the reserve table"))
      detail($sformatf("%0d beats used with the beat register, the table gives %0d", counted_peak,
                       reserve_table_beats));
  endfunction

  // Frames, reads and raised events from the edge of boundary k for one window.
  function automatic void window_after(int k, output int frame_count, output int read_count, output int event_count);
    longint first;
    first = reports[k].edge_index;
    frame_count = 0;
    read_count = 0;
    event_count = 0;
    foreach (frames[i])
      if (frames[i].edge_index >= first && frames[i].edge_index < first + window_edges)
        frame_count++;
    foreach (read_edges[i])
      if (read_edges[i] >= first && read_edges[i] < first + window_edges)
        read_count++;
    foreach (event_edges[i])
      if (event_edges[i] >= first && event_edges[i] < first + window_edges)
        event_count++;
  endfunction

  // The flush bound of the specification at this core period: the report's 514 beats, the tail of 11 core
  // cycles and 50 ns, a core period for each frame and an export period for each read or event.
  function automatic void flush_against_bound(int k, string name);
    int frame_count;
    int read_count;
    int event_count;
    real bound;
    real flush;
    if (!check(k < reports.size() && reports[k].closed && reports[k].edge_index >= 0, "measured report closed"))
      return;
    window_after(k, frame_count, read_count, event_count);
    bound = 1028.0 + 11.0 * core_period_ns + 50.0 + core_period_ns * real'(frame_count)
            + real'(EXPORT_PERIOD_PS) / 1000.0 * real'(read_count + event_count);
    flush = real'(reports[k].accept_ps - edge_ps[reports[k].edge_index]) / 1000.0;
    $display("FIGURE %s_flush_ns %0.3f report %0d, D %0d and B %0d (%0d reads, %0d events) in the %0d edges from its boundary, bound %0.1f",
             name, flush, k, frame_count, read_count + event_count, read_count, event_count, window_edges, bound);
    if (!check(flush <= bound, "flush within the derived bound"))
      detail($sformatf("report %0d flushed in %0.3f ns, bound %0.1f ns", k, flush, bound));
  endfunction

  function automatic void check_envelope(bit reach);
    $display("FIGURE envelope_max %0d frames, D + 2.12 B %0.2f in %0d edges (window ending at %0.3f ns)", frames_max,
             joint_max, window_edges, real'(edge_ps[joint_max_edge]) / 1000.0);
    if (!check(frames_max <= ENVELOPE_FRAMES && joint_max <= ENVELOPE_JOINT, "traffic inside the envelope"))
      detail($sformatf("%0d frames and D + 2.12 B %0.2f in %0d edges", frames_max, joint_max, window_edges));
    if (reach && !check(joint_max >= JOINT_REACHED, "traffic reaches the joint limit"))
      detail($sformatf("D + 2.12 B only %0.2f", joint_max));
  endfunction

  // TEST: HOLDOFF
  // Each boundary here waits for the holdoff: the first after an arming whose boundary is already due, a
  // forward step, a step back and a jump past the next boundary by less than a period. The last boundary is
  // a normal one. The time of day moves by one count per edge, so that the time of day in a header names
  // exactly one edge, and frames on the edges around each expected boundary show which bin took them.
  int probe_stream = 0;

  function automatic void probe_around(longint from_edge);
    longint target;
    target = from_edge + (HOLDOFF_PS + core_period_ps - 1) / core_period_ps;
    for (longint e = target - 4; e <= target + 4; e++)
      scheduled[e] = frame_descriptor(probe_stream++, 64 + int'(e - target + 4));
  endfunction

  function automatic void check_holdoff(string name, longint from_edge, int bin, int cause);
    longint gap_ps;
    longint to_edge;
    if (bin >= reports.size() || reports[bin].edge_index < 0)
      return;
    to_edge = reports[bin].edge_index;
    gap_ps = edge_ps[to_edge] - edge_ps[from_edge];
    $display("FIGURE holdoff_ns %0.3f %s, boundary of bin %0d, %0d core edges", real'(gap_ps) / 1000.0, name, bin,
             to_edge - from_edge);
    if (!check(reports[bin].cause == cause, "a header gives the cause of its boundary"))
      detail($sformatf("%s: cause %0d, expected %0d", name, reports[bin].cause, cause));
    if (!check(gap_ps >= HOLDOFF_PS, "boundary taken no earlier than 2,500 ns after the previous boundary's edge"))
      detail($sformatf("%s: boundary %0.3f ns after edge %0d", name, real'(gap_ps) / 1000.0, from_edge));
    if (!check(gap_ps < HOLDOFF_PS + core_period_ps, "boundary taken at the first sample that the holdoff allows"))
      detail($sformatf("%s: boundary %0.3f ns after edge %0d", name, real'(gap_ps) / 1000.0, from_edge));
  endfunction

  task automatic test_holdoff();
    longint step_edge;
    longint next_boundary;
    tod_per_edge = 1'b1;
    bring_up();
    source_low = 512;
    source_high = STREAMS - 1;
    source_descending = 1'b0;
    source_numerator = 1;
    source_denominator = 16;
    source_on = 1'b1;

    // Arming, with the first boundary due before the holdoff ends
    arm(200);
    probe_around(arm_edge);
    wait_header(0);
    check_holdoff("first boundary after arming", arm_edge, 0, 0);

    // Forward step
    probe_around(reports[0].edge_index);
    wait_edge(reports[0].edge_index + 480);
    tod_jump = 3 * BIN_PERIOD;
    wait_header(1);
    check_holdoff("step forward", reports[0].edge_index, 1, 1);

    // Step back
    probe_around(reports[1].edge_index);
    wait_edge(reports[1].edge_index + 480);
    tod_jump = -3000;
    wait_header(2);
    check_holdoff("step back", reports[1].edge_index, 2, 2);

    // After a step the next boundary is one period after the step sample. A jump just past it is no step.
    next_boundary = reports[2].tod + BIN_PERIOD;
    probe_around(reports[2].edge_index);
    wait_edge(reports[2].edge_index + 480);
    tod_jump = next_boundary + 50 - (tod_base + last_edge() + 2);
    wait_header(3);
    check_holdoff("jump past the next boundary", reports[2].edge_index, 3, 0);

    // The next boundary moved by one period only, and is taken at the first sample that reaches it
    wait_header(4);
    if (reports.size() > 4) begin
      void'(check(reports[4].cause == 0, "a header gives the cause of its boundary"));
      if (!check(reports[4].tod == next_boundary + BIN_PERIOD, "a normal boundary is taken at its time of day"))
        detail($sformatf("boundary of bin 4 at %0d, expected %0d", reports[4].tod, next_boundary + BIN_PERIOD));
    end
    finish();
    check_fifo_use();
    check_envelope(1'b0);
  endtask

  // The edge at which the time of day first reaches tod, from the clock's own grid.
  function automatic longint edge_of_tod(longint tod);
    longint from_ps;
    from_ps = (tod - tod_base) * 1000 - edge_ps[0];
    return (from_ps + core_period_ps - 1) / core_period_ps;
  endfunction

  // TEST: D2
  // Every stream holds frames of bin 1. From the edge after the boundary one frame a cycle goes to each
  // stream in descending order, so evictions come faster than the sink takes them. With reads, a train of
  // reads on the edges before the boundary first brings the responses up to their own level of 24 used beats,
  // with the last few still waiting in the response queue when the evictions begin.
  localparam int RESPONSE_LEVEL = 24;

  // Back to back, the responses gain on the sink by one beat less the export periods' share of a core cycle
  // each. One read fewer than that rate needs for the level leaves the last ones in the response queue
  // without a drop, since the sink starts a few export edges after the first response.
  function automatic int response_train();
    real gain;
    gain = 1.0 - real'(core_period_ps) / real'(EXPORT_PERIOD_PS);
    return int'($floor(real'(RESPONSE_LEVEL) / gain)) - 1;
  endfunction

  task automatic test_d2(int reads);
    int table_records;
    int table_beats;
    int level;
    longint boundary_edge;
    bring_up();
    arm(4000);
    wait_tod(first_boundary + 200);
    fill_all_streams();

    boundary_edge = edge_of_tod(first_boundary + BIN_PERIOD);
    for (int i = 0; i < reads; i++) begin
      logic [63:0] data;
      void'(new_read(ADDRESS_ID, 1'b1, ID_VALUE, data));
      scheduled[boundary_edge - reads + i] = data;
    end
    script_gate_tod = first_boundary + BIN_PERIOD;
    for (int stream = STREAMS - 1; stream >= 0; stream--)
      script_frame(stream, random_range(64, 1518));
    wait_edge(boundary_edge - 1);
    fifo_used_peak = 0;
    counted_peak = 0;
    wait_edge(boundary_edge + 6);
    level = fifo_used;
    wait_script();
    script_gate_tod = 0;
    finish();

    table_records = int'(real'(STREAMS) * (1.0 - 2.0 * real'(core_period_ps) / real'(EXPORT_PERIOD_PS)));
    table_beats = (table_records + 1) / 2;
    $display("d2: %0d beats used when the evictions begin, %0d reads before the boundary", level, reads);
    if (reads != 0 && !check(level >= RESPONSE_LEVEL, "responses reach their level before the evictions"))
      detail($sformatf("%0d beats used at the first eviction", level));
    check_fifo_use();
    $display("FIGURE reserve_table %0d beats of %0d, an eviction surplus of %0d records in %0d beats",
             reserve_table_beats, FIFO_BEATS, table_records, table_beats);
    if (reports.size() > 1)
      $display("d2: report 1 holds %0d records, %0d of them evictions", reports[1].records, reports[1].evictions);
    check_envelope(1'b0);
  endtask

  // TEST: ENVELOPE END A
  // Every stream holds frames of bin 1 and no frame follows within a window. From the edge after the
  // boundary, 706 reads come at the sink's pace of one beat per export period.
  task automatic test_envelope_a();
    int credit;
    bring_up();
    arm(4000);
    wait_tod(first_boundary + 200);
    fill_all_streams();

    script_gate_tod = first_boundary + BIN_PERIOD;
    credit = EXPORT_PERIOD_PS;
    for (int i = 0; i < READ_TRAIN; ) begin
      if (credit >= EXPORT_PERIOD_PS) begin
        credit -= EXPORT_PERIOD_PS;
        if (i % 2 == 0)
          void'(script_read(ADDRESS_ID, 1'b1, ID_VALUE));
        else
          void'(script_read(ADDRESS_BIN_PERIOD, 1'b1, BIN_PERIOD));
        i++;
      end else
        script_idle(1);
      credit += int'(core_period_ps);
    end
    wait_script();
    script_gate_tod = 0;
    finish();
    flush_against_bound(1, "envelope_a");
    check_fifo_use();
    check_envelope(1'b1);
  endtask

  // TEST: ENVELOPE END B
  // Frames at line rate, 1,489 in every window, to all streams in descending order from the start of bin 1
  // to a window after its boundary, with three reads just after the boundary.
  task automatic test_envelope_b();
    bring_up();
    arm(4000);
    wait_tod(first_boundary + 100);
    source_low = 0;
    source_high = STREAMS - 1;
    source_next = STREAMS - 1;
    source_descending = 1'b1;
    source_numerator = ENVELOPE_FRAMES;
    source_denominator = window_edges;
    source_credit = 0;
    source_on = 1'b1;

    wait_tod(first_boundary + BIN_PERIOD);
    for (int i = 0; i < LINE_READS; i++)
      void'(side_read(ADDRESS_ID, 1'b1, ID_VALUE));
    wait_header(1);
    wait_edge(reports[1].edge_index + window_edges + 600);
    finish();
    flush_against_bound(1, "envelope_b");
    check_fifo_use();
    check_envelope(1'b1);
  endtask

  // BURST CHANNELS
  // Every channel watches stream 0 alone on 64 ns slices. A start threshold of 0 starts an idle channel at
  // the first judged slice. An end threshold of 0 then keeps it in burst, and the largest one ends the
  // burst at the next slice, so that the channel raises an event at every slice.
  localparam logic [3:0] OFFSET_START_THRESHOLD = 4'd2;
  localparam logic [21:0] THRESHOLD_TOP = 22'h3F_FFFF;

  function automatic logic [11:0] channel_address(int channel, logic [3:0] offset);
    return ADDRESS_CHANNEL_BASE + 12'(16 * channel) + 12'(offset);
  endfunction

  task automatic channel_setup();
    for (int c = 0; c < CHANNELS; c++) begin
      script_write(channel_address(c, OFFSET_MATCH_MASK), 32'h3FF);
      script_write(channel_address(c, OFFSET_CHANNEL_CONTROL), 32'h1);
    end
    script_write(ADDRESS_SLICE_SHIFT, SLICE_SHIFT_SHORTEST);
    wait_script();
  endtask

  // Each channel takes its start threshold first, so no slice finds it with the new end threshold alone.
  task automatic channel_thresholds(logic [21:0] start_threshold, logic [21:0] end_threshold);
    for (int c = 0; c < CHANNELS; c++) begin
      script_write(channel_address(c, OFFSET_START_THRESHOLD), 32'(start_threshold));
      script_write(channel_address(c, OFFSET_END_THRESHOLD), 32'(end_threshold));
    end
    wait_script();
  endtask

  function automatic void schedule_write(longint edge_index, logic [11:0] address, logic [31:0] data);
    scheduled[edge_index] = config_descriptor(TYPE_WRITE, address, 0, data);
  endfunction

  // The lead for arm() that puts the first boundary at the given time of day modulo the slice length.
  function automatic longint slice_lead(longint lead, longint residue);
    longint offset;
    offset = (residue - (last_tod() + lead)) % SLICE_NS;
    return lead + (offset < 0 ? offset + SLICE_NS : offset);
  endfunction

  task automatic wait_closed(int bin);
    longint limit;
    limit = now_ps() + 2 * longint'(BIN_PERIOD) * 1000;
    while (!(reports.size() > bin && reports[bin].closed) && now_ps() < limit)
      @(negedge core_clk);
    void'(check(reports.size() > bin && reports[bin].closed, "expected report closed"));
  endtask

  // TEST: D2 AT THE RESERVE LEVEL
  // The reserve table's worst case: responses and events at their level of 24 used beats when the D2
  // evictions begin. The channels start a burst at the slice boundary just before the bin boundary, after a
  // train of reads has brought the responses near the level, and their start events enter as the sink
  // drains it and wait there through the evictions. The bin period is a whole number of slices, so that
  // every run meets its slice alike, and the export clock moves by 250 ps between runs, so that the eight
  // runs cover one export period. Each run's frames fill every stream for the next one.
  localparam int WORST_RUNS = 8;
  localparam int WORST_PERIOD = 10048;          // ns, 157 slices
  localparam int WORST_SLICE_LEAD = 12;         // ns from the slice boundary of the events to the bin boundary
  localparam int PHASE_STEP_PS = 250;
  localparam int WORST_READS_LESS = 2;          // reads fewer than the responses alone need for the level
  localparam int WORST_READ_END = 12;           // edges from the last read to the boundary

  task automatic test_d2_worst();
    longint boundary;
    longint boundary_edge;
    longint train_edge;
    int reads;
    int level;
    int held;
    int responses_mark;
    int events_mark;
    int responses_in;
    int events_in;
    bring_up();
    script_write(ADDRESS_BIN_PERIOD, WORST_PERIOD);
    channel_setup();
    channel_thresholds(22'd0, 22'd0);
    arm(slice_lead(4000, WORST_SLICE_LEAD));
    wait_tod(first_boundary + 200);
    fill_all_streams();
    reads = response_train() - WORST_READS_LESS;

    for (int run = 1; run <= WORST_RUNS; run++) begin
      boundary = first_boundary + longint'(run) * WORST_PERIOD;
      boundary_edge = edge_of_tod(boundary);
      train_edge = boundary_edge - WORST_READ_END - reads;
      schedule_write(edge_of_tod(boundary - WORST_SLICE_LEAD - 40), ADDRESS_CONTROL, CONTROL_COUNT_AND_BURSTS);
      for (int i = 0; i < reads; i++) begin
        logic [63:0] data;
        void'(new_read(ADDRESS_ID, 1'b1, ID_VALUE, data));
        scheduled[train_edge + i] = data;
      end
      script_gate_tod = boundary;
      for (int stream = STREAMS - 1; stream >= 0; stream--)
        script_frame(stream, random_range(64, 1518));

      wait_edge(train_edge - 1);
      responses_mark = responses_written;
      events_mark = events_written;
      wait_edge(boundary_edge - 1);
      if (run == 1) begin
        fifo_used_peak = 0;
        counted_peak = 0;
      end
      run_peak = 0;
      run_counted_peak = 0;
      first_evict_level = -1;
      while (first_evict_level < 0 && last_edge() < boundary_edge + 64)
        @(negedge core_clk);
      level = first_evict_level;
      held = $countones(dut.u_burst.event_held);
      responses_in = responses_written - responses_mark;
      events_in = events_written - events_mark;
      wait_script();
      script_gate_tod = 0;
      wait_closed(run);

      $display("FIGURE d2_worst_peak %0d beats, %0d with the beat register, run %0d, export clock moved %0d ps, level %0d at the first eviction with %0d responses and %0d events in, %0d events held, %0d evictions",
               run_peak, run_counted_peak, run, (run - 1) * PHASE_STEP_PS, level, responses_in, events_in, held,
               reports.size() > run ? reports[run].evictions : 0);
      if (!check(level >= RESPONSE_LEVEL, "responses and events reach their level before the evictions"))
        detail($sformatf("run %0d: %0d beats used at the first eviction", run, level));
      if (!check(responses_in > 0 && events_in > 0 && held > 0,
                 "responses and events enter before the evictions and events still wait"))
        detail($sformatf("run %0d: %0d responses and %0d events in, %0d events held", run, responses_in, events_in,
                         held));

      // Back to idle: every burst ends at the next slice and none starts, then the judgement stops.
      if (run < WORST_RUNS) begin
        channel_thresholds(THRESHOLD_TOP, THRESHOLD_TOP);
        wait_tod(last_tod() + 2 * SLICE_NS + 20);
        script_write(ADDRESS_CONTROL, CONTROL_COUNT);
        channel_thresholds(22'd0, 22'd0);
        export_stretch_ps = PHASE_STEP_PS;
      end
    end
    finish();
    check_fifo_use();
    check_envelope(1'b0);
  endtask

  // TEST: ENVELOPE WITH BURST EVENTS
  // Every channel changes state at each slice for 39 slices from just after the boundary, which is 507
  // events in the window. With frames after the boundary they make up the joint limit with events alone in
  // B. With reads instead they fill B to 706, the end of the limit with the largest bound. The reads come
  // at the pace that the sink leaves beside the events, so no response or event waits long enough to drop.
  localparam int EVENT_SLICES = 39;
  localparam int EVENT_SLICE_OFFSET = 20;       // ns from the bin boundary to the first judged slice
  localparam int EVENT_FRAMES = 420;
  localparam int EVENT_READS = 199;
  localparam int EVENT_READ_GAP = 5;            // core cycles from read to read

  task automatic test_envelope_events(int frame_count, int read_count, string name);
    longint boundary;
    longint first_slice;
    bring_up();
    channel_setup();
    channel_thresholds(22'd0, THRESHOLD_TOP);
    arm(slice_lead(4000, -EVENT_SLICE_OFFSET - BIN_PERIOD));
    wait_tod(first_boundary + 200);
    fill_all_streams();

    boundary = first_boundary + BIN_PERIOD;
    first_slice = boundary + EVENT_SLICE_OFFSET;
    schedule_write(edge_of_tod(first_slice - SLICE_NS + 20), ADDRESS_CONTROL, CONTROL_COUNT_AND_BURSTS);
    schedule_write(edge_of_tod(first_slice + (EVENT_SLICES - 1) * SLICE_NS + 20), ADDRESS_CONTROL,
                   CONTROL_COUNT);
    script_gate_tod = boundary;
    for (int i = 0; i < frame_count; i++) begin
      script_frame(STREAMS - 1 - i, random_range(64, 1518));
      script_idle(1);
    end
    for (int i = 0; i < read_count; i++) begin
      if (i % 2 == 0)
        void'(script_read(ADDRESS_ID, 1'b1, ID_VALUE));
      else
        void'(script_read(ADDRESS_BIN_PERIOD, 1'b1, BIN_PERIOD));
      script_idle(EVENT_READ_GAP - 1);
    end
    wait_script();
    script_gate_tod = 0;
    wait_header(1);
    wait_edge(reports[1].edge_index + window_edges + 600);
    finish();
    flush_against_bound(1, name);
    check_fifo_use();
    check_envelope(1'b1);
  endtask

  // RUN
  initial begin
    longint unsigned seed;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("reserve_table_beats=%d", reserve_table_beats));
    if ($value$plusargs("seed=%d", seed))
      random_state ^= seed * 64'h9E37_79B9_7F4A_7C15;
    #0.001;
    $display("TEST %s: core period %0d ps, export period %0d ps, %0d edges in 2.5 us", test_name, core_period_ps,
             EXPORT_PERIOD_PS, window_edges);
    case (test_name)
      "holdoff": test_holdoff();
      "d2": test_d2(0);
      "d2_reads": test_d2(response_train());
      "envelope_a": test_envelope_a();
      "envelope_b": test_envelope_b();
      "d2_worst": test_d2_worst();
      "envelope_events": test_envelope_events(EVENT_FRAMES, 0, "envelope_events");
      "envelope_mix": test_envelope_events(0, EVENT_READS, "envelope_mix");
      default: void'(check(1'b0, "known test name"));
    endcase
    foreach (failures_of[message])
      $display("%0d failed: %s", failures_of[message], message);
    if (failures == 0 && checks > 0) begin
      $display("PASS grade_tb test %s: %0d checks, %0.1f ns", test_name, checks, $realtime);
      $finish;
    end else begin
      $display("FAIL grade_tb test %s: %0d of %0d checks failed", test_name, failures, checks);
      $fatal(1, "grade_tb failed");
    end
  end

  initial begin
    #200us;
    void'(check(1'b0, "test ends in time"));
    $display("FAIL grade_tb test %s: still running at %0.1f ns", test_name, $realtime);
    $fatal(1, "grade_tb timed out");
  end

endmodule
