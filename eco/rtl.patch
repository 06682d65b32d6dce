--- rtl/ctp_background.sv
+++ rtl/ctp_background.sv
@@ -12,6 +12,7 @@
   input  logic        beat_stack,
 
   input  logic        bg_enable,
+  input  logic        bg_raw,
   input  logic [3:0]  bg_shift,
 
   input  logic        table_write,
@@ -54,8 +55,10 @@
       frame_bg <= 15'd0;
     end else begin
       s1_valid <= beat_valid;
+      // In RAW mode the frame's first beat loads the fixed value 2,048
+      // (16,384 in the table's 12.3 format) in place of the entry.
       if (frame_read) begin
-        frame_bg <= table_rdata;
+        frame_bg <= bg_raw ? 15'd16384 : table_rdata;
       end
     end
   end
@@ -147,7 +150,9 @@
 
   // Skip the update of a frame whose entry the fabric writes between the
   // frame's first beat and the update, because the update was computed from
-  // the value read at the first beat and would undo the write.
+  // the value read at the first beat and would undo the write. A frame whose
+  // first beat sees RAW set is skipped too, whatever BG_EN says, so that the
+  // first beat decides both the subtraction and the update.
   logic [6:0] receive_frame;
   logic       receive_overwritten;
   logic       update_skip;
@@ -160,7 +165,7 @@
     end else begin
       if (frame_read) begin
         receive_frame       <= beat_frame;
-        receive_overwritten <= table_write & (table_index == beat_frame);
+        receive_overwritten <= bg_raw | (table_write & (table_index == beat_frame));
       end else if (table_write & (table_index == receive_frame)) begin
         receive_overwritten <= 1'b1;
       end
--- rtl/ctp_pkg.sv
+++ rtl/ctp_pkg.sv
@@ -26,7 +26,7 @@
   localparam int TOP_SCAN_CHAINS = 24;
   localparam int SCAN_CHAINS = PARTS * PART_SCAN_CHAINS + TOP_SCAN_CHAINS;
 
-  // TAP
-  localparam logic [31:0] IDCODE = 32'h1C7B_0001;
+  // TAP (version field 2 from revision 1.3)
+  localparam logic [31:0] IDCODE = 32'h2C7B_0001;
 
 endpackage
--- rtl/ctp_registers.sv
+++ rtl/ctp_registers.sv
@@ -12,6 +12,7 @@
   output logic [31:0] access_rdata,
 
   output logic        bg_enable,
+  output logic        bg_raw,
   output logic [3:0]  bg_shift,
 
   input  logic        sync_wait,
@@ -59,17 +60,19 @@
   // a background read waits for a cycle in which the camera leaves the port free
   assign access_done = access_valid & (~bg_read | bg_read_grant);
 
-  // CTRL and STATUS.ALIGN_ERR
+  // CTRL and STATUS.ALIGN_ERR (CTRL.RAW from revision 1.3)
   logic align_flag;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       bg_enable  <= 1'b1;
+      bg_raw     <= 1'b0;
       bg_shift   <= 4'd4;
       align_flag <= 1'b0;
     end else begin
       if (access_valid & access_write & select_ctrl) begin
         bg_enable <= access_wdata[0];
+        bg_raw    <= access_wdata[1];
         bg_shift  <= access_wdata[7:4];
       end
       if (align_error) begin
@@ -84,7 +87,7 @@
   always_comb begin
     access_rdata = 32'd0;
     if (select_ctrl) begin
-      access_rdata = {24'd0, bg_shift, 3'd0, bg_enable};
+      access_rdata = {24'd0, bg_shift, 2'd0, bg_raw, bg_enable};
     end else if (select_status) begin
       access_rdata = {27'd0, align_flag, bist_done & (bist_fail != 20'd0), bist_done, bist_busy, sync_wait};
     end else if (select_bist_fail) begin
--- rtl/ctp_top.sv
+++ rtl/ctp_top.sv
@@ -99,6 +99,7 @@
 
   // background subtraction
   logic        bg_enable;
+  logic        bg_raw;
   logic [3:0]  bg_shift;
   logic        bg_write;
   logic        bg_read;
@@ -123,6 +124,7 @@
     .beat_word        (beat_word),
     .beat_stack       (beat_stack),
     .bg_enable        (bg_enable),
+    .bg_raw           (bg_raw),
     .bg_shift         (bg_shift),
     .table_write      (bg_write),
     .table_read       (bg_read),
@@ -307,6 +309,7 @@
     .access_done    (access_done),
     .access_rdata   (access_rdata),
     .bg_enable      (bg_enable),
+    .bg_raw         (bg_raw),
     .bg_shift       (bg_shift),
     .sync_wait      (sync_wait),
     .align_error    (align_error),
