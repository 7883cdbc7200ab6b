// Host port of the register ring and its two clock-crossing FIFOs
module ring_bridge (
  input  logic        ring_clk,
  input  logic        ring_fifo_rst_n,
  input  logic        ring_fifo_run,
  input  logic        ring_req_valid,
  output logic        ring_req_ready,
  input  logic        ring_req_write,
  input  logic [19:0] ring_req_addr,
  input  logic [31:0] ring_req_wdata,
  output logic        ring_rsp_valid,
  output logic [31:0] ring_rsp_rdata,
  output logic        ring_rsp_error,
  input  logic        clk,
  input  logic        core_fifo_run,
  output logic        request_valid,
  input  logic        request_pop,
  output logic        request_write,
  output logic [19:0] request_addr,
  output logic [31:0] request_wdata,
  output logic        response_full,
  input  logic        response_push,
  input  logic [31:0] response_rdata,
  input  logic        response_error
);

  localparam int FIFO_ADDR_BITS = 2;

  logic        request_full;
  logic        response_valid;
  logic [31:0] response_rdata_out;
  logic        response_error_out;
  logic        response_strobe;

  // request path
  // Ready drops with either reset at once, because the run term comes straight
  // from the asynchronously asserted synchronizer outputs.
  assign ring_req_ready = ring_fifo_run & ~request_full;

  async_fifo #(
    .WIDTH(53),
    .ADDR_BITS(FIFO_ADDR_BITS)
  ) u_request_fifo (
    .write_clk(ring_clk),
    .write_rst_n(ring_fifo_run),
    .write_valid(ring_req_valid & ring_req_ready),
    .write_data({ring_req_write, ring_req_addr, ring_req_wdata}),
    .write_full(request_full),
    .read_clk(clk),
    .read_rst_n(core_fifo_run),
    .read_pop(request_pop),
    .read_valid(request_valid),
    .read_data({request_write, request_addr, request_wdata})
  );

  // response path
  async_fifo #(
    .WIDTH(33),
    .ADDR_BITS(FIFO_ADDR_BITS)
  ) u_response_fifo (
    .write_clk(clk),
    .write_rst_n(core_fifo_run),
    .write_valid(response_push),
    .write_data({response_error, response_rdata}),
    .write_full(response_full),
    .read_clk(ring_clk),
    .read_rst_n(ring_fifo_run),
    .read_pop(1'b1),
    .read_valid(response_valid),
    .read_data({response_error_out, response_rdata_out})
  );

  // response strobe
  // The strobe is masked by the reset as well, so a response standing in the
  // output register when a reset arrives is dropped with the queued ones.
  assign ring_rsp_valid = response_strobe & ring_fifo_rst_n;

  always_ff @(posedge ring_clk) begin
    if (!ring_fifo_rst_n) begin
      response_strobe <= 1'b0;
      ring_rsp_rdata <= 32'd0;
      ring_rsp_error <= 1'b0;
    end else begin
      response_strobe <= response_valid;
      ring_rsp_rdata <= response_valid ? response_rdata_out : 32'd0;
      ring_rsp_error <= response_valid & response_error_out;
    end
  end

endmodule
