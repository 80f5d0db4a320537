--- a/tb/trk_bench_pkg.sv
+++ b/tb/trk_bench_pkg.sv
@@ -847,12 +847,13 @@
       axi_read(MEAS_LO, data, resp);
       if (resp != SLVERR) fail($sformatf("MEAS_LO on an empty FIFO answered %0d", resp));
       wr(MEAS_THRESHOLD, 0);
-      expect_read(IRQ_STATUS, 1, "FIFO level bit with threshold 0", 32'h1);
+      expect_read(MEAS_THRESHOLD, 0, "MEAS_THRESHOLD holds 0");
+      expect_read(IRQ_STATUS, 0, "FIFO level bit with threshold 0 on an empty FIFO", 32'h1);
       core_wait(8);
       if (vif.irq !== 1'b0) fail("irq high with IRQ_ENABLE 0");
       wr(IRQ_ENABLE, 1);
       core_wait(8);
-      if (vif.irq !== 1'b1) fail("irq low with the FIFO level bit enabled");
+      if (vif.irq !== 1'b0) fail("irq high with threshold 0 on an empty FIFO");
       wr(MEAS_THRESHOLD, 1);
       core_wait(8);
       if (vif.irq !== 1'b0) fail("irq high after the threshold went back to 1");
@@ -3674,6 +3675,248 @@
         cluster_words[k].delete();
       end
       expect_read(MEAS_COUNT, 0, "FIFO empty after the four aborts");
+
+      meas_level();
+    endtask
+
+    // FIFO level interrupt
+    // Bit 0 of IRQ_STATUS is MEAS_COUNT >= max(MEAS_THRESHOLD, 1), and irq
+    // follows it one core clock later
+    function automatic bit level_bit(int threshold, int count);
+      return count >= ((threshold == 0) ? 1 : threshold);
+    endfunction
+
+    // Stepper firmware: pushes one-word records, low word counting up from
+    // 0, until it has pushed as many as the host asks for at 0x410. The
+    // three empty bundles delay each word to about the cycle in which a pop
+    // that waits behind the host's request write takes effect, in the
+    // current design (see level_hover).
+    function automatic trk_image stepper_program();
+      trk_image img = new("stepper");
+      int top;
+      img.put(bundle(ADDI(1, 0, 0)));
+      img.put(bundle(LUI(2, 'h01000)));
+      img.put(bundle(ADDI(6, 0, 'h40)));
+      top = img.here();
+      img.put(bundle(NOP0, NOP1, LW(4, 6)));
+      img.put(bundle(ADDI(5, 4, 0)));
+      img.put(bundle(BEQ(5, 1, offset(img.here(), top))));
+      repeat (3) img.put(bundle());
+      img.put(bundle(ADDI(1, 1, 1), NOP1, MPUSH(1, 2, 1)));
+      img.put(bundle(JAL(0, offset(img.here(), top))));
+      return img;
+    endfunction
+
+    int      level_requested = 0;
+    int      level_popped = 0;
+    real     level_period_ns = 1.111;
+    realtime irq_changes[$];
+
+    // Core edges after which irq differs from the edge before, seen at the
+    // falling edge so that the design's own update has settled
+    task automatic irq_watch();
+      bit last = (vif.irq === 1'b1);
+      forever begin
+        @(negedge vif.core_clk);
+        if ((vif.irq === 1'b1) != last) begin
+          last = !last;
+          irq_changes.push_back(vif.core_edge_time);
+        end
+      end
+    endtask
+
+    task automatic irq_hold(bit value, int cycles, string what);
+      @(posedge vif.core_clk);
+      /*verilator unroll_disable*/
+      repeat (cycles) begin
+        @(negedge vif.core_clk);
+        if (vif.irq !== value) begin
+          fail($sformatf("%s: irq %b, expected %b", what, vif.irq, value));
+          return;
+        end
+      end
+    endtask
+
+    // MEAS_COUNT, bit 0 and irq against the rule, with the FIFO at rest
+    task automatic level_check(int threshold, int count, string what, int cycles = 16);
+      expect_read(MEAS_COUNT, count, {what, ": MEAS_COUNT"});
+      expect_read(IRQ_STATUS, level_bit(threshold, count), $sformatf("%s: FIFO level bit, threshold %0d, %0d words",
+                  what, threshold, count), 32'h1);
+      irq_hold(level_bit(threshold, count), cycles, $sformatf("%s: threshold %0d, %0d words", what, threshold, count));
+    endtask
+
+    task automatic level_request(int words);
+      level_requested += words;
+      cwr(0, LF_BASE + 'h10, level_requested);
+    endtask
+
+    // Asks for more words and waits until the FIFO holds them
+    task automatic level_push(int words, string what);
+      bit ok;
+      int want;
+      level_request(words);
+      want = level_requested - level_popped;
+      if (want > 512) want = 512;
+      poll(MEAS_COUNT, 32'h3FF, want, 400 + 20 * words, what, ok);
+    endtask
+
+    task automatic level_pop(output int resp, input bit allow_empty = 1'b0);
+      logic [31:0] lo;
+      logic [31:0] hi;
+      axi_read(MEAS_LO, lo, resp);
+      if (resp == SLVERR && allow_empty) return;
+      if (resp != OKAY) begin
+        fail($sformatf("MEAS_LO answered %0d with %0d words pushed and %0d popped", resp, level_requested,
+                       level_popped));
+        return;
+      end
+      rd(MEAS_HI, hi);
+      if ({hi, lo} != {32'h8100_0000, 32'(level_popped)})
+        fail($sformatf("stepper word %0d read as %h", level_popped, {hi, lo}));
+      level_popped++;
+    endtask
+
+    // The FIFO at threshold - 1, threshold and threshold + 1, both ways.
+    // It must hold threshold - 1 words on entry, and holds them again on exit.
+    task automatic level_edges(int threshold);
+      int edge_count = (threshold == 0) ? 1 : threshold;
+      int resp;
+      string what = $sformatf("edge at threshold %0d", threshold);
+      wr(MEAS_THRESHOLD, threshold);
+      level_check(threshold, edge_count - 1, {what, ", below"});
+      level_push(1, what);
+      level_check(threshold, edge_count, {what, ", rising"});
+      if (edge_count < 512) begin
+        level_push(1, what);
+        level_check(threshold, edge_count + 1, {what, ", above"});
+        level_pop(resp);
+        level_check(threshold, edge_count, {what, ", falling to the edge"});
+      end
+      level_pop(resp);
+      level_check(threshold, edge_count - 1, {what, ", falling below"});
+    endtask
+
+    // The first word into an empty FIFO with threshold 0, and its pop. irq
+    // must change one core clock after bit 0, which the reads bound only to
+    // their own span: bit 0 is sampled between the start of a read and its
+    // answer.
+    task automatic level_first_word();
+      logic [31:0] data;
+      realtime last_zero = $realtime;
+      realtime first_one = 0.0;
+      realtime start;
+      realtime span[2];
+      int resp;
+      int n = 0;
+      irq_changes.delete();
+      level_request(1);
+      do begin
+        start = $realtime;
+        rd(IRQ_STATUS, data);
+        if (data[0]) first_one = $realtime;
+        else last_zero = start;
+        n++;
+      end while (!data[0] && n < 100);
+      if (!data[0]) fail("threshold 0: FIFO level bit never set by the first word");
+      core_wait(4);
+      if (irq_changes.size() != 1)
+        fail($sformatf("threshold 0: irq changed %0d times for the first word", irq_changes.size()));
+      else if (irq_changes[0] <= last_zero + level_period_ns || irq_changes[0] > first_one + level_period_ns)
+        fail($sformatf("threshold 0: irq rose at %0t, bit 0 read as 0 from %0t and as 1 by %0t", irq_changes[0],
+                       last_zero, first_one));
+      level_check(0, 1, "threshold 0, first word");
+
+      irq_changes.delete();
+      span[0] = $realtime;
+      level_pop(resp);
+      span[1] = $realtime;
+      core_wait(4);
+      if (irq_changes.size() != 1)
+        fail($sformatf("threshold 0: irq changed %0d times for the pop to empty", irq_changes.size()));
+      else if (irq_changes[0] <= span[0] + level_period_ns || irq_changes[0] > span[1] + level_period_ns)
+        fail($sformatf("threshold 0: irq fell at %0t, outside the pop from %0t to %0t", irq_changes[0], span[0],
+                       span[1]));
+      level_check(0, 0, "threshold 0, popped to empty", 64);
+    endtask
+
+    // Pops while the stepper refills, so that the FIFO stays at the edge
+    // and pushes and pops often meet in one cycle. The refill keeps `depth`
+    // or `depth` + 1 words asked for beyond those popped, and is written
+    // beside each pop. The bridge serves the write first, so the pop takes
+    // effect soon after it, near the arrival of the stepper's word, and the
+    // wait of 0 to 31 cycles before the pop varies the gap. The pins do not
+    // show which pops met a push, so the checks are on the words, and on
+    // the count and bit 0 at rest every 32 pops.
+    task automatic level_hover(int threshold, int depth, int pops, string what);
+      int resp;
+      int want;
+      bit ok;
+      wr(MEAS_THRESHOLD, threshold);
+      /*verilator unroll_disable*/
+      for (int i = 0; i < pops; i++) begin
+        want = level_popped + depth + (i % 2);
+        fork
+          if (want > level_requested) level_request(want - level_requested);
+          begin
+            core_wait(i % 32);
+            level_pop(resp, depth <= 1);
+          end
+        join
+        if (i % 32 == 31 || i == pops - 1) begin
+          poll(MEAS_COUNT, 32'h3FF, level_requested - level_popped, 400, what, ok);
+          level_check(threshold, level_requested - level_popped, what);
+        end
+      end
+    endtask
+
+    task automatic meas_level();
+      int resp;
+      int above[2] = '{513, 1023};
+      void'($value$plusargs("period_ns=%f", level_period_ns));
+      fork
+        irq_watch();
+      join_none
+      load_image(0, stepper_program());
+      cwr(0, LF_BASE + 'h10, 0);
+      level_requested = 0;
+      level_popped = 0;
+      start_engine(0);
+      wr(IRQ_ENABLE, 1);
+
+      // threshold 0 acts as 1
+      wr(MEAS_THRESHOLD, 0);
+      expect_read(MEAS_THRESHOLD, 0, "MEAS_THRESHOLD holds 0");
+      level_check(0, 0, "threshold 0, empty FIFO", 64);
+      level_first_word();
+      level_edges(0);
+      level_edges(1);
+      level_hover(0, 1, 96, "pops and pushes at 1 word, threshold 0");
+
+      // near full
+      wr(MEAS_THRESHOLD, 511);
+      level_push(510 - (level_requested - level_popped), "stepper fills to 510 words");
+      level_edges(511);
+      level_hover(511, 511, 96, "pops and pushes at 511 words");
+      /*verilator unroll_disable*/
+      while (level_requested - level_popped > 511) level_pop(resp);
+      level_edges(512);
+      level_push(1, "stepper fills the FIFO");
+
+      // levels that a full FIFO never reaches
+      level_request(4);
+      core_wait(100);
+      /*verilator unroll_disable*/
+      foreach (above[i]) begin
+        wr(MEAS_THRESHOLD, above[i]);
+        expect_read(MEAS_THRESHOLD, above[i], $sformatf("MEAS_THRESHOLD holds %0d", above[i]));
+        level_check(above[i], 512, "full FIFO, words waiting", 64);
+      end
+      level_pop(resp);
+      core_wait(20);
+      level_check(1023, 512, "full FIFO refilled after a pop", 64);
+      wr(MEAS_THRESHOLD, 512);
+      level_check(512, 512, "full FIFO, words waiting");
+      wr(IRQ_ENABLE, 0);
     endtask
 
     // workload
