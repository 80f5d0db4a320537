diff --git a/tb/trk_bench_pkg.sv b/tb/trk_bench_pkg.sv
index 03d7c5e..ca14411 100644
--- a/tb/trk_bench_pkg.sv
+++ b/tb/trk_bench_pkg.sv
@@ -117,13 +117,16 @@ package trk_bench_pkg;
         "engine":         run_engine();
         "replay":         run_replay();
         "reset_core":     run_reset_core();
-        "reset_axi":      run_reset_axi();
+        "reset_axi":      begin run_reset_axi(); restart(); run_reset_axi_valid(); restart(); run_meas_cut_last(); end
         "reset_sample":   run_reset_sample();
         "axi_errors":     run_axi_errors();
         "host_conflicts": run_host_conflicts();
-        "meas":           run_meas();
+        "meas":           begin run_meas(); restart(); run_meas_cut(); end
         "updates":        run_updates();
         "channels":       run_channels();
+        "meas_cut":       run_meas_cut();
+        "reset_axi_valid": run_reset_axi_valid();
+        "meas_cut_last":  run_meas_cut_last();
         default:          fail($sformatf("unknown run %s", name));
       endcase
     endtask
@@ -374,6 +377,19 @@ package trk_bench_pkg;
     endtask
 
 
+    // A second part of a run starts as the first did, with all three resets
+    // low and the checks off, since the sign-off bench takes twelve runs.
+    task automatic restart();
+      meas_reader_stop();
+      vif.checks_on = 1'b0;
+      vif.axi_abort = 1'b1;
+      vif.core_rst_n = 1'b0;
+      vif.axi_rst_n = 1'b0;
+      vif.sample_rst_n = 1'b0;
+      core_wait(40);
+      vif.axi_abort = 1'b0;
+    endtask
+
     // bring-up
     // All three resets are low from time 0. The sample reset stays low until
     // the run has set the clusters up, so row 0 is the first row captured.
@@ -506,6 +522,7 @@ package trk_bench_pkg;
     bit         scene_dropped[4];
     bit [255:0] scene_final_nco[4][64];
     bit [63:0]  expected_words[4][$];
+    trk_image   scene_firmware = null;
 
     // An epoch reaches cluster k while it processes bank `bank[k]` or
     // before it starts that bank. A lagging cluster gets its epochs early,
@@ -541,7 +558,8 @@ package trk_bench_pkg;
       bit [255:0] rows[$];
       trk_correlator cor[4];
       trk_engine eng[4];
-      trk_image fw = gated(fw_forward());
+      trk_image fw = scene_firmware;
+      if (fw == null) fw = gated(fw_forward());
       if (banks > SCENE_BANKS) fail($sformatf("scene of %0d banks, the bench keeps %0d", banks, SCENE_BANKS));
       /*verilator unroll_disable*/
       for (int k = 0; k < 4; k++) begin
@@ -3416,6 +3434,133 @@ package trk_bench_pkg;
       check_rows(2, "after the AXI reset");
     endtask
 
+    // reset_axi_valid
+    // A write and a read are answered but left waiting, with BREADY and
+    // RREADY low, when axi_rst_n falls between two axi_clk edges. BVALID and
+    // RVALID must be low while the pin is low, and the responses never come.
+    // Even trials use MEAS_THRESHOLD and ID, odd trials START_PC and STATUS
+    // of clusters 0 to 3 in turn.
+    localparam int AXI_VALID_TRIALS = 12;
+
+    task automatic run_reset_axi_valid();
+      int low_cycles[AXI_VALID_TRIALS] = '{8, 9, 10, 11, 12, 13, 14, 15, 16, 17, 8, 17};
+      real fall[5] = '{0.05, 0.3, 0.45, 0.7, 0.9};
+      real period_ns = 1.111;
+      void'($value$plusargs("period_ns=%f", period_ns));
+      bring_up(1'b0);
+      /*verilator unroll_disable*/
+      for (int i = 0; i < AXI_VALID_TRIALS; i++) axi_valid_trial(i, low_cycles[i], fall[i % 5], 2.0 * period_ns);
+    endtask
+
+    // Each point at which a valid is not low, gathered into one line per
+    // trial so that every trial runs on a design that fails
+    string valid_points = "";
+
+    function automatic void sample_valids(string when);
+      string high = "";
+      if (vif.s_axi_bvalid !== 1'b0) high = "BVALID";
+      if (vif.s_axi_rvalid !== 1'b0) high = (high == "") ? "RVALID" : "both";
+      if (high != "") valid_points = {valid_points, (valid_points == "") ? "" : ",", " ", high, " ", when};
+    endfunction
+
+    task automatic axi_valid_trial(int trial, int low_cycles, real fraction, real axi_period_ns);
+      bit top = (trial % 2 == 0);
+      int k = (trial / 2) % 4;
+      logic [19:0] write_addr = top ? MEAS_THRESHOLD : cl(k, START_PC);
+      logic [19:0] read_addr = top ? ID : cl(k, STATUS);
+      logic [31:0] value = top ? 32'(100 + trial) : 32'(8'h30 + trial);
+      logic [31:0] read_want = top ? ID_VALUE : 32'h1;
+      logic [31:0] read_mask = top ? 32'hFFFF_FFFF : 32'h1;
+      bit address_done = 1'b0;
+      bit data_done = 1'b0;
+      bit read_done = 1'b0;
+      int n = 0;
+      string what = $sformatf("trial %0d (%s, low for %0d axi_clk edges, falling %0.2f of a period after an edge)", trial,
+                              top ? "MEAS_THRESHOLD and ID" : $sformatf("cluster %0d START_PC and STATUS", k), low_cycles,
+                              fraction);
+
+      // write and read answered, responses left waiting
+      @(posedge vif.axi_clk);
+      vif.s_axi_bready <= 1'b0;
+      vif.s_axi_rready <= 1'b0;
+      vif.s_axi_awvalid <= 1'b1;
+      vif.s_axi_awaddr <= write_addr;
+      vif.s_axi_wvalid <= 1'b1;
+      vif.s_axi_wdata <= value;
+      vif.s_axi_wstrb <= 4'hF;
+      vif.s_axi_arvalid <= 1'b1;
+      vif.s_axi_araddr <= read_addr;
+      vif.wr_outstanding = 1;
+      vif.rd_outstanding = 1;
+      while (!(address_done && data_done && read_done && vif.s_axi_bvalid === 1'b1 && vif.s_axi_rvalid === 1'b1) &&
+             n < 200) begin
+        @(posedge vif.axi_clk);
+        n++;
+        if (!address_done && vif.s_axi_awready === 1'b1) begin
+          address_done = 1'b1;
+          vif.s_axi_awvalid <= 1'b0;
+        end
+        if (!data_done && vif.s_axi_wready === 1'b1) begin
+          data_done = 1'b1;
+          vif.s_axi_wvalid <= 1'b0;
+        end
+        if (!read_done && vif.s_axi_arready === 1'b1) begin
+          read_done = 1'b1;
+          vif.s_axi_arvalid <= 1'b0;
+        end
+      end
+      if (vif.s_axi_bvalid !== 1'b1 || vif.s_axi_rvalid !== 1'b1) begin
+        fail($sformatf("%s: no write and read response waiting after %0d AXI cycles (BVALID %b, RVALID %b)", what, n,
+                       vif.s_axi_bvalid, vif.s_axi_rvalid));
+        vif.s_axi_awvalid <= 1'b0;
+        vif.s_axi_wvalid <= 1'b0;
+        vif.s_axi_arvalid <= 1'b0;
+      end
+
+      // the pin falls between two edges
+      repeat (2) @(posedge vif.axi_clk);
+      #(fraction * axi_period_ns);
+      if (vif.s_axi_bvalid !== 1'b1 || vif.s_axi_rvalid !== 1'b1)
+        fail($sformatf("%s: a response stopped waiting before the reset", what));
+      vif.axi_rst_n = 1'b0;
+      vif.wr_outstanding = 0;
+      vif.rd_outstanding = 0;
+      valid_points = "";
+      #0.01;
+      sample_valids("0.01 ns after the fall");
+      /*verilator unroll_disable*/
+      for (int edge_index = 1; edge_index <= low_cycles; edge_index++) begin
+        @(posedge vif.axi_clk);
+        sample_valids($sformatf("at edge %0d", edge_index));
+        @(negedge vif.core_clk);
+        sample_valids($sformatf("after edge %0d", edge_index));
+      end
+      if (valid_points != "") fail($sformatf("BVALID or RVALID high with axi_rst_n low, %s:%s", what, valid_points));
+      #(0.37);
+      vif.axi_rst_n = 1'b1;
+
+      // no response after the reset
+      vif.s_axi_bready <= 1'b1;
+      vif.s_axi_rready <= 1'b1;
+      repeat (32) begin
+        @(posedge vif.axi_clk);
+        if (vif.s_axi_bvalid !== 1'b0 || vif.s_axi_rvalid !== 1'b0) begin
+          fail($sformatf("%s: a response given after the AXI reset (BVALID %b, RVALID %b)", what, vif.s_axi_bvalid,
+                         vif.s_axi_rvalid));
+          break;
+        end
+      end
+      vif.s_axi_bready <= 1'b0;
+      vif.s_axi_rready <= 1'b0;
+      @(posedge vif.axi_clk);
+
+      // accesses as usual: the waiting write was carried out, a new one is too
+      expect_read(write_addr, value, $sformatf("%s: written before the reset", what), top ? 32'h3FF : 32'hFF);
+      expect_read(read_addr, read_want, $sformatf("%s: read after the reset", what), read_mask);
+      wr(write_addr, value ^ 32'h5);
+      expect_read(write_addr, value ^ 32'h5, $sformatf("%s: written after the reset", what), top ? 32'h3FF : 32'hFF);
+    endtask
+
     // reset_sample
     // Sample resets after an odd and an even number of rows, with reads in
     // flight throughout. TB_ROW must stand still during a reset and then
@@ -3625,11 +3770,11 @@ package trk_bench_pkg;
       core_wait(2000);
       meas_drain();
       halt_engine(BROADCAST);
-      core_wait(200);
-      meas_drain();
-      parser.flush();
-      /*verilator unroll_disable*/
-      foreach (parser.errors[i]) fail(parser.errors[i]);
+
+      // The gather cuts cluster 1's record once the pushers have waited 512
+      // cycles, so they run for most of the 2,000 cycles and still have words
+      // in their skid buffers here. Drain until the FIFO stays empty.
+      drain_all();
       begin
         int open_index = -1;
         /*verilator unroll_disable*/
@@ -3919,6 +4064,709 @@ package trk_bench_pkg;
       wr(IRQ_ENABLE, 0);
     endtask
 
+    // meas_cut
+    // The gather cuts a record that keeps another cluster waiting. Cluster 1
+    // runs the stepper, so that one host write puts one word of it in its
+    // skid buffer, and cluster 0 holds a record open or sends one slowly.
+    // Then cluster 0 keeps a record open from one epoch to the next while
+    // clusters 1 to 3 forward every correlator word.
+    localparam bit [63:0] OPEN_FIRST = 64'h8500_0000_0000_0123;
+    localparam bit [63:0] OPENER_FIRST = 64'h8000_0000_0000_0077;
+    localparam bit [63:0] TRICKLE_FIRST = 64'h8600_0000_0000_0000;
+    localparam int CUT_CYCLES = 512;
+
+    // A cut and a direct grant are not the same number of cycles from the
+    // word's first waiting cycle to the FIFO, and the stepper sees the
+    // request at any point of its five-cycle loop, so the bound is checked
+    // to this many cycles either way.
+    localparam int CUT_SLACK = 12;
+
+    typedef struct {
+      longint start;
+      longint done;
+      bit found;
+      bit [63:0] word;
+    } timed_pop_t;
+
+    longint cut_requested = 0;
+    int     cut_misses[string];
+    bit     cut_reading = 1'b0;
+    bit     cut_reader_idle = 1'b1;
+
+    // Reports the first failure of each kind, and counts the rest, so that
+    // a stalled cluster does not end the run before the lost check
+    function automatic void cut_fail(string kind, string message);
+      if (cut_misses.exists(kind)) cut_misses[kind]++;
+      else begin
+        cut_misses[kind] = 1;
+        fail(message);
+      end
+    endfunction
+
+    // One pop, with the core cycles at which it was issued and answered
+    task automatic timed_pop(output timed_pop_t p);
+      logic [31:0] lo;
+      logic [31:0] hi;
+      int resp;
+      p.start = vif.core_cycles;
+      p.found = 1'b0;
+      p.word = '0;
+      axi_read(MEAS_LO, lo, resp);
+      p.done = vif.core_cycles;
+      if (resp == SLVERR) return;
+      if (resp != OKAY) begin
+        fail($sformatf("MEAS_LO answered %0d", resp));
+        return;
+      end
+      rd(MEAS_HI, hi);
+      p.found = 1'b1;
+      p.word = {hi, lo};
+      meas_take(p.word);
+    endtask
+
+    // Pops back to back until `want` comes or `limit` cycles pass. The word
+    // reached the FIFO after the start of the last empty pop before it
+    // (`after`) and before the answer of the pop that returned it (`by`).
+    task automatic pop_until(bit [63:0] want, int limit, output bit ok, output longint after, output longint by);
+      timed_pop_t p;
+      longint start = vif.core_cycles;
+      ok = 1'b0;
+      after = start;
+      by = -1;
+      while (vif.core_cycles - start < limit) begin
+        timed_pop(p);
+        if (!p.found) after = p.start;
+        else if (p.word == want) begin
+          ok = 1'b1;
+          by = p.done;
+          return;
+        end
+      end
+    endtask
+
+    // Pops for `cycles` and returns how many words came
+    task automatic pop_for(int cycles, output int words);
+      timed_pop_t p;
+      longint start = vif.core_cycles;
+      words = 0;
+      while (vif.core_cycles - start < cycles) begin
+        timed_pop(p);
+        if (p.found) words++;
+      end
+    endtask
+
+    task automatic pop_to_empty();
+      timed_pop_t p;
+      do timed_pop(p); while (p.found);
+    endtask
+
+    task automatic cut_reader();
+      timed_pop_t p;
+      cut_reader_idle = 1'b0;
+      while (cut_reading) timed_pop(p);
+      cut_reader_idle = 1'b1;
+    endtask
+
+    task automatic cut_reader_start();
+      cut_reading = 1'b1;
+      fork
+        cut_reader();
+      join_none
+      #0;
+    endtask
+
+    task automatic cut_reader_stop();
+      cut_reading = 1'b0;
+      while (!cut_reader_idle) @(posedge vif.core_clk);
+    endtask
+
+    // Words that reached the FIFO from index `first` on, against the list
+    function automatic void expect_words(int first, bit [63:0] want[$], string what);
+      string got = "";
+      string expected = "";
+      bit same = (meas_words.size() - first == want.size());
+      /*verilator unroll_disable*/
+      for (int i = first; i < meas_words.size(); i++) begin
+        got = {got, $sformatf(" %h", meas_words[i])};
+        if (i - first < want.size() && meas_words[i] != want[i - first]) same = 1'b0;
+      end
+      /*verilator unroll_disable*/
+      foreach (want[i]) expected = {expected, $sformatf(" %h", want[i])};
+      if (got == "") got = " nothing";
+      if (expected == "") expected = " nothing";
+      if (!same) fail($sformatf("%s: the FIFO took%s, expected%s", what, got, expected));
+    endfunction
+
+    // Word n of cluster 1's stepper, asked for by one host write. The
+    // request is timed from the issue of that write.
+    function automatic bit [63:0] stepper_word(longint n);
+      return {32'hA100_0000, 32'(n)};
+    endfunction
+
+    task automatic stepper_request(output longint issued);
+      issued = vif.core_cycles;
+      cut_requested++;
+      cwr(1, LF_BASE + 'h10, 32'(cut_requested));
+    endtask
+
+    // The cut lies in (after, by] less the request time, and so does the
+    // direct grant of the free trial. The difference must admit 512 cycles.
+    function automatic void check_cut_bound(longint free_after, longint free_by, longint cut_after, longint cut_by,
+                                            string what);
+      longint least = cut_after - free_by;
+      longint most = cut_by - free_after;
+      note($sformatf("%s: cut %0d to %0d cycles after a direct grant would have taken the word", what, least, most));
+      if (least > CUT_CYCLES + CUT_SLACK || most < CUT_CYCLES - CUT_SLACK)
+        fail($sformatf("gather bound: %s cut %0d to %0d cycles after the waiting word would have been granted, the rule gives %0d",
+                       what, least, most, CUT_CYCLES));
+    endfunction
+
+    // Trickler: one record of eight words (type 6, low words 0 to 7), about
+    // 4 n + 12 cycles apart with n at loop-filter host word 0x411, then
+    // EBREAK
+    function automatic trk_image trickle_program();
+      trk_image img = new("trickle");
+      int gap;
+      int spin;
+      img.put(bundle(ADDI(6, 0, 'h44)));
+      img.put(bundle(ADDI(1, 0, 0), NOP1, LW(7, 6)));
+      img.put(bundle(LUI(2, 'h06000)));
+      img.put(bundle(ADDI(8, 0, 7), NOP1, MPUSH(1, 2, 0)));
+      gap = img.here();
+      img.put(bundle(ADDI(5, 7, 0)));
+      spin = img.here();
+      img.put(bundle(ADDI(5, 5, -1)));
+      img.put(bundle(BNE(5, 0, offset(img.here(), spin))));
+      img.put(bundle(ADDI(1, 1, 1)));
+      img.put(bundle(ADDI(8, 8, -1)));
+      img.put(bundle(BEQ(8, 0, offset(img.here(), img.here() + 2))));
+      img.put(bundle(JAL(0, offset(img.here(), gap)), NOP1, MPUSH(1, 2, 0)));
+      img.put(bundle(NOP0, NOP1, MPUSH(1, 2, 1)));
+      img.put(bundle(EBREAK()));
+      return img;
+    endfunction
+
+    function automatic void trickle_words(output bit [63:0] words[$]);
+      words.delete();
+      words.push_back(TRICKLE_FIRST);
+      /*verilator unroll_disable*/
+      for (int i = 1; i < 8; i++) words.push_back({32'h0600_0000, 32'(i)});
+    endfunction
+
+    // Opener: opens a record with 0x77, waits at POP for the cluster's next
+    // correlator record, forwards that record into the open one, ends it
+    // and opens the next
+    function automatic trk_image opener_program();
+      trk_image img = new("opener");
+      int words;
+      img.put(bundle(ADDI(1, 0, 'h77)));
+      img.put(bundle(NOP0, NOP1, MPUSH(1, 0, 0)));
+      img.put(bundle(NOP0, NOP1, POP(2)));
+      img.put(bundle(ANDI(3, 2, 255)));
+      words = img.here();
+      img.put(bundle(ADDI(3, 3, -1), NOP1, POP(5)));
+      img.put(bundle(BNE(3, 0, offset(img.here(), words)), NOP1, MPUSH(5, 2, 0)));
+      img.put(bundle(JAL(0, offset(img.here(), 0)), NOP1, MPUSH(0, 0, 1)));
+      return img;
+    endfunction
+
+    // Word forwarder: every record word becomes one measurement word, the
+    // header first with bits 63:32 clear
+    function automatic trk_image word_forward_program();
+      trk_image img = new("word_forward");
+      repeat (2) begin
+        img.restart();
+        img.mark("top");
+        img.put(bundle(NOP0, NOP1, POP(1)));
+        img.put(bundle(ANDI(3, 1, 255)));
+        img.put(bundle(BEQ(3, 0, img.to("alone"))));
+        img.put(bundle(NOP0, NOP1, MPUSH(1, 0, 0)));
+        img.mark("words");
+        img.put(bundle(ADDI(3, 3, -1), NOP1, POP(5)));
+        img.put(bundle(BEQ(3, 0, img.to("end"))));
+        img.put(bundle(JAL(0, img.to("words")), NOP1, MPUSH(5, 0, 0)));
+        img.mark("end");
+        img.put(bundle(JAL(0, img.to("top")), NOP1, MPUSH(5, 0, 1)));
+        img.mark("alone");
+        img.put(bundle(JAL(0, img.to("top")), NOP1, MPUSH(1, 0, 1)));
+      end
+      return img;
+    endfunction
+
+    task automatic run_meas_cut();
+      bring_up(1'b0);
+      cut_bound();
+      cut_trickle();
+      cut_epochs();
+      foreach (cut_misses[kind])
+        if (cut_misses[kind] > 1) note($sformatf("%s: %0d more failures not shown", kind, cut_misses[kind] - 1));
+    endtask
+
+    // Direct grant, an open record alone, and the cut
+    longint free_after;
+    longint free_by;
+
+    task automatic cut_bound();
+      longint issued;
+      longint after;
+      longint by;
+      bit ok;
+      int first;
+      int words;
+      bit [63:0] want[$];
+      load_image(1, stepper_program());
+      cwr(1, LF_BASE + 'h10, 0);
+      cut_requested = 0;
+      start_engine(1);
+      load_image(0, fw_open_record());
+      expect_read(MEAS_COUNT, 0, "FIFO empty before the cut trials");
+
+      // free trial: nothing holds the grant
+      first = meas_words.size();
+      stepper_request(issued);
+      pop_until(stepper_word(0), 600, ok, after, by);
+      if (!ok) fail("free trial: cluster 1's word never reached the FIFO");
+      free_after = after - issued;
+      free_by = by - issued;
+      note($sformatf("free trial: cluster 1's word in the FIFO %0d to %0d cycles after its request", free_after,
+                     free_by));
+      want = '{stepper_word(0)};
+      expect_words(first, want, "free trial");
+
+      // An open record that no one waits behind is never cut
+      first = meas_words.size();
+      start_engine(0);
+      pop_until(OPEN_FIRST, 400, ok, after, by);
+      if (!ok) fail("cluster 0's open record never reached the FIFO");
+      pop_for(4 * CUT_CYCLES, words);
+      want = '{OPEN_FIRST};
+      expect_words(first, want, $sformatf("uncontended grant held open for %0d cycles", 4 * CUT_CYCLES));
+
+      // cut after 512 cycles of cluster 1 waiting
+      first = meas_words.size();
+      stepper_request(issued);
+      pop_until(meas_abort(0), CUT_CYCLES + 600, ok, after, by);
+      if (!ok) begin
+        fail($sformatf("gather bound: cluster 0's open record was not cut within %0d cycles of cluster 1's request, the rule cuts it after %0d cycles of waiting",
+                       CUT_CYCLES + 600, CUT_CYCLES));
+      end else begin
+        check_cut_bound(free_after, free_by, after - issued, by - issued, "cluster 0's open record");
+      end
+      pop_until(stepper_word(1), 400, ok, after, by);
+      want = '{meas_abort(0), stepper_word(1)};
+      expect_words(first, want, "open record cut for cluster 1");
+
+      // The halt's abort word is the rest of the cut record and must not
+      // come, while the next record comes whole
+      first = meas_words.size();
+      halt_engine(0);
+      pop_for(300, words);
+      want.delete();
+      expect_words(first, want, "rest of the cut record (cluster 0's own abort word at its halt)");
+      start_engine(0);
+      pop_until(OPEN_FIRST, 400, ok, after, by);
+      halt_engine(0);
+      pop_until(meas_abort(0), 400, ok, after, by);
+      want = '{OPEN_FIRST, meas_abort(0)};
+      expect_words(first, want, "cluster 0's next record after the cut, halted with no one waiting");
+    endtask
+
+    // A record sent a word every few hundred cycles is whole while no one
+    // waits, and cut 512 cycles after another cluster's word starts waiting
+    task automatic cut_trickle();
+      longint issued;
+      longint after;
+      longint by;
+      longint opened;
+      bit ok;
+      int first;
+      int words;
+      int sent;
+      bit [63:0] want[$];
+      bit [63:0] all[$];
+      trickle_words(all);
+      load_image(0, trickle_program());
+
+      // whole, about 1,000 cycles a word
+      first = meas_words.size();
+      cwr(0, LF_BASE + 'h11, 250);
+      start_engine(0);
+      pop_until(TRICKLE_FIRST, 400, ok, after, by);
+      opened = by;
+      pop_until(all[7], 12000, ok, after, by);
+      note($sformatf("trickled record held its grant for about %0d cycles with no one waiting", by - opened));
+      if (by - opened < 4 * CUT_CYCLES) fail($sformatf("trickled record took only %0d cycles", by - opened));
+      wait_ebreak(0);
+      expect_words(first, all, "uncontended trickled record");
+
+      // cut while it trickles, about 310 cycles a word
+      first = meas_words.size();
+      cwr(0, LF_BASE + 'h11, 75);
+      start_engine(0);
+      pop_until(TRICKLE_FIRST, 400, ok, after, by);
+      stepper_request(issued);
+      pop_until(meas_abort(0), CUT_CYCLES + 600, ok, after, by);
+      if (!ok) begin
+        fail($sformatf("gather bound: cluster 0's trickled record was not cut within %0d cycles of cluster 1's request, the rule cuts it after %0d cycles of waiting",
+                       CUT_CYCLES + 600, CUT_CYCLES));
+      end else begin
+        check_cut_bound(free_after, free_by, after - issued, by - issued, "cluster 0's trickled record");
+      end
+      pop_until(stepper_word(cut_requested - 1), 400, ok, after, by);
+      wait_ebreak(0);
+      pop_for(300, words);
+
+      // the trickled words up to the cut, the abort word, cluster 1's word
+      sent = 0;
+      while (first + sent < meas_words.size() && sent < 8 && meas_words[first + sent] == all[sent]) sent++;
+      note($sformatf("%0d trickled words reached the FIFO before the cut", sent));
+      if (sent < 2) fail($sformatf("cluster 0 sent only %0d words before the cut, so the trial did not trickle", sent));
+      want.delete();
+      /*verilator unroll_disable*/
+      for (int i = 0; i < sent && i < 7; i++) want.push_back(all[i]);
+      want.push_back(meas_abort(0));
+      want.push_back(stepper_word(cut_requested - 1));
+      expect_words(first, want, "trickled record cut for cluster 1");
+
+      // next record whole, first word with bit 63 set
+      first = meas_words.size();
+      cwr(0, LF_BASE + 'h11, 4);
+      start_engine(0);
+      pop_until(all[7], 1000, ok, after, by);
+      wait_ebreak(0);
+      expect_words(first, all, "cluster 0's next record after the trickled cut");
+      halt_engine(1);
+    endtask
+
+    // Cluster 0 holds a record open until an epoch gives it a correlator
+    // record, and clusters 1 to 3 forward every word of their dump and epoch
+    // records. The first epoch lies in row 138 (bank 2) and the second 1,024
+    // rows later. The part lasts 19 banks, past the lag of 1,000 rows at
+    // which stalled clusters would be marked lost.
+    localparam int OPEN_BANKS = 19;
+    localparam longint OPEN_EPOCH = 16 * 138 + 5;
+
+    task automatic cut_epochs();
+      int shift = -1;
+      logic [31:0] data;
+      longint stop_row;
+      int words;
+      trk_code long_code;
+      trk_code short_code;
+      scene_clear();
+      scene_firmware = word_forward_program();
+      parser = new();
+      meas_words.delete();
+      /*verilator unroll_disable*/
+      for (int k = 0; k < 4; k++) cluster_words[k].delete();
+      meas_owner = -1;
+
+      // cluster 0: one channel, L = 65,535, code rate 1,000, no dump
+      long_code = new(src.code[0].g1_mask, src.code[0].g2_mask, src.code[0].g2_init, 65535);
+      write_row(0, NCO_BASE, 9, nco_pack(channel_init(long_code, 1000, 0, 1000, src.carrier_phase(0, 0),
+                                                      src.carrier_rate[0], 0)));
+      write_row(0, ACC_BASE, 9, '0);
+      set_enables(0, 64'd1 << 9);
+      load_image(0, opener_program());
+
+      // clusters 1 to 3: two channels, L = 40, 1/8 chip a sample
+      /*verilator unroll_disable*/
+      for (int k = 1; k < 4; k++) begin
+        bit [63:0] en = '0;
+        /*verilator unroll_disable*/
+        for (int i = 0; i < 2; i++) begin
+          int c = (i == 0) ? 3 : 40;
+          int b = (k + i) % 4;
+          short_code = new(src.code[b].g1_mask, src.code[b].g2_mask, src.code[b].g2_init, 40);
+          scene_nco[k][c] = nco_pack(channel_init(short_code, 20 * i + k, 0, 32'h2000_0000, src.carrier_phase(b, 0),
+                                                  src.carrier_rate[b], b));
+          write_row(k, NCO_BASE, c, scene_nco[k][c]);
+          write_row(k, ACC_BASE, c, '0);
+          en[c] = 1'b1;
+        end
+        /*verilator unroll_disable*/
+        for (int b = 0; b < SCENE_BANKS; b++) scene_enable[k][b] = en;
+        set_enables(k, en);
+        load_image(k, word_forward_program());
+      end
+
+      wr(EPOCH_NEXT_LO, 32'(OPEN_EPOCH));
+      wr(TB_CTRL, 1);
+      scene_add_epoch(36'(OPEN_EPOCH), '{2, 2, 2, 2});
+      scene_add_epoch(36'(OPEN_EPOCH + 16384), '{18, 18, 18, 18});
+      /*verilator unroll_disable*/
+      for (int k = 0; k < 4; k++) start_engine(k);
+      cut_reader_start();
+      release_sample_reset();
+
+      // half a bank after each bank, every record of it is in the FIFO
+      /*verilator unroll_disable*/
+      for (int b = 0; b < OPEN_BANKS - 1; b++) begin
+        while (rows_done(vif.sample_edges) < 64 * (b + 1) + 32) @(posedge vif.sample_clk);
+        cut_reader_stop();
+        pop_to_empty();
+        open_checkpoint(b + 1, shift);
+        cut_reader_start();
+      end
+
+      // samples stop at the end of the last bank
+      stop_row = 64 * OPEN_BANKS;
+      while (rows_done(vif.sample_edges) < stop_row) @(posedge vif.sample_clk);
+      wait_mid_row();
+      vif.sample_rst_n = 1'b0;
+      wait_quiet();
+      core_wait(3000);
+      cut_reader_stop();
+      halt_engine(0);
+      core_wait(200);
+      pop_to_empty();
+      expect_read(TB_ROW, 32'(stop_row), "rows taken before the samples stopped");
+      expect_read(EPOCH_COUNT, 2, "epochs while cluster 0 holds records open");
+      open_checkpoint(OPEN_BANKS, shift);
+      parser.flush();
+      /*verilator unroll_disable*/
+      foreach (parser.errors[i]) fail(parser.errors[i]);
+
+      note($sformatf("words in the FIFO per cluster: %0d %0d %0d %0d", cluster_words[0].size(), cluster_words[1].size(),
+                     cluster_words[2].size(), cluster_words[3].size()));
+
+      // cluster 0: three records, each its first word and the abort word
+      words = cluster_words[0].size();
+      if (meas_words.size() == 0 || meas_words[0] != OPENER_FIRST)
+        fail($sformatf("the FIFO does not start with cluster 0's first word %h", OPENER_FIRST));
+      if (words != 6) fail($sformatf("cluster 0 has %0d words in the FIFO, expected three records of two", words));
+    endtask
+
+    // Checks after `banks` banks: every record of clusters 1 to 3 word for
+    // word with the model, cluster 0 only its first words and abort words,
+    // no cluster lagging or lost
+    task automatic open_checkpoint(int banks, inout int shift);
+      logic [31:0] data;
+      int best_shift = 2;
+      int best_total = -1;
+      bit all_match = 1'b0;
+      string when = $sformatf("after bank %0d", banks - 1);
+      find_forward_taps();
+      /*verilator unroll_disable*/
+      for (int step = (shift >= 0) ? -1 : 0; step <= 8 && !all_match; step++) begin
+        int s = step < 0 ? shift : step;
+        int total = 0;
+        bit good = 1'b1;
+        if (step == shift) continue;
+        scene_expect(banks, s);
+        /*verilator unroll_disable*/
+        for (int k = 1; k < 4; k++) begin
+          int n = scene_prefix(k);
+          total += n;
+          if (n != expected_words[k].size() || cluster_words[k].size() != expected_words[k].size()) good = 1'b0;
+        end
+        if (good) begin
+          all_match = 1'b1;
+          shift = s;
+        end else if (total > best_total) begin
+          best_total = total;
+          best_shift = s;
+        end
+      end
+      if (!all_match) begin
+        scene_expect(banks, best_shift);
+        /*verilator unroll_disable*/
+        for (int k = 1; k < 4; k++) begin
+          int n = scene_prefix(k);
+          if (n != expected_words[k].size() || cluster_words[k].size() != expected_words[k].size())
+            cut_fail($sformatf("records %0d", k),
+                     $sformatf("gather bound: %s, cluster %0d has %0d words in the FIFO, %0d matching; the model gives %0d",
+                               when, k, cluster_words[k].size(), n, expected_words[k].size()));
+        end
+      end
+
+      // cluster 0
+      /*verilator unroll_disable*/
+      for (int i = 0; i < cluster_words[0].size(); i++) begin
+        bit [63:0] want = (i % 2 == 0) ? OPENER_FIRST : meas_abort(0);
+        if (cluster_words[0][i] != want) begin
+          cut_fail("cluster 0", $sformatf("%s: cluster 0 word %0d is %h, expected %h", when, i, cluster_words[0][i],
+                                          want));
+          break;
+        end
+      end
+      if (cluster_words[0].size() < 2)
+        cut_fail("cluster 0 open", $sformatf("%s: cluster 0's open record was never cut, %0d words in the FIFO", when,
+                                             cluster_words[0].size()));
+
+      // lag and lost
+      /*verilator unroll_disable*/
+      for (int k = 0; k < 4; k++) begin
+        rd(BW_LAG0 + 4 * k, data);
+        if (data[31]) cut_fail($sformatf("lost %0d", k), $sformatf("%s: cluster %0d is marked lost", when, k));
+        else if (data[30:0] > 1) cut_fail($sformatf("lag %0d", k), $sformatf("%s: cluster %0d lags %0d rows", when, k,
+                                                                              data[30:0]));
+      end
+      rd(IRQ_STATUS, data);
+      if (data[7:4] != 0) cut_fail("lost flags", $sformatf("%s: IRQ_STATUS %h, lost flags set", when, data));
+    endtask
+
+    // The forwarder puts each header in bits 31:0 of a first word
+    function automatic void find_forward_taps();
+      /*verilator unroll_disable*/
+      for (int k = 1; k < 4; k++) begin
+        /*verilator unroll_disable*/
+        for (int i = 0; i < cluster_words[k].size(); i++) begin
+          bit [63:0] w = cluster_words[k][i];
+          if (w[63] && w[31:28] == 4'd1) begin
+            if (int'(w[7:0]) != taps) note($sformatf("the clusters report TAPS = %0d in their dump headers", w[7:0]));
+            taps = int'(w[7:0]);
+            return;
+          end
+        end
+      end
+    endfunction
+
+    // meas_cut_last
+    // Cluster 0 fills the FIFO with one long record and stalls on it. Only
+    // then does cluster 1's word start to wait, so the grant's count runs
+    // only in the cycles that the host's single pops free, and the word at
+    // the head of cluster 0's skid buffer at the cut depends on the number
+    // of pops alone. A first trial finds that word, and the next trials end
+    // the record there and one word either side.
+    localparam int STREAM_PROBE = 1100;
+    localparam int STREAM_DEPTH = 512;
+
+    // Streamer: a record of `length` words (type 7, low words 0 up) at a
+    // word per cycle, then a record of three (type 8, low words 0 to 2)
+    function automatic trk_image streamer_program(int length);
+      trk_image img = new("streamer");
+      img.put(bundle(ADDI(1, 0, 0)));
+      img.put(bundle(LUI(2, 'h07000)));
+      img.put(bundle(LUI(4, 'h08000)));
+      img.put(bundle(ADDI(1, 1, 1), NOP1, MPUSH(1, 2, 0), LOOP0(4, length - 2)));
+      img.put(bundle(ADDI(1, 1, 1), NOP1, MPUSH(1, 2, 0)));
+      img.put(bundle(ADDI(1, 0, 0), NOP1, MPUSH(1, 2, 1)));
+      img.put(bundle(ADDI(1, 1, 1), NOP1, MPUSH(1, 4, 0)));
+      img.put(bundle(ADDI(1, 1, 1), NOP1, MPUSH(1, 4, 0)));
+      img.put(bundle(NOP0, NOP1, MPUSH(1, 4, 1)));
+      img.put(bundle(EBREAK()));
+      return img;
+    endfunction
+
+    function automatic bit [63:0] stream_word(int n);
+      return {n == 0, 31'h0700_0000, 32'(n)};
+    endfunction
+
+    function automatic bit [63:0] stream_next_word(int n);
+      return {n == 0, 31'h0800_0000, 32'(n)};
+    endfunction
+
+    // The long record up to the cut (or whole, if it ends first), the abort
+    // word, cluster 1's word and the next record whole
+    function automatic void stream_expect(int length, int cut_word, output bit [63:0] want[$]);
+      want.delete();
+      /*verilator unroll_disable*/
+      for (int i = 0; i < length && i < cut_word; i++) want.push_back(stream_word(i));
+      if (length > cut_word) want.push_back(meas_abort(0));
+      want.push_back(stepper_word(cut_requested - 1));
+      /*verilator unroll_disable*/
+      for (int i = 0; i < 3; i++) want.push_back(stream_next_word(i));
+    endfunction
+
+    // Too many words for expect_words, so only the first difference, the
+    // counts and the last words are printed
+    function automatic void compare_stream(int first, bit [63:0] want[$], string what);
+      int got = meas_words.size() - first;
+      int differ = -1;
+      string tail_got = "";
+      string tail_want = "";
+      /*verilator unroll_disable*/
+      for (int i = 0; i < got && i < want.size(); i++) begin
+        if (meas_words[first + i] != want[i]) begin
+          differ = i;
+          break;
+        end
+      end
+      if (differ < 0 && got == want.size()) return;
+      /*verilator unroll_disable*/
+      for (int i = (got > 6) ? got - 6 : 0; i < got; i++) tail_got = {tail_got, $sformatf(" %h", meas_words[first + i])};
+      /*verilator unroll_disable*/
+      for (int i = (want.size() > 6) ? want.size() - 6 : 0; i < want.size(); i++)
+        tail_want = {tail_want, $sformatf(" %h", want[i])};
+      if (differ >= 0)
+        fail($sformatf("%s: word %0d of the FIFO is %h, expected %h (%0d words, expected %0d, last%s, expected%s)",
+                       what, differ, meas_words[first + differ], want[differ], got, want.size(), tail_got, tail_want));
+      else
+        fail($sformatf("%s: the FIFO took %0d words, expected %0d (last%s, expected%s)", what, got, want.size(),
+                       tail_got, tail_want));
+    endfunction
+
+    // One trial. The cut falls on word `cut_word` of the long record, or,
+    // with -1, is found from the FIFO and returned in `found`.
+    task automatic stream_trial(int length, int cut_word, output int found);
+      longint issued;
+      timed_pop_t p;
+      bit ok;
+      int first;
+      int words;
+      string what;
+      bit [63:0] want[$];
+      found = -1;
+      what = (cut_word < 0) ? $sformatf("first trial, %0d-word record", length)
+                            : $sformatf("%0d-word record, cut due at word %0d", length, cut_word);
+      expect_read(MEAS_COUNT, 0, {what, ": FIFO empty before the trial"});
+      load_image(0, streamer_program(length));
+      first = meas_words.size();
+      start_engine(0);
+
+      // full FIFO, then cluster 1's word waits behind it
+      poll(MEAS_COUNT, 32'h3FF, STREAM_DEPTH, 4000, {what, ": FIFO fills"}, ok);
+      if (!ok) return;
+      stepper_request(issued);
+      core_wait(2 * CUT_CYCLES);
+      expect_read(MEAS_COUNT, STREAM_DEPTH, {what, ": full FIFO with cluster 1 waiting, no cut"});
+
+      // Each pop frees one entry, which the gather fills before the next
+      repeat (CUT_CYCLES) timed_pop(p);
+      pop_to_empty();
+      wait_ebreak(0, 4000);
+      pop_for(200, words);
+      pop_to_empty();
+
+      if (cut_word < 0) begin
+        found = 0;
+        while (first + found < meas_words.size() && found < length && meas_words[first + found] == stream_word(found))
+          found++;
+        note($sformatf("%s: the gather cut the record at word %0d", what, found));
+        if (found >= length) begin
+          fail($sformatf("gather bound: %s not cut, with cluster 1 waiting through %0d single pops", what,
+                         CUT_CYCLES));
+          found = -1;
+          return;
+        end
+        if (found <= STREAM_DEPTH || found > STREAM_DEPTH + CUT_CYCLES - 1)
+          fail($sformatf("gather bound: %s cut at word %0d, the rule gives %0d to %0d", what, found,
+                         STREAM_DEPTH + 1, STREAM_DEPTH + CUT_CYCLES - 1));
+        cut_word = found;
+      end
+      stream_expect(length, cut_word, want);
+      compare_stream(first, want, what);
+    endtask
+
+    task automatic run_meas_cut_last();
+      int cut_word;
+      int unused;
+      bring_up(1'b0);
+      load_image(1, stepper_program());
+      cwr(1, LF_BASE + 'h10, 0);
+      cut_requested = 0;
+      start_engine(1);
+      stream_trial(STREAM_PROBE, -1, cut_word);
+      if (cut_word < 0) return;
+
+      // last word at the head at the cut, one word later, one word earlier
+      stream_trial(cut_word + 1, cut_word, unused);
+      stream_trial(cut_word + 2, cut_word, unused);
+      stream_trial(cut_word, cut_word, unused);
+      halt_engine(1);
+    endtask
+
     // workload
     // 64 channels per cluster under the loop-filter firmware. Each band has
     // a 1,023-chip code with a period of about 1,600 rows, and the channels
diff --git a/tb/trk_model_pkg.sv b/tb/trk_model_pkg.sv
index ddfc25f..cd65c07 100644
--- a/tb/trk_model_pkg.sv
+++ b/tb/trk_model_pkg.sv
@@ -1025,8 +1025,10 @@ package trk_model_pkg;
   endclass
 
   // Splits the FIFO stream into records. The gather holds its grant until a
-  // record's last word, so records never interleave and a record ends where
-  // the next first word begins. An abort word closes the record before it.
+  // record's last word or until it cuts the record, so records never
+  // interleave and a record ends where the next first word begins. An abort
+  // word closes the record before it, whether the cluster or the gather
+  // wrote it.
   class trk_meas_parser;
     trk_meas_record records[$];
     trk_meas_record current;
