// Register-ring host: one request per ring clock, responses collected in order
module ring_host (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        rst_n,
  input  longint      cycle,
  output logic        req_valid,
  input  logic        req_ready,
  output logic        req_write,
  output logic [19:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic        rsp_valid,
  input  logic [31:0] rsp_rdata,
  input  logic        rsp_error
);
  timeunit 1ns;
  timeprecision 1ps;
  import bench_pkg::*;

  typedef struct {
    int id;
    bit write;
    bit [19:0] addr;
    bit [31:0] wdata;
  } request_t;

  request_t waiting [$];
  int outstanding [$];

  bit done [int];
  bit lost [int];
  bit [31:0] read_data [int];
  bit read_error [int];
  bit [19:0] request_addr [int];
  longint accept_cycle [int];
  longint response_cycle [int];

  int accepted = 0;
  int responses = 0;
  int stale = 0;
  bit checking = 0;

  bit ready_at_edge = 0;
  bit driving = 0;
  longint cycle_at_edge = 0;
  realtime reset_fall = -1.0;
  realtime rise_time = 0.0;

  initial begin
    req_valid = 0;
    req_write = 0;
    req_addr = '0;
    req_wdata = '0;
  end

  function automatic void post(int id, bit write, bit [19:0] addr, bit [31:0] wdata);
    request_t request;
    request.id = id;
    request.write = write;
    request.addr = addr;
    request.wdata = wdata;
    waiting.push_back(request);
  endfunction

  function automatic bit finished(int id);
    return (done.exists(id) && done[id]) || (lost.exists(id) && lost[id]);
  endfunction

  function automatic bit idle();
    return waiting.size() == 0 && outstanding.size() == 0;
  endfunction

  // A host that sees a reset gives up what it has not yet handed over
  function automatic void drop_waiting();
    foreach (waiting[i])
      lost[waiting[i].id] = 1;
    waiting.delete();
    driving = 0;
  endfunction

  // Either reset empties the ring FIFOs, so what is in flight gets no response. A response
  // already at the port may still show for two ring clocks, while the reset is synchronized.
  int grace_edges = 0;
  int doomed = 0;

  always @(negedge ring_rst_n or negedge rst_n) begin
    ready_at_edge = 0;
    reset_fall = $realtime;
    grace_edges = 2;
    doomed = outstanding.size();
  end

  always @(posedge ring_clk) begin
    cycle_at_edge = cycle;
    rise_time = $realtime;
  end

  // Settle the rising edge half a ring clock later, then drive the next request
  always @(negedge ring_clk) begin
    bit in_reset;
    in_reset = !ring_rst_n || !rst_n;

    if (checking && req_ready && in_reset && reset_fall < rise_time - 0.5)
      fail($sformatf("%m: ring_req_ready high in reset"));

    if (driving && ready_at_edge) begin
      if (checking && in_reset && reset_fall < rise_time)
        fail($sformatf("%m: request %0d accepted in reset", waiting[0].id));
      accept_cycle[waiting[0].id] = cycle_at_edge;
      request_addr[waiting[0].id] = waiting[0].addr;
      outstanding.push_back(waiting[0].id);
      void'(waiting.pop_front());
      accepted++;
    end

    if (rsp_valid) begin
      if (outstanding.size() == 0) begin
        stale++;
        if (checking)
          fail($sformatf("%m: response with no request outstanding (rdata %h, error %b)",
                         rsp_rdata, rsp_error));
      end else begin
        int id;
        id = outstanding.pop_front();
        if (doomed > 0)
          doomed--;
        done[id] = 1;
        read_data[id] = rsp_rdata;
        read_error[id] = rsp_error;
        response_cycle[id] = cycle_at_edge;
        responses++;
        if (rsp_error === 1'bx || ^rsp_rdata === 1'bx)
          fail($sformatf("%m: unknown response to request %0d to %h (error %b, rdata %h)", id,
                         request_addr[id], rsp_error, rsp_rdata));
      end
    end

    if (grace_edges > 0) begin
      grace_edges--;
      while (grace_edges == 0 && doomed > 0) begin
        lost[outstanding.pop_front()] = 1;
        doomed--;
      end
    end

    ready_at_edge = req_ready === 1'b1;
    driving = waiting.size() > 0;
    if (driving) begin
      req_valid <= 1;
      req_write <= waiting[0].write;
      req_addr <= waiting[0].addr;
      req_wdata <= waiting[0].wdata;
    end else begin
      req_valid <= 0;
      req_write <= 0;
      req_addr <= '0;
      req_wdata <= '0;
    end
  end

endmodule
