// Sizes, field positions and codes shared by every unit of the meter.
package rmm_pkg;

  // DESCRIPTOR BUS
  localparam int DESC_WIDTH = 64;
  localparam int TOD_WIDTH = 64;

  localparam int TYPE_MSB = 63;
  localparam int TYPE_LSB = 56;
  localparam int STREAM_MSB = 55;
  localparam int STREAM_LSB = 46;
  localparam int LENGTH_MSB = 45;
  localparam int LENGTH_LSB = 32;
  localparam int TIMESTAMP_MSB = 31;
  localparam int TIMESTAMP_LSB = 0;
  localparam int CFG_ADDRESS_MSB = 55;
  localparam int CFG_ADDRESS_LSB = 44;
  localparam int CFG_TAG_MSB = 43;
  localparam int CFG_TAG_LSB = 32;
  localparam int CFG_DATA_MSB = 31;
  localparam int CFG_DATA_LSB = 0;

  localparam logic [7:0] TYPE_FRAME = 8'h00;
  localparam logic [7:0] TYPE_WRITE = 8'h01;
  localparam logic [7:0] TYPE_READ = 8'h02;

  localparam int STREAM_WIDTH = 10;
  localparam int LENGTH_WIDTH = 14;
  localparam int TIMESTAMP_WIDTH = 32;
  localparam int CFG_ADDRESS_WIDTH = 12;
  localparam int CFG_TAG_WIDTH = 12;
  localparam int CFG_DATA_WIDTH = 32;

  // STREAM BANKS
  localparam int STREAMS = 1024;
  localparam int BANKS = 8;
  localparam int BANK_WIDTH = 3;                // stream[2:0]
  localparam int ROWS = 128;
  localparam int ROW_WIDTH = 7;                 // stream[9:3]

  localparam int WORD_WIDTH = 64;
  localparam int TAG_WIDTH = 8;
  localparam int FRAMES_WIDTH = 24;
  localparam int BYTES_WIDTH = 32;

  typedef struct packed {
    logic [TAG_WIDTH-1:0] tag;
    logic [FRAMES_WIDTH-1:0] frames;
    logic [BYTES_WIDTH-1:0] bytes;
  } bank_word_t;

  // TIMEBASE
  localparam int BIN_INDEX_WIDTH = 24;
  localparam int BIN_PERIOD_WIDTH = 24;
  localparam logic [23:0] BIN_PERIOD_MIN = 24'd10_000;
  localparam logic [23:0] BIN_PERIOD_MAX = 24'd10_000_000;
  localparam logic [23:0] BIN_PERIOD_RESET = 24'd100_000;

  localparam int SLICE_SHIFT_WIDTH = 5;
  localparam logic [4:0] SLICE_SHIFT_MIN = 5'd6;
  localparam logic [4:0] SLICE_SHIFT_MAX = 5'd16;
  localparam logic [4:0] SLICE_SHIFT_RESET = 5'd10;

  // 2.5 us at 1.06 GHz, rounded up
  localparam int STEP_HOLDOFF_CYCLES = 2652;

  localparam logic [1:0] CAUSE_NORMAL = 2'd0;
  localparam logic [1:0] CAUSE_STEP_FORWARD = 2'd1;
  localparam logic [1:0] CAUSE_STEP_BACK = 2'd2;

  // OUTPUT BEATS
  localparam int BEAT_WIDTH = 128;
  localparam int RECORD_WIDTH = 64;
  localparam int RECORD_FRAMES_WIDTH = 23;
  localparam int RECORD_BYTES_WIDTH = 29;

  localparam logic [1:0] CLASS_EMPTY = 2'b00;
  localparam logic [1:0] CLASS_EVICTION = 2'b01;
  localparam logic [1:0] CLASS_SWEEP = 2'b10;
  localparam logic [1:0] CLASS_CONTROL = 2'b11;

  localparam logic [3:0] KIND_HEADER = 4'd0;
  localparam logic [3:0] KIND_CLOSING = 4'd1;
  localparam logic [3:0] KIND_BURST_START = 4'd2;
  localparam logic [3:0] KIND_BURST_END = 4'd3;
  localparam logic [3:0] KIND_RESPONSE = 4'd4;

  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_UNKNOWN_ADDRESS = 2'd1;

  // FIFO AND QUEUES
  localparam int FIFO_DEPTH = 64;
  localparam int FIFO_ADDRESS_WIDTH = 6;
  localparam int SWEEP_SPACE_BEATS = 48;
  localparam int RESERVE_BEATS = 40;
  localparam int SWEEP_READ_DEPTH = 4;          // records the sweeper may still present after sweep_space falls
  localparam int RESPONSE_QUEUE_DEPTH = 4;
  localparam int EVICT_QUEUE_DEPTH = 8;
  localparam int CONTROL_QUEUE_DEPTH = 4;

  // BURST DETECTOR
  localparam int WATCH_CHANNELS = 13;          // nearest 50,000 instances at the first synthesis
  localparam int CHANNEL_WIDTH = 4;
  localparam int SLICE_SUM_WIDTH = 22;
  localparam int SLICE_COUNT_WIDTH = 16;
  localparam int WINDOW_WIDTH = 22;
  localparam int RING_SLOTS = 64;
  localparam int RING_ADDRESS_WIDTH = 6;
  localparam int RING_WIDTH = 256;
  localparam int SLICE_SCALE_BASE = 10;         // scale = max(0, slice_shift - 10)

  // REGISTER MAP
  localparam logic [31:0] ID_VALUE = 32'h524D_4D01;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONTROL = 12'h001;
  localparam logic [11:0] ADDR_STATUS = 12'h002;
  localparam logic [11:0] ADDR_BIN_PERIOD = 12'h003;
  localparam logic [11:0] ADDR_FIRST_BOUNDARY_LOW = 12'h004;
  localparam logic [11:0] ADDR_FIRST_BOUNDARY_HIGH = 12'h005;
  localparam logic [11:0] ADDR_SLICE_SHIFT = 12'h006;
  localparam logic [11:0] ADDR_BIN_INDEX = 12'h007;
  localparam logic [11:0] ADDR_FRAMES_COUNTED = 12'h008;
  localparam logic [11:0] ADDR_IGNORED_FRAMES = 12'h009;
  localparam logic [11:0] ADDR_UNKNOWN_TYPES = 12'h00A;
  localparam logic [11:0] ADDR_DROPPED_WORDS = 12'h00B;
  localparam logic [11:0] ADDR_DROPPED_FRAMES = 12'h00C;
  localparam logic [11:0] ADDR_DROPPED_RESPONSES = 12'h00D;
  localparam logic [11:0] ADDR_DROPPED_EVENTS = 12'h00E;
  localparam logic [11:0] ADDR_LOST_REPORTS = 12'h00F;

  localparam logic [11:0] ADDR_CHANNEL_BASE = 12'h100;
  localparam int CHANNEL_STRIDE = 16;
  localparam logic [3:0] CHANNEL_MATCH_VALUE = 4'd0;
  localparam logic [3:0] CHANNEL_MATCH_MASK = 4'd1;
  localparam logic [3:0] CHANNEL_START_THRESHOLD = 4'd2;
  localparam logic [3:0] CHANNEL_END_THRESHOLD = 4'd3;
  localparam logic [3:0] CHANNEL_CONTROL = 4'd4;
  localparam logic [3:0] CHANNEL_WINDOW_SUM = 4'd5;
  localparam logic [3:0] CHANNEL_PEAK_SUM = 4'd6;
  localparam logic [3:0] CHANNEL_STATUS = 4'd7;

endpackage
