// Partition registers behind the ring stop's local port
module group_registers
  import sunangel_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           reg_req_valid,
  input  logic                           reg_req_write,
  input  logic [15:0]                    reg_req_addr,
  input  logic [31:0]                    reg_req_wdata,
  output logic                           reg_rsp_valid,
  output logic [31:0]                    reg_rsp_rdata,
  output logic                           reg_rsp_error,
  output logic [2*GROUP_LINKS-1:0]       link_enable,
  output logic                           bist_start,
  input  logic                           bist_running,
  input  logic                           bist_done,
  input  logic [GROUP_LINKS+1:0]         bist_fail,
  input  logic                           tables_under_test,
  input  logic                           active_table,
  input  logic                           tables_valid,
  output logic                           table_access,
  output logic                           table_write,
  output logic [$clog2(FRAME_SLOTS)-1:0] table_slot,
  output logic [31:0]                    table_write_data,
  input  logic [31:0]                    table_read_data
);

  localparam int SLOT_BITS = $clog2(FRAME_SLOTS);
  localparam logic [15:0] LINK_ENABLE_ADDR = 16'h0100;
  localparam logic [15:0] BIST_ADDR = 16'h0101;
  localparam logic [15:0] TABLE_STATUS_ADDR = 16'h0102;
  localparam logic [2*GROUP_LINKS-1:0] LINK_ENABLE_RESET = '1;
  localparam int FAIL_FIELD = 8;
  localparam int REGISTER_BITS = FAIL_FIELD + GROUP_LINKS + 2;

  // The request is registered here before it reaches the table SRAMs in the
  // partition's far corners.
  logic request_q;
  logic request_write_q;
  logic [15:0] request_addr_q;
  logic [31:0] request_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_q <= 1'b0;
      request_write_q <= 1'b0;
      request_addr_q <= '0;
      request_data_q <= '0;
    end else begin
      request_q <= reg_req_valid;
      request_write_q <= reg_req_write;
      request_addr_q <= reg_req_addr;
      request_data_q <= reg_req_wdata;
    end
  end

  // decode
  logic shadow_hit;
  logic enable_hit;
  logic bist_hit;
  logic status_hit;
  logic unmapped;
  logic refused;
  logic tables_busy;

  assign shadow_hit = request_addr_q[15:SLOT_BITS] == '0;
  assign enable_hit = request_addr_q == LINK_ENABLE_ADDR;
  assign bist_hit = request_addr_q == BIST_ADDR;
  assign status_hit = request_addr_q == TABLE_STATUS_ADDR;

  // The table ports stay with the memory test for one edge after it stops
  // running, so a table access is refused in that edge too.
  assign tables_busy = bist_running | tables_under_test;
  assign unmapped = ~(shadow_hit | enable_hit | bist_hit | status_hit);
  assign refused = unmapped | (status_hit & request_write_q) | (shadow_hit & tables_busy);

  assign table_access = request_q & shadow_hit & ~tables_busy;
  assign table_write = request_write_q;
  assign table_slot = request_addr_q[SLOT_BITS-1:0];
  assign table_write_data = request_data_q;
  assign bist_start = request_q & request_write_q & bist_hit & request_data_q[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_enable <= LINK_ENABLE_RESET;
    end else if (request_q && request_write_q && enable_hit) begin
      link_enable <= request_data_q[2*GROUP_LINKS-1:0];
    end
  end

  // register read data
  logic [REGISTER_BITS-1:0] register_data;

  always_comb begin
    register_data = '0;
    if (enable_hit) begin
      register_data[2*GROUP_LINKS-1:0] = link_enable;
    end
    if (bist_hit) begin
      register_data[0] = bist_running;
      register_data[1] = bist_done;
      register_data[FAIL_FIELD +: GROUP_LINKS+2] = bist_fail;
    end
    if (status_hit) begin
      register_data[0] = active_table;
      register_data[1] = tables_valid;
    end
  end

  // response
  logic answer_q;
  logic answer_error_q;
  logic answer_table_q;
  logic [REGISTER_BITS-1:0] answer_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_q <= 1'b0;
      answer_error_q <= 1'b0;
      answer_table_q <= 1'b0;
      answer_data_q <= '0;
    end else begin
      answer_q <= request_q;
      answer_error_q <= request_q & refused;
      answer_table_q <= table_access & ~request_write_q;
      answer_data_q <= (request_q & ~request_write_q & ~refused & ~shadow_hit) ? register_data : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_rsp_valid <= 1'b0;
      reg_rsp_rdata <= '0;
      reg_rsp_error <= 1'b0;
    end else begin
      reg_rsp_valid <= answer_q;
      reg_rsp_rdata <= answer_table_q ? table_read_data : 32'(answer_data_q);
      reg_rsp_error <= answer_error_q;
    end
  end

endmodule
