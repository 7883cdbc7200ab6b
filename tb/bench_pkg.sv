// Link format, register map and the scoreboard state shared by the bench modules
package bench_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  // Failures
  int error_count = 0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 25)
      $display("ERROR at %0.1f ns: %s", $realtime, message);
  endfunction

  // Sizes and timing from the interface
  localparam int LINKS = 32;
  localparam int GROUPS = 8;
  localparam int SLOTS = 256;
  localparam int FRAME_WORDS = 4096;
  localparam int NOMINAL_FRAME = 4097;
  localparam int RX_TO_WRITE = 6;
  localparam int FIRST_RELEASE = 24;
  localparam int READ_TO_TX = 8;
  localparam int SWAP_READ = 4088;
  localparam int SWAP_LEAD = 16;
  localparam int SWAP_CUTOFF = SWAP_READ - SWAP_LEAD;
  localparam int SERVO_EVALUATION = 4080;
  localparam int TX_RESET_EDGES = 8;
  localparam int SCOREBOARD_LAG = 512;
  localparam int SKEW_LIMIT = 128;
  localparam int MAX_READ_TO_TX = 12;
  localparam int SETPOINT_RESET = 64;
  localparam longint NEVER = 64'h3FFF_FFFF_FFFF_FFFF;

  // Stops
  localparam bit [3:0] STOP_TOP = 4'd8;
  localparam bit [3:0] STOP_ALL = 4'd15;

  // Top registers
  localparam bit [15:0] REG_ID = 16'h0000;
  localparam bit [15:0] REG_SERVO_CTRL = 16'h0001;
  localparam bit [15:0] REG_SWAP = 16'h0002;
  localparam bit [15:0] REG_SERVO_STATUS = 16'h0003;
  localparam bit [15:0] REG_FRAME_COUNT = 16'h0004;
  localparam bit [15:0] REG_TEST = 16'h0005;
  localparam bit [31:0] ID_VALUE = 32'h5346_4532;
  localparam bit [31:0] SERVO_CTRL_RESET = 32'h0000_4000;

  // Link summary, in the fourth words of links 28 to 31
  localparam bit [15:0] REG_SYNC_SUMMARY0 = 16'h0173;
  localparam bit [15:0] REG_SYNC_SUMMARY1 = 16'h0177;
  localparam bit [15:0] REG_ALARM_SUMMARY0 = 16'h017B;
  localparam bit [15:0] REG_ALARM_SUMMARY1 = 16'h017F;
  localparam int SUMMARY_FIRST_LINK = 28;

  // Partition registers
  localparam bit [15:0] REG_LINK_ENABLE = 16'h0100;
  localparam bit [15:0] REG_BIST = 16'h0101;
  localparam bit [15:0] REG_TABLE_STATUS = 16'h0102;

  function automatic bit [19:0] top_address(bit [15:0] register);
    return {STOP_TOP, register};
  endfunction

  function automatic bit [19:0] link_status_address(int link);
    return {STOP_TOP, 16'h0100 + 16'(4 * link)};
  endfunction

  function automatic bit [19:0] hec_count_address(int link);
    return {STOP_TOP, 16'h0101 + 16'(4 * link)};
  endfunction

  function automatic bit [19:0] loss_count_address(int link);
    return {STOP_TOP, 16'h0102 + 16'(4 * link)};
  endfunction

  function automatic bit [19:0] group_address(int group, bit [15:0] register);
    return {4'(group), register};
  endfunction

  // Stimulus plan
  typedef enum byte {
    CELL_NORMAL = 0,
    CELL_BAD_HEC = 1,
    CELL_HEADER_MARKER = 2,
    CELL_STRAY_MARKER = 3,
    CELL_GOOD_PAYLOAD = 4
  } cell_event_t;

  int unsigned seed = 1;
  int link_delay [LINKS];
  int link_offset [LINKS];
  bit [SLOTS-1:0] unused_slots [LINKS];
  bit zero_padded [LINKS];
  longint lost_from [LINKS];
  longint lost_to [LINKS];
  longint crafted_until = 0;
  cell_event_t cell_events [longint];
  longint master_start [$];
  int master_justification [$];
  int justification_pattern [$];
  int pending_justification [$];
  int pending_step = 0;

  function automatic longint event_key(int link, longint frame, int slot);
    return (longint'(link) << 40) | (frame << 8) | longint'(slot);
  endfunction

  function automatic void add_cell_event(int link, longint frame, int slot, cell_event_t kind);
    cell_events[event_key(link, frame, slot)] = kind;
  endfunction

  // Header check, stamp, payload and the words a sender puts on its link. Static
  // methods, because the simulator compiles a plain function again at every call.
  class link_format;

    static function bit [7:0] crc8(bit [23:0] bits);
      bit [7:0] crc = 8'h00;
      for (int i = 23; i >= 0; i--) begin
        bit feedback;
        feedback = crc[7] ^ bits[i];
        crc = {crc[6:0], 1'b0};
        if (feedback)
          crc ^= 8'h07;
      end
      return crc;
    endfunction

    static function bit [7:0] hec(bit [23:0] bits);
      return crc8(bits) ^ 8'h55;
    endfunction

    static function bit header_good(bit [31:0] word);
      return word[7:0] == hec(word[31:8]);
    endfunction

    static function bit [31:0] stamp(bit [31:0] word, int source);
      bit [23:0] stamped = {word[31:13], 5'(source)};
      return {stamped, word[7:0] ^ crc8(word[31:8] ^ stamped)};
    endfunction

    static function bit [31:0] mix(bit [31:0] a, bit [31:0] b, bit [31:0] c, bit [31:0] d);
      bit [31:0] h = (a * 32'h9E37_79B1) ^ (b * 32'h85EB_CA77) ^ (c * 32'hC2B2_AE3D) ^ (d * 32'h27D4_EB2F);
      h ^= h >> 15;
      h *= 32'h2C1B_3C6D;
      h ^= h >> 12;
      h *= 32'h297A_2D39;
      h ^= h >> 15;
      return h;
    endfunction

    static function cell_event_t cell_event(int link, longint frame, int slot);
      longint key = event_key(link, frame, slot);
      if (cell_events.exists(key))
        return cell_events[key];
      return CELL_NORMAL;
    endfunction

    // Zero-padded cells leave the header alone in a field of zeros, so each header is
    // chosen so that no shifted copy of it passes the check, except on the cells that
    // deliberately offer the aligner a false offset below the true one.
    static function bit header_clean(bit [31:0] header);
      for (int s = 1; s < 32; s++) begin
        if (header_good(header >> s) || header_good(header << s))
          return 0;
      end
      return 1;
    endfunction

    static function bit header_false_below(bit [31:0] header, int offset);
      for (int s = 1; s <= offset; s++) begin
        if (header_good(header >> s))
          return 1;
      end
      return 0;
    endfunction

    static function bit crafted_cell(int link, longint frame, int slot);
      longint sample_edge;
      if (slot % 2 != 0 || link_offset[link] == 0 || frame >= longint'(master_start.size()))
        return 0;
      sample_edge = master_start[frame] + 16 * slot + link_delay[link];
      return sample_edge < crafted_until;
    endfunction

    static function bit [31:0] make_header(int link, longint frame, int slot);
      bit [31:0] header = 0;
      bit crafted = zero_padded[link] && crafted_cell(link, frame, slot);
      for (int salt = 0; salt < 100000; salt++) begin
        bit [23:0] field;
        field = 24'(mix(seed + 32'(salt), 32'(link) + 32'h100, 32'(frame), 32'(slot)));
        header = {field, hec(field)};
        if (!zero_padded[link])
          return header;
        if (crafted ? header_false_below(header, link_offset[link]) : header_clean(header))
          return header;
      end
      return header;
    endfunction

    // A payload word that passes the HEC. On a zero-padded link no shifted copy of it
    // may pass, so that it offers the aligner no false offset.
    static function bit [31:0] good_payload(int link, longint frame, int phase);
      bit [31:0] word = 0;
      for (int salt = 0; salt < 100000; salt++) begin
        bit [23:0] field;
        field = 24'(mix(seed + 32'(salt), 32'(link) + 32'h200, 32'(frame), 32'(phase)));
        word = {field, hec(field)};
        if (!zero_padded[link] || header_clean(word))
          return word;
      end
      return word;
    endfunction

    // Word p of master frame n on one link: {marker, valid, data}
    static function bit [33:0] sender_word(int link, longint frame, int phase);
      int slot = phase / 16;
      int word = phase % 16;
      bit marker = phase == 0;
      bit [31:0] data;
      cell_event_t kind;
      if (frame >= lost_from[link] && frame < lost_to[link])
        return '0;
      if (phase >= FRAME_WORDS)
        return '0;
      if (unused_slots[link][slot])
        return {marker, 1'b0, 32'h0};
      kind = cell_event(link, frame, slot);
      if (word == 0) begin
        data = make_header(link, frame, slot);
        if (kind == CELL_BAD_HEC)
          data[7:0] ^= 8'h3C;
        if (kind == CELL_HEADER_MARKER)
          marker = 1;
      end else begin
        data = zero_padded[link] ? 32'h0 : mix(seed, 32'(link), 32'(frame), 32'(phase));
        if (kind == CELL_STRAY_MARKER && word == 5)
          marker = 1;
        if (kind == CELL_GOOD_PAYLOAD && word == 8)
          data = good_payload(link, frame, phase);
      end
      return {marker, 1'b1, data};
    endfunction

  endclass

  // Master frames, decided when each one starts
  function automatic void master_next_frame();
    int last = master_start.size() - 1;
    int index = master_justification.size();
    int justification = 1;
    if (pending_justification.size() > 0)
      justification = pending_justification.pop_front();
    else if (justification_pattern.size() > 0)
      justification = justification_pattern[index % justification_pattern.size()];
    master_justification.push_back(justification);
    master_start.push_back(master_start[last] + FRAME_WORDS + justification + pending_step);
    pending_step = 0;
  endfunction

  // Release records, indexed by the bench's own count of releases
  localparam int HISTORY = 16;
  longint releases [$];
  longint release_frame [HISTORY][LINKS];
  int release_skew [HISTORY][LINKS];
  bit release_in_range [HISTORY][LINKS];
  int measured_read_to_tx = -1;

  // Markers as sampled, per link: {sample edge, master frame}
  longint marker_edge [LINKS][$];
  longint marker_frame [LINKS][$];

  // Slot tables as the bench wrote them, and the active one from each release on
  localparam int SNAPSHOTS = 64;

  typedef struct {
    longint from_release;
    bit active;
    bit valid;
    bit known;
    int snapshot;
  } table_epoch_t;

  bit [31:0] table_memory [GROUPS][2][SLOTS];
  bit table_known [GROUPS][2];
  table_epoch_t table_epochs [GROUPS][$];
  bit [31:0] snapshot_entry [GROUPS][SNAPSHOTS][SLOTS];

  function automatic void table_epoch(int group, longint from_release, bit active, bit valid);
    table_epoch_t epoch;
    epoch.from_release = from_release;
    epoch.active = active;
    epoch.valid = valid;
    epoch.known = table_known[group][active];
    epoch.snapshot = table_epochs[group].size() % SNAPSHOTS;
    for (int slot = 0; slot < SLOTS; slot++)
      snapshot_entry[group][epoch.snapshot][slot] = table_memory[group][active][slot];
    table_epochs[group].push_back(epoch);
  endfunction

  function automatic table_epoch_t table_state(int group, longint release_index);
    table_epoch_t none;
    for (int i = table_epochs[group].size() - 1; i >= 0; i--) begin
      if (table_epochs[group][i].from_release <= release_index)
        return table_epochs[group][i];
    end
    none.from_release = 0;
    none.active = 0;
    none.valid = 0;
    none.known = 0;
    none.snapshot = 0;
    return none;
  endfunction

  // Which words the scoreboard holds exactly, by release index
  longint strict_from = NEVER;
  longint strict_to = NEVER;
  longint loose_from [LINKS];
  longint loose_to [LINKS];
  longint distrust_from [LINKS];
  longint trust_from [LINKS];
  longint tx_off_from [LINKS];
  longint tx_off_to [LINKS];
  longint held_release [$];

  // Core resets: the cycle each one was asserted and the index of the release after it
  longint reset_cycle [$];
  longint reset_first_release [$];

  function automatic bit in_window(longint index, longint from, longint to);
    return index >= from && index < to;
  endfunction

  function automatic bit release_held(longint release_index);
    foreach (held_release[i]) begin
      if (held_release[i] == release_index)
        return 1;
    end
    return 0;
  endfunction

  function automatic void plan_defaults();
    for (int link = 0; link < LINKS; link++) begin
      link_delay[link] = 64;
      link_offset[link] = 0;
      unused_slots[link] = '0;
      zero_padded[link] = 0;
      lost_from[link] = NEVER;
      lost_to[link] = NEVER;
      loose_from[link] = NEVER;
      loose_to[link] = NEVER;
      distrust_from[link] = NEVER;
      trust_from[link] = NEVER;
      tx_off_from[link] = NEVER;
      tx_off_to[link] = NEVER;
    end
    for (int group = 0; group < GROUPS; group++) begin
      table_known[group][0] = 0;
      table_known[group][1] = 0;
    end
  endfunction

endpackage
