// This reference model of sunangel_fe follows the interface contract rather
// than the pipeline. Every receive link runs its aligner on the word it writes
// into a 128-word delay line, and the sequencer releases all lines on the frame
// boundary that the servo picks. Transmit words are worked out at the FIFO read
// and leave READ_TO_TX edges later, while ring requests wait in two queues and
// are performed REQUEST_DELAY core edges after the ring accepts them.
module sunangel_model
  import sunangel_model_pkg::*;
(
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
  output logic          model_settling
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int RX_HISTORY = RX_TO_WRITE + 2;
  localparam int TX_PIPE = READ_TO_TX + 1;

  // Edge numbers
  int clock_count = 0;
  int cycle;

  // Receive words as sampled, by edge
  link_word_t rx_history [LINKS][RX_HISTORY];

  // Aligners
  align_state_t align_state [LINKS];
  logic [4:0] align_offset [LINKS];
  logic [3:0] align_position [LINKS];
  int good_headers [LINKS];
  int bad_headers [LINKS];

  // Deskew FIFOs
  link_word_t fifo_memory [LINKS][FIFO_DEPTH];
  int fifo_marker_cycle [LINKS];
  logic fifo_in_range [LINKS];
  int fifo_skew [LINKS];
  link_word_t aligned_word [LINKS];

  // Monitor, with the last few marker edges of every link for the servo
  int marker_cycle [LINKS][MARKER_HISTORY];
  logic range_alarm [LINKS];
  logic mismatch_alarm [LINKS];
  logic [6:0] skew_status [LINKS];
  logic [15:0] hec_count [LINKS];
  logic [15:0] loss_count [LINKS];

  // Partition controls
  logic [7:0] link_enable [GROUPS];
  logic bist_running [GROUPS];
  logic bist_done [GROUPS];
  int bist_end_cycle [GROUPS];

  // Slot tables
  logic [31:0] slot_table [GROUPS][2][SLOTS];
  logic active_table;
  logic table_valid [GROUPS];
  logic frame_valid [GROUPS];
  logic [31:0] entry_fetched [GROUPS];
  logic [31:0] entry_current [GROUPS];

  // Sequencer
  logic started;
  int release_cycle;
  int next_release;
  int last_evaluation;
  logic [31:0] frame_count;
  logic hold_rest;
  logic hold_frame;
  logic hold_next_frame;
  logic swap_pending;
  int swap_request_cycle;
  logic swap_effect_next;
  logic [12:0] swap_phase;

  // Servo
  logic [4:0] servo_reference;
  logic [6:0] servo_setpoint;
  logic servo_track;
  logic candidate_valid;
  logic candidate_missed;
  int candidate;
  int integrator;
  logic [1:0] last_justification;
  int last_error;
  logic marker_seen;

  // Transmit words by read edge
  logic [1023:0] tx_pipe_data [TX_PIPE];
  logic [31:0] tx_pipe_valid [TX_PIPE];
  logic [31:0] tx_pipe_marker [TX_PIPE];

  // Settling
  typedef enum logic [1:0] {
    DOUBT_NONE,
    DOUBT_MODEL_EARLY,
    DOUBT_MODEL_LATE
  } swap_doubt_t;

  int settle_until;
  logic bist_settle;
  int bist_settle_from;
  swap_doubt_t swap_doubt;
  logic swap_settle;
  logic [31:0] swap_settle_end;

  // Request queue, written on ring_clk
  logic request_write [REQUEST_QUEUE];
  logic [19:0] request_addr [REQUEST_QUEUE];
  logic [31:0] request_wdata [REQUEST_QUEUE];
  int request_due [REQUEST_QUEUE];
  int request_tail = 0;
  int ring_epoch = 0;

  // Response queue, written on clk
  logic [31:0] response_rdata [REQUEST_QUEUE];
  logic response_error [REQUEST_QUEUE];
  int response_tail = 0;
  int core_epoch = 0;

  // Queue ends owned by the other side
  int request_head = 0;
  int core_seen_ring_epoch = 0;
  int response_head = 0;
  int ring_seen_core_epoch = 0;
  logic ring_ready = 1'b0;

  // No reset clears the SRAMs, so their contents start at zero
  initial begin
    for (int g = 0; g < GROUPS; g++)
      for (int s = 0; s < SLOTS; s++) begin
        slot_table[g][0][s] = 32'h0;
        slot_table[g][1][s] = 32'h0;
      end
    for (int link = 0; link < LINKS; link++)
      for (int a = 0; a < FIFO_DEPTH; a++)
        fifo_memory[link][a] = IDLE_WORD;
  end

  always @(posedge clk)
    clock_count <= clock_count + 1;

  // Core reset

  task automatic reset_core();
    cycle = 0;

    for (int link = 0; link < LINKS; link++) begin
      for (int i = 0; i < RX_HISTORY; i++)
        rx_history[link][i] = IDLE_WORD;
      align_state[link] = HUNT;
      align_offset[link] = 5'd0;
      align_position[link] = 4'd0;
      good_headers[link] = 0;
      bad_headers[link] = 0;
      fifo_marker_cycle[link] = -1;
      fifo_in_range[link] = 1'b0;
      fifo_skew[link] = 0;
      aligned_word[link] = IDLE_WORD;
      for (int i = 0; i < MARKER_HISTORY; i++)
        marker_cycle[link][i] = -1;
      range_alarm[link] = 1'b0;
      mismatch_alarm[link] = 1'b0;
      skew_status[link] = 7'd0;
      hec_count[link] = 16'd0;
      loss_count[link] = 16'd0;
    end

    for (int g = 0; g < GROUPS; g++) begin
      link_enable[g] = LINK_ENABLE_RESET;
      bist_running[g] = 1'b0;
      bist_done[g] = 1'b0;
      bist_end_cycle[g] = 0;
      table_valid[g] = 1'b0;
      frame_valid[g] = 1'b0;
      entry_fetched[g] = 32'h0;
      entry_current[g] = 32'h0;
    end
    active_table = 1'b0;

    started = 1'b0;
    release_cycle = 0;
    next_release = FIRST_RELEASE;
    last_evaluation = -1;
    frame_count = 32'd0;
    hold_rest = 1'b0;
    hold_frame = 1'b0;
    hold_next_frame = 1'b0;
    swap_pending = 1'b0;
    swap_request_cycle = 0;
    swap_effect_next = 1'b0;
    swap_phase = 13'd0;

    servo_reference = SERVO_CTRL_RESET[4:0];
    servo_setpoint = SERVO_CTRL_RESET[14:8];
    servo_track = 1'b0;
    candidate_valid = 1'b0;
    candidate_missed = 1'b0;
    candidate = 0;
    integrator = 0;
    last_justification = 2'd0;
    last_error = 0;
    marker_seen = 1'b0;

    for (int i = 0; i < TX_PIPE; i++) begin
      tx_pipe_data[i] = '0;
      tx_pipe_valid[i] = '0;
      tx_pipe_marker[i] = '0;
    end

    settle_until = -1;
    bist_settle = 1'b0;
    bist_settle_from = 0;
    swap_doubt = DOUBT_NONE;
    swap_settle = 1'b0;
    swap_settle_end = 32'hFFFF_FFFF;
  endtask

  // Registers

  task automatic settle(input int now);
    if (now + SETTLE_CYCLES > settle_until)
      settle_until = now + SETTLE_CYCLES;
  endtask

  // A request joins one that is still pending. If the design could register
  // it on the other side of the cut-off, the frame that either table may
  // govern is left out of the comparison.
  task automatic request_swap(input int now);
    int phase;
    int cutoff;
    phase = started ? now - release_cycle : 0;
    swap_phase = phase[12:0];
    if (swap_pending)
      return;

    swap_pending = 1'b1;
    swap_request_cycle = now;

    cutoff = (started ? release_cycle : FIRST_RELEASE) + SWAP_CUTOFF_PHASE;
    if (now <= cutoff && cutoff < now + LANDING_SPREAD) begin
      swap_doubt = DOUBT_MODEL_EARLY;
    end else if (now - REQUEST_DELAY <= cutoff && cutoff < now) begin
      swap_doubt = DOUBT_MODEL_LATE;
      swap_settle = 1'b1;
      swap_settle_end = 32'hFFFF_FFFF;
    end
  endtask

  task automatic start_bist(input int group, input int now);
    bist_running[group] = 1'b1;
    bist_done[group] = 1'b0;
    bist_end_cycle[group] = now + BIST_CYCLES;
    table_valid[group] = 1'b0;
    frame_valid[group] = 1'b0;
    for (int l = 0; l < LINKS_PER_GROUP; l++) begin
      fifo_in_range[group * LINKS_PER_GROUP + l] = 1'b0;
      fifo_marker_cycle[group * LINKS_PER_GROUP + l] = -1;
    end
    bist_settle = 1'b1;
    bist_settle_from = now;
  endtask

  // March C- ends on a read of zero, so every memory is left holding zero
  task automatic finish_bist(input int group);
    bist_running[group] = 1'b0;
    bist_done[group] = 1'b1;
    for (int s = 0; s < SLOTS; s++) begin
      slot_table[group][0][s] = 32'h0;
      slot_table[group][1][s] = 32'h0;
    end
    for (int l = 0; l < LINKS_PER_GROUP; l++)
      for (int a = 0; a < FIFO_DEPTH; a++)
        fifo_memory[group * LINKS_PER_GROUP + l][a] = IDLE_WORD;
  endtask

  // A summary bit is the SYNC bit, or RANGE or MISMATCH, that LINK_STATUS of its link reads now
  function automatic logic [31:0] link_summary(input logic alarms, input int first_link);
    logic [31:0] summary;
    summary = 32'h0;
    for (int i = 0; i < SUMMARY_LINKS; i++) begin
      if (alarms)
        summary[i] = range_alarm[first_link + i] || mismatch_alarm[first_link + i];
      else
        summary[i] = align_state[first_link + i] == SYNC;
    end
    return summary;
  endfunction

  task automatic access_top(input logic write, input logic [15:0] address, input logic [31:0] wdata,
                            input int now, output logic [31:0] rdata, output logic error);
    int link;
    rdata = 32'h0;
    error = 1'b0;

    // Link summary, read only, in the fourth words of links 28 to 31
    if (address == ADDR_SYNC_SUMMARY0 || address == ADDR_SYNC_SUMMARY1 || address == ADDR_ALARM_SUMMARY0 ||
        address == ADDR_ALARM_SUMMARY1) begin
      if (write)
        error = 1'b1;
      else
        rdata = link_summary(address == ADDR_ALARM_SUMMARY0 || address == ADDR_ALARM_SUMMARY1,
                             address == ADDR_SYNC_SUMMARY1 || address == ADDR_ALARM_SUMMARY1 ? SUMMARY_LINKS : 0);
      return;
    end

    if (address >= ADDR_LINK_BASE && address < ADDR_LINK_END) begin
      link = int'(address[6:2]);
      case (address[1:0])
        2'd0: begin
          if (write) begin
            if (wdata[2])
              range_alarm[link] = 1'b0;
            if (wdata[3])
              mismatch_alarm[link] = 1'b0;
          end else begin
            rdata = {17'h0, skew_status[link], 4'h0, mismatch_alarm[link], range_alarm[link], 1'b0,
                     align_state[link] == SYNC};
          end
        end
        2'd1: begin
          if (write)
            hec_count[link] = 16'd0;
          else
            rdata = {16'h0, hec_count[link]};
        end
        2'd2: begin
          if (write)
            loss_count[link] = 16'd0;
          else
            rdata = {16'h0, loss_count[link]};
        end
        default: error = 1'b1;
      endcase
      return;
    end

    case (address)
      ADDR_ID: begin
        if (write)
          error = 1'b1;
        else
          rdata = ID_VALUE;
      end

      ADDR_SERVO_CTRL: begin
        if (write) begin
          if (wdata[4:0] != servo_reference) begin
            servo_track = 1'b0;
            candidate_valid = 1'b0;
            candidate_missed = 1'b0;
          end
          servo_reference = wdata[4:0];
          servo_setpoint = wdata[14:8];
          settle(now);
        end else begin
          rdata = {17'h0, servo_setpoint, 3'h0, servo_reference};
        end
      end

      ADDR_SWAP: begin
        if (write) begin
          if (wdata[0])
            request_swap(now);
        end else begin
          rdata = {3'h0, swap_phase, 14'h0, active_table, swap_pending};
        end
      end

      ADDR_SERVO_STATUS: begin
        if (write)
          error = 1'b1;
        else
          rdata = {last_error[15:0], 6'h0, last_justification, 5'h0, marker_seen, candidate_valid,
                   servo_track};
      end

      ADDR_FRAME_COUNT: begin
        if (write)
          error = 1'b1;
        else
          rdata = frame_count;
      end

      ADDR_TEST: begin
        if (write)
          error = 1'b1;
        else
          rdata = {31'h0, test_mode};
      end

      default: error = 1'b1;
    endcase
  endtask

  task automatic access_group(input int group, input logic write, input logic [15:0] address,
                              input logic [31:0] wdata, input int now, output logic [31:0] rdata,
                              output logic error);
    rdata = 32'h0;
    error = 1'b0;

    if (address < 16'(SLOTS)) begin
      if (bist_running[group])
        error = 1'b1;
      else if (write)
        slot_table[group][!active_table][address[7:0]] = wdata;
      else
        rdata = slot_table[group][!active_table][address[7:0]];
      return;
    end

    case (address)
      ADDR_LINK_ENABLE: begin
        if (write) begin
          link_enable[group] = wdata[7:0];
          settle(now);
        end else begin
          rdata = {24'h0, link_enable[group]};
        end
      end

      // The model's memories never fail, so FAIL stays 0
      ADDR_BIST: begin
        if (write) begin
          if (wdata[0] && !bist_running[group])
            start_bist(group, now);
        end else begin
          rdata = {18'h0, 6'h0, 6'h0, bist_done[group], bist_running[group]};
        end
      end

      ADDR_TABLE_STATUS: begin
        if (write)
          error = 1'b1;
        else
          rdata = {30'h0, table_valid[group], active_table};
      end

      default: error = 1'b1;
    endcase
  endtask

  // A write to stop 15 goes to every partition. One that runs BIST ignores a
  // table entry, and the response never carries an error.
  task automatic perform_request(input logic write, input logic [19:0] address, input logic [31:0] wdata,
                                 input int now, output logic [31:0] rdata, output logic error);
    logic [31:0] group_rdata;
    logic group_error;
    logic [3:0] stop;
    stop = address[19:16];
    rdata = 32'h0;
    error = 1'b0;

    if (stop == STOP_TOP) begin
      access_top(write, address[15:0], wdata, now, rdata, error);
    end else if (stop < 4'(GROUPS)) begin
      access_group(int'(stop), write, address[15:0], wdata, now, rdata, error);
    end else if (stop == STOP_ALL_GROUPS && write) begin
      for (int g = 0; g < GROUPS; g++) begin
        if (address[15:0] < 16'(SLOTS) && bist_running[g])
          continue;
        access_group(g, 1'b1, address[15:0], wdata, now, group_rdata, group_error);
      end
    end else begin
      error = 1'b1;
    end

    if (write || error)
      rdata = 32'h0;
  endtask

  // Receive side

  task automatic count_hec_error(input int link);
    if (hec_count[link] != 16'hFFFF)
      hec_count[link] = hec_count[link] + 16'd1;
  endtask

  task automatic count_sync_loss(input int link);
    if (loss_count[link] != 16'hFFFF)
      loss_count[link] = loss_count[link] + 16'd1;
  endtask

  task automatic run_aligner(input int link, input int now, output link_word_t written);
    link_word_t current;
    link_word_t following;
    logic [31:0] candidate_data;
    logic enabled;

    written = IDLE_WORD;
    enabled = link_enable[link / LINKS_PER_GROUP][link % LINKS_PER_GROUP];

    if (!enabled) begin
      align_state[link] = HUNT;
      return;
    end

    if (now < RX_TO_WRITE)
      return;

    current = rx_history[link][(now - RX_TO_WRITE) % RX_HISTORY];
    following = rx_history[link][(now - RX_TO_WRITE + 1) % RX_HISTORY];

    if (align_state[link] == HUNT) begin
      if (current.valid) begin
        for (int offset = 0; offset < 32; offset++) begin
          candidate_data = offset_word(current.data, following.data, 5'(offset));
          if (header_good(candidate_data)) begin
            align_state[link] = PRESYNC;
            align_offset[link] = 5'(offset);
            align_position[link] = 4'd1;
            good_headers[link] = 1;
            break;
          end
        end
      end
      return;
    end

    candidate_data = offset_word(current.data, following.data, align_offset[link]);

    if (current.marker && align_position[link] != 4'd0) begin
      if (align_state[link] == SYNC)
        count_sync_loss(link);
      align_state[link] = HUNT;
      return;
    end

    if (current.valid) begin
      if (align_position[link] == 4'd0) begin
        if (align_state[link] == PRESYNC) begin
          if (header_good(candidate_data)) begin
            good_headers[link] = good_headers[link] + 1;
            if (good_headers[link] >= PRESYNC_HEADERS) begin
              align_state[link] = SYNC;
              bad_headers[link] = 0;
            end
          end else begin
            align_state[link] = HUNT;
          end
        end else begin
          if (header_good(candidate_data)) begin
            bad_headers[link] = 0;
          end else begin
            count_hec_error(link);
            bad_headers[link] = bad_headers[link] + 1;
            if (bad_headers[link] >= SYNC_LOSS_HEADERS) begin
              count_sync_loss(link);
              align_state[link] = HUNT;
            end
          end
        end
      end
      align_position[link] = align_position[link] + 4'd1;
    end

    if (align_state[link] == SYNC)
      written = '{data: candidate_data, valid: current.valid, marker: current.marker};
  endtask

  task automatic write_fifo(input int link, input int now, input link_word_t word);
    if (!bist_running[link / LINKS_PER_GROUP]) begin
      fifo_memory[link][now % FIFO_DEPTH] = word;
      if (word.marker) begin
        fifo_marker_cycle[link] = now;
        for (int i = MARKER_HISTORY - 1; i > 0; i--)
          marker_cycle[link][i] = marker_cycle[link][i - 1];
        marker_cycle[link][0] = now;
      end
    end
  endtask

  // A FIFO whose partition runs BIST stays idle and reports no range error
  task automatic release_fifo(input int link, input int now);
    int skew;
    if (bist_running[link / LINKS_PER_GROUP]) begin
      fifo_in_range[link] = 1'b0;
      return;
    end
    skew = now - fifo_marker_cycle[link];
    if (fifo_marker_cycle[link] >= 0 && skew <= MAX_SKEW) begin
      fifo_in_range[link] = 1'b1;
      fifo_skew[link] = skew;
      skew_status[link] = skew[6:0];
    end else begin
      fifo_in_range[link] = 1'b0;
      range_alarm[link] = 1'b1;
    end
  endtask

  // Frame sequencer and servo

  task automatic swap_tables();
    active_table = !active_table;
    for (int g = 0; g < GROUPS; g++)
      table_valid[g] = !bist_running[g];
    swap_pending = 1'b0;
    swap_effect_next = 1'b1;
  endtask

  task automatic end_swap_settle(input int now);
    swap_settle = 1'b0;
    if (now + READ_TO_TX + 1 > settle_until)
      settle_until = now + READ_TO_TX + 1;
  endtask

  task automatic start_frame(input int now);
    started = 1'b1;
    release_cycle = now;
    next_release = now + NOMINAL_FRAME;
    frame_count = frame_count + 32'd1;

    if (swap_settle && frame_count >= swap_settle_end)
      end_swap_settle(now);
    if (swap_effect_next) begin
      swap_effect_next = 1'b0;
      if (swap_doubt == DOUBT_MODEL_LATE)
        end_swap_settle(now);
      if (swap_doubt == DOUBT_MODEL_EARLY) begin
        swap_settle = 1'b1;
        swap_settle_end = frame_count + 32'd1;
      end
      swap_doubt = DOUBT_NONE;
    end

    hold_frame = hold_next_frame;
    hold_next_frame = 1'b0;
    hold_rest = 1'b0;

    for (int g = 0; g < GROUPS; g++)
      frame_valid[g] = table_valid[g];

    for (int link = 0; link < LINKS; link++)
      release_fifo(link, now);

    if (bist_settle && now >= bist_settle_from + BIST_SETTLE_CYCLES) begin
      bist_settle = 1'b0;
      if (now + READ_TO_TX + 1 > settle_until)
        settle_until = now + READ_TO_TX + 1;
    end
  endtask

  function automatic int wrap_frame(input int value);
    int remainder;
    remainder = value % NOMINAL_FRAME;
    if (remainder < 0)
      remainder = remainder + NOMINAL_FRAME;
    return remainder;
  endfunction

  task automatic evaluate_servo(input int now);
    int marker;
    int age;
    int error;
    int control;
    int change;
    int distance;
    int justification;

    // Markers of the last 12 cycles before the evaluation count at the next one
    marker = -1;
    for (int i = MARKER_HISTORY - 1; i >= 0; i--) begin
      int written = marker_cycle[servo_reference][i];
      if (written >= 0 && written <= now - MARKER_WINDOW_LAG)
        marker = written;
    end
    marker_seen = marker >= 0 && marker > last_evaluation - MARKER_WINDOW_LAG;
    last_evaluation = now;
    justification = 1;

    // A candidate survives the first evaluation without a marker and is dropped at the second
    if (!marker_seen) begin
      if (candidate_missed)
        candidate_valid = 1'b0;
      candidate_missed = candidate_valid;
    end else begin
      candidate_missed = 1'b0;
      age = now - marker;
      error = wrap_frame(age + PREDICTION_LEAD - int'(servo_setpoint));
      if (error > ERROR_LIMIT)
        error = error - NOMINAL_FRAME;
      last_error = error;

      if (!servo_track || error > TRACK_WINDOW || error < -TRACK_WINDOW) begin
        change = wrap_frame(error - candidate);
        if (change > ERROR_LIMIT)
          change = change - NOMINAL_FRAME;
        if (candidate_valid && change <= CANDIDATE_WINDOW && change >= -CANDIDATE_WINDOW) begin
          // Phase load
          distance = wrap_frame(int'(servo_setpoint) - age);
          if (distance == 0)
            distance = NOMINAL_FRAME;
          next_release = now + distance;
          hold_rest = 1'b1;
          hold_next_frame = 1'b1;
          servo_track = 1'b1;
          candidate_valid = 1'b0;
          integrator = 0;
          last_justification = 2'd1;
          return;
        end
        candidate = error;
        candidate_valid = 1'b1;
      end else begin
        candidate_valid = 1'b0;
        control = error + (integrator >>> 4);
        if (control > 0)
          justification = 0;
        else if (control < 0)
          justification = 2;
        if (control >= -1 && control <= 1) begin
          integrator = integrator + error;
          if (integrator > 32767)
            integrator = 32767;
          if (integrator < -32768)
            integrator = -32768;
        end
      end
    end

    last_justification = 2'(justification);
    next_release = release_cycle + FRAME_WORDS + justification;
  endtask

  // Read and transmit

  task automatic fetch_entries(input int phase);
    int counter;
    counter = phase % FRAME_WORDS;
    for (int g = 0; g < GROUPS; g++) begin
      if (counter % CELL_WORDS == 0)
        entry_current[g] = entry_fetched[g];
      if (counter % CELL_WORDS == ENTRY_READ_WORD)
        entry_fetched[g] = slot_table[g][active_table][(counter / CELL_WORDS + 1) % SLOTS];
    end
  endtask

  task automatic read_and_transmit(input int now, input int phase);
    logic held;
    logic frame_marker;
    int slot;
    int word;
    int group;
    int output_link;
    logic [7:0] entry;
    logic [4:0] source;
    link_word_t source_word;
    logic [1023:0] data;
    logic [31:0] valid;
    logic [31:0] marker;

    for (int link = 0; link < LINKS; link++)
      if (fifo_in_range[link])
        aligned_word[link] = fifo_memory[link][(now - fifo_skew[link]) % FIFO_DEPTH];
      else
        aligned_word[link] = IDLE_WORD;

    // Reads before the first release are held, so tx stays zero up to edge
    // FIRST_RELEASE + READ_TO_TX - 1
    held = !started || hold_frame || hold_rest || phase >= FRAME_WORDS;
    slot = phase / CELL_WORDS;
    word = phase % CELL_WORDS;
    frame_marker = slot == 0 && word == 0;

    data = '0;
    valid = '0;
    marker = '0;

    for (output_link = 0; output_link < LINKS; output_link++) begin
      group = output_link / LINKS_PER_GROUP;
      if (!link_enable[group][4 + output_link % LINKS_PER_GROUP] || held)
        continue;

      marker[output_link] = frame_marker;
      entry = entry_current[group][8 * (output_link % LINKS_PER_GROUP) +: 8];
      if (!frame_valid[group] || !entry[7])
        continue;

      source = entry[4:0];
      source_word = aligned_word[source];
      if (source_word.valid) begin
        valid[output_link] = 1'b1;
        data[32 * output_link +: 32] = word == 0 ? stamp_header(source_word.data, source) : source_word.data;
      end
      if (source_word.marker != frame_marker)
        mismatch_alarm[output_link] = 1'b1;
    end

    tx_pipe_data[now % TX_PIPE] = data;
    tx_pipe_valid[now % TX_PIPE] = valid;
    tx_pipe_marker[now % TX_PIPE] = marker;
  endtask

  // One core edge

  // The swap is made at the read of slot 0's entry, phase 4,088, so a frame
  // that a phase load cuts short passes it on to the next one.
  task automatic swap_point(input int now);
    if (swap_pending && started && now != next_release && now - release_cycle == SWAP_READ_PHASE &&
        now - swap_request_cycle >= SWAP_LEAD)
      swap_tables();
  endtask

  task automatic advance(input int now);
    link_word_t written;
    logic at_release;
    int phase;

    for (int g = 0; g < GROUPS; g++)
      if (bist_running[g] && now >= bist_end_cycle[g])
        finish_bist(g);

    // The receive register samples from edge 0 on
    for (int link = 0; link < LINKS; link++) begin
      rx_history[link][now % RX_HISTORY] = '{data: rx_data[32 * link +: 32], valid: rx_valid[link],
                                          marker: rx_marker[link]};
      run_aligner(link, now, written);
      write_fifo(link, now, written);
    end

    at_release = now == next_release;
    if (at_release)
      start_frame(now);

    phase = now - release_cycle;
    if (started)
      fetch_entries(phase);

    read_and_transmit(now, phase);

    if (started && phase == EVALUATION_PHASE)
      evaluate_servo(now);
  endtask

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_core();
      request_head = request_tail;
      core_seen_ring_epoch = ring_epoch;
      core_epoch <= core_epoch + 1;
      tx_data <= '0;
      tx_valid <= '0;
      tx_marker <= '0;
      frame_pulse <= 1'b0;
      model_settling <= 1'b0;
    end else begin
      automatic int now = cycle;
      automatic int pushed = 0;
      automatic logic [31:0] rdata;
      automatic logic error;

      swap_point(now);

      // Ring requests due
      if (ring_epoch != core_seen_ring_epoch) begin
        core_seen_ring_epoch = ring_epoch;
        request_head = request_tail;
      end
      while (request_head != request_tail && request_due[request_head % REQUEST_QUEUE] <= clock_count) begin
        perform_request(request_write[request_head % REQUEST_QUEUE], request_addr[request_head % REQUEST_QUEUE],
                        request_wdata[request_head % REQUEST_QUEUE], now, rdata, error);
        response_rdata[(response_tail + pushed) % REQUEST_QUEUE] <= rdata;
        response_error[(response_tail + pushed) % REQUEST_QUEUE] <= error;
        pushed = pushed + 1;
        request_head = request_head + 1;
      end
      response_tail <= response_tail + pushed;

      advance(now);

      tx_data <= tx_pipe_data[(now + 1) % TX_PIPE];
      tx_valid <= tx_pipe_valid[(now + 1) % TX_PIPE];
      tx_marker <= tx_pipe_marker[(now + 1) % TX_PIPE];
      frame_pulse <= started && release_cycle == now;
      model_settling <= now < settle_until || bist_settle || swap_settle;
      cycle = now + 1;
    end
  end

  // Ring clock side

  // Either reset empties both queues. A core reset shows at once as a new
  // core epoch, which holds ready low until the ring side has flushed and
  // seen one clean edge.
  always @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_epoch <= ring_epoch + 1;
      response_head <= response_tail;
      ring_seen_core_epoch <= core_epoch;
      ring_ready <= 1'b0;
      ring_rsp_valid <= 1'b0;
      ring_rsp_rdata <= 32'h0;
      ring_rsp_error <= 1'b0;
    end else begin
      ring_rsp_valid <= 1'b0;
      ring_rsp_rdata <= 32'h0;
      ring_rsp_error <= 1'b0;

      if (!rst_n || core_epoch != ring_seen_core_epoch) begin
        ring_seen_core_epoch <= core_epoch;
        response_head <= response_tail;
        ring_ready <= 1'b0;
      end else begin
        if (ring_req_valid && ring_req_ready) begin
          request_write[request_tail % REQUEST_QUEUE] <= ring_req_write;
          request_addr[request_tail % REQUEST_QUEUE] <= ring_req_addr;
          request_wdata[request_tail % REQUEST_QUEUE] <= ring_req_wdata;
          request_due[request_tail % REQUEST_QUEUE] <= clock_count + REQUEST_DELAY - 1;
          request_tail <= request_tail + 1;
        end

        if (response_head != response_tail) begin
          ring_rsp_valid <= 1'b1;
          ring_rsp_rdata <= response_rdata[response_head % REQUEST_QUEUE];
          ring_rsp_error <= response_error[response_head % REQUEST_QUEUE];
          response_head <= response_head + 1;
        end

        ring_ready <= request_tail - request_head < REQUEST_QUEUE - 8;
      end
    end
  end

  assign ring_req_ready = ring_ready && rst_n && ring_rst_n && core_epoch == ring_seen_core_epoch;

endmodule
