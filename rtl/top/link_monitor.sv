// Alignment monitor of one link: state, alarms, skew, counters and the stamp
// of the last marker written into the link's FIFO
module link_monitor (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        mon_sync,
  input  logic        mon_marker,
  input  logic        mon_hec_error,
  input  logic        mon_range_error,
  input  logic        mon_marker_mismatch,
  input  logic        align_marker,
  input  logic        rx_enable,
  input  logic [12:0] timer,
  input  logic        release_check,
  input  logic        window_close,
  input  logic        alarm_write,
  input  logic [1:0]  alarm_clear,
  input  logic        hec_clear,
  input  logic        loss_clear,
  output logic        sync,
  output logic        range_alarm,
  output logic        mismatch_alarm,
  output logic [6:0]  skew,
  output logic [15:0] hec_count,
  output logic [15:0] loss_count,
  output logic        marker_flag,
  output logic [12:0] marker_stamp
);

  logic        hec_event;
  logic        range_event;
  logic        mismatch_event;
  logic        loss_event;
  logic        release_marker;
  logic        enabled;
  logic        counter_clk;
  logic        hec_full;
  logic        loss_full;

  // events
  // A fall of SYNC counts as a loss only while the receive link is enabled,
  // because a disable also drops the aligner to HUNT.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sync <= 1'b0;
      enabled <= 1'b1;
      hec_event <= 1'b0;
      range_event <= 1'b0;
      mismatch_event <= 1'b0;
      loss_event <= 1'b0;
      release_marker <= 1'b0;
    end else begin
      sync <= mon_sync;
      enabled <= rx_enable;
      hec_event <= mon_hec_error;
      range_event <= mon_range_error;
      mismatch_event <= mon_marker_mismatch;
      loss_event <= sync & ~mon_sync & enabled;
      release_marker <= align_marker;
    end
  end

  // alarms
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      range_alarm <= 1'b0;
      mismatch_alarm <= 1'b0;
    end else begin
      range_alarm <= range_event | (range_alarm & ~(alarm_write & alarm_clear[0]));
      mismatch_alarm <= mismatch_event | (mismatch_alarm & ~(alarm_write & alarm_clear[1]));
    end
  end

  // marker stamp
  // The stamp holds the timer one edge after the FIFO write, because the
  // marker pulse is sampled here two edges after it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      marker_flag <= 1'b0;
      marker_stamp <= 13'd0;
    end else begin
      marker_flag <= mon_marker | (marker_flag & ~window_close);
      if (mon_marker) begin
        marker_stamp <= timer;
      end
    end
  end

  // skew at a release in range
  // At R + 3 the timer stands at R + 2, so the marker's age at R is the
  // difference less one. An age in range fits in the low seven bits. The
  // partition reports no range error while its memory test runs, and releases
  // nothing then, so we take only a release whose marker word has left the
  // aligned port, in the same cycle as the range pulse.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skew <= 7'd0;
    end else if (release_check & ~range_event & release_marker) begin
      skew <= timer[6:0] - marker_stamp[6:0] - 7'd1;
    end
  end

  // counters
  clock_gate u_counter_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(hec_event | loss_event | hec_clear | loss_clear),
    .test_mode(test_mode),
    .gated_clk(counter_clk)
  );

  // The full flags are set with the step to 0xFFFF, so the compare stays off
  // the increment path.
  always_ff @(posedge counter_clk) begin
    if (!rst_n) begin
      hec_count <= 16'd0;
      hec_full <= 1'b0;
    end else if (hec_clear) begin
      hec_count <= {15'd0, hec_event};
      hec_full <= 1'b0;
    end else if (hec_event & ~hec_full) begin
      hec_count <= hec_count + 16'd1;
      hec_full <= hec_count == 16'hFFFE;
    end
  end

  always_ff @(posedge counter_clk) begin
    if (!rst_n) begin
      loss_count <= 16'd0;
      loss_full <= 1'b0;
    end else if (loss_clear) begin
      loss_count <= {15'd0, loss_event};
      loss_full <= 1'b0;
    end else if (loss_event & ~loss_full) begin
      loss_count <= loss_count + 16'd1;
      loss_full <= loss_count == 16'hFFFE;
    end
  end

endmodule
