--- rtl/ctp_bist.sv
+++ rtl/ctp_bist.sv
@@ -98,7 +98,6 @@
       datapath_clear   <= 1'b0;
       busy             <= 1'b0;
       done             <= 1'b0;
-      fail             <= 20'd0;
     end else begin
       request_previous <= request_seen;
       bist_we          <= 1'b0;
@@ -188,7 +187,6 @@
           if (wait_count == RESULT_CYCLES - 6'd1) begin
             if (~aborted & ~request_fall) begin
               done <= 1'b1;
-              fail <= part_fail;
             end
             state      <= S_LEAVE;
             bist_en    <= 1'b0;
@@ -225,4 +223,14 @@
     end
   end
 
+  // Latch the fail flags as the run completes
+  // They have no reset, so that a core reset never changes flags that the
+  // TAP can still capture behind a done it has already seen. Every reader
+  // takes them only while done is set.
+  always_ff @(posedge clk) begin
+    if ((state == S_SETTLE) & (wait_count == RESULT_CYCLES - 6'd1) & ~aborted & ~request_fall) begin
+      fail <= part_fail;
+    end
+  end
+
 endmodule
--- rtl/ctp_reg_bridge.sv
+++ rtl/ctp_reg_bridge.sv
@@ -43,7 +43,6 @@
       state       <= S_WAIT_LOW;
       acknowledge <= 1'b0;
       busy        <= 1'b0;
-      read_hold   <= 32'd0;
       core_alive  <= 1'b0;
     end else begin
       core_alive <= 1'b1;
@@ -61,10 +60,8 @@
           end
         end
 
-        // hold the read data until the next access
         S_ACCESS: begin
           if (access_done) begin
-            read_hold   <= access_rdata;
             acknowledge <= 1'b1;
             state       <= S_ACKNOWLEDGE;
           end
@@ -81,4 +78,13 @@
     end
   end
 
+  // Hold the read data until the next access completes
+  // It has no reset, so that a core reset never changes data that the slave
+  // can still take behind an acknowledge it has already seen.
+  always_ff @(posedge clk) begin
+    if ((state == S_ACCESS) & access_done) begin
+      read_hold <= access_rdata;
+    end
+  end
+
 endmodule
--- rtl/ctp_registers.sv
+++ rtl/ctp_registers.sv
@@ -91,7 +91,7 @@
     end else if (select_status) begin
       access_rdata = {27'd0, align_flag, bist_done & (bist_fail != 20'd0), bist_done, bist_busy, sync_wait};
     end else if (select_bist_fail) begin
-      access_rdata = {12'd0, bist_fail};
+      access_rdata = {12'd0, bist_done ? bist_fail : 20'd0};
     end else if (select_bg) begin
       access_rdata = {17'd0, bg_rdata};
     end else if (select_resample) begin
--- rtl/ctp_sequencer.sv
+++ rtl/ctp_sequencer.sv
@@ -33,7 +33,10 @@
   logic       release_stack;
   logic       release_now;
 
-  assign release_now = release_pending & (release_count == 3'd0);
+  // A stack is released once its last read has passed the bank stage and
+  // all 128 frames of its segment are written. The delay count stops at zero
+  // while the segment's last frames are still to come.
+  assign release_now = release_pending & (release_count == 3'd0) & frames_written[release_stack][7];
 
   // walk state
   logic       read_stack;
@@ -150,7 +153,7 @@
     end
   end
 
-  // release a stack once its last read has passed the bank stage
+  // release a stack once its last read has passed the bank stage and its frames are written
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       release_pending <= 1'b0;
@@ -165,7 +168,7 @@
       release_stack   <= read_stack;
     end else if (release_now) begin
       release_pending <= 1'b0;
-    end else if (release_pending) begin
+    end else if (release_pending & (release_count != 3'd0)) begin
       release_count <= release_count - 3'd1;
     end
   end
