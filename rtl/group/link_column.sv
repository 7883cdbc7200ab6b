// Receive column of one link
module link_column
  import sunangel_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_mode,
  input  logic                      enable,
  input  logic [WORD_BITS-1:0]      rx_data,
  input  logic                      rx_valid,
  input  logic                      rx_marker,
  input  logic                      seq_frame,
  input  logic                      bist_running,
  input  logic                      bist_read,
  input  logic                      bist_write,
  input  logic [FIFO_ADDR_BITS-1:0] bist_addr,
  input  logic                      bist_data,
  input  logic                      bist_check,
  input  logic                      bist_expect,
  output logic                      bist_mismatch,
  output logic [LANE_BITS-1:0]      align_word,
  output logic                      mon_sync,
  output logic                      mon_marker,
  output logic                      mon_hec_error,
  output logic                      mon_range_error
);

  // Keep the gate open after a disable until the idle words from the masked
  // receive register have reached every aligner stage, so the column stops
  // clean and starts again from HUNT on idle words.
  logic column_clk;
  logic [RX_TO_WRITE-2:0] enable_history_q;

  clock_gate u_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(enable | (|enable_history_q)),
    .test_mode(test_mode),
    .gated_clk(column_clk)
  );

  always_ff @(posedge column_clk) begin
    if (!rst_n) begin
      enable_history_q <= '0;
    end else begin
      enable_history_q <= {enable_history_q[RX_TO_WRITE-3:0], enable};
    end
  end

  logic [LANE_BITS-1:0] write_word;

  word_aligner u_aligner (
    .clk(column_clk),
    .rst_n(rst_n),
    .enable(enable),
    .rx_data(rx_data),
    .rx_valid(rx_valid),
    .rx_marker(rx_marker),
    .write_word(write_word),
    .mon_sync(mon_sync),
    .mon_hec_error(mon_hec_error)
  );

  deskew_fifo u_fifo (
    .clk(clk),
    .rst_n(rst_n),
    .write_word(write_word),
    .seq_frame(seq_frame),
    .bist_running(bist_running),
    .bist_read(bist_read),
    .bist_write(bist_write),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .bist_expect(bist_expect),
    .bist_mismatch(bist_mismatch),
    .align_word(align_word),
    .mon_marker(mon_marker),
    .mon_range_error(mon_range_error)
  );

endmodule
