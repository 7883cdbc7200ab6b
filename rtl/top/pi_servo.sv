// PI servo that steers the local frame to the reference link's markers. Once
// a frame the monitor hands over the age that the reference link's last
// marker will have at the evaluation edge D. The servo wraps the error modulo
// the nominal frame, applies the candidate rule or the PI step, and four edges
// before D registers the phase one before the current frame's last read. Each
// compare is made against a register prepared a cycle ahead, so no stage holds
// more than one adder.
module pi_servo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        marker_flag,
  input  logic [12:0] marker_age,
  input  logic [6:0]  setpoint,
  input  logic        reference_changed,
  input  logic        evaluate,
  output logic [12:0] frame_last_before,
  output logic        release_at_evaluation,
  output logic        phase_load,
  output logic        track,
  output logic        candidate_valid,
  output logic        marker_seen,
  output logic [1:0]  justification,
  output logic [15:0] error
);

  import sunangel_pkg::*;

  // The predicted skew at the next release with J = 1 is the age plus 17.
  localparam int NEXT_RELEASE = CELL_WORDS + 1;
  localparam int HALF_FRAME = NOMINAL_FRAME / 2;

  logic        flag_west;
  logic [12:0] age_west;
  logic [12:0] offset [3];
  logic [12:0] wrap_above;
  logic [12:0] wrap_twice_above;
  logic [12:0] shifted [3];
  logic        flag_shifted;
  logic        above;
  logic        twice_above;
  logic signed [12:0] phase_error;
  logic        flag_error;
  logic signed [12:0] candidate;
  logic        candidate_missed;
  logic signed [12:0] candidate_low;
  logic signed [12:0] candidate_high;
  logic signed [13:0] wrapped_low;
  logic signed [13:0] wrapped_high;
  logic signed [15:0] integrator;
  logic signed [12:0] balance;
  logic signed [12:0] balance_low;
  logic signed [12:0] balance_high;
  logic        term_flag;
  logic signed [12:0] term_error;
  logic        term_large;
  logic        term_match;
  logic        term_early;
  logic        term_late;
  logic        term_integrate;
  logic signed [16:0] term_sum;
  logic [12:0] term_load_before;
  logic        term_release;
  logic [1:0]  control_justification;
  logic [12:0] control_before;

  // age from the monitor
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flag_west <= 1'b0;
      age_west <= 13'd0;
    end else begin
      flag_west <= marker_flag;
      age_west <= marker_age;
    end
  end

  // wrap offsets for the set point in force
  // The age runs up to 8,191, so the error a + 17 - SETPOINT is brought into
  // -2048 .. 2048 by taking off the frame zero, one or two times. The choice
  // is made by comparing the age with thresholds, in parallel with the adds,
  // which run modulo 8,192 because the result fits in 13 bits.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offset[0] <= 13'd0;
      offset[1] <= 13'd0;
      offset[2] <= 13'd0;
      wrap_above <= 13'd0;
      wrap_twice_above <= 13'd0;
    end else begin
      offset[0] <= 13'(NEXT_RELEASE) - 13'(setpoint);
      offset[1] <= 13'(NEXT_RELEASE - NOMINAL_FRAME) - 13'(setpoint);
      offset[2] <= 13'(NEXT_RELEASE - 2 * NOMINAL_FRAME) - 13'(setpoint);
      wrap_above <= 13'(HALF_FRAME - NEXT_RELEASE) + 13'(setpoint);
      wrap_twice_above <= 13'(HALF_FRAME + NOMINAL_FRAME - NEXT_RELEASE) + 13'(setpoint);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < 3; k++) begin
        shifted[k] <= 13'd0;
      end
      flag_shifted <= 1'b0;
      above <= 1'b0;
      twice_above <= 1'b0;
    end else begin
      for (int k = 0; k < 3; k++) begin
        shifted[k] <= age_west + offset[k];
      end
      flag_shifted <= flag_west;
      above <= age_west > wrap_above;
      twice_above <= age_west > wrap_twice_above;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_error <= 13'sd0;
      flag_error <= 1'b0;
    end else begin
      flag_error <= flag_shifted;
      if (twice_above) begin
        phase_error <= shifted[2];
      end else if (above) begin
        phase_error <= shifted[1];
      end else begin
        phase_error <= shifted[0];
      end
    end
  end

  // compare windows, prepared from the servo state
  // The candidate also matches an error one frame away, since both are taken
  // modulo 4,097 and a step of about half a frame can flip the sign.
  // A PI step looks at u = e + floor(I / 16), which is compared here as e
  // against -floor(I / 16).
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_low <= 13'sd0;
      candidate_high <= 13'sd0;
      wrapped_low <= 14'sd0;
      wrapped_high <= 14'sd0;
      balance <= 13'sd0;
      balance_low <= 13'sd0;
      balance_high <= 13'sd0;
    end else begin
      candidate_low <= candidate - 13'sd2;
      candidate_high <= candidate + 13'sd2;
      wrapped_low <= 14'(candidate) + (candidate[12] ? 14'sd4095 : -14'sd4099);
      wrapped_high <= 14'(candidate) + (candidate[12] ? 14'sd4099 : -14'sd4095);
      balance <= ~13'(integrator >>> 4) + 13'sd1;
      balance_low <= ~13'(integrator >>> 4);
      balance_high <= ~13'(integrator >>> 4) + 13'sd2;
    end
  end

  // decision terms
  // The new release of a phase load is t_m + SETPOINT + 4097n, the first such
  // edge after D, which is D + 17 - e taken into 1 .. 4097. The sequencer is
  // given the read phase one before the frame's last read.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      term_flag <= 1'b0;
      term_error <= 13'sd0;
      term_large <= 1'b0;
      term_match <= 1'b0;
      term_early <= 1'b0;
      term_late <= 1'b0;
      term_integrate <= 1'b0;
      term_sum <= 17'sd0;
      term_load_before <= 13'd0;
      term_release <= 1'b0;
    end else begin
      term_flag <= flag_error;
      term_error <= phase_error;
      term_large <= (phase_error > 13'(SERVO_LOCK_RANGE)) | (phase_error < -13'(SERVO_LOCK_RANGE));
      term_match <= ((phase_error >= candidate_low) & (phase_error <= candidate_high))
                    | ((14'(phase_error) >= wrapped_low) & (14'(phase_error) <= wrapped_high));
      term_early <= phase_error > balance;
      term_late <= phase_error < balance;
      term_integrate <= (phase_error >= balance_low) & (phase_error <= balance_high);
      term_sum <= 17'(integrator) + 17'(phase_error);
      term_release <= phase_error == 13'(NEXT_RELEASE - 1);
      if (phase_error >= 13'(NEXT_RELEASE)) begin
        term_load_before <= 13'(15'(2 * NOMINAL_FRAME - 2) - 15'(phase_error));
      end else begin
        term_load_before <= 13'(15'(FRAME_WORDS - 1) - 15'(phase_error));
      end
    end
  end

  always_comb begin
    if (term_early) begin
      control_justification = 2'd0;
    end else if (term_late) begin
      control_justification = 2'd2;
    end else begin
      control_justification = 2'd1;
    end
  end

  assign control_before = 13'(FRAME_WORDS - 2) + 13'(control_justification);

  // evaluation
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_last_before <= 13'(FRAME_WORDS - 1);
      release_at_evaluation <= 1'b0;
      phase_load <= 1'b0;
      track <= 1'b0;
      candidate_valid <= 1'b0;
      candidate <= 13'sd0;
      candidate_missed <= 1'b0;
      integrator <= 16'sd0;
      marker_seen <= 1'b0;
      justification <= 2'd0;
      error <= 16'd0;
    end else begin
      if (evaluate) begin
        marker_seen <= term_flag;
        phase_load <= 1'b0;
        release_at_evaluation <= 1'b0;
        frame_last_before <= 13'(FRAME_WORDS - 1);
        // A marker that moves by a cycle across the window's edge leaves one
        // window with two markers and the next with none, so a candidate is
        // kept through one evaluation without a marker and cleared at the
        // second in a row.
        if (!term_flag) begin
          candidate_valid <= candidate_valid & ~candidate_missed;
          candidate_missed <= candidate_valid & ~candidate_missed;
          justification <= 2'd1;
        end else begin
          candidate_missed <= 1'b0;
          error <= 16'(term_error);
          if ((term_large | ~track) & candidate_valid & term_match) begin
            phase_load <= 1'b1;
            release_at_evaluation <= term_release;
            frame_last_before <= term_load_before;
            track <= 1'b1;
            integrator <= 16'sd0;
            candidate_valid <= 1'b0;
            justification <= 2'd1;
          end else if (term_large | ~track) begin
            candidate_valid <= 1'b1;
            candidate <= term_error;
            justification <= 2'd1;
          end else begin
            candidate_valid <= 1'b0;
            justification <= control_justification;
            frame_last_before <= control_before;
            if (term_integrate) begin
              if (term_sum > 17'sd32767) begin
                integrator <= 16'sh7FFF;
              end else if (term_sum < -17'sd32768) begin
                integrator <= 16'sh8000;
              end else begin
                integrator <= term_sum[15:0];
              end
            end
          end
        end
      end

      if (reference_changed) begin
        track <= 1'b0;
        candidate_valid <= 1'b0;
        candidate_missed <= 1'b0;
      end
    end
  end

endmodule
