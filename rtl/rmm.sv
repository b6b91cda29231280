// Interval rate and microburst meter for one 400G port.
module rmm
  import rmm_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   desc_valid,
  input  logic [DESC_WIDTH-1:0]  desc_data,
  input  logic [TOD_WIDTH-1:0]   tod_ns,

  input  logic                   export_clk,
  input  logic                   export_rst_n,
  output logic [BEAT_WIDTH-1:0]  m_axis_tdata,
  output logic                   m_axis_tvalid,
  input  logic                   m_axis_tready,

  input  logic                   scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]            scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]            scan_out
);

  // RESETS
  logic core_reset;
  logic export_reset;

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

  // Scan chains are stitched in the layout.
  assign scan_out = '0;

  // INPUT STAGE AND TIMEBASE
  logic                                         cfg_valid;
  logic                                         cfg_write;
  logic [CFG_ADDRESS_WIDTH-1:0]                 cfg_address;
  logic [CFG_TAG_WIDTH-1:0]                     cfg_tag;
  logic [CFG_DATA_WIDTH-1:0]                    cfg_data;
  logic                                         unknown_type;
  logic                                         frame_ignored;
  logic                                         frame_counted;
  logic                                         burst_frame_valid;
  logic [STREAM_WIDTH-1:0]                      burst_frame_stream;
  logic [LENGTH_WIDTH-1:0]                      burst_frame_length;
  logic [TOD_WIDTH-1:0]                         tod_sample;
  logic                                         slice_boundary;
  logic                                         armed;
  logic [BIN_INDEX_WIDTH-1:0]                   bin_index;
  logic                                         lookup_valid;
  logic [STREAM_WIDTH-1:0]                      lookup_stream;
  logic [LENGTH_WIDTH-1:0]                      lookup_length;
  logic [TAG_WIDTH-1:0]                         lookup_stamp;
  logic                                         boundary_valid;
  logic [1:0]                                   boundary_cause;
  logic [BIN_INDEX_WIDTH-1:0]                   boundary_bin;
  logic [TIMESTAMP_WIDTH-1:0]                   boundary_last_timestamp;
  logic [TOD_WIDTH-1:0]                         boundary_tod;

  logic                                         count_enable;
  logic                                         burst_enable;
  logic [BIN_PERIOD_WIDTH-1:0]                  bin_period;
  logic [TOD_WIDTH-1:0]                         first_boundary;
  logic                                         arm;
  logic [SLICE_SHIFT_WIDTH-1:0]                 slice_shift;
  logic                                         ready;

  rmm_input u_input (
    .core_clk                (core_clk),
    .core_reset              (core_reset),
    .desc_valid              (desc_valid),
    .desc_data               (desc_data),
    .tod_ns                  (tod_ns),
    .count_enable            (count_enable),
    .bin_period              (bin_period),
    .first_boundary          (first_boundary),
    .arm                     (arm),
    .slice_shift             (slice_shift),
    .ready                   (ready),
    .cfg_valid               (cfg_valid),
    .cfg_write               (cfg_write),
    .cfg_address             (cfg_address),
    .cfg_tag                 (cfg_tag),
    .cfg_data                (cfg_data),
    .unknown_type            (unknown_type),
    .frame_ignored           (frame_ignored),
    .frame_counted           (frame_counted),
    .burst_frame_valid       (burst_frame_valid),
    .burst_frame_stream      (burst_frame_stream),
    .burst_frame_length      (burst_frame_length),
    .tod_sample              (tod_sample),
    .slice_boundary          (slice_boundary),
    .armed                   (armed),
    .bin_index               (bin_index),
    .lookup_valid            (lookup_valid),
    .lookup_stream           (lookup_stream),
    .lookup_length           (lookup_length),
    .lookup_stamp            (lookup_stamp),
    .boundary_valid          (boundary_valid),
    .boundary_cause          (boundary_cause),
    .boundary_bin            (boundary_bin),
    .boundary_last_timestamp (boundary_last_timestamp),
    .boundary_tod            (boundary_tod)
  );

  // UPDATE PIPELINE, SWEEPER AND BANKS
  logic                         sweep_space;
  logic                         sweep_running;
  logic                         evict_valid;
  logic [TAG_WIDTH-1:0]         evict_tag;
  logic [STREAM_WIDTH-1:0]      evict_stream;
  logic [FRAMES_WIDTH-1:0]      evict_frames;
  logic [BYTES_WIDTH-1:0]       evict_bytes;
  logic                         sweep_valid;
  logic [TAG_WIDTH-1:0]         sweep_tag;
  logic [STREAM_WIDTH-1:0]      sweep_stream;
  logic [FRAMES_WIDTH-1:0]      sweep_frames;
  logic [BYTES_WIDTH-1:0]       sweep_bytes;
  logic                         drop_valid;
  logic [FRAMES_WIDTH-1:0]      drop_frames;
  logic [BYTES_WIDTH-1:0]       drop_bytes;
  logic                         header_valid;
  logic [1:0]                   header_cause;
  logic [BIN_INDEX_WIDTH-1:0]   header_bin;
  logic [TIMESTAMP_WIDTH-1:0]   header_last_timestamp;
  logic [TOD_WIDTH-1:0]         header_tod;
  logic                         closing_valid;
  logic [BIN_INDEX_WIDTH-1:0]   closing_bin;

  rmm_update u_update (
    .core_clk                (core_clk),
    .core_reset              (core_reset),
    .scan_enable             (scan_en),
    .lookup_valid            (lookup_valid),
    .lookup_stream           (lookup_stream),
    .lookup_length           (lookup_length),
    .lookup_stamp            (lookup_stamp),
    .open_tag                (bin_index[TAG_WIDTH-1:0]),
    .boundary_valid          (boundary_valid),
    .boundary_cause          (boundary_cause),
    .boundary_bin            (boundary_bin),
    .boundary_last_timestamp (boundary_last_timestamp),
    .boundary_tod            (boundary_tod),
    .sweep_space             (sweep_space),
    .ready                   (ready),
    .sweep_running           (sweep_running),
    .evict_valid             (evict_valid),
    .evict_tag               (evict_tag),
    .evict_stream            (evict_stream),
    .evict_frames            (evict_frames),
    .evict_bytes             (evict_bytes),
    .sweep_valid             (sweep_valid),
    .sweep_tag               (sweep_tag),
    .sweep_stream            (sweep_stream),
    .sweep_frames            (sweep_frames),
    .sweep_bytes             (sweep_bytes),
    .drop_valid              (drop_valid),
    .drop_frames             (drop_frames),
    .drop_bytes              (drop_bytes),
    .header_valid            (header_valid),
    .header_cause            (header_cause),
    .header_bin              (header_bin),
    .header_last_timestamp   (header_last_timestamp),
    .header_tod              (header_tod),
    .closing_valid           (closing_valid),
    .closing_bin             (closing_bin)
  );

  // REGISTERS
  logic [WATCH_CHANNELS-1:0][STREAM_WIDTH-1:0]  match_value;
  logic [WATCH_CHANNELS-1:0][STREAM_WIDTH-1:0]  match_mask;
  logic [WATCH_CHANNELS-1:0][WINDOW_WIDTH-1:0]  start_threshold;
  logic [WATCH_CHANNELS-1:0][WINDOW_WIDTH-1:0]  end_threshold;
  logic [WATCH_CHANNELS-1:0]                    channel_enable;
  logic                                         burst_judge_enable;
  logic [WATCH_CHANNELS-1:0]                    channel_judge_enable;
  logic [WATCH_CHANNELS-1:0][WINDOW_WIDTH-1:0]  window_sum;
  logic [WATCH_CHANNELS-1:0][WINDOW_WIDTH-1:0]  peak_sum;
  logic [WATCH_CHANNELS-1:0]                    in_burst;
  logic [WATCH_CHANNELS-1:0]                    event_held;
  logic [4:0]                                   events_dropped;
  logic [1:0]                                   words_dropped;
  logic [FRAMES_WIDTH+1:0]                      frames_dropped;
  logic                                         report_lost;
  logic                                         response_valid;
  logic [CFG_ADDRESS_WIDTH-1:0]                 response_address;
  logic [CFG_TAG_WIDTH-1:0]                     response_tag;
  logic                                         response_unknown;
  logic [CFG_DATA_WIDTH-1:0]                    response_data;
  logic                                         response_ready;

  rmm_regs u_regs (
    .clk                  (core_clk),
    .reset                (core_reset),
    .test_enable          (scan_en),
    .cfg_valid            (cfg_valid),
    .cfg_write            (cfg_write),
    .cfg_address          (cfg_address),
    .cfg_tag              (cfg_tag),
    .cfg_data             (cfg_data),
    .unknown_type         (unknown_type),
    .frame_ignored        (frame_ignored),
    .frame_counted        (frame_counted),
    .words_dropped        (words_dropped),
    .frames_dropped       (frames_dropped),
    .report_lost          (report_lost),
    .events_dropped       (events_dropped),
    .ready                (ready),
    .sweep_running        (sweep_running),
    .armed                (armed),
    .bin_index            (bin_index),
    .window_sum           (window_sum),
    .peak_sum             (peak_sum),
    .in_burst             (in_burst),
    .event_held           (event_held),
    .count_enable         (count_enable),
    .burst_enable         (burst_enable),
    .bin_period           (bin_period),
    .first_boundary       (first_boundary),
    .arm                  (arm),
    .slice_shift          (slice_shift),
    .match_value          (match_value),
    .match_mask           (match_mask),
    .start_threshold      (start_threshold),
    .end_threshold        (end_threshold),
    .channel_enable       (channel_enable),
    .burst_judge_enable   (burst_judge_enable),
    .channel_judge_enable (channel_judge_enable),
    .response_valid       (response_valid),
    .response_address     (response_address),
    .response_tag         (response_tag),
    .response_unknown     (response_unknown),
    .response_data        (response_data),
    .response_ready       (response_ready)
  );

  // BURST DETECTOR
  logic                      event_valid;
  logic [CHANNEL_WIDTH-1:0]  event_channel;
  logic                      event_end;
  logic [WINDOW_WIDTH-1:0]   event_window;
  logic [WINDOW_WIDTH-1:0]   event_peak;
  logic [TOD_WIDTH-1:0]      event_time;
  logic                      event_ready;

  rmm_burst u_burst (
    .clk                  (core_clk),
    .reset                (core_reset),
    .test_enable          (scan_en),
    .burst_enable         (burst_enable),
    .slice_shift          (slice_shift),
    .match_value          (match_value),
    .match_mask           (match_mask),
    .start_threshold      (start_threshold),
    .end_threshold        (end_threshold),
    .channel_enable       (channel_enable),
    .burst_judge_enable   (burst_judge_enable),
    .channel_judge_enable (channel_judge_enable),
    .burst_frame_valid    (burst_frame_valid),
    .burst_frame_stream   (burst_frame_stream),
    .burst_frame_length   (burst_frame_length),
    .slice_boundary       (slice_boundary),
    .tod_sample           (tod_sample),
    .event_valid          (event_valid),
    .event_channel        (event_channel),
    .event_end            (event_end),
    .event_window         (event_window),
    .event_peak           (event_peak),
    .event_time           (event_time),
    .event_ready          (event_ready),
    .window_sum           (window_sum),
    .peak_sum             (peak_sum),
    .in_burst             (in_burst),
    .event_held           (event_held),
    .events_dropped       (events_dropped)
  );

  // FORMATTER
  logic [FIFO_ADDRESS_WIDTH:0]  fifo_free;
  logic                         beat_valid;
  logic [BEAT_WIDTH-1:0]        beat_data;

  rmm_formatter u_formatter (
    .clk                   (core_clk),
    .reset                 (core_reset),
    .test_enable           (scan_en),
    .evict_valid           (evict_valid),
    .evict_tag             (evict_tag),
    .evict_stream          (evict_stream),
    .evict_frames          (evict_frames),
    .evict_bytes           (evict_bytes),
    .sweep_valid           (sweep_valid),
    .sweep_tag             (sweep_tag),
    .sweep_stream          (sweep_stream),
    .sweep_frames          (sweep_frames),
    .sweep_bytes           (sweep_bytes),
    .sweep_space           (sweep_space),
    .drop_valid            (drop_valid),
    .drop_frames           (drop_frames),
    .drop_bytes            (drop_bytes),
    .header_valid          (header_valid),
    .header_cause          (header_cause),
    .header_bin            (header_bin),
    .header_last_timestamp (header_last_timestamp),
    .header_tod            (header_tod),
    .closing_valid         (closing_valid),
    .closing_bin           (closing_bin),
    .response_valid        (response_valid),
    .response_address      (response_address),
    .response_tag          (response_tag),
    .response_unknown      (response_unknown),
    .response_data         (response_data),
    .response_ready        (response_ready),
    .event_valid           (event_valid),
    .event_channel         (event_channel),
    .event_end             (event_end),
    .event_window          (event_window),
    .event_peak            (event_peak),
    .event_time            (event_time),
    .event_ready           (event_ready),
    .fifo_free             (fifo_free),
    .beat_valid            (beat_valid),
    .beat_data             (beat_data),
    .words_dropped         (words_dropped),
    .frames_dropped        (frames_dropped),
    .report_lost           (report_lost)
  );

  // EXPORT FIFO AND OUTPUT
  logic                   read_valid;
  logic [BEAT_WIDTH-1:0]  read_data;
  logic                   read_ready;

  rmm_export_fifo u_export_fifo (
    .core_clk     (core_clk),
    .core_reset   (core_reset),
    .export_clk   (export_clk),
    .export_reset (export_reset),
    .test_enable  (scan_en),
    .write_valid  (beat_valid),
    .write_data   (beat_data),
    .core_free    (fifo_free),
    .read_valid   (read_valid),
    .read_data    (read_data),
    .read_ready   (read_ready)
  );

  rmm_axis_out u_axis_out (
    .clk           (export_clk),
    .reset         (export_reset),
    .test_enable   (scan_en),
    .read_valid    (read_valid),
    .read_data     (read_data),
    .read_ready    (read_ready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready)
  );

endmodule
