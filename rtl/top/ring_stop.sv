// Register-ring stop. Flits pass through one register stage. A unicast request
// whose hop count has run down to zero is taken off the ring, performed on the
// local registers and replaced by its response. A broadcast write at a member
// stop is passed on at once and copied on the way, and the local write then
// runs beside the ring with its answer dropped. The stop keeps its own clock
// gated while idle.
module ring_stop #(
  parameter bit BROADCAST_MEMBER = 1'b1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        in_valid,
  input  logic [15:0] in_data,
  output logic        out_valid,
  output logic [15:0] out_data,
  output logic        reg_req_valid,
  output logic        reg_req_write,
  output logic [15:0] reg_req_addr,
  output logic [31:0] reg_req_wdata,
  input  logic        reg_rsp_valid,
  input  logic [31:0] reg_rsp_rdata,
  input  logic        reg_rsp_error
);

  // header fields
  localparam int RESPONSE = 15;
  localparam int BROADCAST = 14;
  localparam int WRITE = 13;
  localparam int ERROR = 12;

  logic       stop_clk;
  logic       busy;
  logic [1:0] flits_left;
  logic       taking;
  logic [1:0] field;
  logic       header_in;
  logic [1:0] header_tail;
  logic       hops_done;
  logic       take_header;
  logic       take_flit;
  logic       last_taken;
  logic       remove_header;
  logic       removing;
  logic       packet_broadcast;
  logic       packet_error;
  logic       waiting;
  logic       answer;
  logic       emitting;
  logic [1:0] emit_index;
  logic [1:0] emit_last;
  logic [15:0] emit_flit;
  logic [15:0] forward_flit;

  // clock gate
  assign busy = taking | reg_req_valid | waiting | emitting;

  clock_gate u_clock_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(in_valid | out_valid | busy),
    .test_mode(test_mode),
    .gated_clk(stop_clk)
  );

  // packet framing
  assign header_in = in_valid & (flits_left == 2'd0);

  always_comb begin
    if (in_data[RESPONSE]) begin
      header_tail = in_data[WRITE] ? 2'd0 : 2'd2;
    end else begin
      header_tail = in_data[WRITE] ? 2'd3 : 2'd1;
    end
  end

  always_ff @(posedge stop_clk) begin
    if (!rst_n) begin
      flits_left <= 2'd0;
    end else if (header_in) begin
      flits_left <= header_tail;
    end else if (in_valid) begin
      flits_left <= flits_left - 2'd1;
    end
  end

  // packets for this stop
  // A broadcast is copied but stays on the ring, and only a unicast request
  // for this stop is removed.
  assign hops_done = in_data[3:0] == 4'd0;
  assign take_header = header_in & ~in_data[RESPONSE] & (in_data[BROADCAST] ? BROADCAST_MEMBER : hops_done);
  assign remove_header = take_header & ~in_data[BROADCAST];
  assign take_flit = in_valid & taking;
  assign last_taken = take_flit & (flits_left == 2'd1);
  assign removing = taking & ~packet_broadcast;

  always_ff @(posedge stop_clk) begin
    if (!rst_n) begin
      taking <= 1'b0;
      field <= 2'd0;
      packet_broadcast <= 1'b0;
      packet_error <= 1'b0;
      reg_req_write <= 1'b0;
    end else if (take_header) begin
      taking <= 1'b1;
      field <= 2'd0;
      packet_broadcast <= in_data[BROADCAST];
      packet_error <= in_data[ERROR];
      reg_req_write <= in_data[WRITE];
    end else if (take_flit) begin
      taking <= ~last_taken;
      field <= field + 2'd1;
    end else if (answer) begin
      packet_error <= packet_error | reg_rsp_error;
    end
  end

  // request fields
  // A read leaves the write data free, so its answer is kept there until it
  // leaves on the ring.
  always_ff @(posedge stop_clk) begin
    if (!rst_n) begin
      reg_req_addr <= 16'd0;
      reg_req_wdata <= 32'd0;
    end else if (take_flit) begin
      case (field)
        2'd0: reg_req_addr <= in_data;
        2'd1: reg_req_wdata[31:16] <= in_data;
        default: reg_req_wdata[15:0] <= in_data;
      endcase
    end else if (reg_rsp_valid & ~reg_req_write) begin
      reg_req_wdata <= reg_rsp_rdata;
    end
  end

  // local access
  // The next packet reaches a member stop at least 12 cycles after its local
  // broadcast write was issued, and the partition registers answer in three,
  // so the copy is never overwritten while the write is still open.
  assign answer = waiting & reg_rsp_valid;

  always_ff @(posedge stop_clk) begin
    if (!rst_n) begin
      reg_req_valid <= 1'b0;
      waiting <= 1'b0;
    end else begin
      reg_req_valid <= last_taken;
      waiting <= reg_req_valid | (waiting & ~reg_rsp_valid);
    end
  end

  // response
  // The answer to a broadcast is dropped, because the packet has already
  // gone on and the master reports no error for it.
  assign emit_last = reg_req_write ? 2'd0 : 2'd2;

  always_ff @(posedge stop_clk) begin
    if (!rst_n) begin
      emitting <= 1'b0;
      emit_index <= 2'd0;
    end else if (answer & ~packet_broadcast) begin
      emitting <= 1'b1;
      emit_index <= 2'd0;
    end else if (emitting) begin
      emitting <= emit_index != emit_last;
      emit_index <= emit_index + 2'd1;
    end
  end

  always_comb begin
    case (emit_index)
      2'd0: emit_flit = {1'b1, 1'b0, reg_req_write, packet_error, 12'd0};
      2'd1: emit_flit = reg_req_wdata[31:16];
      default: emit_flit = reg_req_wdata[15:0];
    endcase
  end

  // forwarding
  // Only a unicast request still on its way counts its hops down.
  always_comb begin
    forward_flit = in_data;
    if (header_in & ~in_data[RESPONSE] & ~in_data[BROADCAST] & ~hops_done) begin
      forward_flit[3:0] = in_data[3:0] - 4'd1;
    end
  end

  always_ff @(posedge stop_clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data <= 16'd0;
    end else if (emitting) begin
      out_valid <= 1'b1;
      out_data <= emit_flit;
    end else begin
      out_valid <= in_valid & ~remove_header & ~removing;
      out_data <= forward_flit;
    end
  end

endmodule
