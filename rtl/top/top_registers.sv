// Registers of the top's ring stop. The monitor's per-link registers and the
// link summary sit beside the partitions, so their accesses are passed on over
// a registered bus and answered four cycles after the request; the rest answer
// after one.
module top_registers (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        reg_req_valid,
  input  logic        reg_req_write,
  input  logic [15:0] reg_req_addr,
  // verilator lint_off UNUSEDSIGNAL
  // Only the fields of the writable registers are stored.
  input  logic [31:0] reg_req_wdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic        reg_rsp_valid,
  output logic [31:0] reg_rsp_rdata,
  output logic        reg_rsp_error,
  output logic [4:0]  reference_link,
  output logic [6:0]  setpoint,
  output logic        reference_changed,
  output logic        swap_request,
  input  logic        swap_pending,
  input  logic        swap_active,
  input  logic [12:0] swap_phase,
  input  logic        servo_track,
  input  logic        servo_candidate,
  input  logic        servo_marker,
  input  logic [1:0]  servo_justification,
  input  logic [15:0] servo_error,
  input  logic [31:0] frame_count,
  output logic        monitor_req_valid,
  output logic        monitor_req_write,
  output logic [6:0]  monitor_req_addr,
  output logic [1:0]  monitor_req_clear,
  input  logic [15:0] monitor_rsp_rdata
);

  import sunangel_pkg::*;

  localparam logic [15:0] ID = 16'h0000;
  localparam logic [15:0] SERVO_CTRL = 16'h0001;
  localparam logic [15:0] SWAP = 16'h0002;
  localparam logic [15:0] SERVO_STATUS = 16'h0003;
  localparam logic [15:0] FRAME_COUNT = 16'h0004;
  localparam logic [15:0] TEST = 16'h0005;
  localparam logic [31:0] ID_VALUE = 32'h5346_4532;

  logic        local_hit;
  logic        writable;
  logic        summary_hit;
  logic        monitor_hit;
  logic [31:0] local_rdata;
  logic [1:0]  monitor_pending;

  // address decode
  // Monitor registers take 0x0100 to 0x017F, four words a link. The fourth
  // words of links 28 to 31 hold the link summary, which is read only, and the
  // other fourth words are unmapped. A refused access is answered here.
  assign local_hit = reg_req_addr <= TEST;
  assign writable = (reg_req_addr == SERVO_CTRL) | (reg_req_addr == SWAP);
  assign summary_hit = (reg_req_addr[6:4] == 3'd7) & (reg_req_addr[1:0] == 2'd3) & ~reg_req_write;
  assign monitor_hit = (reg_req_addr[15:7] == 9'h002) & ((reg_req_addr[1:0] != 2'd3) | summary_hit);

  always_comb begin
    case (reg_req_addr)
      ID: local_rdata = ID_VALUE;
      SERVO_CTRL: local_rdata = {17'd0, setpoint, 3'd0, reference_link};
      SWAP: local_rdata = {3'd0, swap_phase, 14'd0, swap_active, swap_pending};
      SERVO_STATUS: local_rdata = {servo_error, 6'd0, servo_justification, 5'd0, servo_marker, servo_candidate, servo_track};
      FRAME_COUNT: local_rdata = frame_count;
      default: local_rdata = {31'd0, test_mode};
    endcase
  end

  // servo control and swap request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reference_link <= 5'd0;
      setpoint <= 7'(SERVO_DEFAULT_SETPOINT);
      reference_changed <= 1'b0;
      swap_request <= 1'b0;
    end else begin
      reference_changed <= 1'b0;
      swap_request <= 1'b0;
      if (reg_req_valid & reg_req_write & (reg_req_addr == SERVO_CTRL)) begin
        reference_link <= reg_req_wdata[4:0];
        setpoint <= reg_req_wdata[14:8];
        reference_changed <= reg_req_wdata[4:0] != reference_link;
      end
      if (reg_req_valid & reg_req_write & (reg_req_addr == SWAP)) begin
        swap_request <= reg_req_wdata[0];
      end
    end
  end

  // monitor bus
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      monitor_req_valid <= 1'b0;
      monitor_req_write <= 1'b0;
      monitor_req_addr <= 7'd0;
      monitor_req_clear <= 2'd0;
      monitor_pending <= 2'd0;
    end else begin
      monitor_req_valid <= reg_req_valid & monitor_hit;
      monitor_req_write <= reg_req_write;
      monitor_req_addr <= reg_req_addr[6:0];
      monitor_req_clear <= reg_req_wdata[3:2];
      monitor_pending <= {monitor_pending[0], monitor_req_valid};
    end
  end

  // answer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_rsp_valid <= 1'b0;
      reg_rsp_rdata <= 32'd0;
      reg_rsp_error <= 1'b0;
    end else if (monitor_pending[1]) begin
      reg_rsp_valid <= 1'b1;
      reg_rsp_rdata <= {16'd0, monitor_rsp_rdata};
      reg_rsp_error <= 1'b0;
    end else begin
      reg_rsp_valid <= reg_req_valid & ~monitor_hit;
      reg_rsp_rdata <= (local_hit & ~reg_req_write) ? local_rdata : 32'd0;
      reg_rsp_error <= ~local_hit | (reg_req_write & ~writable);
    end
  end

endmodule
