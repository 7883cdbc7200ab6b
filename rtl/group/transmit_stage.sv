// Header stamp and transmit register of one output
module transmit_stage
  import sunangel_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [LANE_BITS-1:0]    source_word,
  input  logic [LINK_ID_BITS-1:0] source_link,
  input  logic                    header,
  input  logic                    send,
  input  logic                    hold,
  input  logic                    frame_start,
  input  logic                    source_on,
  output logic [WORD_BITS-1:0]    tx_data,
  output logic                    tx_valid,
  output logic                    tx_marker,
  output logic                    marker_mismatch
);

  localparam int HEC_BITS = 8;
  localparam int LINK_FIELD = HEC_BITS;
  localparam int VALID_BIT = WORD_BITS;
  localparam int MARKER_BIT = WORD_BITS + 1;

  // The HEC has no initial value or final XOR beyond the constant, which
  // cancels, so the CRC of the changed link field is added to the old HEC.
  // A header that arrived bad leaves bad.
  logic [LINK_ID_BITS-1:0] link_change;
  logic [HEC_BITS-1:0] hec_change;
  logic [WORD_BITS-1:0] stamped;

  assign link_change = source_word[LINK_FIELD +: LINK_ID_BITS] ^ source_link;
  assign hec_change = crc8(24'(link_change));
  assign stamped = {source_word[WORD_BITS-1:LINK_FIELD+LINK_ID_BITS], source_link, source_word[HEC_BITS-1:0] ^ hec_change};

  logic [WORD_BITS-1:0] stamp_data_q;
  logic stamp_valid_q;
  logic stamp_marker_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stamp_data_q <= '0;
      stamp_valid_q <= 1'b0;
      stamp_marker_q <= 1'b0;
    end else begin
      stamp_data_q <= header ? stamped : source_word[WORD_BITS-1:0];
      stamp_valid_q <= source_word[VALID_BIT];
      stamp_marker_q <= source_word[MARKER_BIT];
    end
  end

  // transmit register at the link edge
  logic live;
  logic word_out;

  assign live = send & ~hold & source_on;
  assign word_out = live & stamp_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_data <= '0;
      tx_valid <= 1'b0;
      tx_marker <= 1'b0;
      marker_mismatch <= 1'b0;
    end else begin
      tx_data <= word_out ? stamp_data_q : '0;
      tx_valid <= word_out;
      tx_marker <= send & ~hold & frame_start;
      marker_mismatch <= live & (stamp_marker_q ^ frame_start);
    end
  end

endmodule
