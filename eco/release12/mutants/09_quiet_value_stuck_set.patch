deliberate test bug: quiet is set by every update, so a pen report no longer clears it
--- a/rtl/rpt_if.sv
+++ b/rtl/rpt_if.sv
@@ -63,7 +63,7 @@
     if (!rst_n) begin
       quiet <= 1'b0;
     end else if (accepted && (report_data[63] || overrun)) begin
-      quiet <= no_pen;
+      quiet <= 1'b1;
     end
   end
 
