// Memory BIST of every partition at once, started and read back over the register ring
module bist_final_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int GROUPS = 8;
  localparam int MEMORIES = 6;
  localparam logic [3:0] TOP_STOP = 4'd8;
  localparam logic [3:0] BROADCAST_STOP = 4'd15;
  localparam logic [15:0] ID_ADDR = 16'h0000;
  localparam logic [15:0] BIST_ADDR = 16'h0101;
  localparam int RUNNING_BIT = 0;
  localparam int DONE_BIT = 1;
  localparam int FAIL_FIELD = 8;
  localparam logic [31:0] BIST_FIELDS = 32'h0000_3f03;
  localparam int RESPONSE_LIMIT = 200;
  localparam int READY_LIMIT = 100;
  localparam int POLL_LIMIT = 40;

  // Clocks
  logic clk = 0;
  logic ring_clk = 0;

  initial begin
    forever begin
      #0.355 clk = 1;
      #0.354 clk = 0;
    end
  end

  initial begin
    #3.3;
    forever #5.0 ring_clk = ~ring_clk;
  end

  // Resets asserted from the start, links idle, test controls off
  logic rst_n = 0;
  logic ring_rst_n = 0;

  logic ring_req_valid = 0;
  logic ring_req_ready;
  logic ring_req_write = 0;
  logic [19:0] ring_req_addr = '0;
  logic [31:0] ring_req_wdata = '0;
  logic ring_rsp_valid;
  logic [31:0] ring_rsp_rdata;
  logic ring_rsp_error;

  logic [1023:0] tx_data;
  logic [31:0] tx_valid;
  logic [31:0] tx_marker;
  logic frame_pulse;

  // The scan ports are sized by the netlist, so they are filled and left open.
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
    .ring_req_valid (ring_req_valid),
    .ring_req_ready (ring_req_ready),
    .ring_req_write (ring_req_write),
    .ring_req_addr  (ring_req_addr),
    .ring_req_wdata (ring_req_wdata),
    .ring_rsp_valid (ring_rsp_valid),
    .ring_rsp_rdata (ring_rsp_rdata),
    .ring_rsp_error (ring_rsp_error),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       ()
  );

  // Core cycle count for the report
  longint cycle = 0;

  always @(posedge clk)
    cycle++;

  // Failing memories that a fault run expects, one field a partition
  logic [MEMORIES-1:0] expected_fail [GROUPS];

  initial begin
    for (int g = 0; g < GROUPS; g++) begin
      expected_fail[g] = '0;
      void'($value$plusargs($sformatf("expect_fail_group%0d=%%h", g), expected_fail[g]));
    end
  end

  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    $display("bist_final: %s", message);
  endfunction

  task automatic end_run();
    if (errors == 0) begin
      $display("bist_final: PASS");
    end else begin
      $error("bist_final: FAIL, %0d errors", errors);
    end
    $finish;
  endtask

  // One host request. Inputs change on the falling edge, and a request is taken at the rising edge
  // that follows a falling edge with valid and ready both high.
  task automatic ring_access(input bit write, input logic [3:0] stop, input logic [15:0] register,
                             input logic [31:0] wdata, output logic [31:0] rdata, output logic error);
    bit taken;
    int waited;

    @(negedge ring_clk);
    ring_req_valid <= 1'b1;
    ring_req_write <= write;
    ring_req_addr <= {stop, register};
    ring_req_wdata <= wdata;

    waited = 0;
    do begin
      taken = ring_req_ready === 1'b1;
      @(negedge ring_clk);
      waited++;
      if (!taken && waited > READY_LIMIT) begin
        fail($sformatf("request to %h not taken in %0d ring clocks", {stop, register}, READY_LIMIT));
        end_run();
      end
    end while (!taken);

    ring_req_valid <= 1'b0;
    ring_req_write <= 1'b0;
    ring_req_addr <= '0;
    ring_req_wdata <= '0;

    waited = 0;
    while (ring_rsp_valid !== 1'b1) begin
      if ($isunknown(ring_rsp_valid) || waited > RESPONSE_LIMIT) begin
        fail($sformatf("no response to %h in %0d ring clocks (valid %b)", {stop, register}, waited, ring_rsp_valid));
        end_run();
      end
      @(negedge ring_clk);
      waited++;
    end
    rdata = ring_rsp_rdata;
    error = ring_rsp_error;
  endtask

  // Sequence
  logic [31:0] rdata;
  logic error;
  logic [31:0] result [GROUPS];
  bit running_seen [GROUPS];
  bit done_seen [GROUPS];
  longint start_cycle;
  longint done_cycle;
  int polls;
  int failing;

  function automatic int done_count();
    int count = 0;
    for (int g = 0; g < GROUPS; g++)
      count += done_seen[g];
    return count;
  endfunction

  // The release's ID value comes from make, so that the run fails on another release's netlist.
  logic [31:0] id_value;

  initial begin
    if (!$value$plusargs("id_value=%h", id_value))
      fail("no +id_value given");
    #400.1;
    ring_rst_n = 1;
    #37.3;
    rst_n = 1;

    // ring through the top stop
    ring_access(0, TOP_STOP, ID_ADDR, '0, rdata, error);
    $display("bist_final: ID 0x%h, error %b, at cycle %0d", rdata, error, cycle);
    if (rdata !== id_value || error !== 1'b0)
      fail($sformatf("ID read 0x%h with error %b, expected 0x%h", rdata, error, id_value));

    // idle after reset
    for (int g = 0; g < GROUPS; g++) begin
      ring_access(0, 4'(g), BIST_ADDR, '0, rdata, error);
      if (rdata !== 32'b0 || error !== 1'b0)
        fail($sformatf("u_group%0d BIST 0x%h with error %b after reset, expected 0", g, rdata, error));
    end

    // start on every partition
    ring_access(1, BROADCAST_STOP, BIST_ADDR, 32'h1, rdata, error);
    start_cycle = cycle;
    $display("bist_final: START broadcast answered at cycle %0d, error %b", start_cycle, error);
    if (error !== 1'b0)
      fail($sformatf("START broadcast answered with error %b", error));

    // Poll until each partition shows DONE. A partition must be seen running first, so a DONE left
    // from an earlier run can't pass.
    for (int g = 0; g < GROUPS; g++) begin
      running_seen[g] = 0;
      done_seen[g] = 0;
    end
    polls = 0;
    done_cycle = 0;
    while (done_count() < GROUPS) begin
      if (polls == POLL_LIMIT) begin
        for (int g = 0; g < GROUPS; g++)
          if (!done_seen[g])
            fail($sformatf("u_group%0d BIST 0x%h not done after %0d rounds of reads", g, result[g], POLL_LIMIT));
        end_run();
      end
      polls++;
      for (int g = 0; g < GROUPS; g++) begin
        if (done_seen[g])
          continue;
        ring_access(0, 4'(g), BIST_ADDR, '0, rdata, error);
        result[g] = rdata;
        if ($isunknown(rdata) || error !== 1'b0) begin
          fail($sformatf("u_group%0d BIST 0x%h with error %b", g, rdata, error));
          end_run();
        end
        if (rdata[RUNNING_BIT])
          running_seen[g] = 1;
        if (rdata[DONE_BIT]) begin
          done_seen[g] = 1;
          done_cycle = cycle;
        end
      end
    end
    $display("bist_final: every partition done by cycle %0d, %0d cycles after START, %0d rounds of reads",
             done_cycle, done_cycle - start_cycle, polls);

    // results
    failing = 0;
    for (int g = 0; g < GROUPS; g++) begin
      logic [MEMORIES-1:0] fail_field;
      fail_field = result[g][FAIL_FIELD +: MEMORIES];
      failing += $countones(fail_field);
      $display("bist_final: u_group%0d BIST 0x%h: running %b, done %b, fail %b, expected fail %b",
               g, result[g], result[g][RUNNING_BIT], result[g][DONE_BIT], fail_field, expected_fail[g]);
      if (!running_seen[g])
        fail($sformatf("u_group%0d never seen running", g));
      if (result[g][RUNNING_BIT] !== 1'b0)
        fail($sformatf("u_group%0d still running with DONE set", g));
      if (fail_field !== expected_fail[g])
        fail($sformatf("u_group%0d fail %b, expected %b", g, fail_field, expected_fail[g]));
      if ((result[g] & ~BIST_FIELDS) !== 32'b0)
        fail($sformatf("u_group%0d reserved BIST bits set in 0x%h", g, result[g]));
    end
    $display("bist_final: %0d partitions, %0d memories, %0d failing", GROUPS, GROUPS * MEMORIES, failing);

    end_run();
  end

endmodule
