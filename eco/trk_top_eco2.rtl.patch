diff --git a/rtl/top/trk_meas_gather.sv b/rtl/top/trk_meas_gather.sv
index 9dd3a46..f21a0c4 100644
--- a/rtl/top/trk_meas_gather.sv
+++ b/rtl/top/trk_meas_gather.sv
@@ -1,5 +1,8 @@
 // Measurement gather: grants one cluster's skid buffer at a time, round
 // robin, and holds the grant until the last word of a record is written.
+// ECO 2: a grant that has kept another cluster waiting for 512 cycles with
+// room in the FIFO is cut. The gather writes the abort word for the granted
+// cluster and drops the rest of that record from its skid buffer.
 // The FIFO keeps 512 words in two 256x64 banks, even entries in bank 0.
 // A host pop that meets a gather write in one bank waits one cycle, and the
 // next write then goes to the other bank.
@@ -24,6 +27,7 @@ module trk_meas_gather (
 );
 
   localparam logic [9:0] DEPTH = 10'd512;
+  localparam logic [8:0] HOLD_LIMIT = 9'd511;
 
   logic [3:0]        head_valid;
   logic [3:0]        head_last;
@@ -35,11 +39,18 @@ module trk_meas_gather (
   logic [1:0]        last_grant;
   logic [1:0]        choice;
   logic              pop_any;
+  logic [3:0]        waiting;
+  logic [3:0]        discard;
+  logic              contended;
+  logic [8:0]        hold_count;
+  logic              cut;
 
   logic              write_valid;
   logic              write_bank;
   logic [7:0]        write_address;
   logic [63:0]       write_data;
+  logic              write_cut;
+  logic [63:0]       write_word;
   logic [8:0]        write_pointer;
 
   logic              read_pending;
@@ -68,19 +79,45 @@ module trk_meas_gather (
     );
   end
 
-  // round-robin grant, held to the end of a record
+  // round-robin grant, held to the end of a record or to a cut
+  assign waiting = head_valid & ~discard;
+
   always_comb begin
     choice = last_grant;
     for (int i = 4; i >= 1; i--) begin
-      if (head_valid[last_grant + 2'(i)])
+      if (waiting[last_grant + 2'(i)])
         choice = last_grant + 2'(i);
     end
   end
 
-  assign pop_any = grant_active && head_valid[grant] && count != DEPTH;
+  assign contended = |(waiting & ~(4'b0001 << grant)) && count != DEPTH;
+  assign cut = grant_active && contended && hold_count == HOLD_LIMIT;
+  assign pop_any = grant_active && head_valid[grant] && count != DEPTH && !cut;
 
   for (genvar k = 0; k < 4; k++) begin : g_pop
-    assign pop[k] = pop_any && grant == k;
+    assign pop[k] = (pop_any && grant == k) || (discard[k] && head_valid[k]);
+  end
+
+  // cycles in which the grant kept another cluster waiting
+  always_ff @(posedge clk) begin
+    if (!reset_n || !grant_active)
+      hold_count <= '0;
+    else if (contended)
+      hold_count <= hold_count + 9'd1;
+  end
+
+  // the rest of a cut record
+  always_ff @(posedge clk) begin
+    if (!reset_n)
+      discard <= '0;
+    else begin
+      for (int k = 0; k < 4; k++) begin
+        if (cut && grant == k)
+          discard[k] <= 1'b1;
+        else if (discard[k] && head_valid[k] && head_last[k])
+          discard[k] <= 1'b0;
+      end
+    end
   end
 
   always_ff @(posedge clk) begin
@@ -89,11 +126,11 @@ module trk_meas_gather (
       grant <= '0;
       last_grant <= 2'd3;
     end else if (!grant_active) begin
-      if (|head_valid) begin
+      if (|waiting) begin
         grant_active <= 1'b1;
         grant <= choice;
       end
-    end else if (pop_any && head_last[grant]) begin
+    end else if ((pop_any && head_last[grant]) || cut) begin
       grant_active <= 1'b0;
       last_grant <= grant;
     end
@@ -105,8 +142,8 @@ module trk_meas_gather (
       write_valid <= 1'b0;
       write_pointer <= '0;
     end else begin
-      write_valid <= pop_any;
-      if (pop_any)
+      write_valid <= pop_any || cut;
+      if (pop_any || cut)
         write_pointer <= write_pointer + 9'd1;
     end
   end
@@ -115,8 +152,13 @@ module trk_meas_gather (
     write_bank <= write_pointer[0];
     write_address <= write_pointer[8:1];
     write_data <= head_data[grant];
+    write_cut <= cut;
   end
 
+  // The abort word of a cut goes in after the write register. The grant is still the cut
+  // cluster's in the cycle of the write, since a new grant follows a cycle without one.
+  assign write_word = write_cut ? {1'b1, grant, 5'd31, 56'd0} : write_data;
+
   // host pops
   assign read_access = read_pending && !(write_valid && write_bank == read_pointer[0]);
 
@@ -144,7 +186,7 @@ module trk_meas_gather (
         read_pointer <= read_pointer + 9'd1;
       end
       read_capture <= read_access;
-      count <= count + {9'd0, pop_any} - {9'd0, read_access};
+      count <= count + {9'd0, pop_any || cut} - {9'd0, read_access};
     end
   end
 
@@ -165,7 +207,7 @@ module trk_meas_gather (
       .ce    (write_here || read_here),
       .we    (write_here),
       .addr  (write_here ? write_address : read_pointer[8:1]),
-      .wdata (write_data),
+      .wdata (write_word),
       .rdata (bank_data[b])
     );
   end
diff --git a/rtl/top/trk_top.sv b/rtl/top/trk_top.sv
index 31ae717..138c67d 100644
--- a/rtl/top/trk_top.sv
+++ b/rtl/top/trk_top.sv
@@ -49,6 +49,8 @@ module trk_top (
   logic         core_settled;
   logic [3:0]   cluster_rst_n;
   logic         axi_reset_n;
+  logic         bridge_bvalid;
+  logic         bridge_rvalid;
   logic         sample_reset_n;
 
   logic         live_valid;
@@ -261,13 +263,13 @@ module trk_top (
     .s_axi_wready  (s_axi_wready),
     .s_axi_wdata   (s_axi_wdata),
     .s_axi_wstrb   (s_axi_wstrb),
-    .s_axi_bvalid  (s_axi_bvalid),
+    .s_axi_bvalid  (bridge_bvalid),
     .s_axi_bready  (s_axi_bready),
     .s_axi_bresp   (s_axi_bresp),
     .s_axi_arvalid (s_axi_arvalid),
     .s_axi_arready (s_axi_arready),
     .s_axi_araddr  (s_axi_araddr),
-    .s_axi_rvalid  (s_axi_rvalid),
+    .s_axi_rvalid  (bridge_rvalid),
     .s_axi_rready  (s_axi_rready),
     .s_axi_rdata   (s_axi_rdata),
     .s_axi_rresp   (s_axi_rresp),
@@ -287,6 +289,11 @@ module trk_top (
     .host_rdata    (hub_host_rdata)
   );
 
+  // ECO 2: the reset pin itself holds both response valids low, since AXI wants them low from
+  // the first edge of a reset and the synchronized reset clears them two edges later
+  assign s_axi_bvalid = bridge_bvalid && axi_rst_n;
+  assign s_axi_rvalid = bridge_rvalid && axi_rst_n;
+
   trk_top_regs u_regs (
     .clk                   (core_clk),
     .reset_n               (core_reset_n),
