// Constants and helpers of the Sunangel-FE reference model
package sunangel_model_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // Sizes
  localparam int LINKS = 32;
  localparam int GROUPS = 8;
  localparam int LINKS_PER_GROUP = 4;
  localparam int CELL_WORDS = 16;
  localparam int SLOTS = 256;
  localparam int FRAME_WORDS = SLOTS * CELL_WORDS;
  localparam int NOMINAL_FRAME = FRAME_WORDS + 1;
  localparam int FIFO_DEPTH = 128;
  localparam int MAX_SKEW = FIFO_DEPTH - 1;

  // Port timing
  localparam int FIRST_RELEASE = 24;
  localparam int RX_TO_WRITE = 6;
  localparam int READ_TO_TX = 8;

  // Aligner
  localparam int PRESYNC_HEADERS = 6;
  localparam int SYNC_LOSS_HEADERS = 7;
  localparam logic [7:0] HEC_OFFSET = 8'h55;

  typedef enum logic [1:0] {
    HUNT = 2'd0,
    PRESYNC = 2'd1,
    SYNC = 2'd2
  } align_state_t;

  typedef struct packed {
    logic [31:0] data;
    logic valid;
    logic marker;
  } link_word_t;

  localparam link_word_t IDLE_WORD = '{data: 32'h0, valid: 1'b0, marker: 1'b0};

  // Sequencer and servo
  localparam int EVALUATION_PHASE = 4080;
  localparam int SWAP_READ_PHASE = 4088;
  localparam int SWAP_LEAD = 16;
  localparam int SWAP_CUTOFF_PHASE = SWAP_READ_PHASE - SWAP_LEAD;
  localparam int ENTRY_READ_WORD = 8;
  localparam int PREDICTION_LEAD = NOMINAL_FRAME - EVALUATION_PHASE;
  localparam int MARKER_WINDOW_LAG = 12;
  localparam int MARKER_HISTORY = 4;
  localparam int ERROR_LIMIT = 2048;
  localparam int TRACK_WINDOW = 64;
  localparam int CANDIDATE_WINDOW = 2;

  // Ring stops and registers
  localparam logic [3:0] STOP_TOP = 4'd8;
  localparam logic [3:0] STOP_ALL_GROUPS = 4'd15;

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_SERVO_CTRL = 16'h0001;
  localparam logic [15:0] ADDR_SWAP = 16'h0002;
  localparam logic [15:0] ADDR_SERVO_STATUS = 16'h0003;
  localparam logic [15:0] ADDR_FRAME_COUNT = 16'h0004;
  localparam logic [15:0] ADDR_TEST = 16'h0005;
  localparam logic [15:0] ADDR_LINK_BASE = 16'h0100;
  localparam logic [15:0] ADDR_LINK_END = ADDR_LINK_BASE + 16'(4 * LINKS);
  localparam logic [15:0] ADDR_SYNC_SUMMARY0 = 16'h0173;
  localparam logic [15:0] ADDR_SYNC_SUMMARY1 = 16'h0177;
  localparam logic [15:0] ADDR_ALARM_SUMMARY0 = 16'h017B;
  localparam logic [15:0] ADDR_ALARM_SUMMARY1 = 16'h017F;
  localparam int SUMMARY_LINKS = 16;

  localparam logic [15:0] ADDR_LINK_ENABLE = 16'h0100;
  localparam logic [15:0] ADDR_BIST = 16'h0101;
  localparam logic [15:0] ADDR_TABLE_STATUS = 16'h0102;

  localparam logic [31:0] ID_VALUE = 32'h5346_4532;
  localparam logic [31:0] SERVO_CTRL_RESET = 32'h0000_4000;
  localparam logic [7:0] LINK_ENABLE_RESET = 8'hFF;

  // Choices of the model
  // A ring request is performed at the 8th rising edge of clk after the
  // ring_clk edge that accepts it, reads and writes alike.
  localparam int REQUEST_DELAY = 8;
  localparam int REQUEST_QUEUE = 64;

  // The design may perform a request at any time between its acceptance and
  // its response. We allow it to land up to 13 ring clocks after the model.
  localparam int LANDING_SPREAD = 184;

  // A LINK_ENABLE or SERVO_CTRL write shows on tx up to the landing spread,
  // the full skew range and the read to transmit depth later.
  // A SERVO_CTRL write acts only at the next evaluation (phase 4,080), so it
  // must land early in a frame in both the design and the model.
  localparam int SETTLE_CYCLES = LANDING_SPREAD + MAX_SKEW + READ_TO_TX + 2;

  // March C- makes 10 accesses to each of the 256 table words, with the FIFOs
  // tested alongside. The window after a start runs to the first release at
  // least BIST_SETTLE_CYCLES later, so a design whose BIST ends within 8,000
  // cycles of the start matches again from there.
  localparam int BIST_CYCLES = 10 * SLOTS;
  localparam int BIST_SETTLE_CYCLES = 8192;

  // CRC-8, x^8 + x^2 + x + 1, zero start, bit 23 first
  function automatic logic [7:0] crc8(input logic [23:0] bits);
    logic [7:0] remainder;
    logic feedback;
    remainder = 8'h00;
    for (int i = 23; i >= 0; i--) begin
      feedback = remainder[7] ^ bits[i];
      remainder = {remainder[6:0], 1'b0};
      if (feedback)
        remainder = remainder ^ 8'h07;
    end
    return remainder;
  endfunction

  function automatic logic header_good(input logic [31:0] word);
    return word[7:0] == (crc8(word[31:8]) ^ HEC_OFFSET);
  endfunction

  // Source stamp with the incremental HEC update
  function automatic logic [31:0] stamp_header(input logic [31:0] word, input logic [4:0] source);
    logic [23:0] stamped;
    stamped = {word[31:13], source};
    return {stamped, word[7:0] ^ crc8(word[31:8] ^ stamped)};
  endfunction

  // Candidate at bit offset k from two receive words
  function automatic logic [31:0] offset_word(input logic [31:0] first, input logic [31:0] second,
                                              input logic [4:0] offset);
    logic [63:0] pair;
    pair = {first, second} << offset;
    return pair[63:32];
  endfunction

endpackage
