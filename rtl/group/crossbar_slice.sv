// One bit of all 32 links through both crossbar stages, for every output
module crossbar_slice
  import sunangel_pkg::*;
(
  input  logic                                 clk,
  input  logic [GROUP_LINKS-1:0]               output_clk,
  input  logic                                 rst_n,
  input  logic [LINKS-1:0]                     lane,
  input  logic [GROUP_LINKS-1:0][2:0]          first_select,
  input  logic [GROUP_LINKS-1:0][1:0]          second_select,
  output logic [GROUP_LINKS-1:0]               selected
);

  localparam int FIRST_WAYS = 8;
  localparam int SECOND_WAYS = LINKS / FIRST_WAYS;

  // broadcast input register
  logic [SECOND_WAYS-1:0][FIRST_WAYS-1:0] lane_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_q <= '0;
    end else begin
      lane_q <= lane;
    end
  end

  for (genvar o = 0; o < GROUP_LINKS; o++) begin : g_output
    logic [SECOND_WAYS-1:0] first_q;
    logic second_q;

    always_ff @(posedge output_clk[o]) begin
      if (!rst_n) begin
        first_q <= '0;
        second_q <= 1'b0;
      end else begin
        for (int g = 0; g < SECOND_WAYS; g++) begin
          first_q[g] <= lane_q[g][first_select[o]];
        end
        second_q <= first_q[second_select[o]];
      end
    end

    assign selected[o] = second_q;
  end

endmodule
