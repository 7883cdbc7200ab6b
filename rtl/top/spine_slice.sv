// Spine register of one partition's aligned port
module spine_slice (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [127:0] align_data,
  input  logic [3:0]   align_valid,
  input  logic [3:0]   align_marker,
  output logic [127:0] spine_data,
  output logic [3:0]   spine_valid,
  output logic [3:0]   spine_marker
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spine_data <= '0;
      spine_valid <= '0;
      spine_marker <= '0;
    end else begin
      spine_data <= align_data;
      spine_valid <= align_valid;
      spine_marker <= align_marker;
    end
  end

endmodule
