// Link-group partition. The scan chains are stitched after placement, so
// scan_out is tied off here.
module link_group
  import sunangel_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic [GROUP_LINKS*WORD_BITS-1:0]   rx_data,
  input  logic [GROUP_LINKS-1:0]             rx_valid,
  input  logic [GROUP_LINKS-1:0]             rx_marker,
  output logic [GROUP_LINKS*WORD_BITS-1:0]   tx_data,
  output logic [GROUP_LINKS-1:0]             tx_valid,
  output logic [GROUP_LINKS-1:0]             tx_marker,
  output logic [GROUP_LINKS*WORD_BITS-1:0]   align_data,
  output logic [GROUP_LINKS-1:0]             align_valid,
  output logic [GROUP_LINKS-1:0]             align_marker,
  input  logic [LINKS*WORD_BITS-1:0]         bcast_data,
  input  logic [LINKS-1:0]                   bcast_valid,
  input  logic [LINKS-1:0]                   bcast_marker,
  input  logic                               seq_frame,
  input  logic                               seq_hold,
  input  logic                               seq_swap,
  output logic [GROUP_LINKS-1:0]             mon_sync,
  output logic [GROUP_LINKS-1:0]             mon_marker,
  output logic [GROUP_LINKS-1:0]             mon_hec_error,
  output logic [GROUP_LINKS-1:0]             mon_range_error,
  output logic [GROUP_LINKS-1:0]             mon_marker_mismatch,
  input  logic                               reg_in_valid,
  input  logic [RING_FLIT_BITS-1:0]          reg_in_data,
  output logic                               reg_out_valid,
  output logic [RING_FLIT_BITS-1:0]          reg_out_data,
  input  logic                               test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                               scan_en,
  input  logic [GROUP_SCAN_CHAINS-1:0]       scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [GROUP_SCAN_CHAINS-1:0]       scan_out
);

  localparam int PHASE_BITS = $clog2(FRAME_WORDS);
  localparam int SLOT_BITS = $clog2(FRAME_SLOTS);
  localparam int WORD_INDEX_BITS = $clog2(CELL_WORDS);
  localparam int MEMORIES = GROUP_LINKS + 2;

  // The reset is registered at its pin like every other input, because it
  // reaches every flop of the partition and the pin has only part of a cycle.
  // The partition leaves reset one edge after its pin.
  logic group_rst_n;

  always_ff @(posedge clk) begin
    group_rst_n <= rst_n;
  end

  // scan chains, stitched after placement
  assign scan_out = '0;

  // frame phase
  logic release_next;
  logic hold_next;
  logic swap_next;
  logic [PHASE_BITS-1:0] phase_next;

  frame_phase u_phase (
    .clk(clk),
    .rst_n(group_rst_n),
    .seq_frame(seq_frame),
    .seq_hold(seq_hold),
    .seq_swap(seq_swap),
    .release_next(release_next),
    .hold_next(hold_next),
    .swap_next(swap_next),
    .phase_next(phase_next)
  );

  // register ring
  logic reg_req_valid;
  logic reg_req_write;
  logic [15:0] reg_req_addr;
  logic [31:0] reg_req_wdata;
  logic reg_rsp_valid;
  logic [31:0] reg_rsp_rdata;
  logic reg_rsp_error;

  ring_stop #(
    .BROADCAST_MEMBER(1'b1)
  ) u_ring_stop (
    .clk(clk),
    .rst_n(group_rst_n),
    .test_mode(test_mode),
    .in_valid(reg_in_valid),
    .in_data(reg_in_data),
    .out_valid(reg_out_valid),
    .out_data(reg_out_data),
    .reg_req_valid(reg_req_valid),
    .reg_req_write(reg_req_write),
    .reg_req_addr(reg_req_addr),
    .reg_req_wdata(reg_req_wdata),
    .reg_rsp_valid(reg_rsp_valid),
    .reg_rsp_rdata(reg_rsp_rdata),
    .reg_rsp_error(reg_rsp_error)
  );

  logic [2*GROUP_LINKS-1:0] link_enable;
  logic bist_start;
  logic bist_running;
  logic bist_done;
  logic [MEMORIES-1:0] bist_fail;
  logic tables_under_test;
  logic active_table;
  logic tables_valid;
  logic table_access;
  logic table_write;
  logic [SLOT_BITS-1:0] table_slot;
  logic [31:0] table_write_data;
  logic [31:0] table_read_data;

  group_registers u_registers (
    .clk(clk),
    .rst_n(group_rst_n),
    .reg_req_valid(reg_req_valid),
    .reg_req_write(reg_req_write),
    .reg_req_addr(reg_req_addr),
    .reg_req_wdata(reg_req_wdata),
    .reg_rsp_valid(reg_rsp_valid),
    .reg_rsp_rdata(reg_rsp_rdata),
    .reg_rsp_error(reg_rsp_error),
    .link_enable(link_enable),
    .bist_start(bist_start),
    .bist_running(bist_running),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .tables_under_test(tables_under_test),
    .active_table(active_table),
    .tables_valid(tables_valid),
    .table_access(table_access),
    .table_write(table_write),
    .table_slot(table_slot),
    .table_write_data(table_write_data),
    .table_read_data(table_read_data)
  );

  // memory test
  logic [MEMORIES-1:0] bist_mismatch;
  logic bist_table_read;
  logic bist_table_write;
  logic bist_fifo_read;
  logic bist_fifo_write;
  logic [SLOT_BITS-1:0] bist_addr;
  logic bist_data;
  logic bist_table_check;
  logic bist_fifo_check;
  logic bist_expect;

  memory_bist u_bist (
    .clk(clk),
    .rst_n(group_rst_n),
    .test_mode(test_mode),
    .start(bist_start),
    .mismatch(bist_mismatch),
    .running(bist_running),
    .done(bist_done),
    .fail(bist_fail),
    .table_read(bist_table_read),
    .table_write(bist_table_write),
    .fifo_read(bist_fifo_read),
    .fifo_write(bist_fifo_write),
    .addr(bist_addr),
    .data(bist_data),
    .table_check(bist_table_check),
    .fifo_check(bist_fifo_check),
    .expect_one(bist_expect)
  );

  // receive columns
  logic [GROUP_LINKS-1:0][LANE_BITS-1:0] align_word;

  for (genvar l = 0; l < GROUP_LINKS; l++) begin : g_column
    link_column u_column (
      .clk(clk),
      .rst_n(group_rst_n),
      .test_mode(test_mode),
      .enable(link_enable[l]),
      .rx_data(rx_data[WORD_BITS*l +: WORD_BITS]),
      .rx_valid(rx_valid[l]),
      .rx_marker(rx_marker[l]),
      .seq_frame(seq_frame),
      .bist_running(bist_running),
      .bist_read(bist_fifo_read),
      .bist_write(bist_fifo_write),
      .bist_addr(bist_addr[FIFO_ADDR_BITS-1:0]),
      .bist_data(bist_data),
      .bist_check(bist_fifo_check),
      .bist_expect(bist_expect),
      .bist_mismatch(bist_mismatch[l]),
      .align_word(align_word[l]),
      .mon_sync(mon_sync[l]),
      .mon_marker(mon_marker[l]),
      .mon_hec_error(mon_hec_error[l]),
      .mon_range_error(mon_range_error[l])
    );

    assign align_data[WORD_BITS*l +: WORD_BITS] = align_word[l][WORD_BITS-1:0];
    assign align_valid[l] = align_word[l][WORD_BITS];
    assign align_marker[l] = align_word[l][WORD_BITS+1];
  end

  // slot tables
  logic entry_valid;
  logic [GROUP_LINKS-1:0] entry_enable;
  logic [GROUP_LINKS-1:0][LINK_ID_BITS-1:0] entry_source;

  slot_table u_table (
    .clk(clk),
    .rst_n(group_rst_n),
    .phase_next(phase_next),
    .swap_next(swap_next),
    .ring_access(table_access),
    .ring_write(table_write),
    .ring_slot(table_slot),
    .ring_write_data(table_write_data),
    .ring_read_data(table_read_data),
    .bist_running(bist_running),
    .bist_read(bist_table_read),
    .bist_write(bist_table_write),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_table_check),
    .bist_expect(bist_expect),
    .bist_mismatch(bist_mismatch[MEMORIES-1:GROUP_LINKS]),
    .tables_under_test(tables_under_test),
    .active_table(active_table),
    .tables_valid(tables_valid),
    .entry_valid(entry_valid),
    .entry_enable(entry_enable),
    .entry_source(entry_source)
  );

  // crossbar and transmit links
  crossbar u_crossbar (
    .clk(clk),
    .rst_n(group_rst_n),
    .test_mode(test_mode),
    .bcast_data(bcast_data),
    .bcast_valid(bcast_valid),
    .bcast_marker(bcast_marker),
    .release_next(release_next),
    .hold_next(hold_next),
    .cell_start_next(phase_next[WORD_INDEX_BITS-1:0] == '0),
    .entry_valid(entry_valid),
    .entry_enable(entry_enable),
    .entry_source(entry_source),
    .send_enable(link_enable[2*GROUP_LINKS-1:GROUP_LINKS]),
    .bist_running(bist_running),
    .tx_data(tx_data),
    .tx_valid(tx_valid),
    .tx_marker(tx_marker),
    .mon_marker_mismatch(mon_marker_mismatch)
  );

endmodule
