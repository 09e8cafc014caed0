deliberate test bug: the quiet flop resets to 1 instead of 0
--- a/rtl/rpt_if.sv
+++ b/rtl/rpt_if.sv
@@ -61,7 +61,7 @@
   // invalid report changes it only when it replaces a waiting report.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      quiet <= 1'b0;
+      quiet <= 1'b1;
     end else if (accepted && (report_data[63] || overrun)) begin
       quiet <= no_pen;
     end
