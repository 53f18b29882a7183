# ============================================================================
# lost_write_cycle_lost.diff    Flag loses a reply lost in a write cycle
# ============================================================================

--- a/rtl/control.sv
+++ b/rtl/control.sv
@@ -664,7 +664,7 @@
         if (!rst_n) begin
             lost_since_last <= 1'b0;
         end else if (report_store) begin
-            lost_since_last <= lost;
+            lost_since_last <= 1'b0;
         end else if (lost) begin
             lost_since_last <= 1'b1;
         end
