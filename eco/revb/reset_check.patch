--- a/tb/reset_xcheck_tb.sv
+++ b/tb/reset_xcheck_tb.sv
@@ -323,6 +323,8 @@
     unknown_pipe_registers();
 `endif
     pulse_pipe_reset();
+    // The pipe domain takes its reset one edge after the notice stage.
+    @(negedge clk_pipe);
     pipe_watch = 1;
     repeat (2) @(negedge clk_pipe);
     registers_known("after reset", 1, 0);
