deliberate test bug: quiet takes a value that ignores pen_y, so a report with a pen on Y alone sets it
--- a/rtl/rpt_if.sv
+++ b/rtl/rpt_if.sv
@@ -63,7 +63,7 @@
     if (!rst_n) begin
       quiet <= 1'b0;
     end else if (accepted && (report_data[63] || overrun)) begin
-      quiet <= no_pen;
+      quiet <= report_data[63] && !report_data[60];
     end
   end
 
