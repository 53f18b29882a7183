Report word 0 bit 33: lost_since_last in u_control, merged at the top level

diff -ruN a/rtl/aosta_tle.sv b/rtl/aosta_tle.sv
--- a/rtl/aosta_tle.sv
+++ b/rtl/aosta_tle.sv
@@ -171,6 +171,7 @@
     logic         report_written;
     logic         report_store;
     logic         overrun_since_last;
+    logic         lost_since_last;
     logic [63:0]  report_word0;
     logic         track_done;
     logic         track_parity_err;
@@ -396,8 +397,8 @@
         .clear_done       (clear_done)
     );
 
-    // Word 0 bit 32 comes from the ungated overrun flag
-    assign report_word0 = {fifo_word0[63:33], overrun_since_last, fifo_word0[31:0]};
+    // Word 0 bits 33 and 32 come from the ungated lost-reply and overrun flags
+    assign report_word0 = {fifo_word0[63:34], lost_since_last, overrun_since_last, fifo_word0[31:0]};
 
     report_fifo u_report (
         .clk             (clk_tracker),
@@ -468,6 +469,7 @@
         .report_dropped   (report_dropped),
         .report_store     (report_store),
         .overrun_since_last (overrun_since_last),
+        .lost_since_last  (lost_since_last),
         .clear_start      (clear_start),
         .clear_done       (clear_done),
         .reg_req          (reg_req),
diff -ruN a/rtl/control.sv b/rtl/control.sv
--- a/rtl/control.sv
+++ b/rtl/control.sv
@@ -52,6 +52,7 @@
     input  logic        report_dropped,
     input  logic        report_store,
     output logic        overrun_since_last,
+    output logic        lost_since_last,
     output logic        clear_start,
     input  logic        clear_done,
 
@@ -653,6 +654,22 @@
         end
     end
 
+    // Lost replies since the last report. A loss in the cycle of a report
+    // write goes to the next report.
+    logic lost;
+
+    assign lost = event_timeout | event_discarded;
+
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            lost_since_last <= 1'b0;
+        end else if (report_store) begin
+            lost_since_last <= lost;
+        end else if (lost) begin
+            lost_since_last <= 1'b1;
+        end
+    end
+
     // ========================================================================
     // Register response
     // ========================================================================
