// Reset and sequencer strobe stage beside one partition
module group_feed (
  input  logic clk,
  input  logic core_stage_rst_n,
  input  logic seq_frame_early,
  input  logic seq_hold_early,
  input  logic seq_swap_early,
  input  logic window_close_early,
  output logic group_rst_n,
  output logic spine_rst_n,
  output logic monitor_rst_n,
  output logic seq_frame,
  output logic seq_hold,
  output logic seq_swap,
  output logic window_close
);

  // One reset copy each for the partition, the spine slice and the monitor
  always_ff @(posedge clk) begin
    group_rst_n <= core_stage_rst_n;
    spine_rst_n <= core_stage_rst_n;
    monitor_rst_n <= core_stage_rst_n;
  end

  always_ff @(posedge clk) begin
    if (!group_rst_n) begin
      seq_frame <= 1'b0;
      seq_hold <= 1'b1;
      seq_swap <= 1'b0;
      window_close <= 1'b0;
    end else begin
      seq_frame <= seq_frame_early;
      seq_hold <= seq_hold_early;
      seq_swap <= seq_swap_early;
      window_close <= window_close_early;
    end
  end

endmodule
