// Top-level testbench: sunangel_fe beside the reference model, with its own scoreboard
module sunangel_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import bench_pkg::*;

  // Clocks
  real period_ns = 0.709;
  real ring_phase_ns = 3.3;
  real ring_stretch_ns = 0.0;
  logic clk = 0;
  logic ring_clk = 0;
  longint cycle = -41;
  realtime clk_rise_time = 0.0;

  initial begin
    real high_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    forever begin
      #(period_ns - high_ns);
      clk = 1;
      #(high_ns);
      clk = 0;
    end
  end

  always @(posedge clk) begin
    cycle = cycle + 1;
    clk_rise_time = $realtime;
  end

  // A stretched low phase moves the ring clock against the core clock. The two are
  // asynchronous, so a longer ring cycle is legal, and it lets a request be aimed.
  initial begin
    void'($value$plusargs("ring_phase_ns=%f", ring_phase_ns));
    if (ring_phase_ns <= 0.0 || ring_phase_ns > 10.0)
      fail($sformatf("ring phase %0.3f ns, expected above 0 and at most 10 ns", ring_phase_ns));
    #(ring_phase_ns);
    forever begin
      ring_clk = 1;
      #5.0;
      ring_clk = 0;
      #(5.0 + ring_stretch_ns);
      ring_stretch_ns = 0.0;
    end
  end

  // Design and model
  logic rst_n = 0;
  logic ring_rst_n = 0;
  wire [1023:0] rx_data;
  wire [31:0] rx_valid;
  wire [31:0] rx_marker;

  logic [1023:0] tx_data;
  logic [31:0] tx_valid;
  logic [31:0] tx_marker;
  logic frame_pulse;

  logic [1023:0] model_tx_data;
  logic [31:0] model_tx_valid;
  logic [31:0] model_tx_marker;
  logic model_frame_pulse;
  logic model_settling;

  logic dut_req_valid;
  logic dut_req_ready;
  logic dut_req_write;
  logic [19:0] dut_req_addr;
  logic [31:0] dut_req_wdata;
  logic dut_rsp_valid;
  logic [31:0] dut_rsp_rdata;
  logic dut_rsp_error;

  logic model_req_valid;
  logic model_req_ready;
  logic model_req_write;
  logic [19:0] model_req_addr;
  logic [31:0] model_req_wdata;
  logic model_rsp_valid;
  logic [31:0] model_rsp_rdata;
  logic model_rsp_error;

  sunangel_fe dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .rx_data        (rx_data),
    .rx_valid       (rx_valid),
    .rx_marker      (rx_marker),
    .tx_data        (tx_data),
    .tx_valid       (tx_valid),
    .tx_marker      (tx_marker),
    .frame_pulse    (frame_pulse),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_req_valid (dut_req_valid),
    .ring_req_ready (dut_req_ready),
    .ring_req_write (dut_req_write),
    .ring_req_addr  (dut_req_addr),
    .ring_req_wdata (dut_req_wdata),
    .ring_rsp_valid (dut_rsp_valid),
    .ring_rsp_rdata (dut_rsp_rdata),
    .ring_rsp_error (dut_rsp_error),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       ()
  );

  sunangel_model model (
    .clk            (clk),
    .rst_n          (rst_n),
    .rx_data        (rx_data),
    .rx_valid       (rx_valid),
    .rx_marker      (rx_marker),
    .tx_data        (model_tx_data),
    .tx_valid       (model_tx_valid),
    .tx_marker      (model_tx_marker),
    .frame_pulse    (model_frame_pulse),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_req_valid (model_req_valid),
    .ring_req_ready (model_req_ready),
    .ring_req_write (model_req_write),
    .ring_req_addr  (model_req_addr),
    .ring_req_wdata (model_req_wdata),
    .ring_rsp_valid (model_rsp_valid),
    .ring_rsp_rdata (model_rsp_rdata),
    .ring_rsp_error (model_rsp_error),
    .test_mode      (1'b0),
    .model_settling (model_settling)
  );

  // Senders, hosts and scoreboard
  for (genvar link = 0; link < LINKS; link++) begin : g_link
    link_sender #(.LINK(link)) sender (
      .clk    (clk),
      .cycle  (cycle),
      .data   (rx_data[32 * link +: 32]),
      .valid  (rx_valid[link]),
      .marker (rx_marker[link])
    );
  end

  ring_host host_dut (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .rst_n      (rst_n),
    .cycle      (cycle),
    .req_valid  (dut_req_valid),
    .req_ready  (dut_req_ready),
    .req_write  (dut_req_write),
    .req_addr   (dut_req_addr),
    .req_wdata  (dut_req_wdata),
    .rsp_valid  (dut_rsp_valid),
    .rsp_rdata  (dut_rsp_rdata),
    .rsp_error  (dut_rsp_error)
  );

  ring_host host_model (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .rst_n      (rst_n),
    .cycle      (cycle),
    .req_valid  (model_req_valid),
    .req_ready  (model_req_ready),
    .req_write  (model_req_write),
    .req_addr   (model_req_addr),
    .req_wdata  (model_req_wdata),
    .rsp_valid  (model_rsp_valid),
    .rsp_rdata  (model_rsp_rdata),
    .rsp_error  (model_rsp_error)
  );

  logic scoreboard_on = 0;

  tx_checker scoreboard (
    .clk       (clk),
    .cycle     (cycle),
    .enable    (scoreboard_on),
    .tx_data   (tx_data),
    .tx_valid  (tx_valid),
    .tx_marker (tx_marker)
  );

  // Loop bounds held in variables keep the test loops rolled up in the simulator
  int links = LINKS;
  int groups = GROUPS;
  int slots = SLOTS;
  string test_name = "workload";
  string step = "start";

  function automatic void begin_step(string name);
    step = name;
    $display("cycle %0d: %s", cycle, name);
  endfunction

  // Master frames run ahead of every link
  always @(negedge clk) begin
    while (master_start[master_start.size() - 1] <= cycle + 3)
      master_next_frame();
  end

  // Releases seen at frame_pulse
  typedef enum {INTERVAL_ANY, INTERVAL_NORMAL, INTERVAL_FREE} interval_rule_t;

  interval_rule_t interval_rule = INTERVAL_ANY;
  bit monitor_on = 0;
  bit pulse_before = 0;
  longint reset_release_cycle = 0;
  longint release_count = 0;
  longint last_irregular = -1;
  realtime release_time [$];

  function automatic void on_release();
    longint index = releases.size();
    int history = int'(index % HISTORY);
    longint first = reset_first_release[reset_first_release.size() - 1];

    releases.push_back(cycle);
    release_time.push_back(clk_rise_time);

    if (index == first) begin
      if (cycle != reset_release_cycle + FIRST_RELEASE)
        fail($sformatf("first release at edge %0d after reset, expected %0d",
                       cycle - reset_release_cycle, FIRST_RELEASE));
    end else begin
      longint interval;
      bit regular;
      interval = cycle - releases[index - 1];
      regular = interval >= FRAME_WORDS && interval <= FRAME_WORDS + 2;
      if (index == first + 1 && interval != NOMINAL_FRAME)
        fail($sformatf("second frame after reset is %0d cycles", interval));
      if (!regular) begin
        held_release.push_back(index);
        last_irregular = index;
      end
      if (interval_rule == INTERVAL_NORMAL && !regular)
        fail($sformatf("release %0d after a frame of %0d cycles", index, interval));
      if (interval_rule == INTERVAL_FREE && interval != NOMINAL_FRAME)
        fail($sformatf("release %0d after a frame of %0d cycles while free-running", index, interval));
    end

    // Skew of every link: age of the last marker written into its FIFO
    for (int link = 0; link < links; link++) begin
      longint written;
      longint frame;
      written = -1;
      frame = 0;
      for (int i = marker_edge[link].size() - 1; i >= 0; i--) begin
        if (marker_edge[link][i] + RX_TO_WRITE <= cycle) begin
          written = marker_edge[link][i] + RX_TO_WRITE;
          frame = marker_frame[link][i];
          break;
        end
      end
      release_frame[history][link] = frame;
      release_skew[history][link] = written < 0 ? 9999 : int'(cycle - written);
      release_in_range[history][link] = written >= 0 && cycle - written < SKEW_LIMIT;
    end
    release_count = releases.size();
  endfunction

  always @(negedge clk) begin
    if (monitor_on) begin
      if (frame_pulse !== 1'b0 && frame_pulse !== 1'b1)
        fail("frame_pulse unknown");
      if (frame_pulse === 1'b1) begin
        if (pulse_before)
          fail("frame_pulse high for more than one cycle");
        else
          on_release();
      end
      pulse_before = frame_pulse === 1'b1;

      if (measured_read_to_tx < 0 && releases.size() > reset_first_release[reset_first_release.size() - 1] &&
          tx_marker !== '0) begin
        measured_read_to_tx = int'(cycle - releases[releases.size() - 1]);
        $display("read to transmit: %0d cycles", measured_read_to_tx);
        if (measured_read_to_tx != READ_TO_TX || measured_read_to_tx > MAX_READ_TO_TX)
          fail($sformatf("read to transmit %0d cycles, expected %0d", measured_read_to_tx, READ_TO_TX));
      end
    end
  end

  // Cycle-by-cycle comparison with the model
  bit compare_on = 0;
  longint model_mismatches = 0;

  // Only the first few differing cycles are printed. The edges after rst_n falls are left
  // out until the outputs must be zero, because the model clears them at once.
  always @(negedge clk) begin
    if (compare_on && model_settling !== 1'b1 &&
        cycle >= reset_cycle[reset_cycle.size() - 1] + TX_RESET_EDGES) begin
      if (tx_data !== model_tx_data || tx_valid !== model_tx_valid ||
          tx_marker !== model_tx_marker || frame_pulse !== model_frame_pulse) begin
        model_mismatches++;
        if (model_mismatches <= 3) begin
          int out;
          out = 0;
          while (out < links - 1 && tx_data[32 * out +: 32] === model_tx_data[32 * out +: 32] &&
                 tx_valid[out] === model_tx_valid[out] && tx_marker[out] === model_tx_marker[out])
            out++;
          $display("ERROR at %0.1f ns: cycle %0d differs from the model: frame_pulse %b against %b,",
                   $realtime, cycle, frame_pulse, model_frame_pulse,
                   " output %0d %b %b %h against %b %b %h", out, tx_marker[out], tx_valid[out],
                   tx_data[32 * out +: 32], model_tx_marker[out], model_tx_valid[out],
                   model_tx_data[32 * out +: 32]);
        end
      end
    end
  end

  // Ring requests go to the design and the model alike, and one process judges the answers
  typedef enum {CHECK_NONE, CHECK_VALUE, CHECK_ACCEPTED, CHECK_REFUSED} ring_check_t;

  int request_count = 0;
  int judged_count = 0;
  bit request_exact [int];
  bit request_write [int];
  bit [19:0] request_address [int];
  ring_check_t request_check [int];
  bit [31:0] request_expected [int];
  bit [31:0] request_mask [int];
  string request_what [int];

  function automatic int ring_post(bit write, bit [19:0] address, bit [31:0] wdata, bit exact = 1,
                                   ring_check_t check = CHECK_NONE, bit [31:0] expected = 0,
                                   bit [31:0] mask = '1, string what = "");
    int id = request_count++;
    request_exact[id] = exact;
    request_write[id] = write;
    request_address[id] = address;
    request_check[id] = check;
    request_expected[id] = expected;
    request_mask[id] = mask;
    request_what[id] = what;
    host_dut.post(id, write, address, wdata);
    host_model.post(id, write, address, wdata);
    return id;
  endfunction

  function automatic void judge_response(int id);
    bit [31:0] data;
    bit error;
    if (!host_dut.done.exists(id)) begin
      if (request_check[id] != CHECK_NONE)
        fail($sformatf("%s: request to %h lost", request_what[id], request_address[id]));
      return;
    end
    data = host_dut.read_data[id];
    error = host_dut.read_error[id];
    if ((request_write[id] || error) && data != 0)
      fail($sformatf("request %0d to %h: write or error answered with data %h", id,
                     request_address[id], data));
    if (host_model.done.exists(id)) begin
      if (error != host_model.read_error[id])
        fail($sformatf("request %0d to %h: error %b, model %b", id, request_address[id], error,
                       host_model.read_error[id]));
      else if (request_exact[id] && data != host_model.read_data[id])
        fail($sformatf("request %0d to %h: data %h, model %h", id, request_address[id], data,
                       host_model.read_data[id]));
    end
    case (request_check[id])
      CHECK_VALUE:
        if (error || (data & request_mask[id]) != (request_expected[id] & request_mask[id]))
          fail($sformatf("%s: %h reads %h (error %b), expected %h under %h", request_what[id],
                         request_address[id], data, error, request_expected[id], request_mask[id]));
      CHECK_ACCEPTED:
        if (error)
          fail($sformatf("%s: %s of %h refused", request_what[id], request_write[id] ? "write" : "read",
                         request_address[id]));
      CHECK_REFUSED:
        if (!error)
          fail($sformatf("%s: %s of %h accepted", request_what[id], request_write[id] ? "write" : "read",
                         request_address[id]));
      default: ;
    endcase
  endfunction

  always @(negedge ring_clk) begin
    while (judged_count < request_count && host_dut.finished(judged_count) &&
           host_model.finished(judged_count)) begin
      judge_response(judged_count);
      judged_count++;
    end
  end

  task automatic ring_wait(input int id);
    wait (judged_count > id);
  endtask

  task automatic ring_settle();
    wait (judged_count == request_count);
  endtask

  task automatic ring_read(input bit [19:0] address, output bit [31:0] data, output bit error,
                           input bit exact = 1);
    int id = ring_post(0, address, 0, exact);
    wait (judged_count > id);
    data = host_dut.done.exists(id) ? host_dut.read_data[id] : 32'hDEAD_DEAD;
    error = host_dut.done.exists(id) ? host_dut.read_error[id] : 1'b1;
  endtask

  function automatic void expect_read(bit [19:0] address, bit [31:0] expected, bit [31:0] mask,
                                      string what, bit exact = 1);
    void'(ring_post(0, address, 0, exact, CHECK_VALUE, expected, mask, what));
  endfunction

  function automatic void expect_write(bit [19:0] address, bit [31:0] data, string what);
    void'(ring_post(1, address, data, 1, CHECK_ACCEPTED, 0, '1, what));
  endfunction

  function automatic void expect_refused(bit write, bit [19:0] address, string what);
    void'(ring_post(write, address, write ? 32'hFFFF_FFFF : 32'h0, 1, CHECK_REFUSED, 0, '1, what));
  endfunction

  // Waiting on the frame
  function automatic longint current_release();
    return release_count - 1;
  endfunction

  task automatic wait_release(input longint index);
    wait (release_count > index);
    @(negedge clk);
  endtask

  task automatic wait_next_release();
    wait_release(current_release() + 1);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_cycle(input longint target);
    wait (cycle >= target);
    @(negedge clk);
  endtask

  task automatic wait_phase(input int phase);
    if (cycle >= releases[releases.size() - 1] + phase)
      wait_next_release();
    wait_cycle(releases[releases.size() - 1] + phase);
  endtask

  // Requests that must land well before the servo evaluation
  task automatic early_in_frame(input int latest);
    if (cycle > releases[releases.size() - 1] + latest)
      wait_phase(50);
  endtask

  task automatic wait_phase_between(input int first, input int last);
    if (cycle < releases[releases.size() - 1] + first || cycle > releases[releases.size() - 1] + last)
      wait_phase(first);
  endtask

  // Steps whose outcome depends on the frame
  // Such a step starts in a window of frame phases and must end before the next release.
  // The window opens after the release's own alarm events, and its last phase leaves room
  // for 32 accesses of two ring clocks each at 15.02 core clocks a ring clock, with their
  // responses.
  localparam int WINDOW_FIRST = 100;
  localparam int WINDOW_LAST = 2400;

  task automatic begin_window(output longint frame);
    wait_phase_between(WINDOW_FIRST, WINDOW_LAST);
    frame = current_release();
  endtask

  task automatic end_window(input longint frame, input string what);
    ring_settle();
    if (current_release() != frame)
      fail($sformatf("%s ran past the end of frame %0d", what, frame));
  endtask

  // Relock on every link in the receive run. The last slot leaves the last link's
  // relock twelve cells to reach SYNC.
  localparam int RELOCK_FIRST_SLOT = 140;
  localparam int RELOCK_CELLS = 24;
  localparam int RELOCK_LAST_SLOT = RELOCK_FIRST_SLOT + LINKS - 1 + RELOCK_CELLS + 12;

  // Slot tables
  bit active_table = 0;
  longint swap_frame = -1;
  longint swap_registered = -1;
  longint swap_point = -1;
  longint swap_effect = -1;
  longint swap_latency = -1;
  int last_swap_phase = -1;

  function automatic bit [31:0] table_entry(int version, int slot);
    bit [31:0] entry;
    for (int lane = 0; lane < 4; lane++) begin
      int source;
      if (slot == 0)
        source = (8 * lane + 5 * version + 1) % LINKS;
      else
        source = int'(link_format::mix(seed, 32'(version) + 32'h7000, 32'(slot), 32'(lane)) % LINKS);
      entry[8 * lane +: 8] = {1'b1, 2'b00, 5'(source)};
    end

    // Registers run: the far links appear in every cell time, link 27 (out of range) at slot 0
    if (test_name == "registers") begin
      int far [4];
      far = '{5, 10, 20, 27};
      entry[23:16] = {1'b1, 2'b00, 5'(far[slot % 4])};
      if (slot == 0) begin
        entry[15:8] = {1'b1, 2'b00, 5'd27};
        entry[31:24] = {1'b0, 2'b00, 5'd3};
      end
    end
    return entry;
  endfunction

  function automatic void write_shadow(int group, int slot, bit [31:0] entry);
    void'(ring_post(1, {group < 0 ? STOP_ALL : 4'(group), 16'(slot)}, entry, 1, CHECK_ACCEPTED, 0, '1,
                    "shadow write"));
    for (int g = 0; g < GROUPS; g++) begin
      if (group < 0 || group == g)
        table_memory[g][!active_table][slot] = entry;
    end
  endfunction

  task automatic load_table(input int version);
    for (int slot = 0; slot < slots; slot++)
      write_shadow(-1, slot, table_entry(version, slot));
    for (int g = 0; g < groups; g++)
      table_known[g][!active_table] = 1;
    ring_settle();
  endtask

  // Every slot in the range a different permutation of the 32 links
  task automatic load_permutations(input int first_slot, input int last_slot);
    for (int slot = first_slot; slot <= last_slot; slot++) begin
      int order [LINKS];
      for (int i = 0; i < links; i++)
        order[i] = i;
      for (int i = links - 1; i > 0; i--) begin
        int j;
        int held;
        j = int'(link_format::mix(seed, 32'(slot), 32'(i), 32'h5157) % (i + 1));
        held = order[i];
        order[i] = order[j];
        order[j] = held;
      end
      for (int g = 0; g < groups; g++) begin
        bit [31:0] entry;
        for (int lane = 0; lane < 4; lane++)
          entry[8 * lane +: 8] = {1'b1, 2'b00, 5'(order[4 * g + lane])};
        write_shadow(g, slot, entry);
      end
    end
    for (int g = 0; g < groups; g++)
      table_known[g][!active_table] = 1;
    ring_settle();
  endtask

  // The swap is made at the first phase 4,088 read that comes at least 16 cycles
  // after the request was registered. A frame that a phase load ends before that
  // read passes the swap on, so the release is settled only once a frame has read it.
  function automatic void resolve_swap();
    longint k;
    if (swap_registered < 0 || swap_effect >= 0)
      return;
    for (k = swap_frame; k < releases.size(); k++) begin
      longint point;
      bit reached;
      point = releases[k] + SWAP_READ;
      reached = k + 1 < releases.size() ? releases[k + 1] > point : cycle > point;
      if (point - swap_registered >= SWAP_LEAD && reached)
        break;
    end
    if (k >= releases.size())
      return;

    swap_point = releases[k] + SWAP_READ;
    swap_effect = k + 1;
    for (int g = 0; g < groups; g++)
      table_epoch(g, swap_effect, !active_table, 1);
    $display("swap requested at phase %0d of release %0d, active from release %0d", last_swap_phase,
             swap_frame, swap_effect);
  endfunction

  always @(negedge clk)
    resolve_swap();

  // The swap's release follows from the phase that the sequencer recorded
  task automatic track_swap(input int id, input bit single = 1);
    bit [31:0] status;
    int phase;
    int status_id;
    longint frame = -1;
    longint first = reset_first_release[reset_first_release.size() - 1];

    status_id = ring_post(0, top_address(REG_SWAP), 0, 0);
    ring_wait(status_id);
    status = host_dut.read_data[status_id];
    phase = status[28:16];
    if (!host_dut.done.exists(status_id) || host_dut.read_error[status_id] || !host_dut.done.exists(id)) begin
      fail("swap request or its status read failed");
      return;
    end
    for (longint k = current_release(); k >= first && k >= current_release() - 3; k--) begin
      longint registered;
      registered = releases[k] + phase;
      if (registered >= host_dut.accept_cycle[id] && registered <= host_dut.response_cycle[id] &&
          (k == current_release() || registered < releases[k + 1]))
        frame = k;
    end
    if (frame < 0) begin
      fail($sformatf("SWAP.PHASE %0d fits no frame between acceptance and response", phase));
      frame = current_release();
    end

    last_swap_phase = phase;
    if (single)
      swap_latency = releases[frame] + phase - host_dut.accept_cycle[id];
    swap_frame = frame;
    swap_registered = releases[frame] + phase;
    swap_point = -1;
    swap_effect = -1;
    resolve_swap();
    if ((swap_point < 0 || host_dut.response_cycle[status_id] < swap_point) && status[0] !== 1'b1)
      fail($sformatf("SWAP.PENDING clear ahead of the swap (status %h)", status));
  endtask

  task automatic finish_swap();
    wait (swap_effect >= 0);
    wait_release(swap_effect);
    swap_registered = -1;
    active_table = !active_table;
    expect_read(top_address(REG_SWAP), {30'h0, active_table, 1'b0}, 32'h3, "SWAP after the swap", 0);
    ring_settle();
  endtask

  task automatic request_swap();
    int id;
    ring_settle();
    id = ring_post(1, top_address(REG_SWAP), 1, 1, CHECK_ACCEPTED, 0, '1, "swap request");
    ring_wait(id);
    track_swap(id);
  endtask

  // Two requests before one cut-off give one swap
  task automatic request_double_swap();
    int first_id;
    int second_id;
    ring_settle();
    first_id = ring_post(1, top_address(REG_SWAP), 1, 1, CHECK_ACCEPTED, 0, '1, "first of two swaps");
    second_id = ring_post(1, top_address(REG_SWAP), 1, 1, CHECK_ACCEPTED, 0, '1, "second of two swaps");
    ring_wait(second_id);
    track_swap(second_id, 0);
  endtask

  // Lock: TRACK read just after a release puts the phase load at or before that release.
  // A read answered by phase 4,000 saw the same evaluation in the design and the
  // model, so the servo run compares it exactly.
  task automatic wait_lock(input int reference, output longint normal);
    bit [31:0] status;
    int id;
    longint start = current_release();
    normal = -1;
    begin_step("waiting for the servo to lock");
    ring_settle();
    for (int attempt = 0; attempt < 10; attempt++) begin
      longint earlier;
      if (attempt > 0)
        wait_next_release();
      earlier = current_release();
      id = ring_post(0, top_address(REG_SERVO_STATUS), 0, 0);
      ring_wait(id);
      status = host_dut.read_data[id];
      if (earlier < 0 || host_dut.response_cycle[id] > releases[earlier] + 4000)
        continue;
      if (test_name == "servo" && host_model.done.exists(id) && host_model.read_data[id] != status)
        fail($sformatf("SERVO_STATUS reads %h, model %h", status, host_model.read_data[id]));
      if (status[0]) begin
        if (test_name == "servo" && (status[2:1] != 2'b10 || status[9:8] != 2'd1))
          fail($sformatf("SERVO_STATUS %h after the phase load, expected MARKER, no CANDIDATE, J = 1",
                         status));
        normal = earlier + 1;
        break;
      end
    end
    if (normal < 0) begin
      fail("servo never reached TRACK");
      normal = current_release() + 1;
    end
    wait_release(normal);
    if (!release_in_range[normal % HISTORY][reference] ||
        release_skew[normal % HISTORY][reference] != SETPOINT_RESET)
      fail($sformatf("reference skew %0d at the first normal release, expected %0d",
                     release_skew[normal % HISTORY][reference], SETPOINT_RESET));
    $display("locked: normal traffic from release %0d, %0d releases after release %0d", normal,
             normal - start, start);
  endtask

  function automatic void strict_from_release(longint index);
    strict_from = index;
    strict_to = NEVER;
  endfunction

  function automatic void strict_pause();
    strict_to = current_release();
  endfunction

  // Bring-up shared by the runs: table, swap and lock
  longint normal_from = 0;

  task automatic bring_up(input bit workload_table);
    begin_step("loading the first table");
    if (workload_table)
      load_permutations(0, slots - 1);
    else
      load_table(1);
    if (test_name == "registers")
      write_shadow(2, 0, table_memory[2][!active_table][0] & 32'hFFFF_FF00);

    // The receive run puts every link on one output in each slot of its relock, so
    // that a link reaching SYNC early shows on the outputs
    if (test_name == "receive")
      load_permutations(RELOCK_FIRST_SLOT, RELOCK_LAST_SLOT);
    request_swap();
    wait_lock(0, normal_from);
    finish_swap();
    if (swap_effect > normal_from)
      normal_from = swap_effect;
    strict_from_release(normal_from);
    interval_rule = INTERVAL_NORMAL;
    if (test_name == "registers") begin
      check_alarms_held();
      clear_alarms_in_frame();
    end else begin
      wait_phase(100);
      clear_alarms();
    end
    begin_step("traffic");
  endtask

  // Every link is out of range at the first releases, so every RANGE alarm is set here.
  // The counter writes carry the alarm clear bits, which only a LINK_STATUS write may act on.
  // Link 27 is out of range at every release, which would set its alarm again, so a link's
  // writes and its read stay within one frame. Eight links go in each window.
  localparam int ALARM_LINKS = 8;

  // Alarm clears in the alarm check that leave every partition's four summary bits unlike
  // any other's, so that one partition's bits answered in another's place show. Lane 1 takes
  // link 27, which is out of range, at slot 0, and link 27 is lane 3 of partition 6, so those
  // alarms are set again at every release and stay out of the codes.
  bit [3:0] summary_code [GROUPS] = '{4'b0000, 4'b1101, 4'b0001, 4'b1100, 4'b0100, 4'b1001, 4'b0101, 4'b1000};
  bit [LINKS-1:0] alarms_coded = '0;

  function automatic void clear_summary_codes(int first);
    for (int link = first; link < first + ALARM_LINKS; link++) begin
      if (summary_code[link / 4][link % 4]) begin
        expect_write(link_status_address(link), 32'h0000_000C, "alarm clear for the summary");
        alarms_coded[link] = 1;
      end
    end
  endfunction

  // All four summary words, each held to the model exactly and, on the links that the bench
  // knows, to its own expectation
  bit [15:0] summary_register [4] = '{REG_SYNC_SUMMARY0, REG_SYNC_SUMMARY1, REG_ALARM_SUMMARY0,
                                       REG_ALARM_SUMMARY1};
  string summary_name [4] = '{"SYNC_SUMMARY0", "SYNC_SUMMARY1", "ALARM_SUMMARY0", "ALARM_SUMMARY1"};

  function automatic void expect_summary(bit [LINKS-1:0] sync_expected, bit [LINKS-1:0] sync_known,
                                         bit [LINKS-1:0] alarm_expected, bit [LINKS-1:0] alarm_known,
                                         string what);
    for (int word = 0; word < 4; word++) begin
      bit [LINKS-1:0] expected;
      bit [LINKS-1:0] known;
      int first;
      expected = word < 2 ? sync_expected : alarm_expected;
      known = word < 2 ? sync_known : alarm_known;
      first = 16 * (word % 2);
      void'(ring_post(0, top_address(summary_register[word]), 0, 1, CHECK_VALUE, {16'h0, expected[first +: 16]},
                      {16'h0, known[first +: 16]}, $sformatf("%s %s", summary_name[word], what)));
    end
  endfunction

  task automatic check_alarms_held();
    begin_step("alarms across counter writes");
    for (int first = 0; first < links; first += ALARM_LINKS) begin
      longint frame;
      begin_window(frame);
      for (int link = first; link < first + ALARM_LINKS; link++) begin
        expect_write(hec_count_address(link), 32'h0000_000C, "HEC_COUNT");
        expect_write(loss_count_address(link), 32'h0000_000C, "LOSS_COUNT");
        expect_read(link_status_address(link), 32'h4, 32'h4, "RANGE alarm after counter writes", 0);
      end
      clear_summary_codes(first);
      expect_summary('1, '1, ~alarms_coded, '1, "with the alarms held");
      end_window(frame, "alarm check");
    end
  endtask

  task automatic clear_alarms();
    for (int link = 0; link < links; link++)
      expect_write(link_status_address(link), 32'h0000_000C, "alarm clear");
    ring_settle();
  endtask

  // The release after this frame sets exactly the alarms of its own events
  longint alarm_clear_frame = -1;

  task automatic clear_alarms_in_frame();
    begin_step("alarm clear");
    begin_window(alarm_clear_frame);
    clear_alarms();
    end_window(alarm_clear_frame, "alarm clear");
  endtask

  task automatic check_link_status(input bit [LINKS-1:0] range_expected,
                                   input bit [LINKS-1:0] mismatch_expected, input bit exact);
    int ids [LINKS];
    longint last = current_release();
    for (int link = 0; link < links; link++)
      ids[link] = ring_post(0, link_status_address(link), 0, exact);
    ring_settle();
    for (int link = 0; link < links; link++) begin
      bit [31:0] status;
      status = host_dut.read_data[ids[link]];
      if (status[0] !== 1'b1 || status[2] !== range_expected[link] || status[3] !== mismatch_expected[link])
        fail($sformatf("LINK_STATUS %0d reads %h, expected SYNC, RANGE %b, MISMATCH %b", link, status,
                       range_expected[link], mismatch_expected[link]));
      if (release_in_range[last % HISTORY][link] &&
          status[14:8] != release_skew[last % HISTORY][link] &&
          status[14:8] != release_skew[(last + 1) % HISTORY][link])
        fail($sformatf("LINK_STATUS %0d SKEW %0d, expected %0d", link, status[14:8],
                       release_skew[last % HISTORY][link]));
    end
  endtask

  function automatic void expect_counters(int link, int hec_errors, int losses);
    expect_read(hec_count_address(link), 32'(hec_errors), 32'hFFFF, "HEC_COUNT");
    expect_read(loss_count_address(link), 32'(losses), 32'hFFFF, "LOSS_COUNT");
  endfunction

  task automatic wait_sync(input int link);
    bit [31:0] status;
    bit error;
    begin_step($sformatf("waiting for link %0d to regain SYNC", link));
    for (int attempt = 0; attempt < 200; attempt++) begin
      ring_read(link_status_address(link), status, error, 0);
      if (status[0] === 1'b1)
        return;
      wait_cycles(100);
    end
    fail($sformatf("link %0d never regained SYNC", link));
  endtask

  // Master frames by index: the one that starts a little ahead
  function automatic longint future_frame(int ahead);
    return longint'(master_start.size()) - 1 + ahead;
  endfunction

  task automatic wait_master_frame(input longint frame);
    while (longint'(master_start.size()) <= frame)
      @(negedge clk);
  endtask

  // Core reset: asserted on a falling edge, released so that the next edge is edge 0
  task automatic core_reset_assert();
    rst_n = 0;
    reset_cycle.push_back(cycle);
    reset_first_release.push_back(releases.size());
    drop_waiting();
    active_table = 0;
    for (int g = 0; g < groups; g++)
      table_epoch(g, releases.size(), 0, 0);
  endtask

  task automatic core_reset_release(input int low_cycles);
    repeat (low_cycles) @(negedge clk);
    rst_n = 1;
    reset_release_cycle = cycle + 1;
  endtask

  task automatic away_from_ring_edges();
    // Lands on a core falling edge 2 to 3 ns after a ring rising edge
    forever begin
      realtime in_ring_cycle;
      @(negedge clk);
      in_ring_cycle = ($realtime - ring_phase_ns) - 10.0 * $floor(($realtime - ring_phase_ns) / 10.0);
      if (in_ring_cycle > 2.0 && in_ring_cycle < 3.0 && ring_stretch_ns == 0.0)
        break;
    end
  endtask

  task automatic drop_waiting();
    host_dut.drop_waiting();
    host_model.drop_waiting();
  endtask

  // Shadow writes cut by a reset: each entry is old or new, and the new ones a prefix
  task automatic check_prefix(input int group, input int first_slot, input bit [31:0] old_entries [$],
                              input bit [31:0] new_entries [$], input int answered, input string what);
    bit seen_old = 0;
    int ids [$];
    for (int i = 0; i < new_entries.size(); i++)
      ids.push_back(ring_post(0, group_address(group, 16'(first_slot + i)), 0, 0));
    ring_settle();
    for (int i = 0; i < new_entries.size(); i++) begin
      bit [31:0] data;
      data = host_dut.read_data[ids[i]];
      if (host_dut.read_error[ids[i]]) begin
        fail($sformatf("%s: shadow read refused", what));
      end else if (data == new_entries[i]) begin
        if (seen_old)
          fail($sformatf("%s: entry %0d written after an earlier one was dropped", what, i));
      end else if (data == old_entries[i]) begin
        seen_old = 1;
        if (i < answered)
          fail($sformatf("%s: answered write %0d not performed", what, i));
      end else begin
        fail($sformatf("%s: entry %0d reads %h, neither %h nor %h", what, i, data, old_entries[i],
                       new_entries[i]));
      end
      table_memory[group][!active_table][first_slot + i] = data;
    end
  endtask

  task automatic queue_shadow_writes(input int group, input int first_slot, input int count, input int salt,
                                     output bit [31:0] old_entries [$], output bit [31:0] new_entries [$],
                                     output int ids [$]);
    old_entries.delete();
    new_entries.delete();
    ids.delete();
    for (int i = 0; i < count; i++) begin
      old_entries.push_back(table_memory[group][!active_table][first_slot + i]);
      new_entries.push_back(link_format::mix(seed, 32'(salt), 32'(i), 0));
      ids.push_back(ring_post(1, group_address(group, 16'(first_slot + i)), new_entries[i], 0));
    end
  endtask

  function automatic int answered_prefix(int ids [$]);
    int answered = 0;
    foreach (ids[i]) begin
      if (host_dut.done.exists(ids[i]))
        answered = i + 1;
    end
    return answered;
  endfunction

  // Valid transmit bits, counted up to the first transmit cycle of each frame
  longint valid_bits = 0;
  longint valid_bits_at [longint];

  always @(negedge clk) begin
    if (release_count > 0 && cycle == releases[release_count - 1] + READ_TO_TX)
      valid_bits_at[release_count - 1] = valid_bits;
    valid_bits += 32 * $countones(tx_valid);
  end

  // Workload: full rate everywhere, a new permutation every slot
  task automatic test_workload();
    longint first;
    real cycles;
    real measured_period;
    real throughput;

    bring_up(1);
    first = normal_from;
    begin_step("measuring throughput");
    wait_cycle(releases[first] + 4000);
    wait_release(first + 2);
    wait_cycles(MAX_READ_TO_TX + 1);

    cycles = real'(releases[first + 2] - releases[first]);
    measured_period = (release_time[first + 2] - release_time[first]) / cycles;
    throughput = real'(valid_bits_at[first + 2] - valid_bits_at[first]) / (cycles * measured_period);
    $display("FIGURE throughput_gbps %0.1f", throughput);
    $display("FIGURE read_to_transmit_cycles %0d", measured_read_to_tx);
    $display("FIGURE activity_from_ns %0.1f", release_time[first]);
    $display("FIGURE activity_to_ns %0.1f", release_time[first + 2]);
    if (throughput < 1440.0)
      fail($sformatf("throughput %0.1f Gb/s", throughput));
  endtask

  // Receive path: offsets, zero-padded cells, idle cells and uneven justification
  // throughout, with header errors, sync losses and the counters on two links
  int error_slots [3] = '{10, 30, 50};

  task automatic test_receive();
    longint frame;
    bit [31:0] count;
    bit error;
    bit [LINKS-1:0] quiet_links = '1;

    bring_up(0);
    begin_step("master frames of 0, 1 and 2 justification words");
    justification_pattern = '{0, 2, 1};

    // Three separate HEC errors on link 6 and a marker inside a cell of link 11, then
    // seven bad headers in a row on link 6 in the next master frame
    begin_step("header errors");
    frame = future_frame(0);
    foreach (error_slots[i])
      add_cell_event(6, frame, error_slots[i], CELL_BAD_HEC);
    add_cell_event(11, frame, 40, CELL_STRAY_MARKER);
    for (int slot = 100; slot < 107; slot++)
      add_cell_event(6, frame + 1, slot, CELL_BAD_HEC);
    distrust_from[11] = current_release();
    trust_from[11] = NEVER;
    wait_master_frame(frame);

    // Bad headers in SYNC counted and passed on, the stray marker costing a loss
    wait_cycle(master_start[frame] + 16 * 60 + 200);
    expect_counters(6, 3, 0);
    expect_counters(11, 0, 1);
    ring_settle();
    wait_sync(11);
    trust_from[11] = current_release() + 2;

    // Seven bad headers in a row: back to HUNT, one loss
    wait_master_frame(frame + 1);
    wait_cycle(master_start[frame + 1] + 200);
    distrust_from[6] = current_release();
    trust_from[6] = NEVER;
    wait_cycle(master_start[frame + 1] + 16 * 110 + 200);
    ring_read(hec_count_address(6), count, error);
    if (error || count[15:0] < 9 || count[15:0] > 10)
      fail($sformatf("HEC_COUNT 6 reads %0d after seven more bad headers", count[15:0]));
    expect_read(loss_count_address(6), 32'h1, 32'hFFFF, "LOSS_COUNT after seven bad headers");
    wait_sync(6);
    trust_from[6] = current_release() + 2;

    begin_step("counter clears");
    expect_write(hec_count_address(6), 32'h0, "HEC_COUNT clear");
    expect_write(loss_count_address(6), 32'h0, "LOSS_COUNT clear");
    expect_write(loss_count_address(11), 32'h0, "LOSS_COUNT clear");
    expect_counters(6, 0, 0);
    expect_counters(11, 0, 0);
    ring_settle();

    // Every other link kept SYNC through the uneven frames, with no error counted
    wait_master_frame(frame + 3);
    wait_cycle(master_start[frame + 3] + 200);
    begin_step("links after the uneven frames");
    check_link_status('0, '0, 0);
    quiet_links[6] = 0;
    quiet_links[11] = 0;
    for (int link = 0; link < links; link++)
      if (quiet_links[link])
        expect_counters(link, 0, 0);
    ring_settle();
    if (scoreboard.last_words_checked == 0)
      fail("no valid slot 255 word 15 was checked");

    errors_on_every_link();
  endtask

  // Six bad headers in a row (SYNC kept) and then a stray marker on every link in one
  // master frame. Each counter is then cleared on its own, after an alarm clear that
  // must touch neither.
  task automatic errors_on_every_link();
    longint frame;

    begin_step("errors and a loss on every link");
    frame = future_frame(1);
    for (int link = 0; link < links; link++) begin
      for (int slot = 20; slot < 26; slot++)
        add_cell_event(link, frame, slot, CELL_BAD_HEC);
      add_cell_event(link, frame, RELOCK_FIRST_SLOT + link, CELL_STRAY_MARKER);

      // Word 8 passes the HEC in every other cell of the relock. Only headers count
      // towards SYNC, so the model and the design must still take six of them. A
      // false lock on word 8 fails at the next cell, which is why no two are adjacent.
      for (int later = 1; later < RELOCK_CELLS; later += 2)
        add_cell_event(link, frame, RELOCK_FIRST_SLOT + link + later, CELL_GOOD_PAYLOAD);
    end
    wait_master_frame(frame);
    wait_cycle(master_start[frame] + 16 * 20 - 100);
    for (int link = 0; link < links; link++) begin
      distrust_from[link] = current_release();
      trust_from[link] = NEVER;
    end
    wait_cycle(master_start[frame] + 16 * 180 + 200);

    for (int link = 0; link < links; link++)
      wait_sync(link);
    for (int link = 0; link < links; link++)
      trust_from[link] = current_release() + 2;

    begin_step("counters of every link");
    for (int link = 0; link < links; link++) begin
      expect_write(link_status_address(link), 32'h0000_000C, "alarm clear");
      expect_counters(link, 6, 1);
      expect_write(hec_count_address(link), 32'h0, "HEC_COUNT clear");
      expect_counters(link, 0, 1);
      expect_write(loss_count_address(link), 32'h0, "LOSS_COUNT clear");
      expect_counters(link, 0, 0);
    end
    ring_settle();
  endtask

  // Skews at one release and the slot 0 alarms
  task automatic check_skews();
    bit [LINKS-1:0] range_expected = '0;
    bit [LINKS-1:0] mismatch_expected = '0;
    int planned_link [4] = '{0, 5, 10, 20};
    int planned_skew [4] = '{64, 0, 1, 127};
    longint last;
    longint frame;

    begin_step("skews and alarms");
    last = normal_from;
    foreach (planned_link[i]) begin
      if (release_skew[last % HISTORY][planned_link[i]] != planned_skew[i])
        fail($sformatf("link %0d skew %0d, planned %0d", planned_link[i],
                       release_skew[last % HISTORY][planned_link[i]], planned_skew[i]));
    end
    if (release_in_range[last % HISTORY][27] || release_skew[last % HISTORY][27] != SKEW_LIMIT)
      fail($sformatf("link 27 skew %0d, planned %0d", release_skew[last % HISTORY][27], SKEW_LIMIT));

    // Read back after the release that follows the clear, once its alarm events are over
    wait_release(alarm_clear_frame + 1);
    begin_window(frame);
    range_expected[27] = 1;
    for (int out = 0; out < links; out++) begin
      bit [7:0] entry;
      entry = table_memory[out / 4][active_table][0][8 * (out % 4) +: 8];
      mismatch_expected[out] = entry[7] && !release_in_range[current_release() % HISTORY][entry[4:0]];
    end
    check_link_status(range_expected, mismatch_expected, 1);
    expect_summary('1, '1, range_expected | mismatch_expected, '1, "after the alarm clear");
    end_window(frame, "alarm read");
  endtask

  // Swap at the cut-off and one cycle after it, two requests in one frame, reset mid-load
  task automatic aim_swap(input int target);
    longint base;
    longint goal_cycle;
    realtime goal_time;
    int id;

    ring_settle();
    base = current_release();
    if (cycle > releases[base] + target - swap_latency - 100)
      base++;
    wait_release(base);
    goal_cycle = releases[base] + target - swap_latency;
    goal_time = clk_rise_time + real'(goal_cycle - cycle) * period_ns + 0.5 * period_ns;
    @(posedge ring_clk);
    while (goal_time - $realtime >= 20.0)
      @(posedge ring_clk);
    ring_stretch_ns = goal_time - $realtime - 10.0;
    id = ring_post(1, top_address(REG_SWAP), 1, 1, CHECK_ACCEPTED, 0, '1, "aimed swap");
    ring_wait(id);
    track_swap(id);
  endtask

  task automatic test_swap();
    bit seen_cutoff = 0;
    bit seen_late = 0;
    int version = 2;

    bring_up(0);

    // Requests aimed at phases 4,072 and 4,073, with slot 0 changed every time
    begin_step("swaps at the cut-off");
    load_table(version);
    for (int attempt = 0; attempt < 6 && !(seen_cutoff && seen_late); attempt++) begin
      int target;
      target = seen_cutoff ? SWAP_CUTOFF + 1 : SWAP_CUTOFF;
      if (attempt > 0) begin
        version++;
        for (int slot = 0; slot < slots; slot += 85)
          write_shadow(-1, slot, table_entry(version, slot));
      end
      aim_swap(target);
      if (last_swap_phase == SWAP_CUTOFF)
        seen_cutoff = 1;
      if (last_swap_phase == SWAP_CUTOFF + 1)
        seen_late = 1;
      finish_swap();
    end
    if (!seen_cutoff || !seen_late)
      fail("no swap request landed at the cut-off and one cycle after it");

    // Core reset with the shadow half written: idle until the first swap after it
    begin_step("core reset after half a table");
    version++;
    for (int slot = 0; slot < slots / 2; slot++)
      write_shadow(-1, slot, table_entry(version, slot));
    ring_settle();
    strict_pause();
    interval_rule = INTERVAL_ANY;
    away_from_ring_edges();
    core_reset_assert();
    core_reset_release(40);

    // The shadow after the reset is table B, whose contents the bench still knows
    expect_read(group_address(3, REG_TABLE_STATUS), 32'h0, 32'h3, "TABLE_STATUS after reset");
    for (int g = 0; g < groups; g++) begin
      if (!table_known[g][1])
        fail("table B unknown at the reset");
    end
    request_double_swap();
    wait_lock(0, normal_from);
    finish_swap();
    if (swap_effect > normal_from)
      normal_from = swap_effect;
    strict_from_release(normal_from);
    interval_rule = INTERVAL_NORMAL;
  endtask

  // Servo: lock from reset, false marker, lost reference, master steps, new reference
  localparam int FALSE_MARKER_SLOT = 100;

  // Evaluations after a step of 2 cycles: error -2 with J = 2, then error 0 with J = 1
  bit [31:0] small_step_status [3] = '{32'hFFFE_0205, 32'h0000_0105, 32'h0000_0105};
  int small_step_frame [3] = '{4098, 4097, 4097};

  // Evaluations after a set point 40 lower for one frame: errors 40, -1, 0, 1, 1 and 0
  localparam int SETPOINT_LOWERED = SETPOINT_RESET - 40;
  bit [31:0] setpoint_step_status [6] = '{32'h0028_0005, 32'hFFFF_0205, 32'h0000_0205,
                                          32'h0001_0105, 32'h0001_0005, 32'h0000_0105};
  int setpoint_step_frame [6] = '{4096, 4098, 4098, 4097, 4096, 4097};

  task automatic test_servo();
    longint frame;
    longint step_release;

    // The master's first frame after the reset lasts 4,096 cycles and writes the reference's
    // marker 30 cycles before the first evaluation. The phase load comes at the second
    // evaluation, and the release after it ends an irregular frame.
    bring_up(0);
    if (last_irregular != reset_first_release[0] + 2)
      fail($sformatf("first phase load at release %0d, expected 2", last_irregular - reset_first_release[0]));
    interval_rule = INTERVAL_FREE;

    // Master frames F and F + 1 each carry a false marker on the reference at the header of
    // slot 100, and the reference is lost in F + 2 and F + 3. Each evaluation comes about
    // 120 cycles into the master frame whose marker it uses and takes the last marker before
    // it, so the true marker of F + 1 supersedes the false one of F. The false marker of F + 1
    // is the only one before the next evaluation, and its error of -1,600 (16 cycles a slot
    // ahead of the true marker) becomes a candidate. The candidate outlives the evaluation
    // without a marker and is dropped at the true marker of F + 4. Neither may move the frame.
    begin_step("false markers and lost reference");
    frame = future_frame(0);
    add_cell_event(0, frame, FALSE_MARKER_SLOT, CELL_HEADER_MARKER);
    add_cell_event(0, frame + 1, FALSE_MARKER_SLOT, CELL_HEADER_MARKER);
    lost_from[0] = frame + 2;
    lost_to[0] = frame + 4;
    wait_master_frame(frame + 1);
    wait_cycle(master_start[frame + 1] + 200);
    expect_read(top_address(REG_SERVO_STATUS), 32'h0000_0105, 32'hFFFF_0307,
                "SERVO_STATUS after a false marker and a true one");
    wait_master_frame(frame + 2);
    wait_cycle(master_start[frame + 2] + 200);
    expect_read(top_address(REG_SERVO_STATUS), {16'(-16 * FALSE_MARKER_SLOT), 16'h0107}, 32'hFFFF_0307,
                "SERVO_STATUS after a false marker alone");
    wait_master_frame(frame + 3);
    wait_cycle(master_start[frame + 3] + 200);
    expect_read(top_address(REG_SERVO_STATUS), {16'(-16 * FALSE_MARKER_SLOT), 16'h0103}, 32'hFFFF_0307,
                "SERVO_STATUS without a reference marker");

    // The master's phase steps by 2,049 cycles at the end of F + 4, which is already
    // planned, so the reference returns normally first. The first evaluation that sees
    // the step takes an error of 2,048 as the candidate. F + 5 has no justification
    // word, so the next error is -2,048, which is within 2 of the candidate modulo 4,097
    // and loads the phase. No evaluation can load a phase before the second frame from here.
    begin_step("master phase step");
    strict_to = current_release() + 2;
    step_release = current_release();
    pending_justification = '{1, 0};
    pending_step = 2049;
    wait_master_frame(frame + 4);
    wait_cycle(master_start[frame + 4] + 200);
    expect_read(top_address(REG_SERVO_STATUS), 32'h0000_0105, 32'hFFFF_0307,
                "SERVO_STATUS after the reference returned");
    ring_settle();
    interval_rule = INTERVAL_ANY;

    // Relock within a few frames
    while (last_irregular <= step_release && current_release() < step_release + 6)
      wait_next_release();
    if (last_irregular <= step_release)
      fail("no phase load after the master step");
    if (last_irregular + 1 - step_release > 5)
      fail($sformatf("relock after the step took %0d frames", last_irregular + 1 - step_release));
    normal_from = last_irregular + 1;
    strict_from_release(normal_from);
    wait_release(normal_from);
    if (release_skew[normal_from % HISTORY][0] != SETPOINT_RESET)
      fail($sformatf("reference skew %0d after the step", release_skew[normal_from % HISTORY][0]));
    interval_rule = INTERVAL_NORMAL;

    // Master frame F lasts 4,099 cycles and F + 1 lasts 4,096. The evaluation that sees the
    // marker of F + 1 takes an error of -2 and sets J = 2, and the next one sees an error of 0.
    // The integrator must hold at the first, where |u| is 2, or the second sets J = 2 again.
    begin_step("small master phase step");
    frame = future_frame(0);
    step_release = current_release();
    pending_justification = '{1, 0};
    pending_step = 2;
    for (int k = 0; k < 3; k++) begin
      longint index;
      index = step_release + k + 2;
      wait_release(index);
      if (releases[index] - releases[index - 1] != small_step_frame[k])
        fail($sformatf("frame %0d after the small step lasts %0d cycles up to release %0d, expected %0d",
                       k + 1, releases[index] - releases[index - 1], index, small_step_frame[k]));
      wait_master_frame(frame + k + 1);
      wait_cycle(master_start[frame + k + 1] + 200);
      expect_read(top_address(REG_SERVO_STATUS), small_step_status[k], 32'hFFFF_0307,
                  $sformatf("SERVO_STATUS after evaluation %0d of the small step", k + 1));
    end
    ring_settle();

    // The lower set point gives e = u = 40 at one evaluation, and the integrator must hold
    // there. Restored in the next frame, it gives e = u = -1 and I = -1, so floor(I / 16)
    // keeps J = 2 for one more frame before the error of 1 that this leaves brings I to 1.
    // Every frame stays within 4,096 to 4,098 cycles, so the words are checked throughout.
    begin_step("set point step");
    begin_window(step_release);
    expect_write(top_address(REG_SERVO_CTRL), {17'h0, 7'(SETPOINT_LOWERED), 8'h00}, "set point lowered");
    end_window(step_release, "set point write");
    for (int k = 0; k < 6; k++) begin
      longint index;
      longint window;
      index = step_release + k + 1;
      wait_release(index);
      if (releases[index] - releases[index - 1] != setpoint_step_frame[k])
        fail($sformatf("frame %0d of the set point step lasts %0d cycles up to release %0d, expected %0d",
                       k + 1, releases[index] - releases[index - 1], index, setpoint_step_frame[k]));
      begin_window(window);
      expect_read(top_address(REG_SERVO_STATUS), setpoint_step_status[k], 32'hFFFF_0307,
                  $sformatf("SERVO_STATUS after evaluation %0d of the set point step", k + 1));
      if (k == 0)
        expect_write(top_address(REG_SERVO_CTRL), SERVO_CTRL_RESET, "set point restored");
      end_window(index, "reads of the set point step");
    end
    if (release_skew[(step_release + 6) % HISTORY][0] != SETPOINT_RESET)
      fail($sformatf("reference skew %0d after the set point step", release_skew[(step_release + 6) % HISTORY][0]));

    // New reference link 1, by way of link 2, whose markers come one cycle after link 1's.
    // The candidate taken on link 2 must not confirm a phase load on link 1, and a
    // rewrite of the same reference keeps the candidate.
    begin_step("reference change");
    early_in_frame(3000);
    strict_pause();
    interval_rule = INTERVAL_ANY;
    expect_write(top_address(REG_SERVO_CTRL), SERVO_CTRL_RESET | 2, "reference change to link 2");
    expect_read(top_address(REG_SERVO_STATUS), 32'h0, 32'h3, "SERVO_STATUS after a reference change");
    wait_release(current_release() + 1);
    expect_read(top_address(REG_SERVO_STATUS), 32'h2, 32'h3, "SERVO_STATUS with a candidate on link 2");
    step_release = current_release();
    expect_write(top_address(REG_SERVO_CTRL), SERVO_CTRL_RESET | 1, "reference change to link 1");
    expect_read(top_address(REG_SERVO_STATUS), 32'h0, 32'h3,
                "SERVO_STATUS after a change that drops a candidate");
    wait_release(step_release + 1);
    if (last_irregular > step_release)
      fail("phase load confirmed by the candidate of the former reference");
    expect_read(top_address(REG_SERVO_STATUS), 32'h2, 32'h3, "SERVO_STATUS with a candidate on link 1");
    expect_write(top_address(REG_SERVO_CTRL), SERVO_CTRL_RESET | 1, "SERVO_CTRL rewritten");
    expect_read(top_address(REG_SERVO_STATUS), 32'h2, 32'h3, "SERVO_STATUS after a rewrite of the reference");
    while (last_irregular <= step_release && current_release() < step_release + 6)
      wait_next_release();
    if (last_irregular <= step_release)
      fail("no phase load after the reference change");
    normal_from = last_irregular + 1;
    strict_from_release(normal_from);
    wait_release(normal_from);
    if (release_skew[normal_from % HISTORY][1] != SETPOINT_RESET)
      fail($sformatf("new reference skew %0d", release_skew[normal_from % HISTORY][1]));
    interval_rule = INTERVAL_NORMAL;
    expect_read(top_address(REG_SERVO_CTRL), SERVO_CTRL_RESET | 1, 32'h0000_7F1F, "SERVO_CTRL");
    wait_phase(1000);

    acquire_at_window_edge();
  endtask

  // Acquisition with the reference's marker at the edge of the servo's window. The master's
  // frames alternate 4,096 and 4,098 cycles from the first one after a core reset, whose
  // marker on the reference is written at D(0) - 11. Evaluations 0 and 2 then see no marker
  // and evaluations 1 and 3 an error of -35, so the candidate of evaluation 1 must outlive
  // evaluation 2 and load the phase at evaluation 3. The trailing link is out of range until
  // the phase load and in range from its release on.
  localparam int EDGE_REFERENCE = 3;
  localparam int EDGE_TRAILING = 4;
  localparam int EDGE_MARKER_LEAD = 11;
  localparam int EDGE_READS = 5;

  // SERVO_STATUS after releases 1 to 4: no marker, candidate, candidate kept, phase load
  bit [31:0] edge_status [4] = '{32'h0000_0100, 32'hFFDD_0106, 32'hFFDD_0102, 32'hFFDD_0105};

  task automatic acquire_at_window_edge();
    longint frame;
    longint reset_edge;
    longint first;

    begin_step("acquisition at the window edge");
    ring_settle();

    // The reset ends where the reference's marker in master frame F lands at D(0) - 11. F is
    // the next frame to start if that leaves room for the reset, else the one after, which
    // then follows a nominal frame.
    frame = future_frame(0);
    reset_edge = master_start[frame] + link_delay[EDGE_REFERENCE] + RX_TO_WRITE + EDGE_MARKER_LEAD -
                 (FIRST_RELEASE + SERVO_EVALUATION);
    if (reset_edge < cycle + 40) begin
      pending_justification = '{1};
      frame++;
      reset_edge += NOMINAL_FRAME;
    end
    justification_pattern = frame % 2 == 0 ? '{0, 2} : '{2, 0};

    // The frame that the reset cuts is checked exactly up to the reset
    away_from_ring_edges();
    strict_to = current_release() + 1;
    interval_rule = INTERVAL_ANY;
    core_reset_assert();
    wait_cycle(reset_edge - 1);
    rst_n = 1;
    reset_release_cycle = cycle + 1;
    if (reset_release_cycle != reset_edge)
      fail($sformatf("core reset released for edge %0d, planned %0d", reset_release_cycle, reset_edge));
    first = reset_first_release[reset_first_release.size() - 1];

    // Reference, a few entries by broadcast and a swap, all in frame 0
    expect_write(top_address(REG_SERVO_CTRL), SERVO_CTRL_RESET | EDGE_REFERENCE, "reference after the reset");
    for (int slot = 0; slot < slots; slot += 51)
      write_shadow(-1, slot, table_entry(3, slot));
    request_swap();
    finish_swap();

    for (int k = 1; k <= EDGE_READS; k++) begin
      longint index;
      bit in_range;
      index = first + k;
      wait_release(index);
      wait_phase_between(100, 2400);
      if (current_release() != index)
        fail($sformatf("reads after release %0d of the acquisition came late", k));
      in_range = release_in_range[index % HISTORY][EDGE_TRAILING];
      void'(ring_post(0, top_address(REG_SERVO_STATUS), 0, 1, k <= 4 ? CHECK_VALUE : CHECK_NONE,
                      k <= 4 ? edge_status[k - 1] : 32'h0, '1,
                      $sformatf("SERVO_STATUS after release %0d of the acquisition", k)));
      expect_read(link_status_address(EDGE_TRAILING),
                  {17'h0, 7'(in_range ? release_skew[index % HISTORY][EDGE_TRAILING] : 0), 5'h0, !in_range, 2'b01},
                  in_range ? 32'h0000_7F05 : 32'h0000_0005, "LINK_STATUS of the trailing link");
      expect_write(link_status_address(EDGE_TRAILING), 32'h0000_0004, "RANGE clear of the trailing link");
      end_window(index, "reads of the acquisition");
    end

    if (last_irregular <= first)
      fail($sformatf("no phase load in %0d evaluations after the reset", EDGE_READS));
    else if (last_irregular != first + 4)
      fail($sformatf("phase load at release %0d after the reset, expected 4", last_irregular - first));
    for (int k = 1; k <= EDGE_READS; k++) begin
      if (release_in_range[(first + k) % HISTORY][EDGE_TRAILING] != (k >= 4))
        fail($sformatf("trailing link %s at release %0d of the acquisition",
                       k >= 4 ? "out of range" : "in range", k));
    end
    normal_from = first + EDGE_READS;
    strict_from_release(normal_from);
    interval_rule = INTERVAL_NORMAL;
    if (release_skew[normal_from % HISTORY][EDGE_REFERENCE] != SETPOINT_RESET)
      fail($sformatf("reference skew %0d after the acquisition", release_skew[normal_from % HISTORY][EDGE_REFERENCE]));
    wait_phase(1000);
  endtask

  // Resets: ring alone, core alone, a short core pulse, each with requests queued
  task automatic test_resets();
    bit [31:0] old_entries [$];
    bit [31:0] new_entries [$];
    int ids [$];
    int answered;
    int first_id;
    longint first;
    bit [31:0] data;
    bit error;
    bit [31:0] swap_before;

    bring_up(0);
    ring_read(top_address(REG_SWAP), swap_before, error, 0);

    // Ring reset in mid-traffic with twelve shadow writes queued, over entries of known value
    begin_step("ring reset");
    for (int i = 0; i < 12; i++)
      write_shadow(3, 200 + i, 32'h0101_0101 * i);
    ring_settle();
    queue_shadow_writes(3, 200, 12, 32'h4242, old_entries, new_entries, ids);
    while (!host_dut.accept_cycle.exists(ids[3]))
      @(posedge ring_clk);
    @(posedge ring_clk);
    #2.5;
    ring_rst_n = 0;
    drop_waiting();
    first_id = ring_post(0, top_address(REG_ID), 0, 1, CHECK_VALUE, ID_VALUE, '1, "first access after the ring reset");
    repeat (3) @(posedge ring_clk);
    #2.5;
    ring_rst_n = 1;
    answered = answered_prefix(ids);
    ring_wait(first_id);
    check_prefix(3, 200, old_entries, new_entries, answered, "ring reset");
    expect_read(top_address(REG_SWAP), swap_before, 32'h3, "SWAP after the ring reset", 0);
    ring_settle();

    // Core reset in mid-traffic with shadow writes, a reference change and a swap queued.
    // The writes go to table A, the shadow before the reset. After it table B is the
    // shadow, so a replayed write would show there.
    begin_step("core reset");
    queue_shadow_writes(3, 220, 6, 32'h4343, old_entries, new_entries, ids);
    void'(ring_post(1, top_address(REG_SERVO_CTRL), 32'h0000_3005, 0));
    void'(ring_post(1, top_address(REG_SWAP), 1, 0));
    while (!host_dut.accept_cycle.exists(ids[1]))
      @(posedge ring_clk);
    strict_pause();
    interval_rule = INTERVAL_ANY;
    away_from_ring_edges();
    core_reset_assert();
    first_id = ring_post(0, top_address(REG_SERVO_CTRL), 0, 1, CHECK_VALUE, SERVO_CTRL_RESET, '1,
                         "first access after the core reset");
    core_reset_release(40);
    table_known[3][0] = 0;
    ring_wait(first_id);
    for (int i = 0; i < 6; i++)
      expect_read(group_address(3, 16'(220 + i)), table_memory[3][1][220 + i], '1,
                  "table B after the core reset");

    // Idle words with markers, exactly, in the first frame
    first = reset_first_release[reset_first_release.size() - 1];
    strict_from = first;
    strict_to = first + 1;
    expect_read(top_address(REG_SWAP), 32'h0, 32'h3, "SWAP after the core reset");
    expect_read(top_address(REG_SERVO_STATUS), 32'h0, '1, "SERVO_STATUS after the core reset");
    expect_read(top_address(REG_FRAME_COUNT), 32'h0, 32'hFFFF_FFF8, "FRAME_COUNT after the core reset", 0);
    wait_release(first + 1);
    expect_read(group_address(0, REG_TABLE_STATUS), 32'h0, 32'h3, "TABLE_STATUS after the core reset");
    ring_settle();

    // A core reset pulse of a few nanoseconds, with writes queued
    begin_step("short core reset");
    expect_write(top_address(REG_SERVO_CTRL), 32'h0000_4100, "set point");
    ring_settle();
    queue_shadow_writes(4, 0, 4, 32'h4444, old_entries, new_entries, ids);
    table_known[4][!active_table] = 0;
    away_from_ring_edges();
    core_reset_assert();
    first_id = ring_post(0, top_address(REG_SERVO_CTRL), 0, 1, CHECK_VALUE, SERVO_CTRL_RESET, '1,
                         "first access after a short core reset");
    core_reset_release(4);
    @(posedge ring_clk);
    @(negedge ring_clk);
    if (dut_req_ready !== 1'b0)
      fail("ring_req_ready high at the first ring clock after a short core reset");
    ring_wait(first_id);
    first = reset_first_release[reset_first_release.size() - 1];
    strict_from = first;
    strict_to = first + 1;
    wait_release(first + 1);
    expect_read(top_address(REG_SWAP), 32'h0, 32'h3, "SWAP after a short core reset");
  endtask

  // Partition 5 starts BIST before its links' markers, with skews of 0, 44 and 127 among them.
  // Partition 4 starts it after the marker of its link 16, the oldest that is still in range.
  localparam int EARLY_BIST_GROUP = 5;
  localparam int LATE_BIST_GROUP = 4;
  localparam int OLDEST_LINK = 16;
  int early_bist_link [3] = '{20, 21, 22};
  int early_bist_skew [3] = '{127, 44, 0};

  bit bist_started [GROUPS];

  function automatic void begin_bist(int group, longint frame);
    bist_started[group] = 1;
    for (int out = 4 * group; out < 4 * group + 4; out++) begin
      loose_from[out] = frame;
      loose_to[out] = NEVER;
      distrust_from[out] = frame;
      trust_from[out] = NEVER;
    end
  endfunction

  function automatic void expect_skew(int link, int skew, string what);
    expect_read(link_status_address(link), {17'h0, 7'(skew), 8'h01}, 32'h0000_7F0D, what);
  endfunction

  // Registers: every register, unmapped addresses, read-only writes, LINK_ENABLE
  bit [15:0] bad_top [6] = '{16'h0006, 16'h00FF, 16'h0103, 16'h0180, 16'h1000, 16'hFFFF};
  bit [15:0] bad_group [5] = '{16'h0103, 16'h01FF, 16'h0200, 16'h8000, 16'hFFFF};
  bit [15:0] bad_fourth [3] = '{16'h013F, 16'h0157, 16'h016F};

  task automatic test_registers();
    bit [31:0] data;
    bit error;
    longint frame;
    int id;

    bring_up(0);
    check_skews();

    // Top, with the set point changed only between two servo evaluations
    begin_step("top registers");
    expect_read(top_address(REG_SERVO_STATUS), 32'h0000_0105, 32'h0000_0307, "SERVO_STATUS", 0);
    expect_refused(1, top_address(REG_SERVO_STATUS), "SERVO_STATUS");
    expect_read(top_address(REG_ID), ID_VALUE, '1, "ID");
    expect_refused(1, top_address(REG_ID), "ID");
    expect_read(top_address(REG_ID), ID_VALUE, '1, "ID after a refused write");
    expect_read(top_address(REG_TEST), 32'h0, 32'h1, "TEST");
    expect_refused(1, top_address(REG_TEST), "TEST");
    expect_refused(1, top_address(REG_FRAME_COUNT), "FRAME_COUNT");
    expect_read(top_address(REG_SWAP), {30'h0, active_table, 1'b0}, 32'h3, "SWAP", 0);
    ring_settle();
    early_in_frame(3000);
    frame = current_release();
    expect_read(top_address(REG_SERVO_CTRL), SERVO_CTRL_RESET, 32'h0000_7F1F, "SERVO_CTRL");
    expect_write(top_address(REG_SERVO_CTRL), 32'h0000_4200, "SERVO_CTRL");
    expect_read(top_address(REG_SERVO_CTRL), 32'h0000_4200, 32'h0000_7F1F, "SERVO_CTRL");
    expect_write(top_address(REG_SERVO_CTRL), SERVO_CTRL_RESET, "SERVO_CTRL");
    id = ring_post(0, top_address(REG_FRAME_COUNT), 0, 0);
    ring_wait(id);
    if (current_release() != frame || cycle > releases[frame] + SERVO_EVALUATION)
      fail("set point change spanned a servo evaluation");
    data = host_dut.read_data[id];
    if (data + 1 < release_count - reset_first_release[0] || data > release_count - reset_first_release[0] + 1)
      fail($sformatf("FRAME_COUNT %0d after %0d releases", data, release_count));

    begin_step("link registers");
    for (int link = 0; link < links; link++) begin
      expect_write(link_status_address(link), 32'h0000_000C, "LINK_STATUS");
      expect_write(hec_count_address(link), 32'h0, "HEC_COUNT");
      expect_write(loss_count_address(link), 32'h0, "LOSS_COUNT");
      if (link % 8 == 7)
        expect_counters(link, 0, 0);
    end

    begin_step("unmapped addresses");
    foreach (bad_top[i]) begin
      expect_refused(0, top_address(bad_top[i]), "unmapped top register");
      expect_refused(1, top_address(bad_top[i]), "unmapped top register");
    end
    foreach (bad_fourth[i]) begin
      expect_refused(0, top_address(bad_fourth[i]), "unmapped fourth word");
      expect_refused(1, top_address(bad_fourth[i]), "unmapped fourth word");
    end
    for (int stop = 9; stop < 15; stop++) begin
      expect_refused(0, {4'(stop), 16'h0000}, "unmapped stop");
      expect_refused(1, {4'(stop), 16'h0100}, "unmapped stop");
    end
    expect_refused(0, {STOP_ALL, REG_LINK_ENABLE}, "broadcast read");

    // Partitions
    begin_step("partition registers");
    for (int g = 0; g < groups; g++) begin
      bit [31:0] pattern;
      int slot;
      pattern = link_format::mix(seed, 32'h5555, 32'(g), 0);
      slot = (37 * g + 11) % SLOTS;
      expect_read(group_address(g, REG_LINK_ENABLE), 32'hFF, 32'hFF, "LINK_ENABLE");
      expect_read(group_address(g, REG_TABLE_STATUS), {30'h0, 1'b1, active_table}, 32'h3, "TABLE_STATUS");
      expect_refused(1, group_address(g, REG_TABLE_STATUS), "TABLE_STATUS");
      expect_read(group_address(g, REG_BIST), 32'h0, 32'h3F03, "BIST");
      if (table_known[g][!active_table])
        expect_read(group_address(g, 16'(slot)), table_memory[g][!active_table][slot], '1, "SHADOW");
      write_shadow(g, slot, pattern);
      expect_read(group_address(g, 16'(slot)), pattern, '1, "SHADOW written");
      write_shadow(g, slot, ~pattern);
      expect_read(group_address(g, 16'(slot)), ~pattern, '1, "SHADOW written");
      if (g == 0 || g == GROUPS - 1) begin
        foreach (bad_group[i]) begin
          expect_refused(0, group_address(g, bad_group[i]), "unmapped partition register");
          expect_refused(1, group_address(g, bad_group[i]), "unmapped partition register");
        end
      end
    end
    expect_write({STOP_ALL, REG_LINK_ENABLE}, 32'hFF, "broadcast LINK_ENABLE");
    for (int g = 0; g < groups; g++)
      expect_read(group_address(g, REG_LINK_ENABLE), 32'hFF, 32'hFF, "LINK_ENABLE after broadcast");

    // A broadcast write reports no error, even where every partition ignores it
    expect_write({STOP_ALL, REG_TABLE_STATUS}, 32'h0, "broadcast write to a read-only register");
    expect_write({STOP_ALL, 16'h0200}, 32'h0, "broadcast write to an unmapped register");
    expect_read(group_address(6, REG_TABLE_STATUS), {30'h0, 1'b1, active_table}, 32'h3,
                "TABLE_STATUS after a broadcast write");
    ring_settle();

    // Transmit link 9 and receive link 13 off for a frame, while the reference link's
    // partition runs BIST across a servo evaluation. Two more partitions run BIST across the
    // next release, one started ahead of its links' markers and one after the oldest of them.
    begin_step("links disabled");
    wait_phase_between(1900, 2200);
    frame = current_release();
    begin_bist(EARLY_BIST_GROUP, frame);
    expect_write(group_address(EARLY_BIST_GROUP, REG_BIST), 32'h1, "BIST start ahead of the markers");
    for (int link = 4 * LATE_BIST_GROUP; link < 4 * LATE_BIST_GROUP + 4; link++)
      expect_write(link_status_address(link), 32'h0000_000C, "alarm clear before BIST");
    for (int link = 4 * EARLY_BIST_GROUP; link < 4 * EARLY_BIST_GROUP + 4; link++)
      expect_write(link_status_address(link), 32'h0000_000C, "alarm clear before BIST");
    loose_from[9] = frame;
    loose_to[9] = frame + 1;
    tx_off_from[9] = frame + 1;
    distrust_from[13] = frame;
    trust_from[13] = NEVER;
    expect_write(group_address(3, REG_LINK_ENABLE), 32'hFD, "LINK_ENABLE");
    id = ring_post(1, group_address(2, REG_LINK_ENABLE), 32'hDF, 1, CHECK_ACCEPTED, 0, '1, "LINK_ENABLE");
    ring_wait(id);
    if (current_release() != frame)
      fail("LINK_ENABLE write took a whole frame");
    start_bist();
    start_late_bist(frame);
    wait_release(frame + 1);
    if (releases[frame + 1] - releases[frame] != NOMINAL_FRAME)
      fail($sformatf("frame of %0d cycles during BIST", releases[frame + 1] - releases[frame]));
    expect_read(top_address(REG_SERVO_STATUS), 32'h0000_0101, 32'h0000_0307,
                "SERVO_STATUS after an evaluation during BIST");
    expect_read(group_address(2, REG_LINK_ENABLE), 32'hDF, 32'hFF, "LINK_ENABLE");
    expect_read(group_address(3, REG_LINK_ENABLE), 32'hFD, 32'hFF, "LINK_ENABLE");
    expect_read(link_status_address(13), 32'h4, 32'h5, "LINK_STATUS with the receive link disabled", 0);
    ring_settle();
    expect_summary(~(32'b1 << 13), '1, (32'b1 << 13) | (32'b1 << 27), (32'b1 << 13) | (32'b1 << 27),
                   "with receive link 13 disabled");
    skew_after_bist(EARLY_BIST_GROUP, frame);
    skew_after_bist(LATE_BIST_GROUP, frame);
    end_window(frame + 1, "reads after BIST");

    wait_release(frame + 2);
    frame = current_release();
    loose_from[9] = frame;
    loose_to[9] = frame + 1;
    tx_off_to[9] = frame;
    expect_write(group_address(3, REG_LINK_ENABLE), 32'hFF, "LINK_ENABLE");
    id = ring_post(1, group_address(2, REG_LINK_ENABLE), 32'hFF, 1, CHECK_ACCEPTED, 0, '1, "LINK_ENABLE");
    ring_wait(id);

    // The first release after BIST sets SKEW again, the oldest link's one cycle younger
    if (release_skew[frame % HISTORY][OLDEST_LINK] != SKEW_LIMIT - 2)
      fail($sformatf("link %0d skew %0d after its justification word, planned %0d", OLDEST_LINK,
                     release_skew[frame % HISTORY][OLDEST_LINK], SKEW_LIMIT - 2));
    for (int link = 4 * LATE_BIST_GROUP; link < 4 * EARLY_BIST_GROUP + 4; link++)
      expect_skew(link, release_skew[frame % HISTORY][link], "SKEW at the first release after BIST");
    end_window(frame, "SKEW after BIST");
    wait_sync(13);
    trust_from[13] = current_release() + 2;

    finish_bist();
    summary_sync_codes();
    summary_links();
    toggle_receive_links();
    bist_everywhere();
  endtask

  // Receive links off by the same codes for a moment, so that SYNC bits answered in another
  // partition's place show as well. The codes leave link 0, the servo's reference, alone.
  task automatic summary_sync_codes();
    longint frame;
    bit [LINKS-1:0] disabled = '0;

    begin_step("summary with coded receive links off");
    begin_window(frame);
    for (int g = 0; g < groups; g++) begin
      if (summary_code[g] == 4'b0000)
        continue;
      for (int lane = 0; lane < 4; lane++) begin
        if (summary_code[g][lane]) begin
          disabled[4 * g + lane] = 1;
          distrust_from[4 * g + lane] = frame;
          trust_from[4 * g + lane] = NEVER;
        end
      end
      expect_write(group_address(g, REG_LINK_ENABLE), {24'h0, 4'hF, ~summary_code[g]}, "coded LINK_ENABLE");
    end
    ring_settle();
    expect_summary(~disabled, '1, '0, '0, "with coded receive links off");
    expect_write({STOP_ALL, REG_LINK_ENABLE}, 32'hFF, "receive links on");
    end_window(frame, "coded receive links");

    for (int link = 0; link < links; link++) begin
      if (disabled[link])
        wait_sync(link);
    end
    for (int link = 0; link < links; link++) begin
      if (disabled[link])
        trust_from[link] = current_release() + 2;
    end
  endtask

  // A HEC error and a sync loss on every link whose fourth word holds a summary word, so that
  // a counter answered along with the summary shows. Writes to the summary must then be
  // refused and leave the summary and those links' registers as they were.
  task automatic summary_links();
    longint frame;

    begin_step("errors on the summary links");
    frame = future_frame(0);
    for (int link = SUMMARY_FIRST_LINK; link < links; link++) begin
      add_cell_event(link, frame, 30, CELL_BAD_HEC);
      add_cell_event(link, frame, 40, CELL_STRAY_MARKER);
      distrust_from[link] = current_release();
      trust_from[link] = NEVER;
    end
    wait_master_frame(frame);
    wait_cycle(master_start[frame] + 16 * 40 + 200);
    for (int link = SUMMARY_FIRST_LINK; link < links; link++)
      wait_sync(link);
    for (int link = SUMMARY_FIRST_LINK; link < links; link++)
      trust_from[link] = current_release() + 2;

    begin_step("summary writes");
    begin_window(frame);
    expect_summary('1, '1, '0, '0, "before the summary writes");
    foreach (summary_register[word])
      expect_refused(1, top_address(summary_register[word]), summary_name[word]);
    expect_summary('1, '1, '0, '0, "after the summary writes");
    for (int link = SUMMARY_FIRST_LINK; link < links; link++) begin
      expect_read(link_status_address(link), 32'h1, 32'h1, "LINK_STATUS after the summary writes");
      expect_counters(link, 1, 1);
    end
    end_window(frame, "summary writes");
  endtask

  // All receive links off for 200 cycles and on again. A disable is not a sync loss.
  task automatic toggle_receive_links();
    longint frame;

    begin_step("receive links toggled");
    wait_phase_between(1800, 2400);
    frame = current_release();
    for (int link = 0; link < links; link++) begin
      distrust_from[link] = frame;
      trust_from[link] = NEVER;
    end
    expect_write({STOP_ALL, REG_LINK_ENABLE}, 32'hF0, "receive links off");
    ring_settle();
    expect_summary('0, '1, '0, '0, "with every receive link disabled");
    wait_cycles(200);
    expect_write({STOP_ALL, REG_LINK_ENABLE}, 32'hFF, "receive links on");
    ring_settle();
    for (int link = SUMMARY_FIRST_LINK; link < links; link++)
      expect_write(loss_count_address(link), 32'h0, "LOSS_COUNT clear");

    for (int link = 0; link < links; link++)
      wait_sync(link);
    for (int link = 0; link < links; link++) begin
      trust_from[link] = current_release() + 2;
      expect_read(loss_count_address(link), 32'h0, 32'hFFFF, "LOSS_COUNT after a receive disable");
    end
    ring_settle();

    begin_window(frame);
    expect_summary('1, '1, '0, '0, "after the receive links returned");
    end_window(frame, "summary read");
  endtask

  // BIST on partition 0, which holds the servo's reference link. March C- on the
  // 256-word tables takes at least 2,560 cycles, so a start near phase 2,000 covers the
  // marker that the evaluation at phase 4,080 would use.
  localparam int BIST_GROUP = 0;

  task automatic start_bist();
    begin_step("BIST running");
    begin_bist(BIST_GROUP, current_release());
    expect_write(group_address(BIST_GROUP, REG_BIST), 32'h1, "BIST start");
    expect_read(group_address(BIST_GROUP, REG_BIST), 32'h1, 32'h3, "BIST running");
    expect_refused(0, group_address(BIST_GROUP, 16'h0000), "shadow read during BIST");
    expect_refused(1, group_address(BIST_GROUP, 16'h0001), "shadow write during BIST");
    expect_write(group_address(BIST_GROUP, REG_BIST), 32'h1, "BIST start while running");

    // A broadcast entry is taken by the other partitions and answered without an error
    void'(ring_post(1, {STOP_ALL, 16'd77}, 32'h8585_8585, 1, CHECK_ACCEPTED, 0, '1,
                    "broadcast entry during BIST"));
    for (int g = 0; g < groups; g++) begin
      if (!bist_started[g])
        table_memory[g][!active_table][77] = 32'h8585_8585;
    end
    expect_read(group_address(BIST_GROUP + 1, 16'd77), 32'h8585_8585, '1, "broadcast entry beside BIST");
    ring_settle();
  endtask

  // Link 16 repeats its justification word just before the marker that it writes 126 cycles
  // before the next release, and the BIST start must land between that marker and the release.
  task automatic start_late_bist(input longint frame);
    longint release_next = releases[frame] + NOMINAL_FRAME;
    longint repeat_edge = -1;
    longint written = -1;
    int id;

    begin_step("BIST after the oldest marker");
    foreach (master_start[f]) begin
      longint marker_written;
      marker_written = master_start[f] + link_delay[OLDEST_LINK] + RX_TO_WRITE;
      if (marker_written <= release_next && marker_written > release_next - SKEW_LIMIT) begin
        repeat_edge = master_start[f] - 1 + link_delay[OLDEST_LINK];
        written = marker_written + 1;
      end
    end
    if (repeat_edge < 0 || cycle >= repeat_edge) begin
      fail($sformatf("no time left to move the marker of link %0d", OLDEST_LINK));
      return;
    end
    wait (cycle >= repeat_edge);
    link_delay[OLDEST_LINK]++;

    begin_bist(LATE_BIST_GROUP, frame);
    wait_cycle(written);
    id = ring_post(1, group_address(LATE_BIST_GROUP, REG_BIST), 32'h1, 1, CHECK_ACCEPTED, 0, '1,
                   "BIST start after the oldest marker");
    ring_wait(id);
    if (!host_dut.done.exists(id) || host_dut.accept_cycle[id] <= written ||
        host_dut.response_cycle[id] >= release_next)
      fail("BIST start not between the oldest marker and the release");
    $display("BIST of partition %0d started between cycles %0d and %0d, after the marker at %0d and before the release at %0d",
             LATE_BIST_GROUP, host_dut.accept_cycle[id], host_dut.response_cycle[id], written, release_next);
  endtask

  // After BIST ends, SKEW still holds the value of the release before BIST started
  task automatic skew_after_bist(input int group, input longint frame);
    bit [31:0] data;
    bit error;
    int polls = 0;

    do begin
      ring_read(group_address(group, REG_BIST), data, error, 0);
      if (data[0] === 1'b1)
        wait_cycles(200);
      polls++;
    end while (data[0] === 1'b1 && polls < 40);
    if (error || data[13:0] !== 14'h0002)
      fail($sformatf("BIST of partition %0d reads %h at the end", group, data));

    // The planned skews themselves
    foreach (early_bist_link[i]) begin
      if (group == EARLY_BIST_GROUP && release_skew[frame % HISTORY][early_bist_link[i]] != early_bist_skew[i])
        fail($sformatf("link %0d skew %0d before BIST, planned %0d", early_bist_link[i],
                       release_skew[frame % HISTORY][early_bist_link[i]], early_bist_skew[i]));
    end
    if (group == LATE_BIST_GROUP && release_skew[frame % HISTORY][OLDEST_LINK] != SKEW_LIMIT - 1)
      fail($sformatf("link %0d skew %0d before BIST, planned %0d", OLDEST_LINK,
                     release_skew[frame % HISTORY][OLDEST_LINK], SKEW_LIMIT - 1));
    for (int link = 4 * group; link < 4 * group + 4; link++)
      expect_skew(link, release_skew[frame % HISTORY][link], "SKEW after a release during BIST");
  endtask

  task automatic finish_bist();
    bit [31:0] data;
    bit error;
    longint done_release;
    int polls = 0;

    begin_step("waiting for BIST");
    do begin
      wait_cycles(500);
      ring_read(group_address(BIST_GROUP, REG_BIST), data, error, 0);
      polls++;
    end while (data[0] === 1'b1 && polls < 400);
    if (data[1:0] !== 2'b10 || data[13:8] !== 6'h0)
      fail($sformatf("BIST reads %h at the end", data));
    done_release = current_release();
    $display("BIST done after about %0d cycles", polls * 500);

    // Every memory zero, outputs idle until the next swap
    begin_step("after BIST");
    for (int g = 0; g < groups; g++) begin
      if (!bist_started[g])
        continue;
      bist_started[g] = 0;
      for (int t = 0; t < 2; t++) begin
        for (int slot = 0; slot < slots; slot++)
          table_memory[g][t][slot] = 0;
        table_known[g][t] = 1;
      end
      table_epoch(g, done_release + 1, active_table, 0);
      for (int out = 4 * g; out < 4 * g + 4; out++) begin
        loose_to[out] = done_release + 1;
        trust_from[out] = done_release + 2;
      end
      expect_read(group_address(g, REG_BIST), 32'h2, 32'h3F03, "BIST after the end");
      expect_read(group_address(g, REG_TABLE_STATUS), 32'h0, 32'h2, "TABLE_STATUS after BIST");
      for (int slot = g; slot < slots; slot += g == BIST_GROUP ? 3 : 29)
        expect_read(group_address(g, 16'(slot)), 32'h0, '1, "shadow entry after BIST");
    end
    ring_settle();

    // A new table everywhere, swapped in after one whole idle frame
    wait_release(done_release + 1);
    load_table(2);
    request_swap();
    finish_swap();
    for (int slot = 0; slot < slots; slot += 17)
      expect_read(group_address(BIST_GROUP, 16'(slot)), 32'h0, '1, "former active table after BIST");
    ring_settle();
    wait_phase(1000);
  endtask

  // BIST in all partitions from one broadcast start
  task automatic bist_everywhere();
    bit [31:0] data;
    bit error;
    longint done_release;
    int polls;

    begin_step("BIST in every partition");
    wait_phase_between(500, 1500);
    for (int out = 0; out < links; out++) begin
      loose_from[out] = current_release();
      loose_to[out] = NEVER;
      distrust_from[out] = current_release();
      trust_from[out] = NEVER;
    end
    expect_write({STOP_ALL, REG_BIST}, 32'h1, "broadcast BIST start");
    for (int g = 0; g < groups; g++)
      expect_read(group_address(g, REG_BIST), 32'h1, 32'h3, "BIST running after a broadcast start");
    ring_settle();

    begin_step("waiting for BIST everywhere");
    for (int g = 0; g < groups; g++) begin
      polls = 0;
      do begin
        ring_read(group_address(g, REG_BIST), data, error, 0);
        if (data[0] === 1'b1)
          wait_cycles(500);
        polls++;
      end while (data[0] === 1'b1 && polls < 400);
      if (data[1:0] !== 2'b10 || data[13:8] !== 6'h0 || error)
        fail($sformatf("BIST of partition %0d reads %h at the end", g, data));
    end
    done_release = current_release();

    // Both tables of every partition read zero, the shadow at once and the former
    // active one after a swap, which leaves every output disabled
    begin_step("memories after BIST everywhere");
    for (int g = 0; g < groups; g++) begin
      for (int t = 0; t < 2; t++) begin
        for (int slot = 0; slot < slots; slot++)
          table_memory[g][t][slot] = 0;
        table_known[g][t] = 1;
      end
      table_epoch(g, done_release + 1, active_table, 0);
    end
    for (int out = 0; out < links; out++) begin
      loose_to[out] = done_release + 1;
      trust_from[out] = done_release + 2;
    end
    for (int g = 0; g < groups; g++) begin
      expect_read(group_address(g, REG_TABLE_STATUS), 32'h0, 32'h2, "TABLE_STATUS after BIST");
      for (int slot = g; slot < slots; slot += 9)
        expect_read(group_address(g, 16'(slot)), 32'h0, '1, "shadow entry after BIST");
    end
    ring_settle();

    wait_release(done_release + 1);
    request_swap();
    finish_swap();
    for (int g = 0; g < groups; g++)
      for (int slot = 2 * g; slot < slots; slot += 13)
        expect_read(group_address(g, 16'(slot)), 32'h0, '1, "former active table after BIST");
    ring_settle();
  endtask

  // Plans for each run
  function automatic void plan_links();
    for (int link = 0; link < links; link++) begin
      link_offset[link] = int'(link_format::mix(seed, 32'(link), 32'h0FF5, 0) % 32);
      link_delay[link] = 40 + int'(link_format::mix(seed, 32'(link), 32'hDE1A, 0) % 49);
    end
    link_offset[0] = 0;
    link_delay[0] = 64;

    case (test_name)
      "receive": begin
        link_offset[1] = 1;
        link_offset[2] = 17;
        link_offset[3] = 31;
        link_offset[5] = 13;
        link_offset[21] = 29;
        zero_padded[5] = 1;
        zero_padded[21] = 1;
        crafted_until = 400;
        unused_slots[7][19:10] = '1;
        unused_slots[9][0] = 1;
        unused_slots[9][130:128] = '1;
        unused_slots[9][255] = 1;
        link_offset[6] = 9;
      end
      "registers": begin
        for (int link = 1; link < links; link++)
          link_delay[link] = 10 + int'(link_format::mix(seed, 32'(link), 32'h5CE3, 0) % 109);
        link_delay[5] = 128;
        link_delay[10] = 127;
        link_delay[20] = 1;
        link_delay[27] = 0;
        link_delay[21] = 84;
        link_delay[22] = 128;
        link_delay[OLDEST_LINK] = 1;
      end
      "servo": begin
        for (int link = 2; link < links; link++)
          link_delay[link] = 40 + int'(link_format::mix(seed, 32'(link), 32'h5E70, 0) % 71);
        link_delay[1] = 94;
        link_delay[2] = 95;
        link_delay[EDGE_REFERENCE] = 60;
        link_delay[EDGE_TRAILING] = 100;
      end
      default: ;
    endcase
  endfunction

  // The reference marker is written 32 cycles before the second evaluation, so the
  // first phase load comes at once and traffic starts at the fourth release. In the servo
  // run it is written 30 cycles before the first evaluation, at the start of a master frame
  // of 4,096 cycles, as in the acquisition at the window's edge. The frames after it are
  // nominal, so the servo tracks with an error of 0 from the phase load on.
  function automatic void plan_master();
    longint start = FIRST_RELEASE + NOMINAL_FRAME + SERVO_EVALUATION - 32 - RX_TO_WRITE - link_delay[0];
    int frames_before = 0;
    if (test_name == "servo")
      start = FIRST_RELEASE + SERVO_EVALUATION - 30 - RX_TO_WRITE - link_delay[0];
    while (start > -400) begin
      start -= NOMINAL_FRAME;
      frames_before++;
    end
    if (test_name == "servo") begin
      repeat (frames_before)
        pending_justification.push_back(1);
      pending_justification.push_back(0);
    end
    master_start.delete();
    master_justification.delete();
    master_start.push_back(start);
    while (master_start[master_start.size() - 1] <= cycle + 3)
      master_next_frame();
  endfunction

  // Run control
  bit finished = 0;
  longint watchdog_cycles = 60000;

  task automatic finish_run();
    if (finished)
      return;
    finished = 1;
    $display("checked %0d words, %0d exactly (%0d valid, %0d at slot 255 word 15)",
             scoreboard.words_checked, scoreboard.strict_words, scoreboard.strict_valid_words,
             scoreboard.last_words_checked);
    $display("ring: %0d requests, %0d responses, %0d cycles differing from the model", request_count,
             host_dut.responses, model_mismatches);
    if (model_mismatches > 0)
      fail($sformatf("%0d cycles differ from the model", model_mismatches));
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d errors", error_count);
    end
    $finish;
  endtask

  always @(negedge clk) begin
    if (error_count >= 25 && !finished) begin
      $display("too many errors, stopping during: %s", step);
      finish_run();
    end
    if (cycle >= watchdog_cycles && !finished) begin
      fail($sformatf("watchdog at cycle %0d during: %s", cycle, step));
      if (judged_count < request_count)
        fail($sformatf("oldest unanswered request: %0d to %h", judged_count, request_address[judged_count]));
      finish_run();
    end
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    // The header check against the examples in the interface
    if (link_format::crc8(24'h000001) != 8'h07 || link_format::crc8(24'h123456) != 8'h7C ||
        link_format::crc8(24'hABCDEF) != 8'h23 || link_format::hec(24'h000000) != 8'h55 ||
        link_format::hec(24'hABCDEF) != 8'h76)
      fail("header check differs from the interface examples");

    plan_defaults();
    plan_links();
    plan_master();
    reset_cycle.push_back(cycle);
    reset_first_release.push_back(0);

    // Watchdogs allow for a ring several times slower than one request a ring clock
    case (test_name)
      "workload": watchdog_cycles = 250000;
      "receive": watchdog_cycles = 120000;
      "swap": watchdog_cycles = 200000;
      "servo": watchdog_cycles = 200000;
      "resets": watchdog_cycles = 140000;
      "registers": watchdog_cycles = 400000;
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase

    // Resets: the ring first, then the core on the falling edge before edge 0
    #20.0;
    ring_rst_n = 1;
    while (cycle < -1)
      @(negedge clk);
    rst_n = 1;
    reset_release_cycle = 0;
    monitor_on = 1;
    compare_on = 1;
    scoreboard_on = 1;
    @(negedge ring_clk);
    host_dut.checking = 1;
    host_model.checking = 1;

    case (test_name)
      "workload": test_workload();
      "receive": test_receive();
      "swap": test_swap();
      "servo": test_servo();
      "resets": test_resets();
      "registers": test_registers();
      default: ;
    endcase

    begin_step("draining");
    ring_settle();
    wait_cycles(SCOREBOARD_LAG + 80);
    finish_run();
  end

endmodule
