// Sunangel-FE sizes, frame timing and the header check
package sunangel_pkg;

  // sizing
  localparam int GROUPS = 8;
  localparam int GROUP_LINKS = 4;
  localparam int LINKS = GROUPS * GROUP_LINKS;
  localparam int LINK_ID_BITS = 5;
  localparam int WORD_BITS = 32;
  localparam int LANE_BITS = WORD_BITS + 2;

  // frame format
  localparam int CELL_WORDS = 16;
  localparam int FRAME_SLOTS = 256;
  localparam int FRAME_WORDS = CELL_WORDS * FRAME_SLOTS;
  localparam int NOMINAL_FRAME = FRAME_WORDS + 1;

  // deskew range
  localparam int FIFO_DEPTH = 128;
  localparam int FIFO_ADDR_BITS = 7;

  // pipeline depths, in core clock cycles
  localparam int RX_TO_WRITE = 6;
  localparam int READ_TO_TX = 8;
  localparam int FIRST_RELEASE = 24;

  // sequencer phases, counted from the release
  localparam int SWAP_CUTOFF_PHASE = 4072;
  localparam int SERVO_EVAL_PHASE = 4080;
  localparam int SLOT0_READ_PHASE = 4088;
  localparam int SERVO_LOCK_RANGE = 64;
  localparam int SERVO_DEFAULT_SETPOINT = 64;

  // scan
  localparam int GROUP_SCAN_CHAINS = 8;
  localparam int TOP_CORE_SCAN_CHAINS = 8;
  localparam int TOP_RING_SCAN_CHAINS = 1;
  localparam int SCAN_CHAINS = GROUPS * GROUP_SCAN_CHAINS + TOP_CORE_SCAN_CHAINS + TOP_RING_SCAN_CHAINS;

  // register ring
  localparam int RING_FLIT_BITS = 16;
  localparam logic [3:0] TOP_STOP = 4'd8;
  localparam logic [3:0] BROADCAST_STOP = 4'd15;

  // header check: x^8 + x^2 + x + 1, bit 31 first, plus a fixed 8'h55
  localparam logic [7:0] HEC_CONSTANT = 8'h55;

  function automatic logic [7:0] crc8(input logic [23:0] bits);
    logic [7:0] crc;
    logic feedback;
    crc = 8'h00;
    for (int i = 23; i >= 0; i--) begin
      feedback = crc[7] ^ bits[i];
      crc = {crc[6:0], 1'b0} ^ (feedback ? 8'h07 : 8'h00);
    end
    return crc;
  endfunction

  function automatic logic header_good(input logic [31:0] word);
    return word[7:0] == (crc8(word[31:8]) ^ HEC_CONSTANT);
  endfunction

endpackage
