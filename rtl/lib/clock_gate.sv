// Clock gate wrapper around the library's integrated clock gate cell.
// The clock also runs while the synchronous reset is asserted, so that the
// flops behind a closed gate are reset with everything else.
module clock_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic test_mode,
  output logic gated_clk
);

  logic open_request;

  assign open_request = enable | ~rst_n;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK(clk),
    .ENA(open_request),
    .SE(test_mode),
    .GCLK(gated_clk)
  );

endmodule
