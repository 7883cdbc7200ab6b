// Core-side master of the register ring. It takes one host request at a time
// from the request FIFO, sends it as a packet of 16-bit flits with the hop
// count of the target stop, and waits for the answering packet before the next
// request, so responses come back in request order. The next request is taken
// in the same cycle as the previous response is handed over. Requests that no
// stop can take are answered here with an error.
module ring_master
  import sunangel_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_fifo_run,
  input  logic        request_valid,
  output logic        request_pop,
  input  logic        request_write,
  input  logic [19:0] request_addr,
  input  logic [31:0] request_wdata,
  input  logic        response_full,
  output logic        response_push,
  output logic [31:0] response_rdata,
  output logic        response_error,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic [LINKS-1:0] link_rx_enable
);

  // header fields
  localparam int RESPONSE = 15;
  localparam int BROADCAST = 14;
  localparam int ERROR = 12;

  localparam logic [15:0] LINK_ENABLE_ADDR = 16'h0100;
  localparam logic [3:0] ROW_GROUPS = 4'(GROUPS / 2);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] SEND = 2'd1;
  localparam logic [1:0] WAIT = 2'd2;
  localparam logic [1:0] ANSWER = 2'd3;

  logic [1:0]  state;
  logic        packet_write;
  logic        packet_broadcast;
  logic [3:0]  packet_hops;
  logic [15:0] packet_addr;
  logic [31:0] packet_data;
  logic        packet_error;
  logic        orphan;
  logic [1:0]  flit_index;
  logic [1:0]  flits_left;
  logic [3:0]  stop;
  logic        unicast;
  logic        broadcast;
  logic [3:0]  hops;
  logic        refused;
  logic        response_room;
  logic        answer_done;
  logic        send_last;
  logic        enable_write;
  logic [3:0]  enable_stop;
  logic [GROUP_LINKS-1:0] enable_value;
  logic        header_in;
  logic        answer_in;
  logic        in_valid;
  logic [15:0] in_data;

  // target stop
  // Stops sit in ring order: the top, u_group0 to u_group3, then u_group7
  // down to u_group4.
  assign stop = request_addr[19:16];
  assign unicast = stop <= TOP_STOP;
  assign broadcast = (stop == BROADCAST_STOP) & request_write;

  always_comb begin
    if (stop == TOP_STOP) begin
      hops = 4'd0;
    end else if (stop < ROW_GROUPS) begin
      hops = stop + 4'd1;
    end else begin
      hops = 4'(GROUPS) + ROW_GROUPS - stop;
    end
  end

  // handover
  // The response FIFO is checked for room when a response is handed over, not
  // when its request is taken, so the next request can be taken at that edge.
  // The last push may not show in the full flag yet, so we wait it out.
  assign response_room = ~response_full & ~response_push;
  assign answer_done = (state == ANSWER) & response_room;

  // next request
  // No request is taken while a ring reset empties the FIFO.
  assign refused = ~(unicast | broadcast);
  assign request_pop = ((state == IDLE) | answer_done) & request_valid & core_fifo_run;

  // flits in
  // The last partition's stop is registered once more here, so the master's
  // decode does not share a cycle with the wire from the north row.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_data <= 16'd0;
    end else begin
      in_valid <= ring_in_valid;
      in_data <= ring_in_data;
    end
  end

  // packet framing
  assign send_last = flit_index == (packet_write ? 2'd3 : 2'd1);
  assign header_in = in_valid & (state == WAIT) & (flits_left == 2'd0);

  always_comb begin
    if (in_data[BROADCAST]) begin
      answer_in = header_in;
    end else begin
      answer_in = header_in & in_data[RESPONSE];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      packet_write <= 1'b0;
      packet_broadcast <= 1'b0;
      packet_hops <= 4'd0;
      packet_addr <= 16'd0;
      packet_data <= 32'd0;
      packet_error <= 1'b0;
      flit_index <= 2'd0;
      flits_left <= 2'd0;
    end else if (request_pop) begin
      state <= refused ? ANSWER : SEND;
      packet_write <= request_write;
      packet_broadcast <= broadcast;
      packet_hops <= hops;
      packet_addr <= request_addr[15:0];
      packet_data <= request_wdata;
      packet_error <= refused;
      flit_index <= 2'd0;
      flits_left <= 2'd0;
    end else begin
      case (state)
        SEND: begin
          flit_index <= flit_index + 2'd1;
          if (send_last) begin
            state <= WAIT;
          end
        end
        WAIT: begin
          if (answer_in) begin
            packet_error <= in_data[ERROR] & ~in_data[BROADCAST];
            packet_data <= 32'd0;
            if (in_data[BROADCAST]) begin
              flits_left <= 2'd3;
            end else begin
              flits_left <= packet_write ? 2'd0 : 2'd2;
            end
            if (in_data[RESPONSE] & packet_write) begin
              state <= ANSWER;
            end
          end else if (in_valid & (flits_left != 2'd0)) begin
            flits_left <= flits_left - 2'd1;
            if (!packet_broadcast) begin
              packet_data <= {packet_data[15:0], in_data};
            end
            if (flits_left == 2'd1) begin
              state <= ANSWER;
            end
          end
        end
        ANSWER: begin
          if (response_room) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // flits out
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= 16'd0;
    end else begin
      ring_out_valid <= state == SEND;
      case (flit_index)
        2'd0: ring_out_data <= {1'b0, packet_broadcast, packet_write, 9'd0, packet_hops};
        2'd1: ring_out_data <= packet_addr;
        2'd2: ring_out_data <= packet_data[31:16];
        default: ring_out_data <= packet_data[15:0];
      endcase
    end
  end

  // response
  // A ring reset while a request is out drops its response, because the host
  // side that asked for it has been emptied.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      orphan <= 1'b0;
    end else if (request_pop) begin
      orphan <= 1'b0;
    end else if (!core_fifo_run) begin
      orphan <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_push <= 1'b0;
      response_rdata <= 32'd0;
      response_error <= 1'b0;
    end else begin
      response_push <= answer_done & ~orphan & core_fifo_run;
      response_rdata <= (packet_write | packet_error) ? 32'd0 : packet_data;
      response_error <= packet_error;
    end
  end

  // receive enables
  // The monitor tells a disable from a sync loss by these copies of the
  // partitions' LINK_ENABLE bits, taken as the write leaves for the ring.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_write <= 1'b0;
      enable_stop <= 4'd0;
      enable_value <= '0;
    end else begin
      enable_write <= request_pop & request_write & (request_addr[15:0] == LINK_ENABLE_ADDR);
      enable_stop <= stop;
      enable_value <= request_wdata[GROUP_LINKS-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_rx_enable <= '1;
    end else if (enable_write) begin
      for (int p = 0; p < GROUPS; p++) begin
        if ((enable_stop == BROADCAST_STOP) || (enable_stop == 4'(p))) begin
          link_rx_enable[GROUP_LINKS*p +: GROUP_LINKS] <= enable_value;
        end
      end
    end
  end

endmodule
