Release 1.3, link summary registers: the decode and ID value in top_registers, the summary bits in
group_monitor. make applies this to a copy of the sources; rtl/ stays as release 1.2 built it.

diff --git a/rtl/top/group_monitor.sv b/rtl/top/group_monitor.sv
index 263a82c..d728409 100644
--- a/rtl/top/group_monitor.sv
+++ b/rtl/top/group_monitor.sv
@@ -1,7 +1,8 @@
 // Alignment monitor of one partition's four links, placed beside it in the
-// central channel. It answers the monitor bus for its own links and, when the
-// servo's marker window closes, hands over the age that the reference link's
-// last marker will have at the evaluation edge D.
+// central channel. It answers the monitor bus for its own links, adds their
+// SYNC and alarm bits to every link summary read, and, when the servo's marker
+// window closes, hands over the age that the reference link's last marker will
+// have at the evaluation edge D.
 module group_monitor #(
   parameter int GROUP = 0
 ) (
@@ -33,6 +34,12 @@ module group_monitor #(
   // timer plus 11, less the stamp.
   localparam logic [12:0] AGE_AHEAD = 13'd11;
 
+  // Summary words 0 and 1 hold SYNC of links 0 to 15 and 16 to 31, words 2
+  // and 3 their alarms. They take the fourth words of the last group's links.
+  localparam logic [2:0] SUMMARY_GROUP = 3'd7;
+  localparam logic SUMMARY_HALF = 1'(GROUP / 4);
+  localparam int SUMMARY_BIT = GROUP_LINKS * (GROUP % 4);
+
   logic [12:0] timer;
   logic [12:0] timer_ahead;
   logic [3:0]  release_delay;
@@ -44,6 +51,8 @@ module group_monitor #(
   logic [1:0]  request_clear;
   logic [1:0]  alarm_clear;
   logic        group_hit;
+  logic        summary_read;
+  logic        status_read;
   logic [1:0]  link_select;
   logic [1:0]  register_select;
   logic [3:0]  sync;
@@ -55,6 +64,8 @@ module group_monitor #(
   logic [3:0]  marker_flag;
   logic [12:0] marker_stamp [GROUP_LINKS];
   logic [15:0] read_value;
+  logic [3:0]  alarm;
+  logic [15:0] summary_value;
 
   // marker timers
   // Ages are taken modulo 8,192, which is longer than any marker window.
@@ -111,6 +122,10 @@ module group_monitor #(
   assign group_hit = request_valid & (request_addr[6:4] == 3'(GROUP));
   assign link_select = request_addr[3:2];
   assign register_select = request_addr[1:0];
+  // The last group's own read steps aside for a summary read, or its loss
+  // count would be ORed into the summary.
+  assign summary_read = request_valid & ~request_write & (request_addr[6:4] == SUMMARY_GROUP) & (register_select == 2'd3);
+  assign status_read = group_hit & ~request_write & ~summary_read;
 
   // links
   // Writes are decoded into registered strobes, so the decode stays off the
@@ -172,11 +187,21 @@ module group_monitor #(
     endcase
   end
 
+  // link summary
+  assign alarm = range_alarm | mismatch_alarm;
+
+  always_comb begin
+    summary_value = 16'd0;
+    if (summary_read & (link_select[0] == SUMMARY_HALF)) begin
+      summary_value[SUMMARY_BIT +: GROUP_LINKS] = link_select[1] ? alarm : sync;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       monitor_rsp_rdata <= 16'd0;
     end else begin
-      monitor_rsp_rdata <= (group_hit & ~request_write) ? read_value : 16'd0;
+      monitor_rsp_rdata <= (status_read ? read_value : 16'd0) | summary_value;
     end
   end
 
diff --git a/rtl/top/top_registers.sv b/rtl/top/top_registers.sv
index 5e38208..248a0d6 100644
--- a/rtl/top/top_registers.sv
+++ b/rtl/top/top_registers.sv
@@ -1,6 +1,7 @@
-// Registers of the top's ring stop. The monitor's per-link registers sit beside
-// the partitions, so their accesses are passed on over a registered bus and
-// answered four cycles after the request; the rest answer after one.
+// Registers of the top's ring stop. The monitor's per-link registers and the
+// link summary sit beside the partitions, so their accesses are passed on over
+// a registered bus and answered four cycles after the request; the rest answer
+// after one.
 module top_registers (
   input  logic        clk,
   input  logic        rst_n,
@@ -43,20 +44,23 @@ module top_registers (
   localparam logic [15:0] SERVO_STATUS = 16'h0003;
   localparam logic [15:0] FRAME_COUNT = 16'h0004;
   localparam logic [15:0] TEST = 16'h0005;
-  localparam logic [31:0] ID_VALUE = 32'h5346_4531;
+  localparam logic [31:0] ID_VALUE = 32'h5346_4532;
 
   logic        local_hit;
   logic        writable;
+  logic        summary_hit;
   logic        monitor_hit;
   logic [31:0] local_rdata;
   logic [1:0]  monitor_pending;
 
   // address decode
-  // Monitor registers take 0x0100 to 0x017F, four words a link, and the
-  // fourth word of each link is unmapped.
+  // Monitor registers take 0x0100 to 0x017F, four words a link. The fourth
+  // words of links 28 to 31 hold the link summary, which is read only, and the
+  // other fourth words are unmapped. A refused access is answered here.
   assign local_hit = reg_req_addr <= TEST;
   assign writable = (reg_req_addr == SERVO_CTRL) | (reg_req_addr == SWAP);
-  assign monitor_hit = (reg_req_addr[15:7] == 9'h002) & (reg_req_addr[1:0] != 2'd3);
+  assign summary_hit = (reg_req_addr[6:4] == 3'd7) & (reg_req_addr[1:0] == 2'd3) & ~reg_req_write;
+  assign monitor_hit = (reg_req_addr[15:7] == 9'h002) & ((reg_req_addr[1:0] != 2'd3) | summary_hit);
 
   always_comb begin
     case (reg_req_addr)
