// Local frame sequencer. Its frame counter runs four cycles ahead of the FIFO
// reads, which covers its own strobe register, the stage beside each
// partition and the partition's sampling edge, so a strobe decoded from the
// counter arrives for exactly the read it names. The frame ends where the
// servo's last decision puts it. A second counter in read time gives the
// frame pulse, the release count and the phase of swap requests.
module frame_sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [12:0] frame_last_before,
  input  logic        release_at_evaluation,
  input  logic        phase_load,
  input  logic        swap_request,
  output logic        seq_frame_early,
  output logic        seq_hold_early,
  output logic        seq_swap_early,
  output logic        window_close_early,
  output logic        evaluate,
  output logic        frame_pulse,
  output logic        swap_pending,
  output logic        swap_active,
  output logic [12:0] swap_phase,
  output logic [31:0] frame_count
);

  import sunangel_pkg::*;

  // Read edge minus counter edge: this strobe stage, the partition's stage
  // and the partition's sampling edge one cycle before the read.
  localparam int LEAD = 4;

  // Out of reset the counter stands where it reaches the end of a J = 1
  // frame just in time for FIRST_RELEASE. The first edge out of reset is edge
  // 4, after the two synchronizer flops and the two pipeline stages.
  localparam int FIRST_ACTIVE_EDGE = 4;
  localparam logic [12:0] RESET_PHASE = 13'(FRAME_WORDS - (FIRST_RELEASE - LEAD - FIRST_ACTIVE_EDGE));

  // Servo timing, counted back from the evaluation edge D: the monitor beside
  // each partition closes its marker window at D - 9 and the servo decides at
  // D - 4, one edge before the counter needs the decision.
  localparam logic [12:0] WINDOW_PHASE = 13'(SERVO_EVAL_PHASE - 8);
  localparam logic [12:0] EVALUATE_PHASE = 13'(SERVO_EVAL_PHASE - 2);

  logic [12:0] lead_phase;
  logic        lead_release;
  logic        release_ahead;
  logic        deciding;
  logic        load_now;
  logic        hold_current;
  logic        hold_next;
  logic [1:0]  release_delay;
  logic        release_next;
  logic [12:0] phase;
  logic [12:0] phase_next;
  logic        swap_due;
  logic        swap_later;
  logic        swap_armed;
  logic        swap_fire;
  logic        swap_in_time;

  // frame counter, ahead of the reads
  // The release is found a cycle ahead by comparing with the phase before
  // the frame's last read. At the evaluation phase the servo's fresh decision
  // says it instead, because a phase load may end the frame right there.
  assign deciding = lead_phase == 13'(SERVO_EVAL_PHASE);
  assign lead_release = deciding ? release_at_evaluation : release_ahead;
  assign load_now = phase_load & deciding;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_ahead <= 1'b0;
    end else begin
      release_ahead <= lead_phase == frame_last_before;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lead_phase <= RESET_PHASE;
    end else if (lead_release) begin
      lead_phase <= 13'd0;
    end else begin
      lead_phase <= lead_phase + 13'd1;
    end
  end

  // held reads
  // After a phase load every read is held through the end of the frame that
  // starts at the new release. Reads before the first release are held too.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_current <= 1'b1;
      hold_next <= 1'b0;
    end else if (load_now) begin
      hold_current <= 1'b1;
      hold_next <= ~lead_release;
    end else if (lead_release) begin
      hold_current <= hold_next;
      hold_next <= 1'b0;
    end
  end

  // strobes
  assign swap_fire = swap_due & (lead_phase == 13'(SLOT0_READ_PHASE));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seq_frame_early <= 1'b0;
      seq_hold_early <= 1'b1;
      seq_swap_early <= 1'b0;
      window_close_early <= 1'b0;
      evaluate <= 1'b0;
    end else begin
      seq_frame_early <= lead_phase == 13'd0;
      seq_hold_early <= hold_current | (lead_phase >= 13'(FRAME_WORDS));
      seq_swap_early <= swap_fire;
      window_close_early <= lead_phase == WINDOW_PHASE;
      evaluate <= lead_phase == EVALUATE_PHASE;
    end
  end

  // release in read time
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_delay <= 2'd0;
      frame_pulse <= 1'b0;
    end else begin
      release_delay <= {release_delay[0], seq_frame_early};
      frame_pulse <= release_delay[1];
    end
  end

  assign release_next = release_delay[1];
  assign phase_next = release_next ? 13'd0 : phase + 13'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 13'd0;
      frame_count <= 32'd0;
    end else begin
      phase <= phase_next;
      if (release_next) begin
        frame_count <= frame_count + 32'd1;
      end
    end
  end

  // table swap
  // A request registered up to the cut-off is sent with the slot-0 read of
  // the same frame, a later one with that of the next frame. A frame cut
  // short by a phase load before its slot-0 read passes its swap on.
  assign swap_in_time = release_next | (phase < 13'(SWAP_CUTOFF_PHASE));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      swap_due <= 1'b0;
      swap_later <= 1'b0;
      swap_armed <= 1'b0;
      swap_active <= 1'b0;
      swap_phase <= 13'd0;
    end else begin
      if (swap_request) begin
        swap_phase <= phase_next;
      end

      if (swap_request & swap_in_time) begin
        swap_due <= 1'b1;
      end else if (swap_fire) begin
        swap_due <= 1'b0;
      end else if (release_next) begin
        swap_due <= swap_due | swap_later;
      end

      if (swap_request & ~swap_in_time) begin
        swap_later <= 1'b1;
      end else if (release_next) begin
        swap_later <= 1'b0;
      end

      if (swap_fire) begin
        swap_armed <= 1'b1;
      end else if (release_next) begin
        swap_armed <= 1'b0;
      end

      if (release_next & swap_armed) begin
        swap_active <= ~swap_active;
      end
    end
  end

  assign swap_pending = swap_due | swap_later | swap_armed;

endmodule
