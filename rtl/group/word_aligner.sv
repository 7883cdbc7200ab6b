// Word aligner of one receive link. Each cycle the HEC is checked at all 32
// bit offsets of a two-word window, and a priority stage picks the lowest good
// offset. HUNT locks to that offset, six good headers 16 valid words apart
// give SYNC, and seven bad ones in a row return to HUNT. Only words examined
// in SYNC are written into the FIFO with their flags, and every other cycle
// writes an idle word.
module word_aligner
  import sunangel_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 enable,
  input  logic [WORD_BITS-1:0] rx_data,
  input  logic                 rx_valid,
  input  logic                 rx_marker,
  output logic [LANE_BITS-1:0] write_word,
  output logic                 mon_sync,
  output logic                 mon_hec_error
);

  localparam int OFFSET_BITS = $clog2(WORD_BITS);
  localparam int POSITION_BITS = $clog2(CELL_WORDS);
  localparam logic [2:0] SYNC_HEADERS = 3'd6;
  localparam logic [2:0] LOSS_HEADERS = 3'd7;

  typedef enum logic [1:0] {
    HUNT,
    PRESYNC,
    SYNC
  } align_state_t;

  // receive register at the pin
  logic [WORD_BITS-1:0] rx_data_q;
  logic rx_valid_q;
  logic rx_marker_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_data_q <= '0;
      rx_valid_q <= 1'b0;
      rx_marker_q <= 1'b0;
    end else begin
      rx_data_q <= rx_data;
      rx_valid_q <= rx_valid & enable;
      rx_marker_q <= rx_marker & enable;
    end
  end

  // two-word window
  logic [WORD_BITS-1:0] previous_data_q;
  logic previous_valid_q;
  logic previous_marker_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      previous_data_q <= '0;
      previous_valid_q <= 1'b0;
      previous_marker_q <= 1'b0;
    end else begin
      previous_data_q <= rx_data_q;
      previous_valid_q <= rx_valid_q;
      previous_marker_q <= rx_marker_q;
    end
  end

  logic [2*WORD_BITS-1:0] window;

  assign window = {previous_data_q, rx_data_q};

  // header checks at every offset
  // The HEC is linear, so we write each check bit as one balanced XOR over a
  // mask of the candidate word. That keeps the 32 checks within the cycle.
  localparam int HEC_BITS = 8;

  typedef logic [HEC_BITS-1:0][WORD_BITS-1:0] check_masks_t;

  function automatic check_masks_t hec_masks();
    check_masks_t masks;
    logic [HEC_BITS-1:0] column;
    for (int j = 0; j < WORD_BITS; j++) begin
      column = (j < HEC_BITS) ? HEC_BITS'(1) << j : crc8(24'(1) << (j - HEC_BITS));
      for (int i = 0; i < HEC_BITS; i++) begin
        masks[i][j] = column[i];
      end
    end
    return masks;
  endfunction

  localparam check_masks_t HEC_MASKS = hec_masks();

  logic [WORD_BITS-1:0] offset_good;

  always_comb begin
    for (int k = 0; k < WORD_BITS; k++) begin
      logic [WORD_BITS-1:0] candidate;
      logic [HEC_BITS-1:0] syndrome;
      candidate = window[2*WORD_BITS-1-k -: WORD_BITS];
      for (int i = 0; i < HEC_BITS; i++) begin
        syndrome[i] = ^(candidate & HEC_MASKS[i]);
      end
      offset_good[k] = syndrome == HEC_CONSTANT;
    end
  end

  // The shifter and the locked header check use offsets taken two or three
  // words earlier. The header check at position 0 comes at least 15 valid
  // words after a new offset, and a word is written with its flags only after
  // 80 words at one offset, so the offsets agree whenever the result is used.
  // The shifter has its own copy of the offset to keep its load off the check.
  localparam int FINE_BITS = 3;
  localparam int COARSE_WIDTH = WORD_BITS + (1 << FINE_BITS) - 1;

  logic [OFFSET_BITS-1:0] offset_q;
  logic [OFFSET_BITS-1:0] shift_offset_q;
  logic [WORD_BITS-1:0] locked_offset_q;
  logic [COARSE_WIDTH-1:0] coarse_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      locked_offset_q <= '0;
    end else begin
      locked_offset_q <= WORD_BITS'(1) << offset_q;
    end
  end

  assign coarse_data = window[2*WORD_BITS-1-(int'(shift_offset_q[OFFSET_BITS-1:FINE_BITS]) << FINE_BITS) -: COARSE_WIDTH];

  // check stage
  logic [WORD_BITS-1:0] check_good_q;
  logic [COARSE_WIDTH-1:0] check_coarse_q;
  logic check_valid_q;
  logic check_marker_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_good_q <= '0;
      check_coarse_q <= '0;
      check_valid_q <= 1'b0;
      check_marker_q <= 1'b0;
    end else begin
      check_good_q <= offset_good;
      check_coarse_q <= coarse_data;
      check_valid_q <= previous_valid_q;
      check_marker_q <= previous_marker_q;
    end
  end

  logic [WORD_BITS-1:0] offset_data;

  assign offset_data = check_coarse_q[COARSE_WIDTH-1-int'(shift_offset_q[FINE_BITS-1:0]) -: WORD_BITS];

  // lowest good offset
  logic [OFFSET_BITS-1:0] lowest_offset;

  always_comb begin
    lowest_offset = '0;
    for (int k = WORD_BITS - 1; k >= 0; k--) begin
      if (check_good_q[k]) begin
        lowest_offset = OFFSET_BITS'(k);
      end
    end
  end

  // encode stage
  logic [OFFSET_BITS-1:0] encode_lowest_q;
  logic encode_any_good_q;
  logic encode_locked_good_q;
  logic [WORD_BITS-1:0] encode_data_q;
  logic encode_valid_q;
  logic encode_marker_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      encode_lowest_q <= '0;
      encode_any_good_q <= 1'b0;
      encode_locked_good_q <= 1'b0;
      encode_data_q <= '0;
      encode_valid_q <= 1'b0;
      encode_marker_q <= 1'b0;
    end else begin
      encode_lowest_q <= lowest_offset;
      encode_any_good_q <= |check_good_q;
      encode_locked_good_q <= |(check_good_q & locked_offset_q);
      encode_data_q <= offset_data;
      encode_valid_q <= check_valid_q;
      encode_marker_q <= check_marker_q;
    end
  end

  // state update
  align_state_t state_q;
  align_state_t state_next;
  logic [OFFSET_BITS-1:0] offset_next;
  logic [POSITION_BITS-1:0] position_q;
  logic [POSITION_BITS-1:0] position_next;
  logic [2:0] good_count_q;
  logic [2:0] good_count_next;
  logic [2:0] bad_count_q;
  logic [2:0] bad_count_next;
  logic hec_error_next;
  logic header_position;

  assign header_position = position_q == '0;

  always_comb begin
    state_next = state_q;
    offset_next = offset_q;
    position_next = position_q;
    good_count_next = good_count_q;
    bad_count_next = bad_count_q;
    hec_error_next = 1'b0;

    if (!enable) begin
      state_next = HUNT;
    end else if (state_q == HUNT) begin
      if (encode_valid_q && encode_any_good_q) begin
        state_next = PRESYNC;
        offset_next = encode_lowest_q;
        position_next = POSITION_BITS'(1);
        good_count_next = 3'd1;
      end
    end else if (encode_marker_q && !header_position) begin
      state_next = HUNT;
    end else if (encode_valid_q) begin
      position_next = position_q + 1'b1;
      if (header_position) begin
        if (state_q == PRESYNC) begin
          if (!encode_locked_good_q) begin
            state_next = HUNT;
          end else if (good_count_q == SYNC_HEADERS - 1'b1) begin
            state_next = SYNC;
            bad_count_next = '0;
          end else begin
            good_count_next = good_count_q + 1'b1;
          end
        end else if (encode_locked_good_q) begin
          bad_count_next = '0;
        end else begin
          hec_error_next = 1'b1;
          if (bad_count_q == LOSS_HEADERS - 1'b1) begin
            state_next = HUNT;
          end else begin
            bad_count_next = bad_count_q + 1'b1;
          end
        end
      end
    end
  end

  logic hec_error_q;
  logic [LANE_BITS-1:0] state_word_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= HUNT;
      offset_q <= '0;
      shift_offset_q <= '0;
      position_q <= '0;
      good_count_q <= '0;
      bad_count_q <= '0;
      hec_error_q <= 1'b0;
      state_word_q <= '0;
    end else begin
      state_q <= state_next;
      offset_q <= offset_next;
      shift_offset_q <= offset_next;
      position_q <= position_next;
      good_count_q <= good_count_next;
      bad_count_q <= bad_count_next;
      hec_error_q <= hec_error_next;
      state_word_q <= {encode_marker_q, encode_valid_q, encode_data_q};
    end
  end

  // FIFO write word
  logic write_sync_q;
  logic write_hec_error_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_word <= '0;
      write_sync_q <= 1'b0;
      write_hec_error_q <= 1'b0;
    end else begin
      write_word <= (state_q == SYNC) ? state_word_q : '0;
      write_sync_q <= state_q == SYNC;
      write_hec_error_q <= hec_error_q;
    end
  end

  // monitor
  logic written_sync_q;
  logic written_hec_error_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written_sync_q <= 1'b0;
      written_hec_error_q <= 1'b0;
      mon_sync <= 1'b0;
      mon_hec_error <= 1'b0;
    end else begin
      written_sync_q <= write_sync_q;
      written_hec_error_q <= write_hec_error_q;
      mon_sync <= written_sync_q;
      mon_hec_error <= written_hec_error_q;
    end
  end

endmodule
