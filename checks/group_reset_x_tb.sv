// Four-state reset check of one partition, for its RTL and its netlists
module group_reset_x_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int RESET_CYCLES = 64;
  localparam int CHECK_CYCLES = 10000;
  localparam int NOMINAL_FRAME = 4097;
  localparam int FIRST_RELEASE = 24;
  localparam int REPORT_LIMIT = 20;

  logic clk = 0;
  always #0.3545 clk = ~clk;

  logic rst_n = 0;
  logic seq_frame;
  logic seq_hold;

  logic [127:0] tx_data;
  logic [3:0] tx_valid;
  logic [3:0] tx_marker;
  logic [127:0] align_data;
  logic [3:0] align_valid;
  logic [3:0] align_marker;
  logic [3:0] mon_sync;
  logic [3:0] mon_marker;
  logic [3:0] mon_hec_error;
  logic [3:0] mon_range_error;
  logic [3:0] mon_marker_mismatch;
  logic reg_out_valid;
  logic [15:0] reg_out_data;
  logic [7:0] scan_out;

  link_group dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .rx_data             (128'b0),
    .rx_valid            (4'b0),
    .rx_marker           (4'b0),
    .tx_data             (tx_data),
    .tx_valid            (tx_valid),
    .tx_marker           (tx_marker),
    .align_data          (align_data),
    .align_valid         (align_valid),
    .align_marker        (align_marker),
    .bcast_data          (1024'b0),
    .bcast_valid         (32'b0),
    .bcast_marker        (32'b0),
    .seq_frame           (seq_frame),
    .seq_hold            (seq_hold),
    .seq_swap            (1'b0),
    .mon_sync            (mon_sync),
    .mon_marker          (mon_marker),
    .mon_hec_error       (mon_hec_error),
    .mon_range_error     (mon_range_error),
    .mon_marker_mismatch (mon_marker_mismatch),
    .reg_in_valid        (1'b0),
    .reg_in_data         (16'b0),
    .reg_out_valid       (reg_out_valid),
    .reg_out_data        (reg_out_data),
    .test_mode           (1'b0),
    .scan_en             (1'b0),
    .scan_in             (8'b0),
    .scan_out            (scan_out)
  );

  logic [32:0] controls;
  assign controls = {mon_sync, mon_marker, mon_hec_error, mon_range_error, mon_marker_mismatch,
                     reg_out_valid, align_valid, align_marker, tx_valid, tx_marker};

  // Sequencer strobes as the top sends them, one justification cycle a frame
  int cycle = -RESET_CYCLES;

  always @(posedge clk)
    cycle <= cycle + 1;

  assign seq_frame = cycle >= FIRST_RELEASE && (cycle - FIRST_RELEASE) % NOMINAL_FRAME == 0;
  assign seq_hold = cycle >= FIRST_RELEASE && (cycle - FIRST_RELEASE) % NOMINAL_FRAME == NOMINAL_FRAME - 1;

  // Checks from the first edge that samples the reset released
  int unknowns = 0;
  int checked = 0;
  int range_errors = 0;

  always @(negedge clk) begin
    if (cycle >= 1) begin
      checked++;
      for (int l = 0; l < 4; l++)
        range_errors += mon_range_error[l] === 1'b1;
      if ($isunknown(controls)) begin
        unknowns++;
        if (unknowns <= REPORT_LIMIT)
          $display("group_reset_x: controls unknown at cycle %0d after reset: mon %b %b %b %b %b, reg_out_valid %b, align %b %b, tx %b %b",
                   cycle, mon_sync, mon_marker, mon_hec_error, mon_range_error, mon_marker_mismatch,
                   reg_out_valid, align_valid, align_marker, tx_valid, tx_marker);
      end
    end
  end

  initial begin
    wait (cycle == 0);
    @(negedge clk);
    rst_n = 1;

    wait (cycle == CHECK_CYCLES);
    @(negedge clk);
    $display("group_reset_x: %0d cycles checked after reset, %0d out-of-range releases, %0d with an unknown control output",
             checked, range_errors, unknowns);

    // With no markers every link is out of range at every release, which shows that the strobes arrive.
    if (unknowns != 0 || range_errors == 0)
      $error("group_reset_x: FAIL");
    else
      $display("group_reset_x: PASS");
    $finish;
  end

endmodule
