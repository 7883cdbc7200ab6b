// Four-state reset check of the whole block: no control output is unknown after reset
module reset_x_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHECK_CYCLES = 10000;
  localparam int REPORT_LIMIT = 20;

  // Clocks
  logic clk = 0;
  logic ring_clk = 0;

  always #0.3545 clk = ~clk;

  initial begin
    #3.3;
    forever #5.0 ring_clk = ~ring_clk;
  end

  // Idle inputs, resets asserted from the start
  logic rst_n = 0;
  logic ring_rst_n = 0;

  logic [1023:0] tx_data;
  logic [31:0] tx_valid;
  logic [31:0] tx_marker;
  logic frame_pulse;
  logic ring_req_ready;
  logic ring_rsp_valid;
  logic [31:0] ring_rsp_rdata;
  logic ring_rsp_error;
  logic [72:0] scan_out;

  sunangel_fe dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .rx_data        (1024'b0),
    .rx_valid       (32'b0),
    .rx_marker      (32'b0),
    .tx_data        (tx_data),
    .tx_valid       (tx_valid),
    .tx_marker      (tx_marker),
    .frame_pulse    (frame_pulse),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_req_valid (1'b0),
    .ring_req_ready (ring_req_ready),
    .ring_req_write (1'b0),
    .ring_req_addr  (20'b0),
    .ring_req_wdata (32'b0),
    .ring_rsp_valid (ring_rsp_valid),
    .ring_rsp_rdata (ring_rsp_rdata),
    .ring_rsp_error (ring_rsp_error),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (73'b0),
    .scan_out       (scan_out)
  );

  // Control signals at every partition's pins
  `define GROUP_CONTROLS(G) { \
    dut.G.seq_frame, dut.G.seq_hold, dut.G.seq_swap, \
    dut.G.mon_sync, dut.G.mon_marker, dut.G.mon_hec_error, \
    dut.G.mon_range_error, dut.G.mon_marker_mismatch, \
    dut.G.reg_in_valid, dut.G.reg_out_valid, \
    dut.G.align_valid, dut.G.align_marker, \
    dut.G.tx_valid, dut.G.tx_marker }

  localparam int GROUPS = 8;
  localparam int GROUP_CONTROL_BITS = 3 + 5 * 4 + 2 + 4 * 4;

  logic [GROUP_CONTROL_BITS-1:0] group_controls [GROUPS];

  assign group_controls[0] = `GROUP_CONTROLS(u_group0);
  assign group_controls[1] = `GROUP_CONTROLS(u_group1);
  assign group_controls[2] = `GROUP_CONTROLS(u_group2);
  assign group_controls[3] = `GROUP_CONTROLS(u_group3);
  assign group_controls[4] = `GROUP_CONTROLS(u_group4);
  assign group_controls[5] = `GROUP_CONTROLS(u_group5);
  assign group_controls[6] = `GROUP_CONTROLS(u_group6);
  assign group_controls[7] = `GROUP_CONTROLS(u_group7);

  `undef GROUP_CONTROLS

  // Checks, each domain from the first edge after its own reset ends
  bit core_checking = 0;
  bit ring_checking = 0;
  int core_cycles = 0;
  int ring_cycles = 0;
  int unknowns = 0;
  int releases = 0;

  task automatic report(input string name, input logic [63:0] value, input string domain, input int cycle);
    unknowns++;
    if (unknowns <= REPORT_LIMIT)
      $display("reset_x: %s unknown (%b) at %s cycle %0d after reset, %0.3f ns", name, value, domain, cycle, $realtime);
  endtask

  always @(negedge clk) begin
    if (core_checking) begin
      core_cycles++;
      if (frame_pulse === 1'b1)
        releases++;
      if ($isunknown(tx_valid))
        report("tx_valid", tx_valid, "core", core_cycles);
      if ($isunknown(tx_marker))
        report("tx_marker", tx_marker, "core", core_cycles);
      if ($isunknown(frame_pulse))
        report("frame_pulse", frame_pulse, "core", core_cycles);
      for (int g = 0; g < GROUPS; g++)
        if ($isunknown(group_controls[g]))
          report($sformatf("u_group%0d controls", g), group_controls[g], "core", core_cycles);
    end
  end

  always @(negedge ring_clk) begin
    if (ring_checking) begin
      ring_cycles++;
      if ($isunknown(ring_req_ready))
        report("ring_req_ready", ring_req_ready, "ring", ring_cycles);
      if ($isunknown(ring_rsp_valid))
        report("ring_rsp_valid", ring_rsp_valid, "ring", ring_cycles);
      if ($isunknown(ring_rsp_error))
        report("ring_rsp_error", ring_rsp_error, "ring", ring_cycles);
    end
  end

  // Resets held for 40 ring clocks, then released apart so neither edge lines up with the other domain
  initial begin
    #400.1;
    ring_rst_n = 1;
    @(posedge ring_clk);
    ring_checking = 1;

    #37.3;
    rst_n = 1;
    @(posedge clk);
    core_checking = 1;

    repeat (CHECK_CYCLES) @(posedge clk);

    $display("reset_x: %0d core and %0d ring cycles checked after reset, %0d releases, %0d unknown control values",
             core_cycles, ring_cycles, releases, unknowns);

    // A block that never leaves reset would show no unknowns either, so the frames must run.
    if (unknowns != 0 || releases < 2)
      $error("reset_x: FAIL");
    else
      $display("reset_x: PASS");
    $finish;
  end

endmodule
