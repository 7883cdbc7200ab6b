// Transmit scoreboard: every output word against the senders' frames and the slot tables
module tx_checker (
  input logic          clk,
  input longint        cycle,
  input logic          enable,
  input logic [1023:0] tx_data,
  input logic [31:0]   tx_valid,
  input logic [31:0]   tx_marker
);
  timeunit 1ns;
  timeprecision 1ps;
  import bench_pkg::*;

  // Words are judged this many cycles late, so that what the bench learns over the
  // ring (the swap phase, a phase load) is known before the words it governs.
  localparam int LAG = SCOREBOARD_LAG;

  logic [1023:0] data_delay [LAG];
  logic [31:0] valid_delay [LAG];
  logic [31:0] marker_delay [LAG];
  longint cycle_delay [LAG];
  int stored = 0;
  int write_index = 0;

  longint words_checked = 0;
  longint strict_words = 0;
  longint strict_valid_words = 0;
  longint last_words_checked = 0;
  int reset_index = 0;
  longint frame_index = 0;
  int outputs = LINKS;

  function automatic void check_word(int out, longint sample_cycle, longint release_index, int phase,
                                     logic [31:0] data, logic valid, logic marker);
    int group = out / 4;
    int lane = out % 4;
    int slot = phase / 16;
    int history = int'(release_index % HISTORY);
    bit [31:0] expect_data = '0;
    bit expect_valid = 0;
    bit expect_marker = phase == 0;
    bit sure = 1;
    bit exact;
    table_epoch_t epoch;

    if (^{data, valid, marker} === 1'bx) begin
      fail($sformatf("output %0d unknown at cycle %0d", out, sample_cycle));
      return;
    end

    if (phase >= FRAME_WORDS || release_held(release_index) ||
        in_window(release_index, tx_off_from[out], tx_off_to[out])) begin
      expect_marker = 0;
    end else begin
      epoch = table_state(group, release_index);
      if (epoch.valid && !epoch.known) begin
        sure = 0;
      end else if (epoch.valid) begin
        bit [7:0] entry;
        entry = snapshot_entry[group][epoch.snapshot][slot][8 * lane +: 8];
        if (entry[7]) begin
          int source;
          bit [33:0] word;
          source = entry[4:0];
          word = '0;
          if (release_in_range[history][source])
            word = link_format::sender_word(source, release_frame[history][source], phase);
          expect_valid = word[32];
          if (word[32])
            expect_data = phase % 16 == 0 ? link_format::stamp(word[31:0], source) : word[31:0];
          if (in_window(release_index, distrust_from[source], trust_from[source]))
            sure = 0;
        end
      end
    end

    exact = sure && in_window(release_index, strict_from, strict_to) &&
            !in_window(release_index, loose_from[out], loose_to[out]);
    words_checked++;

    if (exact) begin
      strict_words++;
      if (valid)
        strict_valid_words++;
      if (valid && phase == FRAME_WORDS - 1)
        last_words_checked++;
      if (valid !== expect_valid || data !== expect_data || marker !== expect_marker)
        fail($sformatf("output %0d release %0d phase %0d: got %b %b %h, expected %b %b %h",
                       out, release_index, phase, marker, valid, data,
                       expect_marker, expect_valid, expect_data));
      return;
    end

    // Outside the exact windows a valid word must still be the right one
    if (valid && sure && (!expect_valid || data !== expect_data))
      fail($sformatf("output %0d release %0d phase %0d: valid word %h, expected %b %h",
                     out, release_index, phase, data, expect_valid, expect_data));
    if (!valid && data !== '0)
      fail($sformatf("output %0d release %0d phase %0d: idle word with data %h",
                     out, release_index, phase, data));
    if (marker && !expect_marker)
      fail($sformatf("output %0d release %0d phase %0d: marker out of place",
                     out, release_index, phase));
  endfunction

  function automatic void judge(longint sample_cycle, logic [1023:0] data, logic [31:0] valid,
                                logic [31:0] marker);
    longint read_cycle;
    longint first;
    int phase;

    while (reset_index + 1 < reset_cycle.size() && reset_cycle[reset_index + 1] <= sample_cycle)
      reset_index++;
    if (reset_cycle.size() == 0)
      return;
    if (sample_cycle < reset_cycle[reset_index] + TX_RESET_EDGES)
      return;

    // Before the first frame after a reset every output is zero
    read_cycle = sample_cycle - READ_TO_TX;
    first = reset_first_release[reset_index];
    if (first >= releases.size() || releases[first] > read_cycle) begin
      if (data !== '0 || valid !== '0 || marker !== '0)
        fail($sformatf("outputs not idle before the first release (cycle %0d)", sample_cycle));
      return;
    end

    if (frame_index < first)
      frame_index = first;
    while (frame_index + 1 < releases.size() && releases[frame_index + 1] <= read_cycle)
      frame_index++;
    phase = int'(read_cycle - releases[frame_index]);

    // A variable bound keeps the loop rolled up in the simulator
    for (int out = 0; out < outputs; out++)
      check_word(out, sample_cycle, frame_index, phase, data[32 * out +: 32], valid[out], marker[out]);
  endfunction

  always @(negedge clk) begin
    if (enable) begin
      if (stored == LAG)
        judge(cycle_delay[write_index], data_delay[write_index], valid_delay[write_index],
              marker_delay[write_index]);
      data_delay[write_index] = tx_data;
      valid_delay[write_index] = tx_valid;
      marker_delay[write_index] = tx_marker;
      cycle_delay[write_index] = cycle;
      write_index = (write_index + 1) % LAG;
      if (stored < LAG)
        stored++;
    end
  end

endmodule
