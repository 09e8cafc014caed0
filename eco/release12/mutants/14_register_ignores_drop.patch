deliberate test bug: the report register takes a dropped report when it is free
--- a/rtl/rpt_if.sv
+++ b/rtl/rpt_if.sv
@@ -34,7 +34,7 @@
       rpt_valid <= 1'b0;
       rpt_data <= '0;
     end else if (register_free) begin
-      rpt_valid <= waiting_valid || accepted;
+      rpt_valid <= waiting_valid || report_valid;
       if (waiting_valid) begin
         rpt_data <= waiting_data;
       end else if (accepted) begin
