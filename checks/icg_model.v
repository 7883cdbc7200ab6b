// Integrated clock gate ICGx1 in every threshold flavor
// The enable latch is open while CLK is low and holds while CLK is high or unknown.

`define ICG_MODEL(NAME) \
module NAME (GCLK, ENA, SE, CLK); \
  output GCLK; \
  input ENA, SE, CLK; \
  reg enable_latched; \
  always @(CLK or ENA or SE) \
    if (CLK === 1'b0) \
      enable_latched = ENA | SE; \
  assign GCLK = CLK & enable_latched; \
endmodule

`ICG_MODEL(ICGx1_ASAP7_75t_R)
`ICG_MODEL(ICGx1_ASAP7_75t_L)
`ICG_MODEL(ICGx1_ASAP7_75t_SL)

`undef ICG_MODEL
