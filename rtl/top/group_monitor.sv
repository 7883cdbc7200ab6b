// Alignment monitor of one partition's four links, placed beside it in the
// central channel. It answers the monitor bus for its own links, adds their
// SYNC and alarm bits to every link summary read, and, when the servo's marker
// window closes, hands over the age that the reference link's last marker will
// have at the evaluation edge D.
module group_monitor #(
  parameter int GROUP = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic [3:0]  mon_sync,
  input  logic [3:0]  mon_marker,
  input  logic [3:0]  mon_hec_error,
  input  logic [3:0]  mon_range_error,
  input  logic [3:0]  mon_marker_mismatch,
  input  logic [3:0]  align_marker,
  input  logic [3:0]  rx_enable,
  input  logic        seq_frame,
  input  logic        window_close,
  input  logic [4:0]  reference_link,
  input  logic        monitor_req_valid,
  input  logic        monitor_req_write,
  input  logic [6:0]  monitor_req_addr,
  input  logic [1:0]  monitor_req_clear,
  output logic [15:0] monitor_rsp_rdata,
  output logic        reference_flag,
  output logic [12:0] reference_age
);

  import sunangel_pkg::*;

  // The window closes at D - 9 and reads the timers as they stood at D - 10.
  // A stamp is the timer one edge after the FIFO write, so the age at D is the
  // timer plus 11, less the stamp.
  localparam logic [12:0] AGE_AHEAD = 13'd11;

  // Summary words 0 and 1 hold SYNC of links 0 to 15 and 16 to 31, words 2
  // and 3 their alarms. They take the fourth words of the last group's links.
  localparam logic [2:0] SUMMARY_GROUP = 3'd7;
  localparam logic SUMMARY_HALF = 1'(GROUP / 4);
  localparam int SUMMARY_BIT = GROUP_LINKS * (GROUP % 4);

  logic [12:0] timer;
  logic [12:0] timer_ahead;
  logic [3:0]  release_delay;
  logic [3:0]  reference_select;
  logic [12:0] reference_stamp;
  logic        request_valid;
  logic        request_write;
  logic [6:0]  request_addr;
  logic [1:0]  request_clear;
  logic [1:0]  alarm_clear;
  logic        group_hit;
  logic        summary_read;
  logic        status_read;
  logic [1:0]  link_select;
  logic [1:0]  register_select;
  logic [3:0]  sync;
  logic [3:0]  range_alarm;
  logic [3:0]  mismatch_alarm;
  logic [6:0]  skew [GROUP_LINKS];
  logic [15:0] hec_count [GROUP_LINKS];
  logic [15:0] loss_count [GROUP_LINKS];
  logic [3:0]  marker_flag;
  logic [12:0] marker_stamp [GROUP_LINKS];
  logic [15:0] read_value;
  logic [3:0]  alarm;
  logic [15:0] summary_value;

  // marker timers
  // Ages are taken modulo 8,192, which is longer than any marker window.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timer <= 13'd0;
      timer_ahead <= AGE_AHEAD;
    end else begin
      timer <= timer + 13'd1;
      timer_ahead <= timer_ahead + 13'd1;
    end
  end

  // release timing
  // The partition's strobe is high two edges before the release R, so the
  // fourth delay stage marks R + 3, when its range pulse has been sampled.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_delay <= 4'd0;
      reference_select <= 4'd0;
    end else begin
      release_delay <= {release_delay[2:0], seq_frame};
      for (int l = 0; l < GROUP_LINKS; l++) begin
        reference_select[l] <= reference_link == 5'(GROUP_LINKS * GROUP + l);
      end
    end
  end

  // monitor bus
  // The bus is registered here first, because it runs the length of the
  // channel and fans out to every link.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      request_write <= 1'b0;
      request_addr <= 7'd0;
      request_clear <= 2'd0;
    end else begin
      request_valid <= monitor_req_valid;
      request_write <= monitor_req_write;
      request_addr <= monitor_req_addr;
      request_clear <= monitor_req_clear;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alarm_clear <= 2'd0;
    end else begin
      alarm_clear <= request_clear;
    end
  end

  assign group_hit = request_valid & (request_addr[6:4] == 3'(GROUP));
  assign link_select = request_addr[3:2];
  assign register_select = request_addr[1:0];
  // The last group's own read steps aside for a summary read, or its loss
  // count would be ORed into the summary.
  assign summary_read = request_valid & ~request_write & (request_addr[6:4] == SUMMARY_GROUP) & (register_select == 2'd3);
  assign status_read = group_hit & ~request_write & ~summary_read;

  // links
  // Writes are decoded into registered strobes, so the decode stays off the
  // counters' increment paths.
  for (genvar l = 0; l < GROUP_LINKS; l++) begin : g_link
    logic link_write;
    logic alarm_write;
    logic hec_clear;
    logic loss_clear;

    assign link_write = group_hit & request_write & (link_select == 2'(l));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        alarm_write <= 1'b0;
        hec_clear <= 1'b0;
        loss_clear <= 1'b0;
      end else begin
        alarm_write <= link_write & (register_select == 2'd0);
        hec_clear <= link_write & (register_select == 2'd1);
        loss_clear <= link_write & (register_select == 2'd2);
      end
    end

    link_monitor u_link (
      .clk(clk),
      .rst_n(rst_n),
      .test_mode(test_mode),
      .mon_sync(mon_sync[l]),
      .mon_marker(mon_marker[l]),
      .mon_hec_error(mon_hec_error[l]),
      .mon_range_error(mon_range_error[l]),
      .mon_marker_mismatch(mon_marker_mismatch[l]),
      .align_marker(align_marker[l]),
      .rx_enable(rx_enable[l]),
      .timer(timer),
      .release_check(release_delay[3]),
      .window_close(window_close),
      .alarm_write(alarm_write),
      .alarm_clear(alarm_clear),
      .hec_clear(hec_clear),
      .loss_clear(loss_clear),
      .sync(sync[l]),
      .range_alarm(range_alarm[l]),
      .mismatch_alarm(mismatch_alarm[l]),
      .skew(skew[l]),
      .hec_count(hec_count[l]),
      .loss_count(loss_count[l]),
      .marker_flag(marker_flag[l]),
      .marker_stamp(marker_stamp[l])
    );
  end

  // register read
  always_comb begin
    case (register_select)
      2'd0: read_value = {1'b0, skew[link_select], 4'd0, mismatch_alarm[link_select], range_alarm[link_select], 1'b0, sync[link_select]};
      2'd1: read_value = hec_count[link_select];
      default: read_value = loss_count[link_select];
    endcase
  end

  // link summary
  assign alarm = range_alarm | mismatch_alarm;

  always_comb begin
    summary_value = 16'd0;
    if (summary_read & (link_select[0] == SUMMARY_HALF)) begin
      summary_value[SUMMARY_BIT +: GROUP_LINKS] = link_select[1] ? alarm : sync;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      monitor_rsp_rdata <= 16'd0;
    end else begin
      monitor_rsp_rdata <= (status_read ? read_value : 16'd0) | summary_value;
    end
  end

  // reference marker for the servo
  // The select is one-hot and all zero outside the reference link's
  // partition, so this slice then hands over zeros.
  always_comb begin
    reference_stamp = 13'd0;
    for (int l = 0; l < GROUP_LINKS; l++) begin
      reference_stamp = reference_stamp | (marker_stamp[l] & {13{reference_select[l]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reference_flag <= 1'b0;
      reference_age <= 13'd0;
    end else if (window_close) begin
      reference_flag <= |(marker_flag & reference_select);
      reference_age <= (|reference_select) ? timer_ahead - reference_stamp : 13'd0;
    end
  end

endmodule
