--- a/rtl/top/trk_top_regs.sv
+++ b/rtl/top/trk_top_regs.sv
@@ -77,7 +77,9 @@
 
   assign cluster = reg_address[1:0];
   assign lag = caught_up_row - expected[cluster];
-  assign irq_status = {cluster_irq, lost, 3'd0, meas_count >= meas_threshold};
+  // ECO 1: the FIFO level for bit 0 is max(MEAS_THRESHOLD, 1), so that a threshold of 0 never
+  // raises the interrupt on an empty FIFO
+  assign irq_status = {cluster_irq, lost, 3'd0, meas_count >= meas_threshold && meas_count != 10'd0};
 
   // read decode. EPOCH_NEXT_HI reads the time in use, so a high half held
   // in the timebase for the next EPOCH_NEXT_LO write is not seen.
