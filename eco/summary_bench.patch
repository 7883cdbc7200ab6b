Release 1.3, link summary registers: the reference model's summary registers and ID value, and the
registers test's summary reads and refused accesses. make applies this to a copy of the sources.

diff --git a/model/sunangel_model.sv b/model/sunangel_model.sv
index 88c70af..df1ca71 100644
--- a/model/sunangel_model.sv
+++ b/model/sunangel_model.sv
@@ -292,12 +292,36 @@ module sunangel_model
         fifo_memory[group * LINKS_PER_GROUP + l][a] = IDLE_WORD;
   endtask
 
+  // A summary bit is the SYNC bit, or RANGE or MISMATCH, that LINK_STATUS of its link reads now
+  function automatic logic [31:0] link_summary(input logic alarms, input int first_link);
+    logic [31:0] summary;
+    summary = 32'h0;
+    for (int i = 0; i < SUMMARY_LINKS; i++) begin
+      if (alarms)
+        summary[i] = range_alarm[first_link + i] || mismatch_alarm[first_link + i];
+      else
+        summary[i] = align_state[first_link + i] == SYNC;
+    end
+    return summary;
+  endfunction
+
   task automatic access_top(input logic write, input logic [15:0] address, input logic [31:0] wdata,
                             input int now, output logic [31:0] rdata, output logic error);
     int link;
     rdata = 32'h0;
     error = 1'b0;
 
+    // Link summary, read only, in the fourth words of links 28 to 31
+    if (address == ADDR_SYNC_SUMMARY0 || address == ADDR_SYNC_SUMMARY1 || address == ADDR_ALARM_SUMMARY0 ||
+        address == ADDR_ALARM_SUMMARY1) begin
+      if (write)
+        error = 1'b1;
+      else
+        rdata = link_summary(address == ADDR_ALARM_SUMMARY0 || address == ADDR_ALARM_SUMMARY1,
+                             address == ADDR_SYNC_SUMMARY1 || address == ADDR_ALARM_SUMMARY1 ? SUMMARY_LINKS : 0);
+      return;
+    end
+
     if (address >= ADDR_LINK_BASE && address < ADDR_LINK_END) begin
       link = int'(address[6:2]);
       case (address[1:0])
diff --git a/model/sunangel_model_pkg.sv b/model/sunangel_model_pkg.sv
index 1d4d805..27d285f 100644
--- a/model/sunangel_model_pkg.sv
+++ b/model/sunangel_model_pkg.sv
@@ -64,12 +64,17 @@ package sunangel_model_pkg;
   localparam logic [15:0] ADDR_TEST = 16'h0005;
   localparam logic [15:0] ADDR_LINK_BASE = 16'h0100;
   localparam logic [15:0] ADDR_LINK_END = ADDR_LINK_BASE + 16'(4 * LINKS);
+  localparam logic [15:0] ADDR_SYNC_SUMMARY0 = 16'h0173;
+  localparam logic [15:0] ADDR_SYNC_SUMMARY1 = 16'h0177;
+  localparam logic [15:0] ADDR_ALARM_SUMMARY0 = 16'h017B;
+  localparam logic [15:0] ADDR_ALARM_SUMMARY1 = 16'h017F;
+  localparam int SUMMARY_LINKS = 16;
 
   localparam logic [15:0] ADDR_LINK_ENABLE = 16'h0100;
   localparam logic [15:0] ADDR_BIST = 16'h0101;
   localparam logic [15:0] ADDR_TABLE_STATUS = 16'h0102;
 
-  localparam logic [31:0] ID_VALUE = 32'h5346_4531;
+  localparam logic [31:0] ID_VALUE = 32'h5346_4532;
   localparam logic [31:0] SERVO_CTRL_RESET = 32'h0000_4000;
   localparam logic [7:0] LINK_ENABLE_RESET = 8'hFF;
 
diff --git a/tb/bench_pkg.sv b/tb/bench_pkg.sv
index 7d7cff2..da1e4ee 100644
--- a/tb/bench_pkg.sv
+++ b/tb/bench_pkg.sv
@@ -43,9 +43,16 @@ package bench_pkg;
   localparam bit [15:0] REG_SERVO_STATUS = 16'h0003;
   localparam bit [15:0] REG_FRAME_COUNT = 16'h0004;
   localparam bit [15:0] REG_TEST = 16'h0005;
-  localparam bit [31:0] ID_VALUE = 32'h5346_4531;
+  localparam bit [31:0] ID_VALUE = 32'h5346_4532;
   localparam bit [31:0] SERVO_CTRL_RESET = 32'h0000_4000;
 
+  // Link summary, in the fourth words of links 28 to 31
+  localparam bit [15:0] REG_SYNC_SUMMARY0 = 16'h0173;
+  localparam bit [15:0] REG_SYNC_SUMMARY1 = 16'h0177;
+  localparam bit [15:0] REG_ALARM_SUMMARY0 = 16'h017B;
+  localparam bit [15:0] REG_ALARM_SUMMARY1 = 16'h017F;
+  localparam int SUMMARY_FIRST_LINK = 28;
+
   // Partition registers
   localparam bit [15:0] REG_LINK_ENABLE = 16'h0100;
   localparam bit [15:0] REG_BIST = 16'h0101;
diff --git a/tb/sunangel_tb.sv b/tb/sunangel_tb.sv
index cb63328..b3b0083 100644
--- a/tb/sunangel_tb.sv
+++ b/tb/sunangel_tb.sv
@@ -745,6 +745,43 @@ module sunangel_tb;
   // writes and its read stay within one frame. Eight links go in each window.
   localparam int ALARM_LINKS = 8;
 
+  // Alarm clears in the alarm check that leave every partition's four summary bits unlike
+  // any other's, so that one partition's bits answered in another's place show. Lane 1 takes
+  // link 27, which is out of range, at slot 0, and link 27 is lane 3 of partition 6, so those
+  // alarms are set again at every release and stay out of the codes.
+  bit [3:0] summary_code [GROUPS] = '{4'b0000, 4'b1101, 4'b0001, 4'b1100, 4'b0100, 4'b1001, 4'b0101, 4'b1000};
+  bit [LINKS-1:0] alarms_coded = '0;
+
+  function automatic void clear_summary_codes(int first);
+    for (int link = first; link < first + ALARM_LINKS; link++) begin
+      if (summary_code[link / 4][link % 4]) begin
+        expect_write(link_status_address(link), 32'h0000_000C, "alarm clear for the summary");
+        alarms_coded[link] = 1;
+      end
+    end
+  endfunction
+
+  // All four summary words, each held to the model exactly and, on the links that the bench
+  // knows, to its own expectation
+  bit [15:0] summary_register [4] = '{REG_SYNC_SUMMARY0, REG_SYNC_SUMMARY1, REG_ALARM_SUMMARY0,
+                                       REG_ALARM_SUMMARY1};
+  string summary_name [4] = '{"SYNC_SUMMARY0", "SYNC_SUMMARY1", "ALARM_SUMMARY0", "ALARM_SUMMARY1"};
+
+  function automatic void expect_summary(bit [LINKS-1:0] sync_expected, bit [LINKS-1:0] sync_known,
+                                         bit [LINKS-1:0] alarm_expected, bit [LINKS-1:0] alarm_known,
+                                         string what);
+    for (int word = 0; word < 4; word++) begin
+      bit [LINKS-1:0] expected;
+      bit [LINKS-1:0] known;
+      int first;
+      expected = word < 2 ? sync_expected : alarm_expected;
+      known = word < 2 ? sync_known : alarm_known;
+      first = 16 * (word % 2);
+      void'(ring_post(0, top_address(summary_register[word]), 0, 1, CHECK_VALUE, {16'h0, expected[first +: 16]},
+                      {16'h0, known[first +: 16]}, $sformatf("%s %s", summary_name[word], what)));
+    end
+  endfunction
+
   task automatic check_alarms_held();
     begin_step("alarms across counter writes");
     for (int first = 0; first < links; first += ALARM_LINKS) begin
@@ -755,6 +792,8 @@ module sunangel_tb;
         expect_write(loss_count_address(link), 32'h0000_000C, "LOSS_COUNT");
         expect_read(link_status_address(link), 32'h4, 32'h4, "RANGE alarm after counter writes", 0);
       end
+      clear_summary_codes(first);
+      expect_summary('1, '1, ~alarms_coded, '1, "with the alarms held");
       end_window(frame, "alarm check");
     end
   endtask
@@ -1088,6 +1127,7 @@ module sunangel_tb;
       mismatch_expected[out] = entry[7] && !release_in_range[current_release() % HISTORY][entry[4:0]];
     end
     check_link_status(range_expected, mismatch_expected, 1);
+    expect_summary('1, '1, range_expected | mismatch_expected, '1, "after the alarm clear");
     end_window(frame, "alarm read");
   endtask
 
@@ -1361,6 +1401,7 @@ module sunangel_tb;
   // Registers: every register, unmapped addresses, read-only writes, LINK_ENABLE
   bit [15:0] bad_top [6] = '{16'h0006, 16'h00FF, 16'h0103, 16'h0180, 16'h1000, 16'hFFFF};
   bit [15:0] bad_group [5] = '{16'h0103, 16'h01FF, 16'h0200, 16'h8000, 16'hFFFF};
+  bit [15:0] bad_fourth [3] = '{16'h013F, 16'h0157, 16'h016F};
 
   task automatic test_registers();
     bit [31:0] data;
@@ -1411,6 +1452,10 @@ module sunangel_tb;
       expect_refused(0, top_address(bad_top[i]), "unmapped top register");
       expect_refused(1, top_address(bad_top[i]), "unmapped top register");
     end
+    foreach (bad_fourth[i]) begin
+      expect_refused(0, top_address(bad_fourth[i]), "unmapped fourth word");
+      expect_refused(1, top_address(bad_fourth[i]), "unmapped fourth word");
+    end
     for (int stop = 9; stop < 15; stop++) begin
       expect_refused(0, {4'(stop), 16'h0000}, "unmapped stop");
       expect_refused(1, {4'(stop), 16'h0100}, "unmapped stop");
@@ -1475,6 +1520,9 @@ module sunangel_tb;
     expect_read(group_address(3, REG_LINK_ENABLE), 32'hFD, 32'hFF, "LINK_ENABLE");
     expect_read(link_status_address(13), 32'h4, 32'h5, "LINK_STATUS with the receive link disabled", 0);
     ring_settle();
+    expect_summary(~(32'b1 << 13), '1, (32'b1 << 13) | (32'b1 << 27), (32'b1 << 13) | (32'b1 << 27),
+                   "with receive link 13 disabled");
+    end_window(frame + 1, "summary read");
 
     wait_release(frame + 2);
     frame = current_release();
@@ -1488,10 +1536,81 @@ module sunangel_tb;
     trust_from[13] = current_release() + 2;
 
     finish_bist();
+    summary_sync_codes();
+    summary_links();
     toggle_receive_links();
     bist_everywhere();
   endtask
 
+  // Receive links off by the same codes for a moment, so that SYNC bits answered in another
+  // partition's place show as well. The codes leave link 0, the servo's reference, alone.
+  task automatic summary_sync_codes();
+    longint frame;
+    bit [LINKS-1:0] disabled = '0;
+
+    begin_step("summary with coded receive links off");
+    begin_window(frame);
+    for (int g = 0; g < groups; g++) begin
+      if (summary_code[g] == 4'b0000)
+        continue;
+      for (int lane = 0; lane < 4; lane++) begin
+        if (summary_code[g][lane]) begin
+          disabled[4 * g + lane] = 1;
+          distrust_from[4 * g + lane] = frame;
+          trust_from[4 * g + lane] = NEVER;
+        end
+      end
+      expect_write(group_address(g, REG_LINK_ENABLE), {24'h0, 4'hF, ~summary_code[g]}, "coded LINK_ENABLE");
+    end
+    ring_settle();
+    expect_summary(~disabled, '1, '0, '0, "with coded receive links off");
+    expect_write({STOP_ALL, REG_LINK_ENABLE}, 32'hFF, "receive links on");
+    end_window(frame, "coded receive links");
+
+    for (int link = 0; link < links; link++) begin
+      if (disabled[link])
+        wait_sync(link);
+    end
+    for (int link = 0; link < links; link++) begin
+      if (disabled[link])
+        trust_from[link] = current_release() + 2;
+    end
+  endtask
+
+  // A HEC error and a sync loss on every link whose fourth word holds a summary word, so that
+  // a counter answered along with the summary shows. Writes to the summary must then be
+  // refused and leave the summary and those links' registers as they were.
+  task automatic summary_links();
+    longint frame;
+
+    begin_step("errors on the summary links");
+    frame = future_frame(0);
+    for (int link = SUMMARY_FIRST_LINK; link < links; link++) begin
+      add_cell_event(link, frame, 30, CELL_BAD_HEC);
+      add_cell_event(link, frame, 40, CELL_STRAY_MARKER);
+      distrust_from[link] = current_release();
+      trust_from[link] = NEVER;
+    end
+    wait_master_frame(frame);
+    wait_cycle(master_start[frame] + 16 * 40 + 200);
+    for (int link = SUMMARY_FIRST_LINK; link < links; link++)
+      wait_sync(link);
+    for (int link = SUMMARY_FIRST_LINK; link < links; link++)
+      trust_from[link] = current_release() + 2;
+
+    begin_step("summary writes");
+    begin_window(frame);
+    expect_summary('1, '1, '0, '0, "before the summary writes");
+    foreach (summary_register[word])
+      expect_refused(1, top_address(summary_register[word]), summary_name[word]);
+    expect_summary('1, '1, '0, '0, "after the summary writes");
+    for (int link = SUMMARY_FIRST_LINK; link < links; link++) begin
+      expect_read(link_status_address(link), 32'h1, 32'h1, "LINK_STATUS after the summary writes");
+      expect_counters(link, 1, 1);
+    end
+    end_window(frame, "summary writes");
+  endtask
+
   // All receive links off for 200 cycles and on again. A disable is not a sync loss.
   task automatic toggle_receive_links();
     longint frame;
@@ -1505,9 +1624,12 @@ module sunangel_tb;
     end
     expect_write({STOP_ALL, REG_LINK_ENABLE}, 32'hF0, "receive links off");
     ring_settle();
+    expect_summary('0, '1, '0, '0, "with every receive link disabled");
     wait_cycles(200);
     expect_write({STOP_ALL, REG_LINK_ENABLE}, 32'hFF, "receive links on");
     ring_settle();
+    for (int link = SUMMARY_FIRST_LINK; link < links; link++)
+      expect_write(loss_count_address(link), 32'h0, "LOSS_COUNT clear");
 
     for (int link = 0; link < links; link++)
       wait_sync(link);
@@ -1516,6 +1638,10 @@ module sunangel_tb;
       expect_read(loss_count_address(link), 32'h0, 32'hFFFF, "LOSS_COUNT after a receive disable");
     end
     ring_settle();
+
+    begin_window(frame);
+    expect_summary('1, '1, '0, '0, "after the receive links returned");
+    end_window(frame, "summary read");
   endtask
 
   // BIST on partition 0, which holds the servo's reference link. March C- on the
