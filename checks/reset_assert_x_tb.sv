// Four-state check of a reset asserted at the clk edge where the ring master takes a request
module reset_assert_x_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import "DPI-C" function int unknown_registers(input string scope);
  import "DPI-C" function string unknown_register(input int index);
  import "DPI-C" function int settle_register(input string name, input int value);

  localparam string DUT = "reset_assert_x_tb.dut";
  localparam int WATCH_CYCLES = 3000;
  localparam int REPORT_LIMIT = 20;
  localparam logic [19:0] TARGET = 20'h3_0100;
  localparam logic [31:0] TARGET_RESET = 32'h0000_00FF;
  localparam logic [31:0] WRITTEN = 32'h0000_00F5;
  localparam int WRITE_FLITS = 4;

  // Clocks
  logic clk = 0;
  logic ring_clk = 0;

  always #0.3545 clk = ~clk;

  initial begin
    #3.3;
    forever #5.0 ring_clk = ~ring_clk;
  end

  // Design with idle links and a host that holds one request at a time
  logic rst_n = 0;
  logic ring_rst_n = 0;
  logic req_valid = 0;
  logic req_write = 0;
  logic [19:0] req_addr = '0;
  logic [31:0] req_wdata = '0;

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
    .ring_req_valid (req_valid),
    .ring_req_ready (ring_req_ready),
    .ring_req_write (req_write),
    .ring_req_addr  (req_addr),
    .ring_req_wdata (req_wdata),
    .ring_rsp_valid (ring_rsp_valid),
    .ring_rsp_rdata (ring_rsp_rdata),
    .ring_rsp_error (ring_rsp_error),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (73'b0),
    .scan_out       (scan_out)
  );

  // Run settings
  // +reset=ring or +reset=core picks the synchronizer whose output is unknown at the edge, and
  // +settle=0 or 1 the value that the flops which sampled it settle to.
  string reset_name = "ring";
  int settle_value = 0;
  string direct_samplers [$];
  int failures = 0;

  function automatic void fail(string message);
    failures++;
    if (failures <= REPORT_LIMIT)
      $display("reset_assert_x: %s at %0.3f ns", message, $realtime);
  endfunction

  function automatic bit samples_term(string name);
    foreach (direct_samplers[i]) begin
      string path;
      path = {DUT, ".", direct_samplers[i]};
      if (name == path)
        return 1;
    end
    return 0;
  endfunction

  // Host port
  int responses = 0;
  logic [31:0] last_rdata;
  logic last_error;

  always @(negedge ring_clk) begin
    if (ring_rsp_valid === 1'b1) begin
      responses++;
      last_rdata = ring_rsp_rdata;
      last_error = ring_rsp_error;
    end else if (ring_rsp_valid !== 1'b0) begin
      fail("ring_rsp_valid unknown");
    end
  end

  task automatic ring_request(input bit write, input logic [19:0] address, input logic [31:0] data);
    @(negedge ring_clk);
    while (ring_req_ready !== 1'b1)
      @(negedge ring_clk);
    req_valid = 1;
    req_write = write;
    req_addr = address;
    req_wdata = data;
    @(negedge ring_clk);
    req_valid = 0;
    req_write = 0;
    req_addr = '0;
    req_wdata = '0;
  endtask

  task automatic ring_read(input logic [19:0] address, output logic [31:0] data);
    int answered;
    answered = responses;
    ring_request(0, address, 32'h0);
    wait (responses > answered);
    data = last_rdata;
    if (last_error !== 1'b0)
      fail($sformatf("read of %h refused", address));
  endtask

  // Flits of the ring master, counted from the forced edge on
  bit counting_flits = 0;
  int flits = 0;

  always @(negedge clk) begin
    if (counting_flits && dut.u_master.ring_out_valid === 1'b1)
      flits++;
  end

  // Registers that hold an unknown bit before the forced edge
  bit unknown_before [string];

  task automatic record_unknowns();
    int count;
    unknown_before.delete();
    count = unknown_registers(DUT);
    if (count < 0)
      fail("design scope not found");
    for (int i = 0; i < count; i++)
      unknown_before[unknown_register(i)] = 1;
  endtask

  // Reset asserted 50 ps before the clk edge at which the master pops the request, with the
  // synchronizer's output forced unknown across that edge and then to its asserted value
  realtime forced_edge;

  task automatic assert_at_pop();
    int count;
    int settled = 0;
    int scanned;

    do
      @(negedge clk);
    while (dut.u_master.request_pop !== 1'b1);
    record_unknowns();
    #0.3045;
    forced_edge = $realtime + 0.05;
    if (reset_name == "ring") begin
      ring_rst_n = 0;
      force dut.u_reset.u_ring_in_core_sync.sync_rst_n = 1'bx;
    end else begin
      rst_n = 0;
      force dut.u_reset.u_core_sync.sync_rst_n = 1'bx;
    end
    counting_flits = 1;
    @(posedge clk);
    #0.05;
    if (reset_name == "ring")
      force dut.u_reset.u_ring_in_core_sync.sync_rst_n = 1'b0;
    else
      force dut.u_reset.u_core_sync.sync_rst_n = 1'b0;

    // Flops that sample the reset term directly settle, and then nothing else may be unknown.
    // A register is seen under the name of every port that it drives, so the names left
    // unknown are taken only after the settling.
    #0.001;
    count = unknown_registers(DUT);
    for (int i = 0; i < count; i++) begin
      string name;
      name = unknown_register(i);
      if (!unknown_before.exists(name) && samples_term(name)) begin
        void'(settle_register(name, settle_value));
        settled++;
        $display("reset_assert_x: %s settled to %0d", name, settle_value);
      end
    end
    if (settled == 0)
      fail("no flop took the unknown reset term");
    #0.001;
    count = unknown_registers(DUT);
    for (int i = 0; i < count; i++) begin
      if (!unknown_before.exists(unknown_register(i)))
        fail($sformatf("%s unknown after the forced edge", unknown_register(i)));
    end

    // The synchronizer keeps its asserted output once the force is taken off
    @(negedge clk);
    if (reset_name == "ring")
      release dut.u_reset.u_ring_in_core_sync.sync_rst_n;
    else
      release dut.u_reset.u_core_sync.sync_rst_n;

    // The master and its copy of the receive enables stay known at every later edge
    for (int c = 0; c < WATCH_CYCLES; c++) begin
      @(posedge clk);
      #0.05;
      scanned = unknown_registers({DUT, ".u_master"});
      for (int i = 0; i < scanned && c < 2; i++)
        fail($sformatf("%s unknown %0d edges after the forced edge", unknown_register(i), c + 1));
      if (scanned > 0 && c >= 2)
        fail($sformatf("%0d master registers unknown %0d edges after the forced edge", scanned, c + 1));
    end
  endtask

  // Ring clock edges stay 0.5 ns clear of the forced edge, so no ring-clock flop sees the unknown
  function automatic bit near_ring_edge(realtime at);
    realtime into_half;
    into_half = (at - 3.3) - 5.0 * $floor((at - 3.3) / 5.0);
    return into_half < 0.5 || into_half > 4.5;
  endfunction

  initial begin
    logic [31:0] data;
    int answered;

    void'($value$plusargs("reset=%s", reset_name));
    void'($value$plusargs("settle=%d", settle_value));
    direct_samplers = '{"u_reset.core_fifo_first_stage", "u_reset.core_cleared"};
    if (reset_name == "core")
      direct_samplers.push_back("u_reset.core_stage_rst_n");
    else if (reset_name != "ring")
      fail($sformatf("unknown reset %s", reset_name));

    // Both resets released apart, then the register read through the ring
    #400.1;
    ring_rst_n = 1;
    #37.3;
    rst_n = 1;
    repeat (100)
      @(posedge clk);
    ring_read(TARGET, data);
    if (data !== TARGET_RESET)
      fail($sformatf("%h reads %h after reset", TARGET, data));

    // The write stands at the head of the request FIFO while the master is idle
    answered = responses;
    fork
      ring_request(1, TARGET, WRITTEN);
      assert_at_pop();
    join
    if (near_ring_edge(forced_edge))
      fail("ring clock edge within 0.5 ns of the forced edge");
    counting_flits = 0;
    $display("reset_assert_x: %s reset asserted 50 ps before the edge at %0.3f ns, %0d flits sent after it",
             reset_name, forced_edge, flits);

    // A ring reset leaves the request in the core whole or not taken at all, and a core reset
    // cuts the packet together with the stops that would take it.
    if (reset_name == "ring" && flits != 0 && flits != WRITE_FLITS)
      fail($sformatf("%0d flits of a %0d-flit write left the master", flits, WRITE_FLITS));
    if (flits > WRITE_FLITS)
      fail($sformatf("%0d flits left the master for one write", flits));
    if (responses != answered)
      fail("response to a request accepted before the reset");

    ring_rst_n = 1;
    rst_n = 1;
    repeat (200)
      @(posedge clk);
    ring_read(TARGET, data);
    if ((reset_name == "ring" && flits == WRITE_FLITS) ? data !== WRITTEN : data !== TARGET_RESET)
      fail($sformatf("%h reads %h after the reset with %0d flits sent", TARGET, data, flits));
    if (dut.u_master.link_rx_enable[15:12] !== data[3:0])
      fail($sformatf("receive enable copy %b against LINK_ENABLE %h", dut.u_master.link_rx_enable[15:12], data));

    // Nothing else has become unknown since the forced edge
    begin
      int count;
      count = unknown_registers(DUT);
      for (int i = 0; i < count; i++)
        if (!unknown_before.exists(unknown_register(i)))
          fail($sformatf("%s unknown at the end", unknown_register(i)));
    end

    if (failures != 0) begin
      $display("reset_assert_x: %0d failures", failures);
      $error("reset_assert_x: FAIL");
    end else begin
      $display("reset_assert_x: PASS");
    end
    $finish;
  end

  initial begin
    #100000.0;
    fail("timeout");
    $error("reset_assert_x: FAIL");
    $finish;
  end

endmodule
