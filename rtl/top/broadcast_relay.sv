// Relay register of one partition's broadcast, placed near the middle of the die
module broadcast_relay (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [127:0] spine_data,
  input  logic [3:0]   spine_valid,
  input  logic [3:0]   spine_marker,
  output logic [127:0] relay_data,
  output logic [3:0]   relay_valid,
  output logic [3:0]   relay_marker
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      relay_data <= '0;
      relay_valid <= '0;
      relay_marker <= '0;
    end else begin
      relay_data <= spine_data;
      relay_valid <= spine_valid;
      relay_marker <= spine_marker;
    end
  end

endmodule
