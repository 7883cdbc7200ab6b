// Crossbar of the partition's four outputs. The broadcast word passes 34 bit
// slices (8:1, then 4:1), the header stamp and the transmit register. Every
// control that follows a word is delayed from the read by a tap counted back
// from READ_TO_TX, so a stage added anywhere moves them all. An output whose
// link is disabled is clocked until a zero word has reached its pins.
module crossbar
  import sunangel_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  logic                                     test_mode,
  input  logic [LINKS*WORD_BITS-1:0]               bcast_data,
  input  logic [LINKS-1:0]                         bcast_valid,
  input  logic [LINKS-1:0]                         bcast_marker,
  input  logic                                     release_next,
  input  logic                                     hold_next,
  input  logic                                     cell_start_next,
  input  logic                                     entry_valid,
  input  logic [GROUP_LINKS-1:0]                   entry_enable,
  input  logic [GROUP_LINKS-1:0][LINK_ID_BITS-1:0] entry_source,
  input  logic [GROUP_LINKS-1:0]                   send_enable,
  input  logic                                     bist_running,
  output logic [GROUP_LINKS*WORD_BITS-1:0]         tx_data,
  output logic [GROUP_LINKS-1:0]                   tx_valid,
  output logic [GROUP_LINKS-1:0]                   tx_marker,
  output logic [GROUP_LINKS-1:0]                   mon_marker_mismatch
);

  // stage edges after the read
  localparam int TX_EDGE = READ_TO_TX;
  localparam int STAMP_EDGE = TX_EDGE - 1;
  localparam int FIRST_EDGE = TX_EDGE - 3;
  localparam int SELECT_EDGE = FIRST_EDGE - 2;

  // word controls
  logic [TX_EDGE:1] hold_tap;
  logic [TX_EDGE:1] frame_tap;
  logic [TX_EDGE-1:1] cell_tap;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_tap <= '0;
      frame_tap <= '0;
      cell_tap <= '0;
    end else begin
      hold_tap <= {hold_tap[TX_EDGE-1:1], hold_next};
      frame_tap <= {frame_tap[TX_EDGE-1:1], release_next};
      cell_tap <= {cell_tap[TX_EDGE-2:1], cell_start_next};
    end
  end

  // per-output controls
  logic [GROUP_LINKS-1:0] output_clk;
  logic [GROUP_LINKS-1:0][LINK_ID_BITS-1:0] select_source_q;
  logic [GROUP_LINKS-1:0][LINK_ID_BITS-1:0] stamp_source_q;
  logic [GROUP_LINKS-1:0] select_on_q;
  logic [GROUP_LINKS-1:0] transmit_on_q;
  logic [GROUP_LINKS-1:0][TX_EDGE+1:1] send_tap;

  for (genvar o = 0; o < GROUP_LINKS; o++) begin : g_control
    // The tap past TX_EDGE keeps the gate open for the edge that loads the
    // zero word into the transmit register.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        send_tap[o] <= '0;
      end else begin
        send_tap[o] <= {send_tap[o][TX_EDGE:1], send_enable[o]};
      end
    end

    clock_gate u_gate (
      .clk(clk),
      .rst_n(rst_n),
      .enable(send_enable[o] | (|send_tap[o])),
      .test_mode(test_mode),
      .gated_clk(output_clk[o])
    );

    // slot entry per cell
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        select_source_q[o] <= '0;
        select_on_q[o] <= 1'b0;
        stamp_source_q[o] <= '0;
        transmit_on_q[o] <= 1'b0;
      end else begin
        if (cell_tap[SELECT_EDGE]) begin
          select_source_q[o] <= entry_source[o];
        end
        if (bist_running) begin
          select_on_q[o] <= 1'b0;
        end else if (cell_tap[SELECT_EDGE]) begin
          select_on_q[o] <= entry_valid & entry_enable[o];
        end
        if (cell_tap[STAMP_EDGE-1]) begin
          stamp_source_q[o] <= select_source_q[o];
        end
        if (bist_running) begin
          transmit_on_q[o] <= 1'b0;
        end else if (cell_tap[TX_EDGE-1]) begin
          transmit_on_q[o] <= select_on_q[o];
        end
      end
    end
  end

  // Select copies, loaded every cycle so that each output's copies are fresh
  // as soon as its clock runs again. One copy serves two neighboring slices,
  // which keeps its load near 32 pins within about 6 um.
  localparam int SLICES_PER_COPY = 2;
  localparam int SELECT_COPIES = (LANE_BITS + SLICES_PER_COPY - 1) / SLICES_PER_COPY;
  localparam int FIRST_BITS = 3;
  localparam int SECOND_BITS = LINK_ID_BITS - FIRST_BITS;

  logic [GROUP_LINKS-1:0][SELECT_COPIES-1:0][LINK_ID_BITS-1:0] source_copy;
  logic [GROUP_LINKS-1:0][SELECT_COPIES-1:0][SECOND_BITS-1:0] second_copy;

  for (genvar o = 0; o < GROUP_LINKS; o++) begin : g_copy
    logic [SELECT_COPIES-1:0][LINK_ID_BITS-1:0] source_q;
    logic [SELECT_COPIES-1:0][SECOND_BITS-1:0] second_select_q;

    always_ff @(posedge output_clk[o]) begin
      if (!rst_n) begin
        source_q <= '0;
        second_select_q <= '0;
      end else begin
        for (int c = 0; c < SELECT_COPIES; c++) begin
          source_q[c] <= select_source_q[o];
          second_select_q[c] <= source_q[c][LINK_ID_BITS-1:FIRST_BITS];
        end
      end
    end

    assign source_copy[o] = source_q;
    assign second_copy[o] = second_select_q;
  end

  // bit slices
  logic [LANE_BITS-1:0][GROUP_LINKS-1:0] slice_out;

  for (genvar b = 0; b < LANE_BITS; b++) begin : g_slice
    logic [LINKS-1:0] lane;
    logic [GROUP_LINKS-1:0][FIRST_BITS-1:0] first_select;
    logic [GROUP_LINKS-1:0][SECOND_BITS-1:0] second_select;

    for (genvar l = 0; l < LINKS; l++) begin : g_link
      if (b < WORD_BITS) begin : g_data
        assign lane[l] = bcast_data[WORD_BITS*l+b];
      end else if (b == WORD_BITS) begin : g_valid
        assign lane[l] = bcast_valid[l];
      end else begin : g_marker
        assign lane[l] = bcast_marker[l];
      end
    end

    for (genvar o = 0; o < GROUP_LINKS; o++) begin : g_select
      assign first_select[o] = source_copy[o][b/SLICES_PER_COPY][FIRST_BITS-1:0];
      assign second_select[o] = second_copy[o][b/SLICES_PER_COPY];
    end

    crossbar_slice u_slice (
      .clk(clk),
      .output_clk(output_clk),
      .rst_n(rst_n),
      .lane(lane),
      .first_select(first_select),
      .second_select(second_select),
      .selected(slice_out[b])
    );
  end

  // stamp and transmit register
  for (genvar o = 0; o < GROUP_LINKS; o++) begin : g_transmit
    logic [LANE_BITS-1:0] source_word;

    for (genvar b = 0; b < LANE_BITS; b++) begin : g_bit
      assign source_word[b] = slice_out[b][o];
    end

    transmit_stage u_transmit (
      .clk(output_clk[o]),
      .rst_n(rst_n),
      .source_word(source_word),
      .source_link(stamp_source_q[o]),
      .header(cell_tap[STAMP_EDGE]),
      .send(send_tap[o][TX_EDGE]),
      .hold(hold_tap[TX_EDGE]),
      .frame_start(frame_tap[TX_EDGE]),
      .source_on(transmit_on_q[o]),
      .tx_data(tx_data[WORD_BITS*o +: WORD_BITS]),
      .tx_valid(tx_valid[o]),
      .tx_marker(tx_marker[o]),
      .marker_mismatch(mon_marker_mismatch[o])
    );
  end

endmodule
