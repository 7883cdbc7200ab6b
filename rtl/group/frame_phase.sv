// Frame phase of the partition and the sequencer strobes
module frame_phase
  import sunangel_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          seq_frame,
  input  logic                          seq_hold,
  input  logic                          seq_swap,
  output logic                          release_next,
  output logic                          hold_next,
  output logic                          swap_next,
  output logic [$clog2(FRAME_WORDS)-1:0] phase_next
);

  localparam int PHASE_BITS = $clog2(FRAME_WORDS);

  // Every output belongs to the read at the coming edge. The strobes are
  // sampled one edge before that read, so the release forces phase 0 here
  // and the counter holds the phase of the read after it.
  logic [PHASE_BITS-1:0] phase_after_q;

  assign phase_next = release_next ? '0 : phase_after_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_next <= 1'b0;
      hold_next <= 1'b0;
      swap_next <= 1'b0;
      phase_after_q <= '0;
    end else begin
      release_next <= seq_frame;
      hold_next <= seq_hold;
      swap_next <= seq_swap;
      if (release_next) begin
        phase_after_q <= PHASE_BITS'(1);
      end else begin
        phase_after_q <= phase_after_q + 1'b1;
      end
    end
  end

endmodule
