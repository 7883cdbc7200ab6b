// Sunangel-FE top level: eight link-group partitions around the spine, the
// frame sequencer and servo, the alignment monitor and the register ring.
module sunangel_fe (
  input  logic          clk,
  input  logic          rst_n,
  input  logic [1023:0] rx_data,
  input  logic [31:0]   rx_valid,
  input  logic [31:0]   rx_marker,
  output logic [1023:0] tx_data,
  output logic [31:0]   tx_valid,
  output logic [31:0]   tx_marker,
  output logic          frame_pulse,
  input  logic          ring_clk,
  input  logic          ring_rst_n,
  input  logic          ring_req_valid,
  output logic          ring_req_ready,
  input  logic          ring_req_write,
  input  logic [19:0]   ring_req_addr,
  input  logic [31:0]   ring_req_wdata,
  output logic          ring_rsp_valid,
  output logic [31:0]   ring_rsp_rdata,
  output logic          ring_rsp_error,
  input  logic          test_mode,
  input  logic          scan_en,
  // verilator lint_off UNUSEDSIGNAL
  // The top's own chains are stitched after synthesis, so their inputs have
  // no load in the RTL and their outputs are tied off.
  input  logic [72:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [72:0]   scan_out
);

  import sunangel_pkg::*;

  localparam int GROUP_SCAN_LOW = GROUPS * GROUP_SCAN_CHAINS;

  // resets
  localparam int RESET_COPIES = 4;
  localparam int RING_RESET = 0;
  localparam int REGISTER_RESET = 1;
  localparam int SEQUENCER_RESET = 2;
  localparam int SERVO_RESET = 3;

  logic core_stage_rst_n;
  logic [RESET_COPIES-1:0] core_rst_n;
  logic core_fifo_run;
  logic ring_fifo_rst_n;
  logic ring_fifo_run;

  // host requests in the core domain
  logic        request_valid;
  logic        request_pop;
  logic        request_write;
  logic [19:0] request_addr;
  logic [31:0] request_wdata;
  logic        response_full;
  logic        response_push;
  logic [31:0] response_rdata;
  logic        response_error;

  // ring
  logic        master_out_valid;
  logic [15:0] master_out_data;
  logic        stop_out_valid;
  logic [15:0] stop_out_data;
  logic [GROUPS-1:0]       group_reg_in_valid;
  logic [GROUPS-1:0][15:0] group_reg_in_data;
  logic [GROUPS-1:0]       group_reg_out_valid;
  logic [GROUPS-1:0][15:0] group_reg_out_data;
  logic [LINKS-1:0] link_rx_enable;

  // top registers
  logic        reg_req_valid;
  logic        reg_req_write;
  logic [15:0] reg_req_addr;
  logic [31:0] reg_req_wdata;
  logic        reg_rsp_valid;
  logic [31:0] reg_rsp_rdata;
  logic        reg_rsp_error;
  logic [4:0]  reference_link;
  logic [6:0]  setpoint;
  logic        reference_changed;
  logic        swap_request;
  logic        swap_pending;
  logic        swap_active;
  logic [12:0] swap_phase;
  logic [31:0] frame_count;
  logic        monitor_req_valid;
  logic        monitor_req_write;
  logic [6:0]  monitor_req_addr;
  logic [1:0]  monitor_req_clear;
  logic [15:0] monitor_rsp_rdata;

  // sequencer and servo
  logic        seq_frame_early;
  logic        seq_hold_early;
  logic        seq_swap_early;
  logic        window_close_early;
  logic        evaluate;
  logic [12:0] frame_last_before;
  logic        release_at_evaluation;
  logic        phase_load;
  logic        servo_track;
  logic        servo_candidate;
  logic        servo_marker;
  logic [1:0]  servo_justification;
  logic [15:0] servo_error;
  logic        reference_flag;
  logic [12:0] reference_age;

  // per partition
  logic [GROUPS-1:0]        group_rst_n;
  logic [GROUPS-1:0]        spine_rst_n;
  logic [GROUPS-1:0]        monitor_rst_n;
  logic [GROUPS-1:0]        seq_frame;
  logic [GROUPS-1:0]        seq_hold;
  logic [GROUPS-1:0]        seq_swap;
  logic [GROUPS-1:0]        window_close;
  logic [GROUPS-1:0][127:0] align_data;
  logic [GROUPS-1:0][3:0]   align_valid;
  logic [GROUPS-1:0][3:0]   align_marker;
  logic [GROUPS-1:0][127:0] spine_data;
  logic [GROUPS-1:0][3:0]   spine_valid;
  logic [GROUPS-1:0][3:0]   spine_marker;
  logic [GROUPS-1:0][127:0] relay_data;
  logic [GROUPS-1:0][3:0]   relay_valid;
  logic [GROUPS-1:0][3:0]   relay_marker;
  logic [GROUPS-1:0][3:0]   mon_sync;
  logic [GROUPS-1:0][3:0]   mon_marker;
  logic [GROUPS-1:0][3:0]   mon_hec_error;
  logic [GROUPS-1:0][3:0]   mon_range_error;
  logic [GROUPS-1:0][3:0]   mon_marker_mismatch;
  logic [GROUPS-1:0][15:0]  group_monitor_rdata;
  logic [GROUPS-1:0]        group_reference_flag;
  logic [GROUPS-1:0][12:0]  group_reference_age;

  // resets
  reset_control #(
    .COPIES(RESET_COPIES)
  ) u_reset (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .core_stage_rst_n(core_stage_rst_n),
    .core_rst_n(core_rst_n),
    .core_fifo_run(core_fifo_run),
    .ring_fifo_rst_n(ring_fifo_rst_n),
    .ring_fifo_run(ring_fifo_run)
  );

  // host port
  ring_bridge u_bridge (
    .ring_clk(ring_clk),
    .ring_fifo_rst_n(ring_fifo_rst_n),
    .ring_fifo_run(ring_fifo_run),
    .ring_req_valid(ring_req_valid),
    .ring_req_ready(ring_req_ready),
    .ring_req_write(ring_req_write),
    .ring_req_addr(ring_req_addr),
    .ring_req_wdata(ring_req_wdata),
    .ring_rsp_valid(ring_rsp_valid),
    .ring_rsp_rdata(ring_rsp_rdata),
    .ring_rsp_error(ring_rsp_error),
    .clk(clk),
    .core_fifo_run(core_fifo_run),
    .request_valid(request_valid),
    .request_pop(request_pop),
    .request_write(request_write),
    .request_addr(request_addr),
    .request_wdata(request_wdata),
    .response_full(response_full),
    .response_push(response_push),
    .response_rdata(response_rdata),
    .response_error(response_error)
  );

  // ring master and the top's stop
  ring_master u_master (
    .clk(clk),
    .rst_n(core_rst_n[RING_RESET]),
    .core_fifo_run(core_fifo_run),
    .request_valid(request_valid),
    .request_pop(request_pop),
    .request_write(request_write),
    .request_addr(request_addr),
    .request_wdata(request_wdata),
    .response_full(response_full),
    .response_push(response_push),
    .response_rdata(response_rdata),
    .response_error(response_error),
    .ring_out_valid(master_out_valid),
    .ring_out_data(master_out_data),
    .ring_in_valid(group_reg_out_valid[4]),
    .ring_in_data(group_reg_out_data[4]),
    .link_rx_enable(link_rx_enable)
  );

  ring_stop #(
    .BROADCAST_MEMBER(1'b0)
  ) u_stop (
    .clk(clk),
    .rst_n(core_rst_n[RING_RESET]),
    .test_mode(test_mode),
    .in_valid(master_out_valid),
    .in_data(master_out_data),
    .out_valid(stop_out_valid),
    .out_data(stop_out_data),
    .reg_req_valid(reg_req_valid),
    .reg_req_write(reg_req_write),
    .reg_req_addr(reg_req_addr),
    .reg_req_wdata(reg_req_wdata),
    .reg_rsp_valid(reg_rsp_valid),
    .reg_rsp_rdata(reg_rsp_rdata),
    .reg_rsp_error(reg_rsp_error)
  );

  // ring order
  // South row west to east, then the north row back from east to west.
  assign group_reg_in_valid[0] = stop_out_valid;
  assign group_reg_in_data[0] = stop_out_data;
  assign group_reg_in_valid[1] = group_reg_out_valid[0];
  assign group_reg_in_data[1] = group_reg_out_data[0];
  assign group_reg_in_valid[2] = group_reg_out_valid[1];
  assign group_reg_in_data[2] = group_reg_out_data[1];
  assign group_reg_in_valid[3] = group_reg_out_valid[2];
  assign group_reg_in_data[3] = group_reg_out_data[2];
  assign group_reg_in_valid[7] = group_reg_out_valid[3];
  assign group_reg_in_data[7] = group_reg_out_data[3];
  assign group_reg_in_valid[6] = group_reg_out_valid[7];
  assign group_reg_in_data[6] = group_reg_out_data[7];
  assign group_reg_in_valid[5] = group_reg_out_valid[6];
  assign group_reg_in_data[5] = group_reg_out_data[6];
  assign group_reg_in_valid[4] = group_reg_out_valid[5];
  assign group_reg_in_data[4] = group_reg_out_data[5];

  // top registers
  top_registers u_registers (
    .clk(clk),
    .rst_n(core_rst_n[REGISTER_RESET]),
    .test_mode(test_mode),
    .reg_req_valid(reg_req_valid),
    .reg_req_write(reg_req_write),
    .reg_req_addr(reg_req_addr),
    .reg_req_wdata(reg_req_wdata),
    .reg_rsp_valid(reg_rsp_valid),
    .reg_rsp_rdata(reg_rsp_rdata),
    .reg_rsp_error(reg_rsp_error),
    .reference_link(reference_link),
    .setpoint(setpoint),
    .reference_changed(reference_changed),
    .swap_request(swap_request),
    .swap_pending(swap_pending),
    .swap_active(swap_active),
    .swap_phase(swap_phase),
    .servo_track(servo_track),
    .servo_candidate(servo_candidate),
    .servo_marker(servo_marker),
    .servo_justification(servo_justification),
    .servo_error(servo_error),
    .frame_count(frame_count),
    .monitor_req_valid(monitor_req_valid),
    .monitor_req_write(monitor_req_write),
    .monitor_req_addr(monitor_req_addr),
    .monitor_req_clear(monitor_req_clear),
    .monitor_rsp_rdata(monitor_rsp_rdata)
  );

  // frame sequencer
  frame_sequencer u_sequencer (
    .clk(clk),
    .rst_n(core_rst_n[SEQUENCER_RESET]),
    .frame_last_before(frame_last_before),
    .release_at_evaluation(release_at_evaluation),
    .phase_load(phase_load),
    .swap_request(swap_request),
    .seq_frame_early(seq_frame_early),
    .seq_hold_early(seq_hold_early),
    .seq_swap_early(seq_swap_early),
    .window_close_early(window_close_early),
    .evaluate(evaluate),
    .frame_pulse(frame_pulse),
    .swap_pending(swap_pending),
    .swap_active(swap_active),
    .swap_phase(swap_phase),
    .frame_count(frame_count)
  );

  // servo
  pi_servo u_servo (
    .clk(clk),
    .rst_n(core_rst_n[SERVO_RESET]),
    .marker_flag(reference_flag),
    .marker_age(reference_age),
    .setpoint(setpoint),
    .reference_changed(reference_changed),
    .evaluate(evaluate),
    .frame_last_before(frame_last_before),
    .release_at_evaluation(release_at_evaluation),
    .phase_load(phase_load),
    .track(servo_track),
    .candidate_valid(servo_candidate),
    .marker_seen(servo_marker),
    .justification(servo_justification),
    .error(servo_error)
  );

  // central channel, one slice beside each partition
  for (genvar p = 0; p < GROUPS; p++) begin : g_channel
    group_feed u_feed (
      .clk(clk),
      .core_stage_rst_n(core_stage_rst_n),
      .seq_frame_early(seq_frame_early),
      .seq_hold_early(seq_hold_early),
      .seq_swap_early(seq_swap_early),
      .window_close_early(window_close_early),
      .group_rst_n(group_rst_n[p]),
      .spine_rst_n(spine_rst_n[p]),
      .monitor_rst_n(monitor_rst_n[p]),
      .seq_frame(seq_frame[p]),
      .seq_hold(seq_hold[p]),
      .seq_swap(seq_swap[p]),
      .window_close(window_close[p])
    );

    spine_slice u_spine (
      .clk(clk),
      .rst_n(spine_rst_n[p]),
      .align_data(align_data[p]),
      .align_valid(align_valid[p]),
      .align_marker(align_marker[p]),
      .spine_data(spine_data[p]),
      .spine_valid(spine_valid[p]),
      .spine_marker(spine_marker[p])
    );

    broadcast_relay u_relay (
      .clk(clk),
      .rst_n(spine_rst_n[p]),
      .spine_data(spine_data[p]),
      .spine_valid(spine_valid[p]),
      .spine_marker(spine_marker[p]),
      .relay_data(relay_data[p]),
      .relay_valid(relay_valid[p]),
      .relay_marker(relay_marker[p])
    );

    group_monitor #(
      .GROUP(p)
    ) u_monitor (
      .clk(clk),
      .rst_n(monitor_rst_n[p]),
      .test_mode(test_mode),
      .mon_sync(mon_sync[p]),
      .mon_marker(mon_marker[p]),
      .mon_hec_error(mon_hec_error[p]),
      .mon_range_error(mon_range_error[p]),
      .mon_marker_mismatch(mon_marker_mismatch[p]),
      .align_marker(align_marker[p]),
      .rx_enable(link_rx_enable[GROUP_LINKS*p +: GROUP_LINKS]),
      .seq_frame(seq_frame[p]),
      .window_close(window_close[p]),
      .reference_link(reference_link),
      .monitor_req_valid(monitor_req_valid),
      .monitor_req_write(monitor_req_write),
      .monitor_req_addr(monitor_req_addr),
      .monitor_req_clear(monitor_req_clear),
      .monitor_rsp_rdata(group_monitor_rdata[p]),
      .reference_flag(group_reference_flag[p]),
      .reference_age(group_reference_age[p])
    );
  end

  // monitor returns
  // Only the addressed slice, and only the slice that holds the reference
  // link, drive nonzero values, so plain ORs combine them.
  always_comb begin
    monitor_rsp_rdata = 16'd0;
    reference_flag = 1'b0;
    reference_age = 13'd0;
    for (int p = 0; p < GROUPS; p++) begin
      monitor_rsp_rdata = monitor_rsp_rdata | group_monitor_rdata[p];
      reference_flag = reference_flag | group_reference_flag[p];
      reference_age = reference_age | group_reference_age[p];
    end
  end

  // scan chains of the top's own logic
  assign scan_out[SCAN_CHAINS-1:GROUP_SCAN_LOW] = '0;

  // partitions
  link_group u_group0 (
    .clk(clk),
    .rst_n(group_rst_n[0]),
    .rx_data(rx_data[0*128 +: 128]),
    .rx_valid(rx_valid[0*4 +: 4]),
    .rx_marker(rx_marker[0*4 +: 4]),
    .tx_data(tx_data[0*128 +: 128]),
    .tx_valid(tx_valid[0*4 +: 4]),
    .tx_marker(tx_marker[0*4 +: 4]),
    .align_data(align_data[0]),
    .align_valid(align_valid[0]),
    .align_marker(align_marker[0]),
    .bcast_data(relay_data),
    .bcast_valid(relay_valid),
    .bcast_marker(relay_marker),
    .seq_frame(seq_frame[0]),
    .seq_hold(seq_hold[0]),
    .seq_swap(seq_swap[0]),
    .mon_sync(mon_sync[0]),
    .mon_marker(mon_marker[0]),
    .mon_hec_error(mon_hec_error[0]),
    .mon_range_error(mon_range_error[0]),
    .mon_marker_mismatch(mon_marker_mismatch[0]),
    .reg_in_valid(group_reg_in_valid[0]),
    .reg_in_data(group_reg_in_data[0]),
    .reg_out_valid(group_reg_out_valid[0]),
    .reg_out_data(group_reg_out_data[0]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[0*8 +: 8]),
    .scan_out(scan_out[0*8 +: 8])
  );

  link_group u_group1 (
    .clk(clk),
    .rst_n(group_rst_n[1]),
    .rx_data(rx_data[1*128 +: 128]),
    .rx_valid(rx_valid[1*4 +: 4]),
    .rx_marker(rx_marker[1*4 +: 4]),
    .tx_data(tx_data[1*128 +: 128]),
    .tx_valid(tx_valid[1*4 +: 4]),
    .tx_marker(tx_marker[1*4 +: 4]),
    .align_data(align_data[1]),
    .align_valid(align_valid[1]),
    .align_marker(align_marker[1]),
    .bcast_data(relay_data),
    .bcast_valid(relay_valid),
    .bcast_marker(relay_marker),
    .seq_frame(seq_frame[1]),
    .seq_hold(seq_hold[1]),
    .seq_swap(seq_swap[1]),
    .mon_sync(mon_sync[1]),
    .mon_marker(mon_marker[1]),
    .mon_hec_error(mon_hec_error[1]),
    .mon_range_error(mon_range_error[1]),
    .mon_marker_mismatch(mon_marker_mismatch[1]),
    .reg_in_valid(group_reg_in_valid[1]),
    .reg_in_data(group_reg_in_data[1]),
    .reg_out_valid(group_reg_out_valid[1]),
    .reg_out_data(group_reg_out_data[1]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[1*8 +: 8]),
    .scan_out(scan_out[1*8 +: 8])
  );

  link_group u_group2 (
    .clk(clk),
    .rst_n(group_rst_n[2]),
    .rx_data(rx_data[2*128 +: 128]),
    .rx_valid(rx_valid[2*4 +: 4]),
    .rx_marker(rx_marker[2*4 +: 4]),
    .tx_data(tx_data[2*128 +: 128]),
    .tx_valid(tx_valid[2*4 +: 4]),
    .tx_marker(tx_marker[2*4 +: 4]),
    .align_data(align_data[2]),
    .align_valid(align_valid[2]),
    .align_marker(align_marker[2]),
    .bcast_data(relay_data),
    .bcast_valid(relay_valid),
    .bcast_marker(relay_marker),
    .seq_frame(seq_frame[2]),
    .seq_hold(seq_hold[2]),
    .seq_swap(seq_swap[2]),
    .mon_sync(mon_sync[2]),
    .mon_marker(mon_marker[2]),
    .mon_hec_error(mon_hec_error[2]),
    .mon_range_error(mon_range_error[2]),
    .mon_marker_mismatch(mon_marker_mismatch[2]),
    .reg_in_valid(group_reg_in_valid[2]),
    .reg_in_data(group_reg_in_data[2]),
    .reg_out_valid(group_reg_out_valid[2]),
    .reg_out_data(group_reg_out_data[2]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[2*8 +: 8]),
    .scan_out(scan_out[2*8 +: 8])
  );

  link_group u_group3 (
    .clk(clk),
    .rst_n(group_rst_n[3]),
    .rx_data(rx_data[3*128 +: 128]),
    .rx_valid(rx_valid[3*4 +: 4]),
    .rx_marker(rx_marker[3*4 +: 4]),
    .tx_data(tx_data[3*128 +: 128]),
    .tx_valid(tx_valid[3*4 +: 4]),
    .tx_marker(tx_marker[3*4 +: 4]),
    .align_data(align_data[3]),
    .align_valid(align_valid[3]),
    .align_marker(align_marker[3]),
    .bcast_data(relay_data),
    .bcast_valid(relay_valid),
    .bcast_marker(relay_marker),
    .seq_frame(seq_frame[3]),
    .seq_hold(seq_hold[3]),
    .seq_swap(seq_swap[3]),
    .mon_sync(mon_sync[3]),
    .mon_marker(mon_marker[3]),
    .mon_hec_error(mon_hec_error[3]),
    .mon_range_error(mon_range_error[3]),
    .mon_marker_mismatch(mon_marker_mismatch[3]),
    .reg_in_valid(group_reg_in_valid[3]),
    .reg_in_data(group_reg_in_data[3]),
    .reg_out_valid(group_reg_out_valid[3]),
    .reg_out_data(group_reg_out_data[3]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[3*8 +: 8]),
    .scan_out(scan_out[3*8 +: 8])
  );

  link_group u_group4 (
    .clk(clk),
    .rst_n(group_rst_n[4]),
    .rx_data(rx_data[4*128 +: 128]),
    .rx_valid(rx_valid[4*4 +: 4]),
    .rx_marker(rx_marker[4*4 +: 4]),
    .tx_data(tx_data[4*128 +: 128]),
    .tx_valid(tx_valid[4*4 +: 4]),
    .tx_marker(tx_marker[4*4 +: 4]),
    .align_data(align_data[4]),
    .align_valid(align_valid[4]),
    .align_marker(align_marker[4]),
    .bcast_data(relay_data),
    .bcast_valid(relay_valid),
    .bcast_marker(relay_marker),
    .seq_frame(seq_frame[4]),
    .seq_hold(seq_hold[4]),
    .seq_swap(seq_swap[4]),
    .mon_sync(mon_sync[4]),
    .mon_marker(mon_marker[4]),
    .mon_hec_error(mon_hec_error[4]),
    .mon_range_error(mon_range_error[4]),
    .mon_marker_mismatch(mon_marker_mismatch[4]),
    .reg_in_valid(group_reg_in_valid[4]),
    .reg_in_data(group_reg_in_data[4]),
    .reg_out_valid(group_reg_out_valid[4]),
    .reg_out_data(group_reg_out_data[4]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[4*8 +: 8]),
    .scan_out(scan_out[4*8 +: 8])
  );

  link_group u_group5 (
    .clk(clk),
    .rst_n(group_rst_n[5]),
    .rx_data(rx_data[5*128 +: 128]),
    .rx_valid(rx_valid[5*4 +: 4]),
    .rx_marker(rx_marker[5*4 +: 4]),
    .tx_data(tx_data[5*128 +: 128]),
    .tx_valid(tx_valid[5*4 +: 4]),
    .tx_marker(tx_marker[5*4 +: 4]),
    .align_data(align_data[5]),
    .align_valid(align_valid[5]),
    .align_marker(align_marker[5]),
    .bcast_data(relay_data),
    .bcast_valid(relay_valid),
    .bcast_marker(relay_marker),
    .seq_frame(seq_frame[5]),
    .seq_hold(seq_hold[5]),
    .seq_swap(seq_swap[5]),
    .mon_sync(mon_sync[5]),
    .mon_marker(mon_marker[5]),
    .mon_hec_error(mon_hec_error[5]),
    .mon_range_error(mon_range_error[5]),
    .mon_marker_mismatch(mon_marker_mismatch[5]),
    .reg_in_valid(group_reg_in_valid[5]),
    .reg_in_data(group_reg_in_data[5]),
    .reg_out_valid(group_reg_out_valid[5]),
    .reg_out_data(group_reg_out_data[5]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[5*8 +: 8]),
    .scan_out(scan_out[5*8 +: 8])
  );

  link_group u_group6 (
    .clk(clk),
    .rst_n(group_rst_n[6]),
    .rx_data(rx_data[6*128 +: 128]),
    .rx_valid(rx_valid[6*4 +: 4]),
    .rx_marker(rx_marker[6*4 +: 4]),
    .tx_data(tx_data[6*128 +: 128]),
    .tx_valid(tx_valid[6*4 +: 4]),
    .tx_marker(tx_marker[6*4 +: 4]),
    .align_data(align_data[6]),
    .align_valid(align_valid[6]),
    .align_marker(align_marker[6]),
    .bcast_data(relay_data),
    .bcast_valid(relay_valid),
    .bcast_marker(relay_marker),
    .seq_frame(seq_frame[6]),
    .seq_hold(seq_hold[6]),
    .seq_swap(seq_swap[6]),
    .mon_sync(mon_sync[6]),
    .mon_marker(mon_marker[6]),
    .mon_hec_error(mon_hec_error[6]),
    .mon_range_error(mon_range_error[6]),
    .mon_marker_mismatch(mon_marker_mismatch[6]),
    .reg_in_valid(group_reg_in_valid[6]),
    .reg_in_data(group_reg_in_data[6]),
    .reg_out_valid(group_reg_out_valid[6]),
    .reg_out_data(group_reg_out_data[6]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[6*8 +: 8]),
    .scan_out(scan_out[6*8 +: 8])
  );

  link_group u_group7 (
    .clk(clk),
    .rst_n(group_rst_n[7]),
    .rx_data(rx_data[7*128 +: 128]),
    .rx_valid(rx_valid[7*4 +: 4]),
    .rx_marker(rx_marker[7*4 +: 4]),
    .tx_data(tx_data[7*128 +: 128]),
    .tx_valid(tx_valid[7*4 +: 4]),
    .tx_marker(tx_marker[7*4 +: 4]),
    .align_data(align_data[7]),
    .align_valid(align_valid[7]),
    .align_marker(align_marker[7]),
    .bcast_data(relay_data),
    .bcast_valid(relay_valid),
    .bcast_marker(relay_marker),
    .seq_frame(seq_frame[7]),
    .seq_hold(seq_hold[7]),
    .seq_swap(seq_swap[7]),
    .mon_sync(mon_sync[7]),
    .mon_marker(mon_marker[7]),
    .mon_hec_error(mon_hec_error[7]),
    .mon_range_error(mon_range_error[7]),
    .mon_marker_mismatch(mon_marker_mismatch[7]),
    .reg_in_valid(group_reg_in_valid[7]),
    .reg_in_data(group_reg_in_data[7]),
    .reg_out_valid(group_reg_out_valid[7]),
    .reg_out_data(group_reg_out_data[7]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[7*8 +: 8]),
    .scan_out(scan_out[7*8 +: 8])
  );

endmodule
