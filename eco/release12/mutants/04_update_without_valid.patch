deliberate test bug: quiet is updated by overruns only, so a queued no-pen or pen report no longer sets or clears it
--- a/rtl/rpt_if.sv
+++ b/rtl/rpt_if.sv
@@ -62,7 +62,7 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       quiet <= 1'b0;
-    end else if (accepted && (report_data[63] || overrun)) begin
+    end else if (accepted && overrun) begin
       quiet <= no_pen;
     end
   end
