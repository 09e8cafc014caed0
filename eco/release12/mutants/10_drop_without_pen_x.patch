deliberate test bug: the drop condition ignores pen_x, so a report with a pen on X alone is dropped while quiet is set
--- a/rtl/rpt_if.sv
+++ b/rtl/rpt_if.sv
@@ -23,7 +23,7 @@
   // A no-pen report that comes while quiet is set is dropped, so it takes no
   // place in either register and sets no overrun.
   assign no_pen = report_data[63] && !report_data[60] && !report_data[59];
-  assign accepted = report_valid && !(quiet && no_pen);
+  assign accepted = report_valid && !(quiet && report_data[63] && !report_data[59]);
   assign register_free = !rpt_valid || rpt_ready;
   assign to_waiting = accepted && (!register_free || waiting_valid);
   assign overrun = to_waiting && waiting_valid && !register_free;
