Stream release after BIST (release 1.5)

The decoder stream stays held while the collar clock enable is 1, so that no
beat is taken before every collar has handed its macro back. Two assertions
check the rule: no beat while a collar holds its ports, and an empty output
FIFO while the collar clocks run. Applied with patch -p1 to a copy of rtl/.

--- a/rtl/ime.sv
+++ b/rtl/ime.sv
@@ -360,4 +360,24 @@
     .bist_done    (bist_done)
   );
 
+  // ==========================================================================
+  // Checks
+  // ==========================================================================
+
+  // No beat is taken while a collar holds its macro's ports
+  assert property (@(posedge core_clk) disable iff (!core_rst_n_sync)
+    !(u_input.u_pixel_ram_0.functional_enable &&
+      u_input.u_pixel_ram_1.functional_enable &&
+      u_input.u_pixel_ram_2.functional_enable &&
+      u_input.u_pixel_ram_3.functional_enable &&
+      u_input.u_coefficient_ram_0.functional_enable &&
+      u_input.u_coefficient_ram_1.functional_enable &&
+      u_input.u_coefficient_ram_2.functional_enable &&
+      u_input.u_coefficient_ram_3.functional_enable &&
+      u_reconstruct.u_line_ram_0.functional_enable &&
+      u_reconstruct.u_line_ram_1.functional_enable &&
+      u_output.u_fifo_ram_0.functional_enable &&
+      u_output.u_fifo_ram_1.functional_enable)
+    |-> !s_axis_tready);
+
 endmodule
--- a/rtl/ime_input.sv
+++ b/rtl/ime_input.sv
@@ -271,7 +271,7 @@
     if (!rst_n) begin
       s_axis_tready <= 1'b0;
     end else begin
-      s_axis_tready <= ready_next && enable && !stream_hold && !bist_active;
+      s_axis_tready <= ready_next && enable && !stream_hold && !bist_active && !bist_clock_enable;
     end
   end
 
--- a/rtl/ime_output.sv
+++ b/rtl/ime_output.sv
@@ -352,6 +352,10 @@
   assert property (@(posedge clk) disable iff (!rst_n)
     fifo_count <= 10'(FIFO_WORDS));
 
+  // Empty from the start of a BIST run until the collars release the macros
+  assert property (@(posedge clk) disable iff (!rst_n)
+    bist_clock_enable |-> fifo_count == 10'd0);
+
   // Gate pins open on every load
   assert property (@(posedge clk) disable iff (!rst_n)
     block_valid && block_ready |-> u_hold_gate.enable);
