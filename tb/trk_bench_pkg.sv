`timescale 1ns/1ps

// Runs of the top testbench, driven through trk_bench_if
package trk_bench_pkg;
  import trk_asm_pkg::*;
  import trk_model_pkg::*;
  import trk_firmware_pkg::*;
  import trk_hazard_pkg::*;

  localparam logic [19:0] ID             = 20'h00000;
  localparam logic [19:0] TB_CTRL        = 20'h00004;
  localparam logic [19:0] TB_ROW         = 20'h00008;
  localparam logic [19:0] EPOCH_INTERVAL = 20'h0000C;
  localparam logic [19:0] EPOCH_NEXT_LO  = 20'h00010;
  localparam logic [19:0] EPOCH_NEXT_HI  = 20'h00014;
  localparam logic [19:0] EPOCH_COUNT    = 20'h00018;
  localparam logic [19:0] BW_EXPECTED0   = 20'h00020;
  localparam logic [19:0] BW_LAG0        = 20'h00030;
  localparam logic [19:0] BW_CREDITS0    = 20'h00040;
  localparam logic [19:0] BW_CTRL        = 20'h00050;
  localparam logic [19:0] MEAS_COUNT     = 20'h00060;
  localparam logic [19:0] MEAS_LO        = 20'h00064;
  localparam logic [19:0] MEAS_HI        = 20'h00068;
  localparam logic [19:0] MEAS_THRESHOLD = 20'h0006C;
  localparam logic [19:0] IRQ_STATUS     = 20'h00070;
  localparam logic [19:0] IRQ_ENABLE     = 20'h00074;
  localparam logic [19:0] BRIDGE_STATUS  = 20'h00F00;

  localparam logic [31:0] ID_VALUE = 32'h4B57_5452;

  // cluster word addresses
  localparam int LF_BASE      = 'h400;
  localparam int NCO_BASE     = 'h800;
  localparam int ACC_BASE     = 'hA00;
  localparam int CTRL         = 'hC00;
  localparam int STATUS       = 'hC01;
  localparam int START_PC     = 'hC02;
  localparam int PC           = 'hC03;
  localparam int CHAN_EN0     = 'hC04;
  localparam int CHAN_EN1     = 'hC05;
  localparam int CHAN_GEN0    = 'hC06;
  localparam int CHAN_GEN1    = 'hC07;
  localparam int EXPECTED_ROW = 'hC08;
  localparam int RESYNC       = 'hC09;
  localparam int C_IRQ_STATUS = 'hC0A;
  localparam int C_IRQ_ENABLE = 'hC0B;
  localparam int TAP_SPACING  = 'hC0C;
  localparam int CYCLES       = 'hC0D;
  localparam int UPDATES      = 'hC0E;
  localparam int QUEUES       = 'hC0F;
  localparam int EPOCH_CYCLE  = 'hC10;
  localparam int RUN_CYCLES   = 'hC11;

  localparam int BROADCAST = 4;

  localparam int OKAY   = 0;
  localparam int SLVERR = 2;
  localparam int DECERR = 3;
  localparam int NO_RESPONSE = -1;

  // cluster k at 0x10000 * (k + 1); k = 4 is the broadcast window
  function automatic logic [19:0] cl(int k, int word);
    return 20'((k + 1) << 16) | 20'((word & 'h3FFF) << 2);
  endfunction

  // ports
  logic        core_clk = 1'b0;
  logic        axi_clk = 1'b0;

  // loop-filter word of the firmware gate, byte address 0x7F8
  localparam int GATE_WORD = 'h5FE;

  // refused host write
  localparam logic [31:0] HELD_RATE = 32'h00C0_FFEE;
  localparam int HELD_CHANNEL = 12;
  localparam int HELD_SPIN = 600;
  localparam int REFUSAL_CYCLES = 60;

  class trk_bench;
    virtual trk_bench_if vif;
    trk_sample_source src;

    // Ticket locks, one per channel, so that a process that accesses the
    // bus back to back cannot starve another
    int wr_ticket = 0;
    int wr_serving = 0;
    int rd_ticket = 0;
    int rd_serving = 0;
    int axi_timeout_cycles = 8000;

    function new(virtual trk_bench_if vif, trk_sample_source src);
      this.vif = vif;
      this.src = src;
      parser = new();
    endfunction

    function automatic void fail(string message);
      $display("BENCH FAIL %0t %s: %s", $realtime, vif.test_name, message);
      vif.errors++;
      if (vif.errors >= vif.max_errors) begin
        $display("BENCH FAIL %0d checks failed in %s, run stopped", vif.errors, vif.test_name);
        $finish;
      end
    endfunction

    function automatic void note(string message);
      $display("[%0t] %s", $realtime, message);
    endfunction

    task automatic run(string name);
      fork
        meas_reader();
      join_none
      case (name)
        "workload":       run_workload();
        "records":        run_records();
        "engine":         run_engine();
        "replay":         run_replay();
        "reset_core":     run_reset_core();
        "reset_axi":      run_reset_axi();
        "reset_sample":   run_reset_sample();
        "axi_errors":     run_axi_errors();
        "host_conflicts": run_host_conflicts();
        "meas":           run_meas();
        "updates":        run_updates();
        "channels":       run_channels();
        default:          fail($sformatf("unknown run %s", name));
      endcase
    endtask

    // Row r of the core side, if its first sample is source time 16 r + shift
    function automatic bit [255:0] row_at(longint r, int shift);
      bit [255:0] w;
      /*verilator unroll_disable*/
      for (int t = 0; t < 16; t++) w[16 * t +: 16] = src.sample(16 * r + t + shift);
      return w;
    endfunction

    task automatic core_wait(int n);
      repeat (n) @(posedge vif.core_clk);
    endtask

    task automatic release_sample_reset();
      @(negedge vif.sample_clk);
      #(1.3);
      vif.sample_rst_n = 1'b1;
      vif.sample_origin = vif.sample_edges;
    endtask


    // One write and one read can be in flight together. Each channel has its
    // own lock, so the background readers and the run's own accesses share
    // the bus. axi_abort ends every pending handshake with NO_RESPONSE.
    task automatic axi_write(input logic [19:0] addr, input logic [31:0] data, output int resp,
                             input logic [3:0] strb = 4'hF);
      bit address_done = 1'b0;
      bit data_done = 1'b0;
      int n = 0;
      int ticket;
      resp = NO_RESPONSE;
      ticket = wr_ticket++;
      while (wr_serving != ticket) @(posedge vif.axi_clk);
      vif.s_axi_awvalid <= 1'b1;
      vif.s_axi_awaddr <= addr;
      vif.s_axi_wvalid <= 1'b1;
      vif.s_axi_wdata <= data;
      vif.s_axi_wstrb <= strb;
      vif.s_axi_bready <= 1'b1;
      while (!(address_done && data_done) && !vif.axi_abort && n < axi_timeout_cycles) begin
        @(posedge vif.axi_clk);
        n++;
        if (vif.s_axi_awvalid && vif.s_axi_awready && !address_done) begin
          address_done = 1'b1;
          vif.s_axi_awvalid <= 1'b0;
        end
        if (vif.s_axi_wvalid && vif.s_axi_wready && !data_done) begin
          data_done = 1'b1;
          vif.s_axi_wvalid <= 1'b0;
        end
      end
      if (address_done && data_done) begin
        vif.wr_outstanding++;
        while (!vif.axi_abort && n < axi_timeout_cycles) begin
          @(posedge vif.axi_clk);
          n++;
          if (vif.s_axi_bvalid && vif.s_axi_bready) begin
            resp = int'(vif.s_axi_bresp);
            break;
          end
        end
        // the monitor samples this edge too, so the count drops just after it
        #0.001;
        vif.wr_outstanding--;
      end
      vif.s_axi_awvalid <= 1'b0;
      vif.s_axi_wvalid <= 1'b0;
      vif.s_axi_bready <= 1'b0;
      if (resp == NO_RESPONSE && !vif.axi_abort)
        fail($sformatf("write of %h to %h has no response after %0d AXI cycles", data, addr, n));
      wr_serving++;
    endtask

    task automatic axi_read(input logic [19:0] addr, output logic [31:0] data, output int resp);
      bit address_done = 1'b0;
      int n = 0;
      int ticket;
      resp = NO_RESPONSE;
      data = 'x;
      ticket = rd_ticket++;
      while (rd_serving != ticket) @(posedge vif.axi_clk);
      vif.s_axi_arvalid <= 1'b1;
      vif.s_axi_araddr <= addr;
      vif.s_axi_rready <= 1'b1;
      while (!address_done && !vif.axi_abort && n < axi_timeout_cycles) begin
        @(posedge vif.axi_clk);
        n++;
        if (vif.s_axi_arvalid && vif.s_axi_arready) begin
          address_done = 1'b1;
          vif.s_axi_arvalid <= 1'b0;
        end
      end
      if (address_done) begin
        vif.rd_outstanding++;
        while (!vif.axi_abort && n < axi_timeout_cycles) begin
          @(posedge vif.axi_clk);
          n++;
          if (vif.s_axi_rvalid && vif.s_axi_rready) begin
            resp = int'(vif.s_axi_rresp);
            data = vif.s_axi_rdata;
            break;
          end
        end
        // the monitor samples this edge too, so the count drops just after it
        #0.001;
        vif.rd_outstanding--;
      end
      vif.s_axi_arvalid <= 1'b0;
      vif.s_axi_rready <= 1'b0;
      if (resp == NO_RESPONSE && !vif.axi_abort)
        fail($sformatf("read of %h has no response after %0d AXI cycles", addr, n));
      rd_serving++;
    endtask

    // checked accesses
    task automatic wr(input logic [19:0] addr, input logic [31:0] data, input int expect_resp = OKAY);
      int resp;
      axi_write(addr, data, resp);
      if (resp != expect_resp && resp != NO_RESPONSE)
        fail($sformatf("write of %h to %h answered %0d, expected %0d", data, addr, resp, expect_resp));
    endtask

    task automatic rd(input logic [19:0] addr, output logic [31:0] data, input int expect_resp = OKAY);
      int resp;
      axi_read(addr, data, resp);
      if (resp != expect_resp && resp != NO_RESPONSE)
        fail($sformatf("read of %h answered %0d, expected %0d", addr, resp, expect_resp));
    endtask

    task automatic expect_read(input logic [19:0] addr, input logic [31:0] value, input string what,
                               input logic [31:0] mask = 32'hFFFF_FFFF);
      logic [31:0] data;
      rd(addr, data);
      if ((data & mask) !== (value & mask))
        fail($sformatf("%s: read %h from %h, expected %h (mask %h)", what, data, addr, value, mask));
    endtask

    task automatic cwr(int k, int word, logic [31:0] data, int expect_resp = OKAY);
      wr(cl(k, word), data, expect_resp);
    endtask

    task automatic crd(int k, int word, output logic [31:0] data);
      rd(cl(k, word), data);
    endtask

    // Polls a register until (value & mask) == want, or fails after the limit
    task automatic poll(input logic [19:0] addr, input logic [31:0] mask, input logic [31:0] want,
                        input int limit_cycles, input string what, output bit ok);
      logic [31:0] data;
      longint start = vif.core_cycles;
      ok = 1'b0;
      while (vif.core_cycles - start < limit_cycles) begin
        rd(addr, data);
        if ((data & mask) === want) begin
          ok = 1'b1;
          return;
        end
      end
      fail($sformatf("%s: %h & %h never reached %h in %0d cycles (last %h)", what, addr, mask, want,
                     limit_cycles, data));
    endtask

    // Waits until the register is at least `least`
    task automatic poll_at_least(input logic [19:0] addr, input logic [31:0] least, input int limit_cycles,
                                 input string what, output logic [31:0] data);
      longint start = vif.core_cycles;
      data = 0;
      while (vif.core_cycles - start < limit_cycles) begin
        rd(addr, data);
        if (data >= least) return;
      end
      fail($sformatf("%s: %h stayed below %0d for %0d cycles (last %0d)", what, addr, least, limit_cycles,
                     data));
    endtask

    // Waits for live row `row` to be taken
    task automatic wait_row(longint row, input int limit_cycles = 400000);
      logic [31:0] data;
      poll_at_least(TB_ROW, 32'(row), limit_cycles, $sformatf("wait for row %0d", row), data);
    endtask


    // measurement reader
    // Pops words into meas_words with MEAS_LO then MEAS_HI. Records never
    // interleave in the FIFO, so a word belongs to the cluster of the last
    // first word before it.
    bit [63:0] meas_words[$];
    bit [63:0] cluster_words[4][$];
    int        meas_owner = -1;
    trk_meas_parser parser;

    function automatic void meas_take(bit [63:0] w);
      meas_words.push_back(w);
      parser.push(w);
      if (w[63]) meas_owner = int'(w[62:61]);
      if (meas_owner < 0) fail($sformatf("measurement word %h before any first word", w));
      else cluster_words[meas_owner].push_back(w);
    endfunction

    task automatic meas_pop(output bit got);
      logic [31:0] lo;
      logic [31:0] hi;
      int resp;
      got = 1'b0;
      axi_read(MEAS_LO, lo, resp);
      if (resp == SLVERR) return;
      if (resp != OKAY) begin
        fail($sformatf("MEAS_LO answered %0d", resp));
        return;
      end
      rd(MEAS_HI, hi);
      meas_take({hi, lo});
      got = 1'b1;
    endtask

    task automatic meas_drain();
      logic [31:0] count;
      bit got;
      rd(MEAS_COUNT, count);
      repeat (count) meas_pop(got);
    endtask

    // background reader, on while meas_background is set
    bit meas_background = 1'b0;
    bit meas_reader_idle = 1'b1;

    task automatic meas_reader();
      bit got;
      forever begin
        while (!meas_background) @(posedge vif.core_clk);
        meas_reader_idle = 1'b0;
        while (meas_background) begin
          logic [31:0] count;
          rd(MEAS_COUNT, count);
          if (count == 0) core_wait(64);
          else repeat (count) meas_pop(got);
        end
        meas_reader_idle = 1'b1;
      end
    endtask

    task automatic meas_reader_stop();
      meas_background = 1'b0;
      while (!meas_reader_idle) @(posedge vif.core_clk);
    endtask


    // bring-up
    // All three resets are low from time 0. The sample reset stays low until
    // the run has set the clusters up, so row 0 is the first row captured.
    task automatic bring_up(bit samples = 1'b1);
      #(40.3);
      vif.core_rst_n = 1'b1;
      vif.axi_rst_n = 1'b1;
      core_wait(12);
      vif.checks_on = 1'b1;
      begin
        bit ok;
        poll(BRIDGE_STATUS, 32'h1, 32'h0, 2000, "core domain leaves reset", ok);
      end
      expect_read(ID, ID_VALUE, "ID after reset");
      if (samples) release_sample_reset();
    endtask

    // firmware and channel rows
    task automatic load_image(int k, trk_image img);
      /*verilator unroll_disable*/
      for (int a = 0; a < img.length * 4; a++) cwr(k, a, img.host_word(a));
    endtask

    task automatic start_engine(int k, int pc = 0);
      cwr(k, START_PC, pc);
      cwr(k, CTRL, 1);
    endtask

    task automatic halt_engine(int k);
      bit ok;
      cwr(k, CTRL, 0);
      if (k == BROADCAST) begin
        /*verilator unroll_disable*/
        for (int j = 0; j < 4; j++)
          poll(cl(j, STATUS), 32'h1, 32'h1, 2000, $sformatf("cluster %0d halts", j), ok);
      end else begin
        poll(cl(k, STATUS), 32'h1, 32'h1, 2000, $sformatf("cluster %0d halts", k), ok);
      end
    endtask

    task automatic wait_ebreak(int k, int limit_cycles = 20000);
      bit ok;
      poll(cl(k, STATUS), 32'h3, 32'h3, limit_cycles, $sformatf("cluster %0d reaches EBREAK", k), ok);
    endtask

    task automatic write_row(int k, int base, int ch, bit [255:0] row);
      /*verilator unroll_disable*/
      for (int i = 0; i < 8; i++) cwr(k, base + 8 * ch + i, row[32 * i +: 32]);
    endtask

    task automatic read_row(int k, int base, int ch, output bit [255:0] row);
      logic [31:0] data;
      row = '0;
      /*verilator unroll_disable*/
      for (int i = 0; i < 8; i++) begin
        crd(k, base + 8 * ch + i, data);
        row[32 * i +: 32] = data;
      end
    endtask

    task automatic set_enables(int k, bit [63:0] en);
      cwr(k, CHAN_EN0, en[31:0]);
      cwr(k, CHAN_EN1, en[63:32]);
    endtask

    // A channel whose code never moves: no dump or epoch record, so the
    // correlator runs without the firmware
    function automatic bit [255:0] quiet_row(int ch, int band);
      nco_t n = '0;
      n.carrier_phase = 32'h0100_0000 * ch;
      n.carrier_rate = 32'h0001_0000 + 32'h0000_1000 * ch;
      n.length = 16'd16;
      n.window = 16'h5A3C ^ 16'(ch);
      n.g1 = 14'h3FFF;
      n.g2 = 14'h0155;
      n.band = 2'(band);
      n.g1_mask = 14'h2C07;
      n.g2_mask = 14'h3803;
      n.g2_init = 14'h0155;
      return nco_pack(n);
    endfunction

    // Engine program that zeroes the loop-filter memory, registers and ACC
    function automatic trk_image clear_program();
      trk_image img = new("clear");
      int top;
      img.put(bundle(ADDI(1, 0, 0)));
      img.put(bundle(LUI(2, 1)));
      top = img.here();
      img.put(bundle(ADDI(1, 1, 4), NOP1, SW(1, 0)));
      img.put(bundle(BNE(1, 2, offset(img.here(), top))));
      /*verilator unroll_disable*/
      for (int r = 1; r < 16; r++) img.put(bundle(ADDI(r, 0, 0)));
      img.put(bundle(NOP0, MUL(0, 0, 0)));
      img.put(NOP_BUNDLE);
      img.put(bundle(EBREAK()));
      return img;
    endfunction

    // sample rows
    // Row j of the capture since its last reset completes on rising edge
    // sample_origin + shift + 16 j + 15. The interface leaves the shift (the
    // reset synchronizer and pin register) to the design, so row counts are
    // read only in the middle of a row, where shifts of 0 to 4 agree.
    function automatic longint rows_done(longint edge_count);
      longint e;
      e = edge_count - (vif.sample_origin + 2 + 15);
      return e < 0 ? 0 : e / 16 + 1;
    endfunction

    // Waits for the middle of a capture row (phase 8 of 16 after the origin)
    task automatic wait_mid_row();
      @(posedge vif.sample_clk);
      while (((vif.sample_edges - vif.sample_origin) & 15) != 8) @(posedge vif.sample_clk);
    endtask

    // expected records
    // The scenario of a records run: initial rows, enables per bank, tap
    // spacing and epochs per cluster, and the forwarder firmware. The model
    // turns it into the words that each cluster must send.
    localparam int SCENE_BANKS = 64;

    bit [255:0] scene_nco[4][64];
    bit [63:0]  scene_enable[4][SCENE_BANKS];
    int         scene_spacing[4];
    bit [35:0]  scene_epochs[$];
    int         scene_epoch_bank[4][$];
    int         scene_skip_first[4];
    int         scene_skip_end[4];
    bit         scene_dropped[4];
    bit [255:0] scene_final_nco[4][64];
    bit [63:0]  expected_words[4][$];

    // An epoch reaches cluster k while it processes bank `bank[k]` or
    // before it starts that bank. A lagging cluster gets its epochs early,
    // which is what fills its queue.
    function automatic void scene_add_epoch(bit [35:0] sample_time, int bank[4]);
      scene_epochs.push_back(sample_time);
      /*verilator unroll_disable*/
      for (int k = 0; k < 4; k++) scene_epoch_bank[k].push_back(bank[k]);
    endfunction

    // Cluster k processes no bank from `first` up to `last_end` (lost)
    function automatic void scene_skip(int k, int first, int last_end);
      scene_skip_first[k] = first;
      scene_skip_end[k] = last_end;
    endfunction

    task automatic scene_clear();
      /*verilator unroll_disable*/
      for (int k = 0; k < 4; k++) begin
        scene_spacing[k] = 0;
        scene_epoch_bank[k].delete();
        scene_skip_first[k] = 0;
        scene_skip_end[k] = 0;
        /*verilator unroll_disable*/
        for (int c = 0; c < 64; c++) scene_nco[k][c] = '0;
        /*verilator unroll_disable*/
        for (int b = 0; b < SCENE_BANKS; b++) scene_enable[k][b] = '0;
      end
      scene_epochs.delete();
    endtask

    function automatic void scene_expect(int banks, int shift);
      bit [255:0] rows[$];
      trk_correlator cor[4];
      trk_engine eng[4];
      trk_image fw = gated(fw_forward());
      if (banks > SCENE_BANKS) fail($sformatf("scene of %0d banks, the bench keeps %0d", banks, SCENE_BANKS));
      /*verilator unroll_disable*/
      for (int k = 0; k < 4; k++) begin
        expected_words[k].delete();
        cor[k] = new(taps);
        cor[k].dump_at_word_end = 1'b1;
        cor[k].tap_spacing = scene_spacing[k];
        /*verilator unroll_disable*/
        for (int c = 0; c < 64; c++) cor[k].nco[c] = scene_nco[k][c];
        eng[k] = new(k);
        eng[k].load(fw);
        eng[k].start(0);
      end
      /*verilator unroll_disable*/
      for (int b = 0; b < banks; b++) begin
        rows.delete();
        /*verilator unroll_disable*/
        for (int r = 0; r < 64; r++) rows.push_back(row_at(64 * b + r, shift));
        /*verilator unroll_disable*/
        for (int k = 0; k < 4; k++) begin
          /*verilator unroll_disable*/
          foreach (scene_epochs[e]) if (scene_epoch_bank[k][e] == b) cor[k].add_epoch(scene_epochs[e]);
          if (b >= scene_skip_first[k] && b < scene_skip_end[k]) continue;
          cor[k].set_enables(scene_enable[k][b]);
          cor[k].records.delete();
          cor[k].process_bank(64 * b, rows);
          /*verilator unroll_disable*/
          foreach (cor[k].records[i]) eng[k].push_record(cor[k].records[i]);
          void'(eng[k].run(200000));
        end
      end
      /*verilator unroll_disable*/
      for (int k = 0; k < 4; k++) begin
        scene_dropped[k] = cor[k].epoch_dropped;
        /*verilator unroll_disable*/
        foreach (eng[k].meas[i]) expected_words[k].push_back(eng[k].meas[i].data);
        /*verilator unroll_disable*/
        for (int c = 0; c < 64; c++) scene_final_nco[k][c] = cor[k].nco[c];
      end
    endfunction

    // TAPS is a parameter of the partition, so it is read from the first
    // dump header (bits 7:0 of record word 0, the high half of the first
    // forwarded word). Dump headers have bits 31:28 = 1, so bit 60 is set.
    int taps = 5;

    function automatic void find_taps();
      int found = -1;
      /*verilator unroll_disable*/
      for (int k = 0; k < 4; k++) begin
        /*verilator unroll_disable*/
        for (int i = 0; i < cluster_words[k].size(); i++) begin
          bit [63:0] w = cluster_words[k][i];
          if (w[63] && w[60] && w[59:57] == 0) begin
            if (found < 0) found = int'(w[39:32]);
            else if (int'(w[39:32]) != found)
              fail($sformatf("dump headers give TAPS %0d and %0d", found, w[39:32]));
          end
        end
      end
      if (found < 0) return;
      if (found < 3 || found > 7) fail($sformatf("dump header gives TAPS %0d, outside 3 to 7", found));
      else if (found != taps) begin
        taps = found;
        note($sformatf("the clusters report TAPS = %0d in their dump headers", taps));
      end
    endfunction

    // Words of cluster k that match the model from the start
    function automatic int scene_prefix(int k);
      int n = 0;
      while (n < expected_words[k].size() && n < cluster_words[k].size() &&
             expected_words[k][n] == cluster_words[k][n]) n++;
      return n;
    endfunction

    // Compares every cluster's words with the model for the first `banks`
    // banks. The shift from the sample origin to row 0 is found once, over
    // 0 to 8 samples, and must then hold for every word of every cluster.
    task automatic scene_check(int banks, bit exact_count, inout int shift_found);
      int best_shift = -1;
      int best_total = -1;
      int known = shift_found;
      shift_found = -1;
      find_taps();
      /*verilator unroll_disable*/
      for (int step = (known >= 0 && known <= 8) ? -1 : 0; step <= 8; step++) begin
        int total = 0;
        bit all = 1'b1;
        int shift = step < 0 ? known : step;
        if (step == known) continue;
        scene_expect(banks, shift);
        /*verilator unroll_disable*/
        for (int k = 0; k < 4; k++) begin
          int n = scene_prefix(k);
          total += n;
          if (n != expected_words[k].size()) all = 1'b0;
          if (exact_count && cluster_words[k].size() != expected_words[k].size()) all = 1'b0;
        end
        if (all) begin
          shift_found = shift;
          break;
        end
        if (total > best_total) begin
          best_total = total;
          best_shift = shift;
        end
      end
      if (shift_found >= 0) begin
        int words = 0;
        /*verilator unroll_disable*/
        for (int k = 0; k < 4; k++) words += expected_words[k].size();
        note($sformatf("records of %0d banks match the model: %0d words, row 0 starts %0d samples after the origin",
                       banks, words, shift_found));
        /*verilator unroll_disable*/
        for (int k = 0; k < 4; k++)
          if (expected_words[k].size() == 0 && scene_enable[k][0] != 0)
            fail($sformatf("cluster %0d: the model expects no words", k));
        return;
      end
      scene_expect(banks, best_shift);
      /*verilator unroll_disable*/
      for (int k = 0; k < 4; k++) begin
        int n = scene_prefix(k);
        if (n < expected_words[k].size())
          fail($sformatf("cluster %0d word %0d of %0d is %h, the model gives %h (shift %0d)", k, n,
                         expected_words[k].size(), n < cluster_words[k].size() ? cluster_words[k][n] : 'x,
                         expected_words[k][n], best_shift));
        else if (exact_count && cluster_words[k].size() != expected_words[k].size())
          fail($sformatf("cluster %0d sent %0d words, the model gives %0d; word %0d is %h", k, cluster_words[k].size(),
                         expected_words[k].size(), n, n < cluster_words[k].size() ? cluster_words[k][n] : 64'h0));
      end
    endtask

    // Waits until no cluster is busy: correlator idle and record queue empty
    task automatic wait_quiet();
      logic [31:0] status;
      logic [31:0] queues;
      longint start;
      int busy;
      start = vif.core_cycles;
      forever begin
        busy = 0;
        /*verilator unroll_disable*/
        for (int k = 0; k < 4; k++) begin
          crd(k, STATUS, status);
          crd(k, QUEUES, queues);
          if (status[3] || queues[4:0] != 0) busy++;
        end
        if (busy == 0) return;
        if (vif.core_cycles - start > 20000) begin
          fail($sformatf("clusters never went quiet (from cycle %0d to %0d)", start, vif.core_cycles));
          /*verilator unroll_disable*/
          for (int k = 0; k < 4; k++) show_cluster(k);
          return;
        end
      end
    endtask

    task automatic show_cluster(int k);
      logic [31:0] v[6];
      crd(k, STATUS, v[0]);
      crd(k, QUEUES, v[1]);
      crd(k, PC, v[2]);
      crd(k, UPDATES, v[3]);
      crd(k, EXPECTED_ROW, v[4]);
      rd(BW_LAG0 + 4 * k, v[5]);
      note($sformatf("cluster %0d: STATUS %h QUEUES %h PC %0d UPDATES %0d EXPECTED_ROW %0d BW_LAG %h", k, v[0], v[1],
                     v[2], v[3], v[4], v[5]));
    endtask

    // Stops the reader once the FIFO stays empty
    task automatic drain_all();
      logic [31:0] count;
      meas_reader_stop();
      do begin
        meas_drain();
        core_wait(200);
        rd(MEAS_COUNT, count);
      end while (count != 0);
      parser.flush();
      /*verilator unroll_disable*/
      foreach (parser.errors[i]) fail(parser.errors[i]);
      parser.errors.delete();
    endtask

    // Row bookkeeping that every run ends with: no word dropped for a wrong
    // row beyond those that the run caused, and the expected rows of the top
    // and the clusters agree
    task automatic check_rows(int k, string when, int dropped = 0);
      logic [31:0] status;
      logic [31:0] cluster_row;
      logic [31:0] top_row;
      crd(k, STATUS, status);
      if (status[15:8] != dropped)
        fail($sformatf("%s: cluster %0d dropped %0d band words, expected %0d", when, k, status[15:8], dropped));
      // A row can reach the cluster between the two reads, so a difference
      // is read again in the middle of the next row before it counts.
      /*verilator unroll_disable*/
      for (int attempt = 0; attempt < 2; attempt++) begin
        wait_mid_row();
        crd(k, EXPECTED_ROW, cluster_row);
        rd(BW_EXPECTED0 + 4 * k, top_row);
        if (cluster_row == top_row) return;
      end
      fail($sformatf("%s: cluster %0d expects row %0d, the top %0d", when, k, cluster_row, top_row));
    endtask

    // axi_errors
    task automatic run_axi_errors();
      logic [31:0] data;
      int resp;
      trk_image spin = new("spin");
      trk_image stop = new("stop");
      trk_image raise = new("raise");
      logic [19:0] unmapped[9] = '{20'h0001C, 20'h00078, 20'h00800, 20'h00FFC, 20'h01000, 20'h0F000,
                                   20'h60000, 20'hA0000, 20'hFFFFC};
      int refused[5] = '{'h0C20, 'h0FFF, 'h1000, 'h2345, 'h3FFF};
      spin.put(bundle(JAL(0, 0)));
      stop.put(bundle(EBREAK()));
      raise.put(bundle(NOP0, NOP1, IRQ()));
      raise.put(bundle(EBREAK()));
      bring_up(1'b0);

      // reset values
      expect_read(ID + 3, ID_VALUE, "address bits 1:0 ignored");
      expect_read(TB_CTRL, 0, "TB_CTRL reset value");
      expect_read(TB_ROW, 0, "TB_ROW with the sample domain in reset");
      expect_read(EPOCH_INTERVAL, 16384, "EPOCH_INTERVAL reset value");
      expect_read(EPOCH_COUNT, 0, "EPOCH_COUNT reset value");
      expect_read(MEAS_COUNT, 0, "MEAS_COUNT reset value");
      expect_read(MEAS_THRESHOLD, 1, "MEAS_THRESHOLD reset value");
      expect_read(IRQ_STATUS, 0, "IRQ_STATUS reset value");
      expect_read(IRQ_ENABLE, 0, "IRQ_ENABLE reset value");
      /*verilator unroll_disable*/
      for (int k = 0; k < 4; k++) begin
        expect_read(BW_EXPECTED0 + 4 * k, 0, "BW_EXPECTED reset value");
        expect_read(BW_LAG0 + 4 * k, 0, "BW_LAG reset value");
        expect_read(BW_CREDITS0 + 4 * k, 128, "BW_CREDITS reset value");
        expect_read(cl(k, STATUS), 32'h1, "cluster halted after reset", 32'hFF0F);
        expect_read(cl(k, CTRL), 0, "CTRL reset value");
        expect_read(cl(k, CHAN_EN0), 0, "CHAN_EN0 reset value");
        expect_read(cl(k, CHAN_GEN1), 0, "CHAN_GEN1 reset value");
        expect_read(cl(k, TAP_SPACING), 0, "TAP_SPACING reset value");
      end
      if (vif.irq !== 1'b0) fail("irq high after reset");

      // decode errors
      /*verilator unroll_disable*/
      foreach (unmapped[i]) begin
        logic [19:0] a;
        a = unmapped[i];
        axi_read(a, data, resp);
        if (resp != DECERR) fail($sformatf("read of %h answered %0d, expected DECERR", a, resp));
        axi_write(a, 32'h1, resp);
        if (resp != DECERR) fail($sformatf("write to %h answered %0d, expected DECERR", a, resp));
      end

      // strobes and read-only registers
      axi_write(TB_CTRL, 32'h1, resp, 4'h1);
      if (resp != SLVERR) fail($sformatf("partial-strobe write answered %0d", resp));
      expect_read(TB_CTRL, 0, "partial-strobe write changed nothing");
      axi_write(cl(1, START_PC), 32'h77, resp, 4'h7);
      if (resp != SLVERR) fail($sformatf("partial-strobe cluster write answered %0d", resp));
      expect_read(cl(1, START_PC), 0, "partial-strobe cluster write changed nothing");
      wr(ID, 32'h1234_5678);
      expect_read(ID, ID_VALUE, "write to ID ignored");
      wr(MEAS_COUNT, 32'h55);
      expect_read(MEAS_COUNT, 0, "write to MEAS_COUNT ignored");
      wr(BRIDGE_STATUS, 32'h1);
      expect_read(BRIDGE_STATUS, 0, "BRIDGE_STATUS out of reset", 32'h1);
      cwr(0, STATUS, 32'h0);
      expect_read(cl(0, STATUS), 32'h1, "write to STATUS ignored", 32'h1);
      // offsets 0x12 to 0x1F hold no register; none may act as RESYNC
      /*verilator unroll_disable*/
      for (int w = 'hC12; w <= 'hC1F; w++) cwr(BROADCAST, w, 32'hFFFF_FFFF);
      /*verilator unroll_disable*/
      for (int k = 0; k < 4; k++)
        expect_read(cl(k, STATUS), 32'h1, "writes to offsets 0x12 to 0x1F ignored", 32'h7);
      wr(BW_CTRL, 32'h0);
      expect_read(BW_CTRL, 0, "BW_CTRL reads 0");

      // registers that clamp or mask
      wr(EPOCH_INTERVAL, 100);
      expect_read(EPOCH_INTERVAL, 16384, "EPOCH_INTERVAL below 16384");
      wr(EPOCH_INTERVAL, 20001);
      expect_read(EPOCH_INTERVAL, 20001, "EPOCH_INTERVAL");

      // EPOCH_NEXT_HI waits for the next EPOCH_NEXT_LO
      wr(EPOCH_NEXT_LO, 32'hDEAD_BEEF);
      expect_read(EPOCH_NEXT_LO, 32'hDEAD_BEEF, "EPOCH_NEXT_LO");
      wr(EPOCH_NEXT_HI, 32'h0000_000A);
      expect_read(EPOCH_NEXT_HI, 32'h0, "EPOCH_NEXT_HI held until EPOCH_NEXT_LO", 32'hF);
      expect_read(EPOCH_NEXT_LO, 32'hDEAD_BEEF, "EPOCH_NEXT_LO beside a held EPOCH_NEXT_HI");
      wr(EPOCH_NEXT_LO, 32'h0123_4567);
      expect_read(EPOCH_NEXT_HI, 32'hA, "EPOCH_NEXT_HI set by EPOCH_NEXT_LO", 32'hF);
      expect_read(EPOCH_NEXT_LO, 32'h0123_4567, "EPOCH_NEXT_LO with the held EPOCH_NEXT_HI");
      wr(EPOCH_NEXT_LO, 32'h89AB_CDEF);
      expect_read(EPOCH_NEXT_HI, 32'hA, "EPOCH_NEXT_HI kept by a lone EPOCH_NEXT_LO", 32'hF);
      expect_read(EPOCH_NEXT_LO, 32'h89AB_CDEF, "lone EPOCH_NEXT_LO");

      // empty FIFO and the level interrupt
      axi_read(MEAS_LO, data, resp);
      if (resp != SLVERR) fail($sformatf("MEAS_LO on an empty FIFO answered %0d", resp));
      wr(MEAS_THRESHOLD, 0);
      expect_read(IRQ_STATUS, 1, "FIFO level bit with threshold 0", 32'h1);
      core_wait(8);
      if (vif.irq !== 1'b0) fail("irq high with IRQ_ENABLE 0");
      wr(IRQ_ENABLE, 1);
      core_wait(8);
      if (vif.irq !== 1'b1) fail("irq low with the FIFO level bit enabled");
      wr(MEAS_THRESHOLD, 1);
      core_wait(8);
      if (vif.irq !== 1'b0) fail("irq high after the threshold went back to 1");
      wr(IRQ_ENABLE, 0);

      // cluster address map
      /*verilator unroll_disable*/
      for (int k = 0; k < 4; k++) begin
        /*verilator unroll_disable*/
        foreach (refused[i]) begin
          int w;
          w = refused[i];
          axi_read(cl(k, w), data, resp);
          if (resp != SLVERR || data !== 0)
            fail($sformatf("read of cluster %0d word %h answered %0d with %h", k, w, resp, data));
          axi_write(cl(k, w), 32'h1, resp);
          if (resp != SLVERR) fail($sformatf("write to cluster %0d word %h answered %0d", k, w, resp));
        end
      end

      // broadcast
      wr(cl(BROADCAST, START_PC), 32'h5A);
      /*verilator unroll_disable*/
      for (int k = 0; k < 4; k++) expect_read(cl(k, START_PC), 32'h5A, $sformatf("broadcast START_PC, cluster %0d", k));
      axi_read(cl(BROADCAST, START_PC), data, resp);
      if (resp != SLVERR) fail($sformatf("broadcast read answered %0d", resp));
      axi_write(cl(BROADCAST, 'h0C20), 32'h1, resp);
      if (resp != SLVERR) fail($sformatf("broadcast write to an unmapped word answered %0d", resp));

      // firmware while running, and a broadcast that one cluster refuses
      cwr(2, 'h9, 32'h0);
      load_image(2, spin);
      start_engine(2);
      expect_read(cl(2, CTRL), 1, "CTRL reads 1 while running");
      expect_read(cl(2, STATUS), 0, "STATUS while running", 32'h3);
      axi_read(cl(2, 'h0), data, resp);
      if (resp != SLVERR) fail($sformatf("firmware read while running answered %0d", resp));
      axi_write(cl(2, 'h8), 32'h1111_2222, resp);
      if (resp != SLVERR) fail($sformatf("firmware write while running answered %0d", resp));
      axi_write(cl(BROADCAST, 'h9), 32'h3333_4444, resp);
      if (resp != SLVERR) fail($sformatf("broadcast write that cluster 2 refuses answered %0d", resp));
      begin
        logic [31:0] first;
        logic [31:0] second;
        crd(2, RUN_CYCLES, first);
        core_wait(40);
        crd(2, RUN_CYCLES, second);
        if (second <= first) fail($sformatf("RUN_CYCLES did not grow while running (%0d, %0d)", first, second));
      end
      expect_read(cl(2, PC), 0, "PC of the spinning engine", 32'hFF);
      halt_engine(2);
      expect_read(cl(2, 'h9), 32'h0000_0000, "cluster 2 firmware kept the refused broadcast out");
      /*verilator unroll_disable*/
      for (int k = 0; k < 4; k += (k == 1) ? 2 : 1)
        expect_read(cl(k, 'h9), 32'h3333_4444, $sformatf("broadcast firmware write, cluster %0d", k));

      // EBREAK and firmware interrupts up to the irq pin
      load_image(1, stop);
      cwr(1, C_IRQ_ENABLE, 1);
      wr(IRQ_ENABLE, 32'h200);
      start_engine(1);
      wait_ebreak(1);
      expect_read(cl(1, C_IRQ_STATUS), 1, "EBREAK sets the cluster IRQ_STATUS bit 0", 32'h3);
      expect_read(IRQ_STATUS, 32'h200, "cluster 1 irq in the top IRQ_STATUS", 32'hFF1);
      core_wait(8);
      if (vif.irq !== 1'b1) fail("irq low with cluster 1 interrupt enabled");
      cwr(1, C_IRQ_STATUS, 1);
      expect_read(cl(1, C_IRQ_STATUS), 0, "IRQ_STATUS bit 0 cleared by writing 1", 32'h3);
      core_wait(8);
      if (vif.irq !== 1'b0) fail("irq high after the cluster interrupt was cleared");
      load_image(3, raise);
      cwr(3, C_IRQ_ENABLE, 2);
      wr(IRQ_ENABLE, 32'h800);
      start_engine(3);
      wait_ebreak(3);
      expect_read(cl(3, C_IRQ_STATUS), 3, "IRQ instruction sets bit 1", 32'h3);
      core_wait(8);
      if (vif.irq !== 1'b1) fail("irq low with the firmware interrupt enabled");
      cwr(3, C_IRQ_STATUS, 2);
      core_wait(8);
      if (vif.irq !== 1'b0) fail("irq high after the firmware interrupt was cleared");
      wr(IRQ_ENABLE, 0);

      // a write and a read in flight together
      fork
        wr(cl(0, START_PC), 32'h21);
        expect_read(cl(0, START_PC), 32'h5A, "read beside a write", 32'h0);
        expect_read(ID, ID_VALUE, "ID beside a cluster write");
      join
      expect_read(cl(0, START_PC), 32'h21, "START_PC after the concurrent write");

      every_cluster_engine(spin, raise);
      epoch_past();
    endtask

    // Firmware refused while running, and both interrupt sources, in every
    // cluster. Each cluster's interrupt is cleared in turn, so irq must stay
    // high until the last one.
    task automatic every_cluster_engine(trk_image spin, trk_image raise);
      logic [31:0] data;
      int resp;
      load_image(BROADCAST, spin);
      start_engine(BROADCAST);
      /*verilator unroll_disable*/
      for (int k = 0; k < 4; k++) begin
        axi_read(cl(k, 'h1), data, resp);
        if (resp != SLVERR) fail($sformatf("cluster %0d firmware read while running answered %0d", k, resp));
        axi_write(cl(k, 'h1), 32'h5555_6666, resp);
        if (resp != SLVERR) fail($sformatf("cluster %0d firmware write while running answered %0d", k, resp));
      end
      halt_engine(BROADCAST);
      /*verilator unroll_disable*/
      for (int k = 0; k < 4; k++)
        expect_read(cl(k, 'h1), spin.host_word(1), $sformatf("cluster %0d firmware kept the refused write out", k));

      load_image(BROADCAST, raise);
      cwr(BROADCAST, C_IRQ_STATUS, 3);
      cwr(BROADCAST, C_IRQ_ENABLE, 3);
      wr(IRQ_ENABLE, 32'hF00);
      start_engine(BROADCAST);
      /*verilator unroll_disable*/
      for (int k = 0; k < 4; k++) begin
        wait_ebreak(k);
        expect_read(cl(k, C_IRQ_STATUS), 3, $sformatf("cluster %0d EBREAK and IRQ instruction", k), 32'h7);
      end
      expect_read(IRQ_STATUS, 32'hF00, "every cluster's irq in the top IRQ_STATUS", 32'hFF1);
      /*verilator unroll_disable*/
      for (int k = 0; k < 4; k++) begin
        core_wait(8);
        if (vif.irq !== 1'b1) fail($sformatf("irq low with clusters %0d to 3 interrupting", k));
        cwr(k, C_IRQ_STATUS, 1);
        expect_read(cl(k, C_IRQ_STATUS), 2, $sformatf("cluster %0d IRQ_STATUS after clearing bit 0", k), 32'h7);
        cwr(k, C_IRQ_STATUS, 2);
        expect_read(cl(k, C_IRQ_STATUS), 0, $sformatf("cluster %0d IRQ_STATUS after clearing bit 1", k), 32'h7);
        expect_read(IRQ_STATUS, 32'hF00 & (32'hF00 << (k + 1)),
                    $sformatf("top IRQ_STATUS with clusters 0 to %0d cleared", k), 32'hFF1);
      end
      core_wait(8);
      if (vif.irq !== 1'b0) fail("irq high once every cluster's interrupt is cleared");
      wr(IRQ_ENABLE, 0);
      cwr(BROADCAST, C_IRQ_ENABLE, 0);
    endtask

    // A past EPOCH_NEXT
    // Three intervals before sample 16 * 8 + 5, so rows 0 to 2 each step it
    // forward by one interval without an epoch, and row 8 issues the epoch.
    task automatic epoch_past();
      longint interval = 20001;
      longint target = 16 * 8 + 5;
      bit [35:0] start = 36'(target - 3 * interval);
      expect_read(EPOCH_INTERVAL, 32'(interval), "EPOCH_INTERVAL before the past EPOCH_NEXT");
      wr(EPOCH_NEXT_HI, 32'(start[35:32]));
      wr(EPOCH_NEXT_LO, start[31:0]);
      wr(TB_CTRL, 1);
      release_sample_reset();
      /*verilator unroll_disable*/
      for (longint n = 1; n <= 10; n++) begin
        bit [35:0] want;
        logic [31:0] lo;
        logic [31:0] hi;
        logic [31:0] count;
        want = 36'(n < 3 ? start + 36'(n * interval) : n < 9 ? target : target + interval);
        while (rows_done(vif.sample_edges) < n) @(posedge vif.sample_clk);
        wait_mid_row();
        rd(EPOCH_NEXT_LO, lo);
        rd(EPOCH_NEXT_HI, hi);
        rd(EPOCH_COUNT, count);
        if ({hi[3:0], lo} != want || count != (n < 9 ? 0 : 1))
          fail($sformatf("past EPOCH_NEXT after %0d rows: EPOCH_NEXT %h, EPOCH_COUNT %0d; expected %h, %0d", n,
                         {hi[3:0], lo}, count, want, n < 9 ? 0 : 1));
      end
      if (vif.timemark_count != 1) fail($sformatf("%0d timemark pulses from a past EPOCH_NEXT", vif.timemark_count));
    endtask

    // engine
    // Four hazard programs run at a time, one per cluster, each from cleared
    // memory and registers. RUN_CYCLES less that of the baseline must equal
    // the model's cycle count less the baseline's.
    task automatic run_engine();
      trk_image clear = clear_program();
      trk_image base = fw_baseline();
      longint base_dut = -1;
      longint base_model;
      logic [31:0] data;
      begin
        trk_engine m = new(0);
        m.load(base);
        m.start(0);
        void'(m.run(100));
        base_model = m.cycles;
      end
      bring_up(1'b0);
      load_image(BROADCAST, base);
      start_engine(BROADCAST);
      /*verilator unroll_disable*/
      for (int k = 0; k < 4; k++) begin
        wait_ebreak(k);
        crd(k, RUN_CYCLES, data);
        if (k == 0) base_dut = data;
        else if (data != base_dut) fail($sformatf("baseline RUN_CYCLES %0d in cluster %0d, %0d in cluster 0", data, k, base_dut));
      end
      note($sformatf("baseline RUN_CYCLES %0d, model %0d", base_dut, base_model));

      /*verilator unroll_disable*/
      for (int first = 0; first < hazard_count(); first += 4) begin
        trk_engine m[4];
        trk_image img[4];
        load_image(BROADCAST, clear);
        start_engine(BROADCAST);
        /*verilator unroll_disable*/
        for (int k = 0; k < 4; k++) wait_ebreak(k, 40000);
        /*verilator unroll_disable*/
        for (int k = 0; k < 4 && first + k < hazard_count(); k++) begin
          img[k] = hazard_program(first + k);
          load_image(k, img[k]);
          cwr(k, C_IRQ_STATUS, 3);
          m[k] = new(k);
          m[k].load(img[k]);
          m[k].start(0);
          if (m[k].run(100000) != ENGINE_EBREAK) fail($sformatf("model of %s does not reach EBREAK", img[k].name));
        end
        /*verilator unroll_disable*/
        for (int k = 0; k < 4 && first + k < hazard_count(); k++) start_engine(k);
        /*verilator unroll_disable*/
        for (int k = 0; k < 4 && first + k < hazard_count(); k++) begin
          string name = img[k].name;
          wait_ebreak(k);
          crd(k, RUN_CYCLES, data);
          if (longint'(data) - base_dut != m[k].cycles - base_model)
            fail($sformatf("%s: RUN_CYCLES %0d is %0d over the baseline, the model gives %0d", name, data,
                           longint'(data) - base_dut, m[k].cycles - base_model));
          else
            note($sformatf("%s: %0d cycles over the baseline, as the model", name, longint'(data) - base_dut));
          if (m[k].irq_count > 0) expect_read(cl(k, C_IRQ_STATUS), 3, {name, ": IRQ_STATUS"}, 32'h3);
          compare_loop_filter(k, m[k], name);
        end
      end

      // programs run in all four clusters at once
      /*verilator unroll_disable*/
      for (int i = 0; i < every_cluster_count(); i++) begin
        trk_image img = every_cluster_program(i);
        trk_engine m[4];
        load_image(BROADCAST, clear);
        start_engine(BROADCAST);
        /*verilator unroll_disable*/
        for (int k = 0; k < 4; k++) wait_ebreak(k, 40000);
        load_image(BROADCAST, img);
        /*verilator unroll_disable*/
        for (int k = 0; k < 4; k++) begin
          m[k] = new(k);
          m[k].load(img);
          m[k].start(0);
          if (m[k].run(100000) != ENGINE_EBREAK) fail($sformatf("model of %s does not reach EBREAK", img.name));
        end
        start_engine(BROADCAST);
        /*verilator unroll_disable*/
        for (int k = 0; k < 4; k++) begin
          string name = $sformatf("%s in cluster %0d", img.name, k);
          wait_ebreak(k);
          crd(k, RUN_CYCLES, data);
          if (longint'(data) - base_dut != m[k].cycles - base_model)
            fail($sformatf("%s: RUN_CYCLES %0d is %0d over the baseline, the model gives %0d", name, data,
                           longint'(data) - base_dut, m[k].cycles - base_model));
          compare_loop_filter(k, m[k], name);
        end
        note($sformatf("%s: every cluster matches the model", img.name));
      end
    endtask

    // Reads the words around everything the model wrote, in both banks
    task automatic compare_loop_filter(int k, trk_engine m, string name);
      logic [31:0] data;
      /*verilator unroll_disable*/
      for (int bank = 0; bank < 2; bank++) begin
        int low = 256;
        int high = -1;
        /*verilator unroll_disable*/
        for (int w = 0; w < 256; w++)
          if (m.lf[bank][w] != 0) begin
            if (w < low) low = w;
            high = w;
          end
        if (high < 0) begin
          low = 0;
          high = 1;
        end
        low = (low < 2) ? 0 : low - 2;
        high = (high > 253) ? 255 : high + 2;
        /*verilator unroll_disable*/
        for (int w = low; w <= high; w++)
          for (int half = 0; half < 2; half++) begin
            int a = LF_BASE + 512 * bank + 2 * w + half;
            crd(k, a, data);
            if (data !== m.lf_read(a))
              fail($sformatf("%s: loop-filter word %h is %h, the model gives %h", name, a, data, m.lf_read(a)));
          end
      end
    endtask

    // records
    // Five channels per cluster, each cluster on its own tap spacing, three
    // epochs, the gated forwarder, and four banks compared word for word
    // with the model. Channels 3, 17 and 40 follow varied bands.
    // FAR_CHANNEL never comes near the end of its 1,023-chip code, and
    // EDGE_CHANNEL, next in the walk, has a 64-chip code at one chip per
    // word, so one of its periods ends in sample 8 of the first word of
    // every run it starts.
    localparam int FAR_CHANNEL = 50;
    localparam int EDGE_CHANNEL = 51;

    task automatic run_records();
      int channels[3] = '{3, 17, 40};
      bit [63:0] en = '0;
      logic [31:0] data;
      logic [31:0] epoch_cycle[4];
      longint first_epoch = 16 * 64 + 5;
      longint second_epoch = 16 * 150 + 11;
      longint third_epoch = 16 * 200 + 7;
      trk_code far_code = new(14'h2C07, 14'h3803, 14'h0155, 1023);
      trk_code edge_code = new(14'h1E25, 14'h2B41, 14'h0233, 64);
      int shift = -1;
      scene_clear();
      bring_up(1'b0);
      load_image(BROADCAST, gated(fw_forward()));
      cwr(BROADCAST, GATE_WORD, 0);
      /*verilator unroll_disable*/
      for (int k = 0; k < 4; k++) begin
        scene_spacing[k] = k;
        cwr(k, TAP_SPACING, k);
        /*verilator unroll_disable*/
        foreach (channels[i]) begin
          int c = channels[i];
          int band = (i + k) % 4;
          scene_nco[k][c] = nco_pack(src.channel(band, 0, 32'h0400_0000 * i, 32'h1000_0000 * (i + k)));
          write_row(k, NCO_BASE, c, scene_nco[k][c]);
          write_row(k, ACC_BASE, c, '0);
          en[c] = 1'b1;
        end
        scene_nco[k][FAR_CHANNEL] = nco_pack(channel_init(far_code, 100 + 211 * k, 32'h3C00_0000 * k, 32'h1000_0000,
                                                          32'h2000_0000 * k, 32'h0123_4567, k));
        scene_nco[k][EDGE_CHANNEL] = nco_pack(channel_init(edge_code, 63, 32'h8000_0000, 32'h1000_0000,
                                                           32'h0800_0000 * k, 32'h0076_5432, (k + 1) % 4));
        write_row(k, NCO_BASE, FAR_CHANNEL, scene_nco[k][FAR_CHANNEL]);
        write_row(k, ACC_BASE, FAR_CHANNEL, '0);
        write_row(k, NCO_BASE, EDGE_CHANNEL, scene_nco[k][EDGE_CHANNEL]);
        write_row(k, ACC_BASE, EDGE_CHANNEL, '0);
      end
      en[FAR_CHANNEL] = 1'b1;
      en[EDGE_CHANNEL] = 1'b1;
      /*verilator unroll_disable*/
      for (int k = 0; k < 4; k++) for (int b = 0; b < SCENE_BANKS; b++) scene_enable[k][b] = en;
      set_enables(BROADCAST, en);
      expect_read(cl(2, CHAN_GEN0), en[31:0], "generation bits after the first enable");
      scene_add_epoch(36'(first_epoch), '{0, 0, 0, 0});
      scene_add_epoch(36'(second_epoch), '{1, 1, 1, 1});
      scene_add_epoch(36'(third_epoch), '{2, 2, 2, 2});
      wr(EPOCH_NEXT_HI, 0);
      wr(EPOCH_NEXT_LO, 32'(first_epoch));
      wr(TB_CTRL, 1);
      cwr(BROADCAST, CYCLES, 0);
      start_engine(BROADCAST);
      meas_background = 1'b1;
      release_sample_reset();

      // first epoch
      wait_row(72);
      expect_read(EPOCH_COUNT, 1, "EPOCH_COUNT after the first epoch");
      if (vif.timemark_count != 1) fail($sformatf("%0d timemark pulses after the first epoch", vif.timemark_count));
      expect_read(EPOCH_NEXT_LO, 32'(first_epoch + 16384), "EPOCH_NEXT after the first epoch");
      /*verilator unroll_disable*/
      for (int k = 0; k < 4; k++) crd(k, EPOCH_CYCLE, epoch_cycle[k]);
      if (epoch_cycle[0] == 0) fail("EPOCH_CYCLE not set by the first epoch");
      /*verilator unroll_disable*/
      for (int k = 1; k < 4; k++)
        if (epoch_cycle[k] != epoch_cycle[0])
          fail($sformatf("first epoch: EPOCH_CYCLE %0d in cluster %0d, %0d in cluster 0", epoch_cycle[k], k, epoch_cycle[0]));
      rd(TB_ROW, data);
      if (data >= 140) fail("the second epoch was set too late");
      // EPOCH_NEXT is written only with epochs off; a lone LO keeps HI
      wr(TB_CTRL, 0);
      wr(EPOCH_NEXT_LO, 32'(second_epoch));
      wr(TB_CTRL, 1);
      expect_read(EPOCH_NEXT_HI, 0, "EPOCH_NEXT_HI after a lone EPOCH_NEXT_LO", 32'hF);
      cwr(BROADCAST, CYCLES, 0);

      // second epoch
      wait_row(153);
      expect_read(EPOCH_COUNT, 2, "EPOCH_COUNT after the second epoch");
      if (vif.timemark_count != 2) fail($sformatf("%0d timemark pulses after the second epoch", vif.timemark_count));
      /*verilator unroll_disable*/
      for (int k = 0; k < 4; k++) crd(k, EPOCH_CYCLE, epoch_cycle[k]);
      if (epoch_cycle[0] == 0) fail("EPOCH_CYCLE not set by the second epoch");
      /*verilator unroll_disable*/
      for (int k = 1; k < 4; k++)
        if (epoch_cycle[k] != epoch_cycle[0])
          fail($sformatf("second epoch: EPOCH_CYCLE %0d in cluster %0d, %0d in cluster 0", epoch_cycle[k], k, epoch_cycle[0]));

      // third epoch, in bank 3 while bank 2 is held
      // The firmware is parked between records before bank 2 is full, so the
      // record queue fills early in bank 2 and the bank is still being
      // processed when the third epoch arrives. That epoch then waits in the
      // second queue entry beside the second one, and must outlive the end
      // of bank 2.
      wait_quiet();
      stall_firmware(BROADCAST, 32'h8000_0000);
      wr(TB_CTRL, 0);
      wr(EPOCH_NEXT_LO, 32'(third_epoch));
      wr(TB_CTRL, 1);
      cwr(BROADCAST, CYCLES, 0);
      wait_row(third_epoch / 16 + 2);
      expect_read(EPOCH_COUNT, 3, "EPOCH_COUNT after the third epoch");
      if (vif.timemark_count != 3) fail($sformatf("%0d timemark pulses after the third epoch", vif.timemark_count));
      /*verilator unroll_disable*/
      for (int k = 0; k < 4; k++) begin
        crd(k, EPOCH_CYCLE, epoch_cycle[k]);
        expect_read(cl(k, STATUS), 32'h8, $sformatf("cluster %0d still in bank 2 at the third epoch", k), 32'h8);
      end
      /*verilator unroll_disable*/
      for (int k = 1; k < 4; k++)
        if (epoch_cycle[k] != epoch_cycle[0])
          fail($sformatf("third epoch: EPOCH_CYCLE %0d in cluster %0d, %0d in cluster 0", epoch_cycle[k], k, epoch_cycle[0]));
      release_firmware(BROADCAST);

      // two pending at most, so nothing dropped
      /*verilator unroll_disable*/
      for (int k = 0; k < 4; k++)
        expect_read(cl(k, C_IRQ_STATUS), 32'h0, $sformatf("cluster %0d epoch drop flag with two pending", k), 32'h4);

      // four banks, then no more records
      wait_row(4 * 64 + 8);
      wait_quiet();
      set_enables(BROADCAST, '0);
      drain_all();
      /*verilator unroll_disable*/
      for (int k = 0; k < 4; k++) begin
        wait_mid_row();
        check_rows(k, "records");
      end
      scene_check(4, 1'b1, shift);

      records_stop(shift);
    endtask

    // bank 5 held at its last epoch
    // Bank 4 runs with every channel off. Bank 5 has an epoch in slot 62 and
    // runs four quiet channels, which never dump, and EDGE_CHANNEL. The
    // engines are parked before the bank starts, so the first epoch records
    // fill the record queue and the correlator stops at slot 62 of a later
    // channel. The next job's row has been read by then and waits on the NCO
    // SRAM's output, where host reads of channel rows and host writes to a
    // disabled channel displace it, so the job must read its row again
    // (A11). A second epoch, in row 10 of bank 6, arrives while bank 5 is
    // held and takes the queue's second entry against sample buffer 0, where
    // the third epoch above took it against buffer 1.
    localparam int STOP_BANK = 5;
    localparam int STOP_SLOT = 62;
    localparam int STOP_SPARE = 60;
    localparam int STOP_ROUNDS = 4;
    localparam int SKIP_BANK = STOP_BANK + 2;

    task automatic records_stop(inout int shift);
      int order[$] = '{44, 45, 46, 47, EDGE_CHANNEL};
      longint stop_epoch = 16 * (64 * STOP_BANK + STOP_SLOT) + 5;
      longint late_epoch = 16 * (64 * (STOP_BANK + 1) + 10) + 9;
      bit [63:0] en = '0;
      int fit;
      logic [31:0] data;
      logic [31:0] stopped[4];
      logic [31:0] restarted[4];
      int drops[4];
      bit [31:0] spare[4][STOP_ROUNDS];
      bit [255:0] row;

      // A record-capable update is issued only while the queue has room for
      // a dump and an epoch record, so `fit` epoch records go in first
      fit = (16 - (taps + 1) - 4) / 4 + 1;
      if (fit + 1 >= order.size()) begin
        fail($sformatf("records stop: %0d channels, the queue holds %0d epoch records before the stop", order.size(),
                       fit));
        return;
      end
      /*verilator unroll_disable*/
      foreach (order[i]) en[order[i]] = 1'b1;
      /*verilator unroll_disable*/
      for (int i = 0; i < 4; i++) begin
        int c = order[i];
        write_row(BROADCAST, NCO_BASE, c, quiet_row(c, c % 4));
        write_row(BROADCAST, ACC_BASE, c, '0);
        /*verilator unroll_disable*/
        for (int k = 0; k < 4; k++) scene_nco[k][c] = quiet_row(c, c % 4);
      end
      /*verilator unroll_disable*/
      for (int k = 0; k < 4; k++) begin
        scene_enable[k][STOP_BANK - 1] = '0;
        /*verilator unroll_disable*/
        for (int b = STOP_BANK; b < SCENE_BANKS; b++) scene_enable[k][b] = en;
      end

      // bank 4 starts with nothing enabled, then bank 5's enables and epoch
      wait_row(64 * STOP_BANK + 2);
      set_enables(BROADCAST, en);
      wr(TB_CTRL, 0);
      wr(EPOCH_NEXT_LO, 32'(stop_epoch));
      wr(TB_CTRL, 1);
      scene_add_epoch(36'(stop_epoch), '{STOP_BANK, STOP_BANK, STOP_BANK, STOP_BANK});
      meas_background = 1'b1;

      // An engine parked at the gate while it waits at POP would still take
      // one more record, so it is halted and restarted inside the gate.
      wait_quiet();
      halt_engine(BROADCAST);
      stall_firmware(BROADCAST, 32'h8000_0000);
      start_engine(BROADCAST, fw_forward().here());
      cwr(BROADCAST, CYCLES, 0);
      rd(TB_ROW, data);
      if (data < 64 * STOP_BANK + 2 || data > 64 * (STOP_BANK + 1) - 8)
        fail($sformatf("records stop: bank 5 set up by row %0d, outside bank 5", data));

      // the second epoch, once the first is issued
      poll_at_least(EPOCH_COUNT, 4, 40000, "epoch in slot 62 of bank 5", data);
      wr(TB_CTRL, 0);
      wr(EPOCH_NEXT_LO, 32'(late_epoch));
      wr(TB_CTRL, 1);
      scene_add_epoch(36'(late_epoch), '{STOP_BANK, STOP_BANK, STOP_BANK, STOP_BANK});

      // stopped in slot 62 of channel order[fit], with the queue full
      wait_row(64 * (STOP_BANK + 1) + 4);
      /*verilator unroll_disable*/
      for (int k = 0; k < 4; k++) begin
        crd(k, UPDATES, stopped[k]);
        crd(k, QUEUES, data);
        if (stopped[k] != 64 * fit + STOP_SLOT || data[4:0] != 4 * fit)
          fail($sformatf("records stop: cluster %0d at UPDATES %0d with %0d queued words, expected %0d and %0d", k,
                         stopped[k], data[4:0], 64 * fit + STOP_SLOT, 4 * fit));
      end

      // host accesses to the NCO SRAM while the next job's row waits
      /*verilator unroll_disable*/
      for (int round = 0; round < STOP_ROUNDS; round++) begin
        /*verilator unroll_disable*/
        for (int k = 0; k < 4; k++) begin
          int c = order[(round + k) % order.size()];
          expect_read(cl(k, NCO_BASE + 8 * c + 7), scene_nco[k][c][255:224],
                      $sformatf("records stop: cluster %0d channel %0d word 7 beside a waiting job", k, c));
          spare[k][round] = 32'h0600_0000 + 32'h0001_0000 * k + 32'(round);
          cwr(k, NCO_BASE + 8 * STOP_SPARE + round, spare[k][round]);
        end
      end
      /*verilator unroll_disable*/
      for (int k = 0; k < 4; k++) begin
        crd(k, UPDATES, data);
        if (data != stopped[k])
          fail($sformatf("records stop: cluster %0d moved from UPDATES %0d to %0d during the host accesses", k,
                         stopped[k], data));
      end

      // two pending, bank 5 still held
      poll_at_least(EPOCH_COUNT, 5, 40000, "epoch in bank 6 while bank 5 is held", data);
      wr(TB_CTRL, 0);
      /*verilator unroll_disable*/
      for (int k = 0; k < 4; k++) begin
        expect_read(cl(k, STATUS), 32'h8, $sformatf("cluster %0d still in bank 5 at the bank-6 epoch", k), 32'h8);
        expect_read(cl(k, C_IRQ_STATUS), 32'h0, $sformatf("cluster %0d epoch drop flag with two pending", k), 32'h4);
      end

      // Bank 6 fills the second buffer and the credits run out, so bank 7
      // never reaches the clusters. Every cluster is restarted while it
      // still holds both banks, then released.
      /*verilator unroll_disable*/
      for (int k = 0; k < 4; k++) begin
        bit ok;
        poll(BW_CREDITS0 + 4 * k, 32'hFF, 32'h0, 40000, $sformatf("cluster %0d uses its last credit", k), ok);
      end
      while (rows_done(vif.sample_edges) < 64 * (STOP_BANK + 2) + 4) @(posedge vif.sample_clk);
      wait_mid_row();
      wr(BW_CTRL, 32'hF);
      /*verilator unroll_disable*/
      for (int k = 0; k < 4; k++) begin
        rd(BW_EXPECTED0 + 4 * k, restarted[k]);
        rd(BW_LAG0 + 4 * k, data);
        if (data[31] || data[30:0] > 1) fail($sformatf("cluster %0d after its restart: BW_LAG %h", k, data));
      end
      release_firmware(BROADCAST);

      // An epoch in bank 7, once banks 5 and 6 are done, so that it lies
      // behind the first bank after the resync
      wait_row(64 * (STOP_BANK + 2) + 24);
      wait_quiet();
      rd(TB_ROW, data);
      if (data > 64 * (STOP_BANK + 3) - 8) fail($sformatf("records restart: banks 5 and 6 done by row %0d", data));
      replay_epoch(16 * (longint'(data) + 3) + 1, 6, '{SKIP_BANK, SKIP_BANK, SKIP_BANK, SKIP_BANK});

      // RESYNC at the boundary of bank 8, so each cluster drops every row
      // from its restart up to it. The count is read at the end, because
      // four clusters take longer to read than a row.
      while (rows_done(vif.sample_edges) < 64 * (SKIP_BANK + 1)) @(posedge vif.sample_clk);
      wait_mid_row();
      cwr(BROADCAST, RESYNC, 1);
      /*verilator unroll_disable*/
      for (int k = 0; k < 4; k++) drops[k] = 4 * (64 * (SKIP_BANK + 1) - int'(restarted[k]));

      // Two epochs issued once bank 8 has started must fit in the queue,
      // which a bank-7 epoch left behind by that start would not let them do.
      // Bank 9 then runs with every channel off, so the records end with
      // bank 8.
      wait_row(64 * (SKIP_BANK + 1) + 3);
      /*verilator unroll_disable*/
      for (int k = 0; k < 4; k++)
        expect_read(cl(k, STATUS), 32'h0, $sformatf("cluster %0d took the resync", k), 32'h4);
      wait_row(64 * (SKIP_BANK + 2) + 1);
      replay_epoch(16 * (64 * (SKIP_BANK + 2) + 4) + 3, 7, '{SKIP_BANK + 2, SKIP_BANK + 2, SKIP_BANK + 2,
                                                            SKIP_BANK + 2});
      replay_epoch(16 * (64 * (SKIP_BANK + 2) + 8) + 7, 8, '{SKIP_BANK + 2, SKIP_BANK + 2, SKIP_BANK + 2,
                                                            SKIP_BANK + 2});
      /*verilator unroll_disable*/
      for (int k = 0; k < 4; k++)
        expect_read(cl(k, C_IRQ_STATUS), 32'h0, $sformatf("cluster %0d epoch drop flag after bank 8 started", k),
                    32'h4);
      set_enables(BROADCAST, '0);
      rd(TB_ROW, data);
      if (data > 64 * (SKIP_BANK + 3) - 8) fail($sformatf("records restart: channels still on at row %0d", data));

      // then every record of the run and the rows
      wait_quiet();
      drain_all();
      /*verilator unroll_disable*/
      for (int k = 0; k < 4; k++) begin
        scene_enable[k][SKIP_BANK + 2] = '0;
        wait_mid_row();
        check_rows(k, "records after the restart", drops[k]);
        scene_skip(k, SKIP_BANK, SKIP_BANK + 1);
        /*verilator unroll_disable*/
        for (int round = 0; round < STOP_ROUNDS; round++)
          expect_read(cl(k, NCO_BASE + 8 * STOP_SPARE + round), spare[k][round],
                      $sformatf("records stop: cluster %0d disabled channel %0d word %0d", k, STOP_SPARE, round));
      end
      scene_check(SKIP_BANK + 2, 1'b1, shift);
      scene_expect(SKIP_BANK + 2, shift < 0 ? 2 : shift);
      /*verilator unroll_disable*/
      for (int k = 0; k < 4; k++) begin
        /*verilator unroll_disable*/
        foreach (order[i]) begin
          read_row(k, NCO_BASE, order[i], row);
          if (row != scene_final_nco[k][order[i]])
            fail($sformatf("records stop: cluster %0d channel %0d NCO row %h, the model gives %h", k, order[i], row,
                           scene_final_nco[k][order[i]]));
        end
      end
    endtask

    // channels
    // One enabled channel and two enabled channels, at the edges of the
    // channel range, over eight or more banks. The firmware is stalled for a bank so
    // that two full banks are processed back to back, which is where a
    // channel's rows come from the write-back register.
    int scene_channels[4][2] = '{'{7, -1}, '{7, 8}, '{0, -1}, '{62, 63}};

    task automatic run_channels();
      int shift = -1;
      logic [31:0] banks;
      bit [255:0] row;
      logic [31:0] lag;
      scene_clear();
      bring_up(1'b0);
      load_image(BROADCAST, gated(fw_forward()));
      cwr(BROADCAST, GATE_WORD, 0);
      /*verilator unroll_disable*/
      for (int k = 0; k < 4; k++) begin
        bit [63:0] en = '0;
        scene_spacing[k] = 1;
        /*verilator unroll_disable*/
        for (int i = 0; i < 2; i++) begin
          int c = scene_channels[k][i];
          if (c < 0) continue;
          scene_nco[k][c] = nco_pack(src.channel((k + i) % 4, 0, 32'h0800_0000 * i, 32'h2000_0000 * i));
          write_row(k, NCO_BASE, c, scene_nco[k][c]);
          write_row(k, ACC_BASE, c, '0);
          en[c] = 1'b1;
        end
        /*verilator unroll_disable*/
        for (int b = 0; b < SCENE_BANKS; b++) scene_enable[k][b] = en;
        set_enables(k, en);
      end
      cwr(BROADCAST, TAP_SPACING, 1);
      start_engine(BROADCAST);
      meas_background = 1'b1;
      release_sample_reset();

      // stall between records, in the middle of bank 2
      wait_row(2 * 64 + 20);
      wait_quiet();
      stall_firmware(BROADCAST, 32'h8000_0000);
      wait_row(4 * 64 + 8);
      rd(BW_LAG0, lag);
      note($sformatf("cluster 0 lags %0d rows with its firmware stalled", lag));
      if (lag == 0) fail("cluster 0 did not fall behind with its firmware stalled");
      /*verilator unroll_disable*/
      for (int k = 0; k < 4; k++) release_firmware(k);

      /*verilator unroll_disable*/
      for (int k = 0; k < 4; k++) begin
        bit ok;
        poll(BW_LAG0 + 4 * k, 32'hFFFF_FFFF, 32'h0, 40000, $sformatf("cluster %0d catches up", k), ok);
      end
      rd(TB_ROW, banks);
      wait_row(64 * (banks / 64 + 1) + 8);
      wait_quiet();
      set_enables(BROADCAST, '0);
      rd(TB_ROW, banks);
      banks = banks / 64;
      drain_all();
      /*verilator unroll_disable*/
      for (int k = 0; k < 4; k++) begin
        wait_mid_row();
        check_rows(k, "channels");
        rd(BW_LAG0 + 4 * k, lag);
        if (lag > 1) fail($sformatf("cluster %0d still lags %0d rows", k, lag));
      end
      scene_check(banks, 1'b1, shift);
      if (shift < 0) shift = 2;
      scene_expect(banks, shift);
      /*verilator unroll_disable*/
      for (int k = 0; k < 4; k++)
        for (int i = 0; i < 2; i++) begin
          int c = scene_channels[k][i];
          if (c < 0) continue;
          read_row(k, NCO_BASE, c, row);
          if (row != scene_final_nco[k][c])
            fail($sformatf("cluster %0d channel %0d NCO row %h, the model gives %h", k, c, row, scene_final_nco[k][c]));
        end

      enable_marks();
    endtask

    // replay
    // Cluster 2's firmware is stalled between records until the cluster lags
    // by more than a bank; it then catches up by replay and every cluster's
    // records are compared with the model, so a lost or repeated row shows.
    // Then cluster 2 is stalled until it is lost, and restarted.
    localparam int RESTART_DROPS = 8;

    task automatic run_replay();
      int shift = -1;
      int stuck_bank;
      int arrival[4];
      logic [31:0] lag;
      logic [31:0] data;
      longint restart_row;
      longint stop_row;
      bit ok;
      scene_clear();
      bring_up(1'b0);
      load_image(BROADCAST, gated(fw_forward()));
      cwr(BROADCAST, GATE_WORD, 0);
      /*verilator unroll_disable*/
      for (int k = 0; k < 4; k++) begin
        bit [63:0] en = '0;
        scene_spacing[k] = 2;
        /*verilator unroll_disable*/
        for (int i = 0; i < 2; i++) begin
          int c = (i == 0) ? 5 : 33;
          scene_nco[k][c] = nco_pack(src.channel((k + 2 * i) % 4, 0, 0, 32'h4000_0000 * i));
          write_row(k, NCO_BASE, c, scene_nco[k][c]);
          write_row(k, ACC_BASE, c, '0);
          en[c] = 1'b1;
        end
        /*verilator unroll_disable*/
        for (int b = 0; b < SCENE_BANKS; b++) scene_enable[k][b] = en;
        set_enables(k, en);
      end
      cwr(BROADCAST, TAP_SPACING, 2);
      start_engine(BROADCAST);
      meas_background = 1'b1;
      release_sample_reset();

      wait_row(64 + 20);
      wait_quiet();
      stall_firmware(2, 32'h8000_0000);
      poll_at_least(BW_LAG0 + 8, 80, 60000, "cluster 2 falls behind", lag);
      /*verilator unroll_disable*/
      for (int k = 0; k < 4; k += (k == 1) ? 2 : 1) begin
        rd(BW_LAG0 + 4 * k, data);
        if (data != 0) fail($sformatf("cluster %0d lags %0d rows while only cluster 2 is stalled", k, data));
      end
      rd(BW_CREDITS0 + 8, data);
      if (data != 0) fail($sformatf("cluster 2 holds %0d credits while behind", data));
      release_firmware(2);
      poll(BW_LAG0 + 8, 32'hFFFF_FFFF, 32'h0, 40000, "cluster 2 catches up", ok);

      rd(TB_ROW, data);
      wait_row(64 * ((data + 63) / 64 + 1) + 8);
      wait_quiet();
      meas_reader_stop();
      meas_drain();
      parser.flush();
      /*verilator unroll_disable*/
      foreach (parser.errors[i]) fail(parser.errors[i]);
      parser.errors.delete();
      /*verilator unroll_disable*/
      for (int k = 0; k < 4; k++) begin
        wait_mid_row();
        check_rows(k, "replay");
      end
      rd(TB_ROW, data);
      scene_check(int'(data) / 64, 1'b0, shift);

      // lost and restarted, across three epochs
      // Cluster 2 is stalled early in a bank, so its correlator stops in
      // that bank (stuck_bank) once the record queue is full, and the next
      // bank still reaches it before its credits run out. The first two
      // epochs lie in that next bank and stay pending, and the third comes
      // once the cluster is lost and is dropped there. The kept two give
      // their records when the firmware resumes, the other clusters take all
      // three, and every word is compared with the model at the end.
      meas_background = 1'b1;
      wait_quiet();
      rd(TB_ROW, data);
      if (data % 64 > 40) begin
        wait_row(64 * (data / 64 + 1) + 2);
        wait_quiet();
      end
      stall_firmware(2, 32'h8000_0000);
      rd(TB_ROW, data);
      stuck_bank = int'(data / 64);
      arrival = '{stuck_bank + 1, stuck_bank + 1, stuck_bank, stuck_bank + 1};
      replay_epoch(16 * (64 * (stuck_bank + 1) + 10) + 3, 1, arrival);
      replay_epoch(16 * (64 * (stuck_bank + 1) + 40) + 9, 2, arrival);
      poll(BW_LAG0 + 8, 32'h8000_0000, 32'h8000_0000, 200000, "cluster 2 is marked lost", ok);
      rd(BW_LAG0 + 8, lag);
      if (lag[30:0] <= 1000) fail($sformatf("cluster 2 lost at a lag of %0d rows", lag[30:0]));
      expect_read(BW_EXPECTED0 + 8, 32'(64 * (stuck_bank + 2)), "cluster 2 holds its stuck bank and the next");
      expect_read(IRQ_STATUS, 32'h40, "lost flag of cluster 2 in IRQ_STATUS", 32'hF0);
      wr(IRQ_ENABLE, 32'h40);
      core_wait(8);
      if (vif.irq !== 1'b1) fail("irq low with the lost interrupt enabled");
      wr(IRQ_ENABLE, 0);
      /*verilator unroll_disable*/
      for (int k = 0; k < 4; k++)
        expect_read(cl(k, C_IRQ_STATUS), 32'h0, $sformatf("cluster %0d epoch drop flag with two pending", k), 32'h4);
      rd(TB_ROW, data);
      arrival = '{int'(data + 4) / 64 - 1, int'(data + 4) / 64 - 1, stuck_bank, int'(data + 4) / 64 - 1};
      replay_epoch(16 * (longint'(data) + 4) + 7, 3, arrival);
      epoch_drop_irq();
      release_firmware(2);
      poll(BW_CREDITS0 + 8, 32'hFF, 32'd128, 40000, "cluster 2 gets its credits back while lost", ok);

      // BW_CTRL two rows before a bank boundary, so that the cluster drops
      // both rows for their row number and returns their credits at once,
      // then RESYNC, so that the boundary row is the first one taken
      rd(TB_ROW, data);
      restart_row = 64 * (longint'(data) / 64 + 1);
      if (restart_row - longint'(data) < 4) restart_row += 64;
      while (rows_done(vif.sample_edges) < restart_row - 2) @(posedge vif.sample_clk);
      wait_mid_row();
      wr(BW_CTRL, 32'h4);
      expect_read(BW_CTRL, 0, "BW_CTRL reads 0");
      rd(BW_LAG0 + 8, lag);
      if (lag[31] || lag[30:0] > 1) fail($sformatf("cluster 2 after restart: BW_LAG %h", lag));
      expect_read(IRQ_STATUS, 32'h0, "lost flag cleared by the restart", 32'hF0);
      while (rows_done(vif.sample_edges) < restart_row) @(posedge vif.sample_clk);
      wait_mid_row();
      crd(2, STATUS, data);
      if (data[15:8] != RESTART_DROPS)
        fail($sformatf("cluster 2 dropped %0d band words between BW_CTRL and RESYNC, expected %0d", data[15:8],
                       RESTART_DROPS));
      expect_read(BW_CREDITS0 + 8, 128, "credits of the rows dropped before RESYNC");
      cwr(2, RESYNC, 1);
      expect_read(cl(2, STATUS), 32'h4, "resync pending", 32'h4);
      wait_row(restart_row + 3);
      wait_mid_row();
      check_rows(2, "after restart", RESTART_DROPS);
      expect_read(cl(2, STATUS), 32'h0, "resync taken", 32'h4);
      rd(TB_ROW, data);
      wait_row(64 * ((data + 63) / 64 + 2) + 8);
      wait_mid_row();
      rd(BW_LAG0 + 8, lag);
      if (lag != 0) fail($sformatf("cluster 2 lags %0d rows two banks after the restart", lag));
      wait_mid_row();
      check_rows(2, "two banks after restart", RESTART_DROPS);

      // Credits conserved: samples stop at a bank boundary, where every
      // cluster has taken whole banks, so all credits must come back
      rd(TB_ROW, data);
      stop_row = 64 * (longint'(data) / 64 + 1);
      while (rows_done(vif.sample_edges) < stop_row) @(posedge vif.sample_clk);
      wait_mid_row();
      vif.sample_rst_n = 1'b0;
      wait_quiet();
      core_wait(200);
      expect_read(TB_ROW, 32'(stop_row), "rows taken before the samples stopped");
      /*verilator unroll_disable*/
      for (int k = 0; k < 4; k++)
        expect_read(BW_CREDITS0 + 4 * k, 128, $sformatf("cluster %0d credits once traffic stops", k));
      meas_reader_stop();
      meas_drain();
      parser.flush();
      /*verilator unroll_disable*/
      foreach (parser.errors[i]) fail(parser.errors[i]);
      parser.errors.delete();

      // every record of the run, cluster 2 without the banks it lost
      note($sformatf("epoch records of the run: %0d %0d %0d %0d", epoch_records(0), epoch_records(1), epoch_records(2),
                     epoch_records(3)));
      scene_skip(2, stuck_bank + 2, int'(restart_row / 64));
      scene_check(int'(stop_row / 64), 1'b1, shift);
      /*verilator unroll_disable*/
      for (int k = 0; k < 4; k++)
        if (scene_dropped[k] != (k == 2))
          fail($sformatf("the model %s an epoch in cluster %0d", scene_dropped[k] ? "drops" : "drops no", k));
    endtask

    // One epoch of the lost part of replay, issued with epochs off around
    // the write so that it can lie close to the one before
    task automatic replay_epoch(longint sample_time, int count, int bank[4]);
      logic [31:0] data;
      wr(EPOCH_NEXT_HI, 32'(sample_time >> 32));
      wr(EPOCH_NEXT_LO, 32'(sample_time));
      wr(TB_CTRL, 1);
      scene_add_epoch(36'(sample_time), bank);
      poll_at_least(EPOCH_COUNT, 32'(count), 40000, $sformatf("epoch %0d, written with epochs off", count), data);
      wr(TB_CTRL, 0);
      if (vif.timemark_count != count) fail($sformatf("%0d timemark pulses after epoch %0d", vif.timemark_count, count));
    endtask

    // The third epoch was dropped in cluster 2 alone. The flag is sticky,
    // cleared only by writing 1, and raises irq through both enables.
    task automatic epoch_drop_irq();
      /*verilator unroll_disable*/
      for (int k = 0; k < 4; k++)
        expect_read(cl(k, C_IRQ_STATUS), (k == 2) ? 32'h4 : 32'h0,
                    $sformatf("cluster %0d epoch drop flag after the third epoch", k), 32'h7);
      expect_read(IRQ_STATUS, 32'h0, "cluster irq with the drop not enabled", 32'hF00);
      if (vif.irq !== 1'b0) fail("irq high with no interrupt enabled");
      cwr(2, C_IRQ_ENABLE, 32'h7);
      expect_read(cl(2, C_IRQ_ENABLE), 32'h7, "IRQ_ENABLE bits 2:0");
      cwr(2, C_IRQ_ENABLE, 32'h4);
      expect_read(IRQ_STATUS, 32'h400, "cluster 2 irq from the epoch drop", 32'hF00);
      wr(IRQ_ENABLE, 32'h400);
      core_wait(8);
      if (vif.irq !== 1'b1) fail("irq low with the epoch drop enabled");
      cwr(2, C_IRQ_STATUS, 32'h3);
      expect_read(cl(2, C_IRQ_STATUS), 32'h4, "epoch drop flag after writing 1 to bits 1:0", 32'h7);
      cwr(2, C_IRQ_STATUS, 32'h4);
      expect_read(cl(2, C_IRQ_STATUS), 32'h0, "epoch drop flag after writing 1 to bit 2", 32'h7);
      expect_read(IRQ_STATUS, 32'h0, "cluster 2 irq once the drop flag is cleared", 32'hF00);
      core_wait(8);
      if (vif.irq !== 1'b0) fail("irq high once the epoch drop flag is cleared");
      wr(IRQ_ENABLE, 0);
      cwr(2, C_IRQ_ENABLE, 0);
    endtask

    // updates
    // A rate update lands in the channel's rows within a few cycles of
    // reaching the head of the queue. The update programs run in every
    // cluster while the correlators are idle between banks, so every update
    // is a read-modify-write of the SRAM row and the NCO rows, which do not
    // depend on the samples, are compared exactly with the one model.
    function automatic trk_image update_program(int ch[$], bit gen[$], bit code[$], bit [31:0] rate[$]);
      trk_image img = new("updates");
      if (ch.size() > 7) fail($sformatf("update program with %0d updates, at most 7 fit the registers", ch.size()));

      // operands
      /*verilator unroll_disable*/
      foreach (ch[i]) begin
        bit [31:0] sel = {25'd0, gen[i], 6'(ch[i])};
        img.put(bundle(ADDI(2 * i + 1, 0, int'(sel))));
        img.put(bundle(LUI(2 * i + 2, hi20(rate[i]))));
        img.put(bundle(ADDI(2 * i + 2, 2 * i + 2, lo12(rate[i]))));
      end

      // Back to back, so that a head update that takes two cycles lets the
      // queue fill and holds the engine on a full queue
      /*verilator unroll_disable*/
      foreach (ch[i])
        img.put(bundle(NOP0, NOP1, code[i] ? UPDK(2 * i + 1, 2 * i + 2) : UPDC(2 * i + 1, 2 * i + 2)));
      img.put(bundle(EBREAK()));
      return img;
    endfunction

    trk_correlator update_model;
    int update_chans[$] = '{5, 9};

    // Waits for the next bank to be processed; runs it in the model too
    task automatic update_bank(ref longint bank);
      bit [255:0] rows[$];
      bank++;
      wait_row(64 * (bank + 1) + 8);
      wait_quiet();
      /*verilator unroll_disable*/
      for (int r = 0; r < 64; r++) rows.push_back(row_at(64 * bank + r, 2));
      update_model.process_bank(64 * bank, rows);
    endtask

    task automatic check_update_rows(string when);
      bit [255:0] row;
      /*verilator unroll_disable*/
      for (int k = 0; k < 4; k++) begin
        /*verilator unroll_disable*/
        foreach (update_chans[i]) begin
          int c = update_chans[i];
          read_row(k, NCO_BASE, c, row);
          if (row != update_model.nco[c])
            fail($sformatf("%s: cluster %0d channel %0d NCO row %h, the model gives %h", when, k, c, row,
                           update_model.nco[c]));
        end
      end
    endtask

    // Runs an update program on every cluster between two banks. The queues
    // must be empty and every update in the rows by the time EBREAK is seen.
    task automatic issue_updates(rate_update_t list[$], string what);
      int ch[$];
      bit gen[$];
      bit code[$];
      bit [31:0] rate[$];
      logic [31:0] start_row;
      logic [31:0] end_row;
      /*verilator unroll_disable*/
      foreach (list[i]) begin
        ch.push_back(int'(list[i].channel));
        gen.push_back(list[i].generation);
        code.push_back(list[i].code);
        rate.push_back(list[i].rate);
      end
      load_image(BROADCAST, update_program(ch, gen, code, rate));
      rd(TB_ROW, start_row);
      start_engine(BROADCAST);
      /*verilator unroll_disable*/
      for (int k = 0; k < 4; k++) wait_ebreak(k, 2000);
      rd(TB_ROW, end_row);

      // Bank processing for two channels ends within two rows of its start
      if (start_row / 64 != end_row / 64 || start_row % 64 < 4 || end_row % 64 > 62)
        fail($sformatf("%s: update program ran from row %0d to %0d, across a bank", what, start_row, end_row));

      /*verilator unroll_disable*/
      foreach (list[i]) update_model.rate_update(list[i]);
      /*verilator unroll_disable*/
      for (int k = 0; k < 4; k++)
        expect_read(cl(k, QUEUES), 32'h0, $sformatf("%s: cluster %0d update queue empty at EBREAK", what, k), 32'h700);
      check_update_rows({what, ", before the next bank"});
    endtask

    task automatic run_updates();
      longint bank = -1;
      logic [31:0] data;
      logic [31:0] gen;
      update_model = new(taps);
      update_model.dump_at_word_end = 1'b1;
      storm_bands();
      bring_up(1'b0);
      /*verilator unroll_disable*/
      foreach (update_chans[i]) begin
        int c = update_chans[i];
        update_model.nco[c] = quiet_row(c, i);
        write_row(BROADCAST, NCO_BASE, c, update_model.nco[c]);
        write_row(BROADCAST, ACC_BASE, c, '0);
      end
      update_model.set_enables(64'h220);
      set_enables(BROADCAST, 64'h220);
      /*verilator unroll_disable*/
      for (int k = 0; k < 4; k++) begin
        crd(k, CHAN_GEN0, gen);
        if (gen[5] != update_model.generation[5] || gen[9] != update_model.generation[9])
          fail($sformatf("cluster %0d CHAN_GEN0 %h after the first enable", k, gen));
      end
      release_sample_reset();
      update_bank(bank);
      check_update_rows("bank 0");

      // updates between banks, then a channel disabled after its update
      issue_updates('{'{1'b0, 6'd5, gen[5], 32'h0123_4567}, '{1'b0, 6'd9, gen[9], 32'h0002_3456},
                      '{1'b1, 6'd9, gen[9], 32'h0000_0400}}, "three updates");
      set_enables(BROADCAST, 64'h200);
      update_model.set_enables(64'h200);
      update_bank(bank);
      check_update_rows("channel 5 disabled after its update");

      // a disabled channel's update ahead of a full queue
      issue_updates('{'{1'b0, 6'd5, gen[5], 32'h0BAD_0000}, '{1'b0, 6'd9, gen[9], 32'h0003_0001},
                      '{1'b0, 6'd9, gen[9], 32'h0003_0002}, '{1'b1, 6'd9, gen[9], 32'h0000_0500},
                      '{1'b0, 6'd9, gen[9], 32'h0003_0004}}, "queue behind a disabled channel");
      update_bank(bank);
      check_update_rows("queue behind a disabled channel, one bank later");

      // stale generation after re-enabling
      set_enables(BROADCAST, 64'h220);
      update_model.set_enables(64'h220);
      /*verilator unroll_disable*/
      for (int k = 0; k < 4; k++) begin
        crd(k, CHAN_GEN0, data);
        if (data[5] == gen[5])
          fail($sformatf("cluster %0d: generation bit of channel 5 did not toggle on re-enable", k));
      end
      issue_updates('{'{1'b0, 6'd5, gen[5], 32'h0777_0000}, '{1'b0, 6'd5, !gen[5], 32'h0004_0404}},
                    "stale generation after re-enable");
      update_bank(bank);
      check_update_rows("stale generation after re-enable, one bank later");
      /*verilator unroll_disable*/
      for (int k = 0; k < 4; k++)
        expect_read(cl(k, NCO_BASE + 8 * 5 + 1), 32'h0004_0404,
                    $sformatf("cluster %0d channel 5 carrier rate from the current generation", k));

      run_dump_storm();
    endtask

    // channel enable marks
    // Every cluster tracks one channel with a 64-chip code at one chip per
    // word, so it dumps once per bank, in the first word of its run. The
    // gated forwarder holds that record in the record queue between banks
    // while the host disables and enables the channel in each cluster in
    // turn. The first re-enable is taken and marks the channel, the second
    // is refused until the engine has taken the record and waits at its next
    // POP. A write that only clears enables is always taken.
    localparam int MARK_CHANNEL = 20;
    localparam int MARK_OTHER = 21;
    localparam int MARK_HIGH = 33;

    trk_correlator mark_model[4];

    // One enable write to cluster k, checked against the model's answer and state
    task automatic mark_write(int k, int word, logic [31:0] value, bit remains, string what);
      bit [63:0] en = mark_model[k].enable;
      bit refused;
      int resp;
      logic [31:0] data;
      if (word == CHAN_EN0) en[31:0] = value;
      else en[63:32] = value;
      refused = mark_model[k].write_enables(en, remains);
      axi_write(cl(k, word), value, resp);
      if (resp != (refused ? SLVERR : OKAY))
        fail($sformatf("cluster %0d, %s: enable write of %h answered %0d, expected %0d", k, what, value, resp,
                       refused ? SLVERR : OKAY));
      crd(k, word, data);
      if (data != (word == CHAN_EN0 ? mark_model[k].enable[31:0] : mark_model[k].enable[63:32]))
        fail($sformatf("cluster %0d, %s: enables %h, expected %h", k, what, data,
                       word == CHAN_EN0 ? mark_model[k].enable[31:0] : mark_model[k].enable[63:32]));
      crd(k, word + 2, data);
      if (data != (word == CHAN_EN0 ? mark_model[k].generation[31:0] : mark_model[k].generation[63:32]))
        fail($sformatf("cluster %0d, %s: generation bits %h, expected %h", k, what, data,
                       word == CHAN_EN0 ? mark_model[k].generation[31:0] : mark_model[k].generation[63:32]));
    endtask

    // Records of the marked channel from its two banks, with the generation
    // bit that each bank ran under
    function automatic void mark_expect(int k, int shift, bit [255:0] nco, int first_bank, bit generation[2],
                                        int record_taps, int spacing, ref bit [63:0] words[$]);
      trk_correlator cor = new(record_taps);
      trk_engine eng = new(k);
      bit [255:0] rows[$];
      cor.dump_at_word_end = 1'b1;
      cor.tap_spacing = spacing;
      cor.nco[MARK_CHANNEL] = nco;
      eng.load(gated(fw_forward()));
      eng.start(0);
      words.delete();
      /*verilator unroll_disable*/
      for (int b = 0; b < 2; b++) begin
        rows.delete();
        /*verilator unroll_disable*/
        for (int r = 0; r < 64; r++) rows.push_back(row_at(64 * (first_bank + b) + r, shift));
        cor.set_enables(64'd1 << MARK_CHANNEL);
        cor.generation[MARK_CHANNEL] = generation[b];
        cor.records.delete();
        cor.process_bank(64 * (first_bank + b), rows);
        /*verilator unroll_disable*/
        foreach (cor.records[i]) eng.push_record(cor.records[i]);
        void'(eng.run(200000));
      end
      /*verilator unroll_disable*/
      foreach (eng.meas[i]) words.push_back(eng.meas[i].data);
    endfunction

    // Waits until cluster k's correlator is idle with a record in the queue
    task automatic wait_quiet_bank(int k);
      logic [31:0] status;
      logic [31:0] queues;
      longint start = vif.core_cycles;
      do begin
        crd(k, STATUS, status);
        crd(k, QUEUES, queues);
      end while ((status[3] || queues[4:0] == 0) && vif.core_cycles - start < 20000);
      if (status[3] || queues[4:0] == 0)
        fail($sformatf("cluster %0d: no record waiting beside an idle correlator (STATUS %h, QUEUES %h)", k, status,
                       queues));
    endtask

    task automatic enable_marks();
      trk_code code = new(14'h1E25, 14'h2B41, 14'h0233, 64);
      bit [255:0] nco = nco_pack(channel_init(code, 63, 32'h8000_0000, 32'h1000_0000, 32'h0400_0000, 32'h0076_5432, 0));
      logic [31:0] data;
      logic [31:0] start_row;
      int bank;
      int resp;
      int refusals;
      int shift;
      longint released;
      bit [63:0] words[$];
      bit generation[4][2];
      int record_words[4];
      int first_word[4];
      logic [31:0] spacing[4];
      bit [63:0] sent[$];
      halt_engine(BROADCAST);
      /*verilator unroll_disable*/
      for (int k = 0; k < 4; k++) begin
        mark_model[k] = new(taps);
        crd(k, TAP_SPACING, spacing[k]);
        /*verilator unroll_disable*/
        for (int half = 0; half < 2; half++) begin
          crd(k, CHAN_EN0 + half, data);
          mark_model[k].enable[32 * half +: 32] = data;
          crd(k, CHAN_GEN0 + half, data);
          mark_model[k].generation[32 * half +: 32] = data;
        end
        first_word[k] = cluster_words[k].size();
      end
      load_image(BROADCAST, gated(fw_forward()));
      cwr(BROADCAST, GATE_WORD, 32'h8000_0000);
      write_row(BROADCAST, NCO_BASE, MARK_CHANNEL, nco);
      write_row(BROADCAST, ACC_BASE, MARK_CHANNEL, '0);
      write_row(BROADCAST, NCO_BASE, MARK_HIGH, quiet_row(MARK_HIGH, 1));
      write_row(BROADCAST, ACC_BASE, MARK_HIGH, '0);
      start_engine(BROADCAST);
      meas_background = 1'b1;

      // first enable with nothing left over: taken, not marked
      rd(TB_ROW, data);
      if (data % 64 > 48) wait_row(64 * (data / 64 + 1) + 2);
      rd(TB_ROW, start_row);
      /*verilator unroll_disable*/
      for (int k = 0; k < 4; k++) begin
        mark_write(k, CHAN_EN0, 32'd1 << MARK_CHANNEL, 1'b0, "first enable");
        generation[k][0] = mark_model[k].generation[MARK_CHANNEL];
      end
      rd(TB_ROW, data);
      bank = int'(start_row / 64);
      if (data / 64 != start_row / 64 || data % 64 > 60)
        fail($sformatf("first enable of channel %0d from row %0d to %0d, too close to a bank boundary", MARK_CHANNEL,
                       start_row, data));

      // The bank's one dump record waits in the queue. Nothing has told the
      // bench TAPS yet in this run, so the record's length gives it.
      wait_row(64 * (bank + 1) + 4);
      /*verilator unroll_disable*/
      for (int k = 0; k < 4; k++) begin
        wait_quiet_bank(k);
        crd(k, QUEUES, data);
        record_words[k] = int'(data[4:0]);
        if (record_words[k] < 4 || record_words[k] > 8)
          fail($sformatf("cluster %0d: %0d words in the record queue after one bank, expected one dump record", k,
                         record_words[k]));
      end

      /*verilator unroll_disable*/
      for (int k = 0; k < 4; k++) begin
        // disable and enable once: taken, and the channel is marked
        mark_write(k, CHAN_EN0, 32'h0, 1'b1, "disable with a record waiting");
        mark_write(k, CHAN_EN0, 32'd1 << MARK_CHANNEL, 1'b1, "first re-enable with a record waiting");
        mark_write(k, CHAN_EN0, 32'd1 << MARK_CHANNEL, 1'b1, "write that keeps the marked channel enabled");

        // disable and enable again: refused as a whole while the record waits
        mark_write(k, CHAN_EN0, 32'h0, 1'b1, "second disable with a record waiting");
        mark_write(k, CHAN_EN0, 32'd1 << MARK_CHANNEL, 1'b1, "second re-enable with a record waiting");
        mark_write(k, CHAN_EN0, (32'd1 << MARK_CHANNEL) | (32'd1 << MARK_OTHER), 1'b1,
                   "second re-enable beside an unmarked channel");

        // the other register: a new channel is taken and marked, a clear is taken
        mark_write(k, CHAN_EN1, 32'd1 << (MARK_HIGH - 32), 1'b1, "enable of an unmarked channel with a record waiting");
        mark_write(k, CHAN_EN1, 32'h0, 1'b1, "disable of a marked channel");
        mark_write(k, CHAN_EN1, 32'd1 << (MARK_HIGH - 32), 1'b1, "re-enable of the channel marked in CHAN_EN1");
        mark_write(k, CHAN_EN0, 32'h0, 1'b1, "clear with both channels marked");
      end

      // still refused while the engine holds back
      core_wait(400);
      /*verilator unroll_disable*/
      for (int k = 0; k < 4; k++) begin
        mark_write(k, CHAN_EN0, 32'd1 << MARK_CHANNEL, 1'b1, "re-enable 400 cycles later, record still waiting");
        expect_read(cl(k, QUEUES), 32'(record_words[k]), $sformatf("cluster %0d record still waiting", k), 32'h1F);
      end

      // the engines take the record and wait at the next POP
      release_firmware(BROADCAST);
      released = vif.core_cycles;
      /*verilator unroll_disable*/
      for (int k = 0; k < 4; k++) begin
        refusals = 0;
        forever begin
          axi_write(cl(k, CHAN_EN0), 32'd1 << MARK_CHANNEL, resp);
          if (resp != SLVERR || vif.core_cycles - released > 4000) break;
          refusals++;
          core_wait(20);
        end
        note($sformatf("cluster %0d: re-enable of channel %0d taken %0d cycles after the firmware resumed, %0d refused",
                       k, MARK_CHANNEL, vif.core_cycles - released, refusals));
        if (resp != OKAY) fail($sformatf("cluster %0d: re-enable after the record was taken answered %0d", k, resp));
        mark_model[k].settle();
        void'(mark_model[k].write_enables(64'd1 << MARK_CHANNEL, 1'b0));
        generation[k][1] = mark_model[k].generation[MARK_CHANNEL];
        expect_read(cl(k, CHAN_EN0), mark_model[k].enable[31:0],
                    $sformatf("cluster %0d enables after the marks cleared", k));
        expect_read(cl(k, CHAN_GEN0), mark_model[k].generation[31:0],
                    $sformatf("cluster %0d generation bits after the marks cleared", k));
      end
      rd(TB_ROW, data);
      if (data >= 64 * (bank + 2) - 2)
        fail($sformatf("re-enables taken by row %0d, too close to the next bank", data));

      // the next bank's record, then compare both with the model
      wait_row(64 * (bank + 2) + 4);
      wait_quiet();
      /*verilator unroll_disable*/
      for (int k = 0; k < 4; k++) mark_write(k, CHAN_EN0, 32'h0, 1'b1, "disable at the end");
      halt_engine(BROADCAST);
      meas_reader_stop();
      meas_drain();
      parser.flush();
      /*verilator unroll_disable*/
      foreach (parser.errors[i]) fail(parser.errors[i]);
      parser.errors.delete();
      /*verilator unroll_disable*/
      for (int k = 0; k < 4; k++) begin
        sent = cluster_words[k][first_word[k]:$];
        shift = -1;
        /*verilator unroll_disable*/
        for (int t = 0; t <= 8 && shift < 0; t++) begin
          bit same;
          mark_expect(k, t, nco, bank, generation[k], record_words[k] - 1, int'(spacing[k]), words);
          same = words.size() == sent.size();
          /*verilator unroll_disable*/
          for (int i = 0; i < words.size() && same; i++) same = words[i] == sent[i];
          if (same) shift = t;
        end
        if (shift < 0) begin
          mark_expect(k, 2, nco, bank, generation[k], record_words[k] - 1, int'(spacing[k]), words);
          fail($sformatf("cluster %0d sent %0d words for the marked channel, the model gives %0d", k, sent.size(),
                         words.size()));
          /*verilator unroll_disable*/
          for (int i = 0; i < words.size() && i < sent.size(); i++)
            if (words[i] != sent[i])
              fail($sformatf("cluster %0d word %0d of the marked channel is %h, the model gives %h", k, i, sent[i],
                             words[i]));
        end else begin
          note($sformatf("cluster %0d: records of the marked channel match the model: %0d words", k, words.size()));
        end
      end
    endtask

    // dump storm
    // Every cluster runs the loop filter on 64 channels with codes of 151 to
    // 167 chips, about 16 dumps per bank, each queueing two rate updates for
    // channels that are mostly past their run in the bank. If an update
    // waited for its channel's next run, the full update queue would stop
    // the engine, the full record queue the correlator, and the cluster
    // would never finish the bank.
    localparam int STORM_BANKS = 4;
    localparam int STORM_LAG = 64;
    localparam int STORM_DUMPS = 10;
    int storm_length[4] = '{151, 163, 157, 167};
    bit [31:0] storm_carrier_base[64];

    // The quiet channels of the first phases ignore the samples, so the
    // bands carry the storm's codes from row 0
    function automatic void storm_bands();
      /*verilator unroll_disable*/
      for (int b = 0; b < 4; b++)
        src.set_band(b, 14'h2C07 ^ 14'(b), 14'h3803 ^ 14'(4 * b), 14'h0155 + 14'(b), storm_length[b],
                     32'h0A3D_70A4 + 32'h0000_1000 * b, 32'h0123_4567 * (b + 1), 32'h1111_1111 * b,
                     longint'(b) << 34, 120, 80);
    endfunction

    function automatic int epoch_records(int k);
      int n = 0;
      /*verilator unroll_disable*/
      for (int i = 0; i < cluster_words[k].size(); i++)
        if (cluster_words[k][i][63] && cluster_words[k][i][60:57] == 0) n++;
      return n;
    endfunction

    function automatic int dump_records(int k);
      int n = 0;
      /*verilator unroll_disable*/
      for (int i = 0; i < cluster_words[k].size(); i++) if (cluster_words[k][i][63] && cluster_words[k][i][60]) n++;
      return n;
    endfunction

    task automatic run_dump_storm();
      logic [31:0] data;
      longint first;
      longint behind_since[4] = '{-1, -1, -1, -1};
      bit stuck[4] = '{0, 0, 0, 0};
      int dumps_before[4];
      int gate = fw_loop_filter().here();
      bit ok;

      // firmware and filter state
      set_enables(BROADCAST, '0);
      wait_quiet();
      load_image(BROADCAST, gated(fw_loop_filter()));
      cwr(BROADCAST, GATE_WORD, 0);
      cwr(BROADCAST, TAP_SPACING, 1);
      /*verilator unroll_disable*/
      for (int c = 0; c < 64; c++) begin
        write_row(BROADCAST, ACC_BASE, c, '0);
        cwr(BROADCAST, filter_host_addr(c, CARRIER_INTEGRATOR), 0);
        cwr(BROADCAST, filter_host_addr(c, CODE_INTEGRATOR), 0);
      end

      // NCO rows for the first row of the bank after next, spread over the code
      rd(TB_ROW, data);
      first = 64 * (longint'(data) / 64 + 2);
      /*verilator unroll_disable*/
      for (int c = 0; c < 64; c++) begin
        int b = c % 4;
        nco_t n = src.channel(b, first - longint'(storm_length[b]) * longint'(c / 4) / 10, 32'h0020_0000 * c, 0);
        storm_carrier_base[c] = n.carrier_rate;
        write_row(BROADCAST, NCO_BASE, c, nco_pack(n));
        cwr(BROADCAST, filter_host_addr(c, CARRIER_BASE), n.carrier_rate);
        cwr(BROADCAST, filter_host_addr(c, CODE_BASE), n.code_rate);
      end
      rd(TB_ROW, data);
      if (data >= first) fail($sformatf("storm set-up ended at row %0d, after its first row %0d", data, first));

      // enable inside the first bank, so it is processed with all channels
      /*verilator unroll_disable*/
      for (int k = 0; k < 4; k++) cluster_words[k].delete();
      parser = new();
      start_engine(BROADCAST);
      meas_background = 1'b1;
      wait_row(first + 8);
      set_enables(BROADCAST, '1);
      note($sformatf("dump storm from row %0d", first));

      // keep-up checks every 8 rows
      // TB_ROW is read after the cluster's registers, so a row taken in
      // between can only make the distance larger by one.
      /*verilator unroll_disable*/
      for (int k = 0; k < 4; k++) dumps_before[k] = 0;
      /*verilator unroll_disable*/
      // The rows are counted on the sample clock, because polling TB_ROW
      // would take read slots from the measurement reader
      for (longint r = first + 16; r <= first + 64 * (STORM_BANKS + 1); r += 8) begin
        while (rows_done(vif.sample_edges) < r) @(posedge vif.sample_clk);
        wait_mid_row();
        /*verilator unroll_disable*/
        for (int k = 0; k < 4; k++) begin
          logic [31:0] lag;
          logic [31:0] expected;
          logic [31:0] live;
          if (stuck[k]) continue;
          crd(k, EXPECTED_ROW, expected);
          rd(BW_LAG0 + 4 * k, lag);
          rd(TB_ROW, live);
          if (lag[31] || lag[30:0] > STORM_LAG || int'(live - expected) > STORM_LAG + 1) begin
            fail($sformatf("dump storm: cluster %0d expects row %0d at live row %0d, BW_LAG %h", k, expected, live,
                           lag));
            stuck[k] = 1'b1;
          end else if (lag[30:0] == 0) begin
            behind_since[k] = -1;
          end else if (behind_since[k] < 0) begin
            behind_since[k] = live;
          end else if (live - behind_since[k] > STORM_LAG) begin
            fail($sformatf("dump storm: cluster %0d behind from row %0d to %0d", k, behind_since[k], live));
            stuck[k] = 1'b1;
          end
        end

        // Records per bank, from the end of the first storm bank on. The
        // reader runs behind the FIFO by a few hundred cycles at most.
        if ((r - first) % 64 == 0) begin
          /*verilator unroll_disable*/
          for (int k = 0; k < 4; k++) begin
            int n = dump_records(k);
            if (r - first >= 128 && !stuck[k]) begin
              note($sformatf("dump storm: cluster %0d sent %0d loop-filter records in the bank before row %0d", k,
                             n - dumps_before[k], r));
              if (n - dumps_before[k] < STORM_DUMPS) begin
                fail($sformatf("dump storm: cluster %0d sent %0d loop-filter records in the bank before row %0d", k,
                               n - dumps_before[k], r));
                stuck[k] = 1'b1;
              end
            end
            dumps_before[k] = n;
          end
        end
        if (stuck[0] || stuck[1] || stuck[2] || stuck[3]) break;
      end
      if (stuck[0] || stuck[1] || stuck[2] || stuck[3]) begin
        /*verilator unroll_disable*/
        for (int k = 0; k < 4; k++) show_cluster(k);
      end

      // Park the engines at the gate, between records, so that every update
      // issued belongs to a record in the FIFO, then halt and disable
      stall_firmware(BROADCAST, 32'h8000_0000);
      /*verilator unroll_disable*/
      for (int k = 0; k < 4; k++) begin
        int parked = 0;
        longint start = vif.core_cycles;
        while (parked < 2 && vif.core_cycles - start < 4000) begin
          crd(k, PC, data);
          parked = (data[7:0] > gate && data[7:0] <= gate + 3) ? parked + 1 : 0;
        end
        if (parked < 2) fail($sformatf("dump storm: cluster %0d not parked at the gate, PC %0d", k, data[7:0]));
      end
      halt_engine(BROADCAST);
      /*verilator unroll_disable*/
      for (int k = 0; k < 4; k++)
        expect_read(cl(k, QUEUES), 32'h0, $sformatf("dump storm: cluster %0d update queue after the halt", k), 32'h700);
      set_enables(BROADCAST, '0);
      wait_quiet();
      drain_all();
      /*verilator unroll_disable*/
      for (int k = 0; k < 4; k++) check_rows(k, "after the dump storm");
      storm_rates();
    endtask

    // The last loop-filter record of a channel carries the rates of its
    // last updates: word 2 is {carrier rate, code rate} with bit 63 forced
    // to 0, word 1 {carrier error, code error}. The carrier rate's top bit
    // is rebuilt from the filter state: base + integrator + error.
    task automatic storm_rates();
      trk_meas_record last[4][64];
      int count[4][64];
      int total = 0;
      int wrong[4] = '{0, 0, 0, 0};
      int silent[4] = '{0, 0, 0, 0};
      /*verilator unroll_disable*/
      for (int k = 0; k < 4; k++) begin
        /*verilator unroll_disable*/
        for (int c = 0; c < 64; c++) begin
          last[k][c] = null;
          count[k][c] = 0;
        end
      end
      /*verilator unroll_disable*/
      foreach (parser.records[i]) begin
        trk_meas_record m = parser.records[i];
        int c;
        if (m.aborted || !m.words[0][60]) continue;
        if (m.words.size() != 3) begin
          fail($sformatf("dump storm: cluster %0d loop-filter record of %0d words", m.cluster, m.words.size()));
          continue;
        end
        c = int'(m.words[0][53:48]);
        last[m.cluster][c] = m;
        count[m.cluster][c]++;
        total++;
      end
      note($sformatf("dump storm: %0d loop-filter records", total));

      /*verilator unroll_disable*/
      for (int k = 0; k < 4; k++) begin
        /*verilator unroll_disable*/
        for (int c = 0; c < 64; c++) begin
          logic [31:0] integrator;
          logic [31:0] carrier;
          logic [31:0] code;
          bit [31:0] error;
          bit [31:0] want;
          trk_meas_record m = last[k][c];
          if (m == null) begin
            if (silent[k] == 0) fail($sformatf("dump storm: cluster %0d channel %0d sent no loop-filter record", k, c));
            silent[k]++;
            continue;
          end
          crd(k, filter_host_addr(c, CARRIER_INTEGRATOR), integrator);
          crd(k, NCO_BASE + 8 * c + 1, carrier);
          crd(k, NCO_BASE + 8 * c + 3, code);
          error = {m.words[1][62], m.words[1][62:32]};
          want = storm_carrier_base[c] + integrator + error;
          if (want[30:0] != m.words[2][62:32])
            fail($sformatf("dump storm: cluster %0d channel %0d carrier rate %h from the filter state, %h in the record",
                           k, c, want, m.words[2][62:32]));
          if (carrier != want || code != m.words[2][31:0]) begin
            if (wrong[k] == 0)
              fail($sformatf("dump storm: cluster %0d channel %0d NCO rates %h %h, the last of %0d records gives %h %h",
                             k, c, carrier, code, count[k][c], want, m.words[2][31:0]));
            wrong[k]++;
          end
        end
        if (wrong[k] > 1) fail($sformatf("dump storm: cluster %0d has wrong rates in %0d channels", k, wrong[k]));
        if (silent[k] > 1) fail($sformatf("dump storm: cluster %0d has %0d channels without a record", k, silent[k]));
      end
    endtask

    // firmware gate
    // gated() puts a gate in front of every POP of a forwarder or the loop
    // filter, on the loop-filter word at GATE_WORD. While the word is
    // negative the engine spins on it, and while it is positive the engine
    // counts it down, so it runs but takes no records, the record queue
    // fills and the correlator stops. A halt would not do, because a halted
    // engine discards its records. The countdown lets the engine resume on
    // its own while a host write waits and blocks every other access.

    function automatic trk_image gated(trk_image img);
      int g = img.here();
      if (img.get(0) != bundle(NOP0, NOP1, POP(1))) fail($sformatf("%s does not start with POP x1", img.name));
      img.set(0, bundle(JAL(0, offset(0, g))));
      img.put(bundle(ADDI(6, 0, 'h7F8)));
      img.put(bundle(NOP0, NOP1, LW(7, 6)));
      img.put(bundle(BEQ(7, 0, offset(g + 2, g + 6))));
      img.put(bundle(BLT(7, 0, offset(g + 3, g + 1))));
      img.put(bundle(ADDI(7, 7, -1)));
      img.put(bundle(JAL(0, offset(g + 5, g + 1)), NOP1, SW(6, 7)));
      img.put(bundle(JAL(0, offset(g + 6, 1)), NOP1, POP(1)));
      return img;
    endfunction

    task automatic stall_firmware(int k, logic [31:0] count);
      cwr(k, GATE_WORD, count);
    endtask

    task automatic release_firmware(int k);
      cwr(k, GATE_WORD, 0);
    endtask

    // refused host write
    // Cluster k tracks one channel under the gated forwarder. The firmware
    // gate counts down, so the correlator stops in the middle of the
    // channel's run in bank 1 with the channel's rows inside, and resumes
    // on its own. The channel is then disabled and its rows written: every
    // write is refused at once and changes nothing until the run has been
    // written back, and the retry that succeeds must survive the write-back.

    bit [255:0] held_row = '0;
    logic [31:0] held_stall_updates = 0;

    task automatic held_setup(int k);
      load_image(k, gated(fw_forward()));
      cwr(k, GATE_WORD, 0);
      held_row = nco_pack(src.channel(0, 0));
      held_row[127:96] = 32'h6000_0000;
      write_row(k, NCO_BASE, HELD_CHANNEL, held_row);
      write_row(k, ACC_BASE, HELD_CHANNEL, '0);
      set_enables(k, 64'd1 << HELD_CHANNEL);
      start_engine(k);
      meas_background = 1'b1;
    endtask

    // Returns once the correlator stands still inside the channel's run
    task automatic held_stop(int k, output bit ok);
      logic [31:0] status;
      logic [31:0] first;
      logic [31:0] second;
      longint start;
      ok = 1'b0;
      wait_row(64 + 8);
      wait_quiet();
      stall_firmware(k, HELD_SPIN);
      poll(cl(k, STATUS), 32'h8, 32'h8, 20000, "bank 1 starts", ok);
      ok = 1'b0;
      start = vif.core_cycles;
      do begin
        crd(k, UPDATES, first);
        core_wait(300);
        crd(k, UPDATES, second);
        crd(k, STATUS, status);
      end while ((first != second || !status[3]) && vif.core_cycles - start < 20000);
      if (first != second || !status[3] || second % 64 == 0) begin
        fail($sformatf("correlator did not stop inside a run (UPDATES %0d, STATUS %h)", second, status));
        return;
      end
      held_stall_updates = second;
      ok = 1'b1;
    endtask

    task automatic refused_write(int k);
      localparam int RATE_WORD = NCO_BASE + 8 * HELD_CHANNEL + 1;
      localparam int ACC_WORD = ACC_BASE + 8 * HELD_CHANNEL + 2;
      logic [31:0] updates;
      logic [31:0] acc_before;
      logic [31:0] data;
      bit [255:0] row_before;
      bit [255:0] row;
      bit [31:0] rate = held_row[63:32];
      longint run_end;
      longint issued;
      longint latency;
      longint start;
      int resp;
      int refusals = 0;
      bit ok;
      held_stop(k, ok);
      if (!ok) return;
      run_end = 64 * (held_stall_updates / 64 + 1);
      set_enables(k, '0);
      read_row(k, NCO_BASE, HELD_CHANNEL, row_before);
      crd(k, ACC_WORD, acc_before);

      // refused at once
      issued = vif.core_cycles;
      axi_write(cl(k, RATE_WORD), HELD_RATE, resp);
      latency = vif.core_cycles - issued;
      if (resp != SLVERR)
        fail($sformatf("write to disabled channel %0d with its rows in the correlator answered %0d after %0d cycles",
                       HELD_CHANNEL, resp, latency));
      else if (latency > REFUSAL_CYCLES)
        fail($sformatf("write to disabled channel %0d refused after %0d cycles", HELD_CHANNEL, latency));
      axi_write(cl(k, ACC_WORD), 32'h1234_5678, resp);
      if (resp != SLVERR)
        fail($sformatf("accumulator write to disabled channel %0d with its rows in the correlator answered %0d",
                       HELD_CHANNEL, resp));
      crd(k, UPDATES, updates);
      if (updates != held_stall_updates)
        fail($sformatf("correlator moved during the refused writes (UPDATES %0d, stopped at %0d)", updates,
                       held_stall_updates));
      read_row(k, NCO_BASE, HELD_CHANNEL, row);
      if (row != row_before) fail($sformatf("refused write changed the NCO row to %h from %h", row, row_before));
      expect_read(cl(k, ACC_WORD), acc_before, "refused write changed the accumulator row");

      // retries until the run is written back
      start = vif.core_cycles;
      forever begin
        axi_write(cl(k, RATE_WORD), HELD_RATE, resp);
        if (resp != SLVERR || vif.core_cycles - start > 40000) break;
        refusals++;
        core_wait(40);
      end
      crd(k, UPDATES, updates);
      note($sformatf("write to disabled channel %0d refused %0d times, taken after %0d cycles", HELD_CHANNEL,
                     refusals + 1, vif.core_cycles - issued));
      if (resp != OKAY) fail($sformatf("retried write to disabled channel %0d answered %0d", HELD_CHANNEL, resp));
      if (updates < run_end)
        fail($sformatf("retried write taken at UPDATES %0d, before its channel's run ends at %0d", updates, run_end));

      // the write-back left the host's rate
      wait_quiet();
      read_row(k, NCO_BASE, HELD_CHANNEL, row);
      if (row[63:32] != HELD_RATE)
        fail($sformatf("carrier rate %h after the write-back, the host wrote %h", row[63:32], HELD_RATE));
      if (row[31:0] != held_row[31:0] + 32'd2048 * rate)
        fail($sformatf("carrier phase %h after two banks, expected %h", row[31:0], held_row[31:0] + 32'd2048 * rate));
      crd(k, ACC_WORD, data);
      if (data == 32'h1234_5678) fail("refused accumulator write reached the row");
    endtask

    // host_conflicts
    int first_scene_bank = 0;

    task automatic run_host_conflicts();
      int shift = -1;
      logic [31:0] data;
      logic [31:0] updates;
      int resp;
      bit ok;
      bit [255:0] row;
      bit [255:0] row_before;
      trk_image img;
      bring_up(1'b0);

      // R5: writes to an enabled channel's rows are refused
      // Every cluster gets the quiet rows. Cluster 0 runs all of them but
      // SPARE_CHANNEL, which the host writes at the end of the run.
      /*verilator unroll_disable*/
      for (int c = 0; c < 64; c++) begin
        write_row(BROADCAST, NCO_BASE, c, quiet_row(c, c % 4));
        write_row(BROADCAST, ACC_BASE, c, '0);
      end
      set_enables(1, '1);
      set_enables(0, ~(64'd1 << SPARE_CHANNEL));
      held_setup(2);
      release_sample_reset();
      read_row(1, NCO_BASE, 12, row_before);
      axi_write(cl(1, NCO_BASE + 8 * 12 + 7), 32'h0FFF_FFFF, resp);
      if (resp != SLVERR) fail($sformatf("write to an enabled channel's NCO row answered %0d", resp));
      axi_write(cl(1, ACC_BASE + 8 * 12 + 2), 32'h1234_5678, resp);
      if (resp != SLVERR) fail($sformatf("write to an enabled channel's accumulator row answered %0d", resp));
      read_row(1, NCO_BASE, 12, row);
      if (row[255:128] != row_before[255:128]) fail("refused write changed the NCO row");
      expect_read(cl(1, ACC_BASE + 8 * 12 + 2), 32'h0, "refused write changed the accumulator row");
      enabled_row_writes(0, 12, "before the first bank");
      enabled_row_writes(2, HELD_CHANNEL, "before the first bank");

      // R5 while the correlator runs: refused writes and static words read back
      wait_row(64 + 2);
      /*verilator unroll_disable*/
      for (int i = 0; i < 24; i++) begin
        int c = (i * 11) % 64;
        axi_write(cl(1, NCO_BASE + 8 * c + 7), 32'h0, resp);
        if (resp != SLVERR) fail($sformatf("write to enabled channel %0d during a bank answered %0d", c, resp));
        expect_read(cl(1, NCO_BASE + 8 * c + 7), quiet_row(c, c % 4)[255:224], "static NCO word during a bank");
      end

      // S4: writes to a channel just disabled are refused until the write-back
      refused_write(2);

      // R5 and S1: host writes while the engine stores to the same bank
      img = new("store_hold");
      begin
        bit [31:0] v1 = 32'hA5A5_0001;
        img.put(bundle(LUI(5, hi20(v1))));
        img.put(bundle(ADDI(5, 5, lo12(v1))));
        img.put(bundle(ADDI(4, 0, 'h10)));
        img.put(bundle(ADDI(6, 0, 'h08), NOP1, NOP2, LOOP1(5, 4095)));
        img.put(bundle(NOP0, NOP1, SW(6, 5), LOOP0(5, 4095)));
        img.put(bundle(NOP0, NOP1, LW(3, 4)));
        img.put(bundle(JAL(0, 0)));
      end
      meas_reader_stop();
      halt_engine(2);
      load_image(2, img);
      cwr(2, LF_BASE + 2, 32'h0);
      cwr(2, LF_BASE + 3, 32'h0);
      start_engine(2);
      core_wait(20);
      cwr(2, LF_BASE + 3, 32'h1111_0003);
      expect_read(cl(2, LF_BASE + 2), 32'hA5A5_0001, "engine store seen by the host after a host write to the other half");
      expect_read(cl(2, LF_BASE + 3), 32'h1111_0003, "host write beside a held engine store");
      cwr(2, LF_BASE + 2, 32'h2222_0002);
      expect_read(cl(2, LF_BASE + 2), 32'h2222_0002, "host write over a held engine store");
      expect_read(cl(2, STATUS), 32'h0, "engine still running after the host accesses", 32'h1);
      halt_engine(2);
      expect_read(cl(2, LF_BASE + 2), 32'h2222_0002, "host write kept after halt");
      expect_read(cl(2, LF_BASE + 3), 32'h1111_0003, "host write to the other half kept after halt");

      // R5: a stream of engine stores beside host writes to the other half
      img = new("store_stream");
      img.put(bundle(ADDI(6, 0, 'h18)));
      img.put(bundle(ADDI(5, 5, 1), NOP1, SW(6, 5)));
      img.put(bundle(JAL(0, offset(2, 1))));
      load_image(2, img);
      cwr(2, LF_BASE + 6, 32'h0);
      cwr(2, LF_BASE + 7, 32'h0);
      start_engine(2);
      /*verilator unroll_disable*/
      for (int i = 0; i < 12; i++) begin
        cwr(2, LF_BASE + 7, 32'h3000_0000 + i);
        expect_read(cl(2, LF_BASE + 7), 32'h3000_0000 + i, "host half beside engine stores");
      end
      halt_engine(2);
      expect_read(cl(2, LF_BASE + 7), 32'h3000_000B, "host half after halt");
      crd(2, LF_BASE + 6, data);
      if (data == 0) fail("engine stores never reached the word");

      // R5: host writes to bank 0 while the engine pops and forwards records
      // The channel is enabled while bank first_scene_bank fills. Cluster 3 forwards a fast-dumping channel while the host writes a
      // spare bank-0 word every few cycles. Slot 2 must wait for the host's
      // access without losing a POP or an MPUSH, so every record must still
      // match the model.
      scene_clear();
      scene_spacing[3] = 0;
      scene_nco[3][20] = nco_pack(src.channel(1, 0));
      scene_nco[3][20][127:96] = 32'h6000_0000;
      load_image(3, gated(fw_forward()));
      cwr(3, GATE_WORD, 0);
      write_row(3, NCO_BASE, 20, scene_nco[3][20]);
      write_row(3, ACC_BASE, 20, '0);
      /*verilator unroll_disable*/
      for (int k = 0; k < 3; k++) cluster_words[k].delete();
      cluster_words[3].delete();
      start_engine(3);
      meas_background = 1'b1;
      begin
        logic [31:0] row_now;
        rd(TB_ROW, row_now);
        if (row_now % 64 > 56) begin
          wait_row(64 * (row_now / 64 + 1) + 1);
          rd(TB_ROW, row_now);
        end
        first_scene_bank = row_now / 64;
      end
      set_enables(3, 64'd1 << 20);
      enabled_row_writes(3, 20, "before its first bank");
      /*verilator unroll_disable*/
      for (int b = 0; b < SCENE_BANKS; b++) scene_enable[3][b] = (b < first_scene_bank) ? '0 : 64'd1 << 20;
      wait_row(64 * first_scene_bank + 60);
      /*verilator unroll_disable*/
      for (int i = 0; i < 3000; i++) begin
        cwr(3, 'h5F0, i);
        if (i % 200 == 0) begin
          logic [31:0] row_now;
          rd(TB_ROW, row_now);
          if (row_now >= 64 * (first_scene_bank + 3) + 8) break;
        end
      end
      wait_row(64 * (first_scene_bank + 3) + 8);
      wait_quiet();
      set_enables(3, '0);
      drain_all();
      /*verilator unroll_disable*/
      for (int k = 0; k < 3; k++) cluster_words[k].delete();
      scene_check(first_scene_bank + 3, 1'b1, shift);

      spare_channel_writes();
      shared_bank();
    endtask

    // host and slot 2 on one loop-filter bank, in every cluster
    // Every bundle of the loop uses slot 2, on bank 0 and bank 1 in turn:
    // loads of constant words, stores that a load of the same word finds in
    // the write buffer, and a second store while that buffer is full. The
    // host reads and writes words of the bank that the engine is using at
    // that moment, so most of its accesses meet a load or store there and
    // slot 2 must wait for them. The stores do not depend on the iteration,
    // so the engine's words are known from the model at any time, and the
    // host's words must hold what it wrote.
    localparam int SHARE_ROUNDS = 8;
    localparam int SHARE_WORD = 'h80;

    function automatic trk_image share_program();
      trk_image img = new("shared_bank");
      int top;
      img.put(bundle(ADDI(1, 0, 'h200)));
      img.put(bundle(ADDI(2, 0, -2048 + 'h204)));
      img.put(bundle(ADDI(6, 0, 'h208)));
      img.put(bundle(ADDI(7, 0, -2048 + 'h208)));
      img.put(bundle(ADDI(8, 0, -2048 + 'h218)));
      img.put(bundle(ADDI(3, 0, 0)));
      img.put(bundle(ADDI(9, 0, 0)));
      img.put(bundle(ADDI(10, 0, 0)));
      img.put(bundle(ADDI(12, 0, 0)));
      img.put(bundle(ADDI(13, 0, 0)));
      top = img.here();
      img.put(bundle(NOP0, NOP1, NOP2, LOOP1(top + 8, 4095)));
      img.put(bundle(NOP0, NOP1, NOP2, LOOP0(top + 8, 4095)));
      img.put(bundle(ADD(4, 3, 9), NOP1, LW(3, 1)));
      img.put(bundle(XOR(5, 3, 9), NOP1, LW(9, 2)));
      img.put(bundle(NOP0, NOP1, SW(6, 4)));
      img.put(bundle(NOP0, NOP1, LW(10, 6)));
      img.put(bundle(NOP0, NOP1, SW(7, 5)));
      img.put(bundle(NOP0, NOP1, LW(13, 7)));
      img.put(bundle(XOR(12, 10, 13), NOP1, SW(8, 12)));
      img.put(bundle(JAL(0, 0)));
      return img;
    endfunction

    task automatic shared_bank();
      trk_image img = share_program();
      trk_engine m[4];
      logic [31:0] data;

      // words 0x40 to 0x43 of both banks: constants, the engine's stores
      // beside host halves, host words, and bank 1's third store
      halt_engine(BROADCAST);
      load_image(BROADCAST, img);
      /*verilator unroll_disable*/
      for (int k = 0; k < 4; k++) begin
        bit [31:0] init[16];
        m[k] = new(k);
        m[k].load(img);
        init = '{32'h1357_9BDF ^ 32'(k), 32'hC0C0_0001 | (32'(k) << 8), 0, 0, 0, 0, 0, 0,
                 32'hC1C1_0000 | 32'(k), 32'h2468_ACE0 + 32'(k), 0, 0, 0, 0, 0, 32'h0A0A_0000 + 32'(k)};
        /*verilator unroll_disable*/
        for (int i = 0; i < 16; i++) begin
          int a = LF_BASE + 512 * (i / 8) + SHARE_WORD + i % 8;
          cwr(k, a, init[i]);
          m[k].lf_write(a, init[i]);
        end
        m[k].start(0);
        void'(m[k].run(600));
      end
      start_engine(BROADCAST);
      core_wait(100);

      // the host on the bank of the moment
      /*verilator unroll_disable*/
      for (int round = 0; round < SHARE_ROUNDS; round++) begin
        /*verilator unroll_disable*/
        for (int k = 0; k < 4; k++) begin
          int base = LF_BASE + 512 * (round % 2) + SHARE_WORD;
          int own = base + 4 + (round / 2) % 2;
          bit [31:0] half = 32'h4800_0000 + 32'h0001_0000 * k + 32'(round);
          string what = $sformatf("shared bank: cluster %0d round %0d", k, round);
          expect_read(cl(k, base), m[k].lf_read(base), {what, ", constant low half"});
          expect_read(cl(k, base + 1), m[k].lf_read(base + 1), {what, ", constant high half"});
          cwr(k, base + 3, half);
          m[k].lf_write(base + 3, half);
          expect_read(cl(k, base + 3), half, {what, ", host half of a word the engine stores"});
          expect_read(cl(k, base + 2), m[k].lf_read(base + 2), {what, ", engine half beside it"});
          cwr(k, own, ~half);
          m[k].lf_write(own, ~half);
          expect_read(cl(k, own), ~half, {what, ", host word"});
          if (round % 2 == 1) expect_read(cl(k, base + 6), m[k].lf_read(base + 6), {what, ", third store"});
        end
      end
      /*verilator unroll_disable*/
      for (int k = 0; k < 4; k++)
        expect_read(cl(k, STATUS), 32'h0, $sformatf("shared bank: cluster %0d engine still in its loop", k), 32'h1);

      // every half after the halt
      halt_engine(BROADCAST);
      /*verilator unroll_disable*/
      for (int k = 0; k < 4; k++) begin
        /*verilator unroll_disable*/
        for (int i = 0; i < 16; i++) begin
          int a = LF_BASE + 512 * (i / 8) + SHARE_WORD + i % 8;
          crd(k, a, data);
          if (data !== m[k].lf_read(a))
            fail($sformatf("shared bank: cluster %0d loop-filter word %h is %h after the halt, expected %h", k, a, data,
                           m[k].lf_read(a)));
        end
      end
    endtask

    // R5 in the other clusters: both rows of an enabled channel refuse a
    // write and keep their words. The correlator has not run the channel
    // yet, so its accumulator row is still 0.
    task automatic enabled_row_writes(int k, int c, string when);
      bit [255:0] kept;
      bit [255:0] row;
      int resp;
      read_row(k, NCO_BASE, c, kept);
      axi_write(cl(k, NCO_BASE + 8 * c + 7), ~kept[255:224], resp);
      if (resp != SLVERR)
        fail($sformatf("cluster %0d: write to enabled channel %0d's NCO row %s answered %0d", k, c, when, resp));
      axi_write(cl(k, ACC_BASE + 8 * c + 2), 32'h1234_5678, resp);
      if (resp != SLVERR)
        fail($sformatf("cluster %0d: write to enabled channel %0d's accumulator row %s answered %0d", k, c, when,
                       resp));
      read_row(k, NCO_BASE, c, row);
      if (row != kept)
        fail($sformatf("cluster %0d: refused write changed channel %0d's NCO row to %h from %h", k, c, row, kept));
      read_row(k, ACC_BASE, c, row);
      if (row != '0)
        fail($sformatf("cluster %0d: refused write changed channel %0d's accumulator row to %h", k, c, row));
    endtask

    // A disabled channel beside 63 running ones
    // Cluster 0 walks the other channels of a bank, so each run of 64 updates
    // ends with a few cycles in which its rows wait in the write-back
    // register. Writes to the spare channel's row arrive at every phase of
    // that, and each must be taken at once, because only the channel's own
    // rows in the correlator may refuse a write.
    localparam int SPARE_CHANNEL = 40;
    localparam int SPARE_WRITES = 120;

    task automatic spare_channel_writes();
      logic [31:0] status;
      logic [31:0] updates_before;
      logic [31:0] updates_after;
      bit [255:0] want;
      bit [255:0] row;
      int writes = 0;
      int refused = 0;
      longint slowest = 0;
      bit ok;
      want = quiet_row(SPARE_CHANNEL, SPARE_CHANNEL % 4);
      poll(cl(0, STATUS), 32'h8, 32'h0, 20000, "cluster 0 between banks", ok);
      poll(cl(0, STATUS), 32'h8, 32'h8, 20000, "cluster 0 starts a bank", ok);
      crd(0, UPDATES, updates_before);
      do begin
        int resp;
        int word = writes % 8;
        longint issued = vif.core_cycles;
        bit [31:0] value = 32'h5A00_0000 + 32'(writes);
        axi_write(cl(0, NCO_BASE + 8 * SPARE_CHANNEL + word), value, resp);
        if (vif.core_cycles - issued > slowest) slowest = vif.core_cycles - issued;
        if (resp == OKAY) begin
          want[32 * word +: 32] = value;
        end else begin
          if (refused == 0)
            fail($sformatf("write %0d to disabled channel %0d answered %0d while cluster 0 ran the others", writes,
                           SPARE_CHANNEL, resp));
          refused++;
        end
        writes++;
      end while (writes < SPARE_WRITES);
      crd(0, UPDATES, updates_after);
      crd(0, STATUS, status);
      note($sformatf("%0d writes to disabled channel %0d over %0d updates of cluster 0, the slowest answered in %0d cycles",
                     writes, SPARE_CHANNEL, updates_after - updates_before, slowest));
      if (refused > 0) fail($sformatf("%0d of %0d writes to disabled channel %0d refused", refused, writes, SPARE_CHANNEL));
      if (!status[3] || updates_after - updates_before < 1024)
        fail($sformatf("the writes to channel %0d ran beside only %0d updates (STATUS %h)", SPARE_CHANNEL,
                       updates_after - updates_before, status));
      if (slowest > REFUSAL_CYCLES)
        fail($sformatf("a write to disabled channel %0d took %0d cycles", SPARE_CHANNEL, slowest));
      read_row(0, NCO_BASE, SPARE_CHANNEL, row);
      if (row != want) fail($sformatf("disabled channel %0d NCO row %h, the host wrote %h", SPARE_CHANNEL, row, want));
    endtask


    // resync
    // Every trial captures one row and then holds the samples in reset, so
    // no band-0 word follows for a while. RESYNC is written to all four
    // clusters at once, one AXI cycle later in each trial of the sweep, so
    // that over the trials it lands before, during and after the row's four
    // band words. The clusters take the row in the same cycles, so their
    // resync-pending bits must agree in every trial. In the sweep the bit is
    // 0 where the row's band-0 word took the resync and 1 where the write
    // came after it, and once 1 it stays 1 for every later landing. The
    // sample clock is asynchronous, so a landing moves by a cycle or two
    // from trial to trial, and the steps around the change are repeated.
    localparam int RESYNC_STEPS = 76;
    localparam int RESYNC_REPEATS = 4;

    int resync_disagreements = 0;

    task automatic resync_trial(int step, output bit pending);
      logic [31:0] status[4];
      release_sample_reset();
      while (vif.sample_edges - vif.sample_origin < 8) @(posedge vif.sample_clk);
      repeat (step) @(posedge vif.axi_clk);
      cwr(BROADCAST, RESYNC, 1);

      // after the first row of the trial and before the second
      while (vif.sample_edges - vif.sample_origin < 24) @(posedge vif.sample_clk);
      @(negedge vif.sample_clk);
      if (vif.sample_edges - vif.sample_origin > 29)
        fail($sformatf("resync step %0d: RESYNC answered %0d samples after the release", step,
                       vif.sample_edges - vif.sample_origin));
      vif.sample_rst_n = 1'b0;
      repeat (8) @(posedge vif.sample_clk);

      /*verilator unroll_disable*/
      for (int k = 0; k < 4; k++) crd(k, STATUS, status[k]);
      pending = status[0][2];
      /*verilator unroll_disable*/
      for (int k = 1; k < 4; k++)
        if (status[k][2] != pending) begin
          if (resync_disagreements == 0)
            fail($sformatf("resync step %0d: resync pending %0d in cluster %0d, %0d in cluster 0", step,
                           status[k][2], k, pending));
          resync_disagreements++;
        end
    endtask

    // The sweep follows the sample resets of reset_sample, with cluster 0's
    // channels off again and the samples held in reset.
    task automatic resync_sweep();
      logic [31:0] rows_before;
      logic [31:0] rows_after;
      int first_pending = -1;
      int trials = 0;
      set_enables(0, '0);
      wait_quiet();
      vif.sample_rst_n = 1'b0;
      repeat (8) @(posedge vif.sample_clk);
      rd(TB_ROW, rows_before);

      // sweep
      /*verilator unroll_disable*/
      for (int step = 0; step < RESYNC_STEPS; step++) begin
        bit pending;
        resync_trial(step, pending);
        trials++;
        if (pending && first_pending < 0) first_pending = step;
        if (!pending && first_pending >= 0)
          fail($sformatf("resync step %0d: no resync pending, though it was pending from step %0d", step,
                         first_pending));
      end
      note($sformatf("resync: the write came after the row's band-0 word from step %0d of %0d on", first_pending,
                     RESYNC_STEPS));
      if (first_pending <= 0)
        fail($sformatf("resync: the writes never straddled the row's arrival (first pending at step %0d)",
                       first_pending));

      // steps next to the change once more
      /*verilator unroll_disable*/
      for (int repeat_index = 0; repeat_index < RESYNC_REPEATS && first_pending > 0; repeat_index++)
        /*verilator unroll_disable*/
        for (int step = first_pending - 2; step <= first_pending + 1; step++) begin
          bit pending;
          resync_trial(step, pending);
          trials++;
        end

      rd(TB_ROW, rows_after);
      if (resync_disagreements > 1) fail($sformatf("resync: the clusters disagreed %0d times", resync_disagreements));
      if (rows_after - rows_before != trials)
        fail($sformatf("resync: %0d rows in %0d trials of one row", rows_after - rows_before, trials));

      // the next row takes the pending resync, and nothing is dropped
      release_sample_reset();
      wait_row(rows_after + 2);
      /*verilator unroll_disable*/
      for (int k = 0; k < 4; k++) begin
        expect_read(cl(k, STATUS), 32'h0, $sformatf("cluster %0d took the last resync", k), 32'h4);
        check_rows(k, "after the resync trials");
      end
    endtask

    // reset under a write
    // Starts a cluster write and drops a reset pin one AXI cycle after the
    // write is accepted, while the write is in the core half: no cluster
    // answers within the three core cycles that this leaves.
    bit pending_done = 1'b0;
    int pending_resp = NO_RESPONSE;

    task automatic write_into_reset(logic [19:0] addr, logic [31:0] data, bit axi_domain);
      bit address_done = 1'b0;
      bit data_done = 1'b0;
      pending_done = 1'b0;
      pending_resp = NO_RESPONSE;
      fork
        begin
          int resp;
          axi_write(addr, data, resp);
          pending_resp = resp;
          pending_done = 1'b1;
        end
      join_none
      while (!(address_done && data_done)) begin
        @(posedge vif.axi_clk);
        if (vif.s_axi_awvalid && vif.s_axi_awready) address_done = 1'b1;
        if (vif.s_axi_wvalid && vif.s_axi_wready) data_done = 1'b1;
      end
      @(posedge vif.axi_clk);
      if (pending_done) fail($sformatf("write to %h answered one AXI cycle after it was accepted", addr));
      if (!axi_domain) vif.checks_on = 1'b0;
      #(0.37);
      if (axi_domain) begin
        vif.axi_rst_n = 1'b0;
        vif.axi_abort = 1'b1;
      end else begin
        vif.core_rst_n = 1'b0;
      end
    endtask

    // reset_core
    // A core reset while a host write waits in cluster 1, released in the
    // middle of a row after an odd number of captured rows
    task automatic run_reset_core();
      logic [31:0] data;
      logic [31:0] id_data;
      int id_resp;
      int write_resp;
      bit blocked = 1'b1;
      logic [31:0] phase;
      longint release_edge;
      longint release_cycle;
      realtime release_time;
      realtime last_edge_time;
      realtime next_edge_time;
      bit release_axi_level;
      bring_up(1'b0);
      held_setup(1);
      wr(TB_CTRL, 0);
      wr(MEAS_THRESHOLD, 5);
      wr(EPOCH_INTERVAL, 20000);
      cwr(3, START_PC, 32'h11);
      release_sample_reset();
      wait_row(64 + 8);
      meas_reader_stop();

      // reset with a write in the core half
      write_into_reset(cl(1, NCO_BASE + 8 * 13 + 1), HELD_RATE, 1'b0);
      begin
        longint start = vif.core_cycles;
        while (!pending_done && vif.core_cycles - start <= 400) @(posedge vif.core_clk);
      end
      if (!pending_done) fail("write in the core half not answered during the core reset");
      else if (pending_resp != SLVERR)
        fail($sformatf("write in the core half answered %0d across the core reset, expected SLVERR", pending_resp));
      expect_read(BRIDGE_STATUS, 1, "BRIDGE_STATUS during the core reset", 32'h1);

      // accesses presented during the reset wait for its end
      fork
        axi_read(ID, id_data, id_resp);
        axi_write(cl(3, START_PC), 32'h33, write_resp);
        begin
          repeat (40) begin
            @(posedge vif.axi_clk);
            if (vif.s_axi_arready === 1'b1 || vif.s_axi_awready === 1'b1) blocked = 1'b0;
          end
          if (!blocked) fail("AWREADY or ARREADY high during the core reset");
          while (!((rows_done(vif.sample_edges) % 2) == 1 && ((vif.sample_edges - vif.sample_origin) & 15) == 8))
            @(posedge vif.sample_clk);
          #(1.7);
          release_edge = vif.sample_edges;
          release_cycle = vif.core_cycles;
          release_time = $realtime;
          last_edge_time = vif.core_edge_time;
          release_axi_level = vif.axi_clk;
          vif.core_rst_n = 1'b1;
          @(posedge vif.core_clk);
          next_edge_time = $realtime;
        end
      join
      if (id_resp != OKAY || id_data != ID_VALUE)
        fail($sformatf("ID read across the core reset answered %0d with %h", id_resp, id_data));
      if (write_resp != OKAY) fail($sformatf("cluster write across the core reset answered %0d", write_resp));
      core_wait(8);
      vif.checks_on = 1'b1;
      expect_read(BRIDGE_STATUS, 0, "BRIDGE_STATUS after the core reset", 32'h1);
      expect_read(cl(3, START_PC), 32'h33, "cluster write accepted after the core reset");
      expect_read(TB_CTRL, 0, "TB_CTRL after the core reset");
      expect_read(MEAS_THRESHOLD, 1, "MEAS_THRESHOLD after the core reset");
      expect_read(EPOCH_INTERVAL, 16384, "EPOCH_INTERVAL after the core reset");
      expect_read(cl(1, CHAN_EN0), 0, "CHAN_EN0 after the core reset");
      expect_read(cl(1, STATUS), 1, "engine halted after the core reset", 32'h3);
      begin
        logic [31:0] credits;
        logic [31:0] expected_row;
        wait_mid_row();
        rd(BW_CREDITS0 + 4, credits);
        rd(BW_EXPECTED0 + 4, expected_row);
        if (expected_row >= 64 || credits + expected_row != 128)
          fail($sformatf("cluster 1 holds %0d credits with %0d rows taken since the core reset", credits, expected_row));
      end

      // R11: rows counted from the release, none added by the reset
      /*verilator unroll_disable*/
      for (int i = 0; i < 4; i++) begin
        longint want;
        wait_mid_row();
        want = rows_done(vif.sample_edges) - rows_done(release_edge);
        rd(TB_ROW, data);
        if (data != want) fail($sformatf("TB_ROW %0d, %0d rows captured since the core reset", data, want));
        check_rows(1, "after the core reset");
        repeat (16 * (i + 1)) @(posedge vif.sample_clk);
      end

      epoch_cycle_since_reset(release_cycle, release_time - last_edge_time < 0.002 ||
                                             next_edge_time - release_time < 0.002);

      // C2, released on the other phase of axi_clk
      waiting_into_reset(release_axi_level);
    endtask

    // reset under waiting accesses
    // A write and a read are taken first, so that a second write and read
    // wait behind them with their valid high when the core reset pin falls.
    // The pin falls one AXI cycle after the first pair is taken. A pin
    // released just after core edge p (core_cycles = p) is taken by edge
    // p + 1, the synchronizer's output rises at p + 2 and the core logic
    // leaves reset at p + 4, so the address of the second pair may be taken
    // at edge p + 5 at the earliest. The driver reads core_cycles before the
    // edge acts, so it sees p + 4 there.
    localparam logic [31:0] WAITING_START_PC = 32'h55;

    longint waiting_taken[2];
    longint waiting_data_taken;
    int     waiting_resp[4];
    logic [31:0] waiting_rdata[2];
    bit     waiting_pin_low = 1'b0;
    bit     waiting_done = 1'b0;

    task automatic waiting_driver();
      int write_ticket;
      int read_ticket;
      int writes_taken = 0;
      int data_taken = 0;
      int reads_taken = 0;
      int responses = 0;
      int read_responses = 0;
      int n = 0;
      bit first_taken = 1'b0;
      waiting_taken = '{-1, -1};
      waiting_data_taken = -1;
      waiting_resp = '{NO_RESPONSE, NO_RESPONSE, NO_RESPONSE, NO_RESPONSE};
      waiting_rdata = '{'x, 'x};
      write_ticket = wr_ticket++;
      read_ticket = rd_ticket++;
      while (wr_serving != write_ticket || rd_serving != read_ticket) @(posedge vif.axi_clk);

      // first pair, presented together
      vif.s_axi_awvalid <= 1'b1;
      vif.s_axi_awaddr <= cl(0, START_PC);
      vif.s_axi_wvalid <= 1'b1;
      vif.s_axi_wdata <= 32'h22;
      vif.s_axi_wstrb <= 4'hF;
      vif.s_axi_bready <= 1'b1;
      vif.s_axi_arvalid <= 1'b1;
      vif.s_axi_araddr <= ID;
      vif.s_axi_rready <= 1'b1;
      while ((responses < 2 || read_responses < 2) && n < axi_timeout_cycles) begin
        @(posedge vif.axi_clk);
        n++;
        if (vif.s_axi_awvalid && vif.s_axi_awready) begin
          writes_taken++;
          if (writes_taken == 1) vif.s_axi_awaddr <= cl(3, START_PC);
          else begin
            waiting_taken[0] = vif.core_cycles;
            vif.s_axi_awvalid <= 1'b0;
          end
        end
        if (vif.s_axi_wvalid && vif.s_axi_wready) begin
          data_taken++;
          if (data_taken == 1) vif.s_axi_wdata <= WAITING_START_PC;
          else begin
            waiting_data_taken = vif.core_cycles;
            vif.s_axi_wvalid <= 1'b0;
          end
        end
        if (vif.s_axi_arvalid && vif.s_axi_arready) begin
          reads_taken++;
          if (reads_taken == 1) vif.s_axi_araddr <= MEAS_THRESHOLD;
          else begin
            waiting_taken[1] = vif.core_cycles;
            vif.s_axi_arvalid <= 1'b0;
          end
        end
        if (vif.s_axi_bvalid && vif.s_axi_bready) begin
          waiting_resp[responses] = int'(vif.s_axi_bresp);
          responses++;
        end
        if (vif.s_axi_rvalid && vif.s_axi_rready) begin
          waiting_resp[2 + read_responses] = int'(vif.s_axi_rresp);
          waiting_rdata[read_responses] = vif.s_axi_rdata;
          read_responses++;
        end

        // The pin falls one AXI cycle after both of the first pair are taken
        if (writes_taken == 1 && reads_taken == 1 && data_taken >= 1 && !waiting_pin_low && !first_taken) begin
          first_taken = 1'b1;
        end else if (first_taken && !waiting_pin_low) begin
          #(0.37);
          if (!(vif.s_axi_awvalid && vif.s_axi_arvalid))
            fail("second write or read not waiting on the ports when the core reset pin falls");
          vif.checks_on = 1'b0;
          vif.core_rst_n = 1'b0;
          waiting_pin_low = 1'b1;
        end
      end
      vif.s_axi_awvalid <= 1'b0;
      vif.s_axi_wvalid <= 1'b0;
      vif.s_axi_arvalid <= 1'b0;
      vif.s_axi_bready <= 1'b0;
      vif.s_axi_rready <= 1'b0;
      if (responses < 2 || read_responses < 2)
        fail($sformatf("waiting accesses: %0d write and %0d read responses after %0d AXI cycles", responses,
                       read_responses, n));
      wr_serving++;
      rd_serving++;
      waiting_done = 1'b1;
    endtask

    // C2: the second pair waits through the reset and is served after it.
    // With release_late set, the pin is released just after a core edge that
    // is not an axi_clk edge, so edge p + 1 is one.
    task automatic waiting_into_reset(bit release_late);
      longint pin_cycle;
      longint release_cycle;
      longint earliest;
      bit released = 1'b0;
      wr(MEAS_THRESHOLD, 5);
      cwr(3, START_PC, 32'h11);
      waiting_pin_low = 1'b0;
      waiting_done = 1'b0;
      fork
        waiting_driver();
        begin
          while (!waiting_pin_low && !waiting_done) @(posedge vif.core_clk);
          pin_cycle = vif.core_cycles;

          // held for 40 core cycles, then released on the chosen phase
          core_wait(40);
          @(posedge vif.axi_clk);
          if (release_late) @(posedge vif.core_clk);
          #(0.37);
          release_cycle = vif.core_cycles;
          vif.core_rst_n = 1'b1;
          released = 1'b1;
        end
      join
      core_wait(8);
      vif.checks_on = 1'b1;

      // the first pair: SLVERR, unless an access was done before the reset
      if (waiting_resp[0] != SLVERR && waiting_resp[0] != OKAY)
        fail($sformatf("write ahead of the core reset answered %0d", waiting_resp[0]));
      if (waiting_resp[2] != SLVERR && !(waiting_resp[2] == OKAY && waiting_rdata[0] == ID_VALUE))
        fail($sformatf("read of ID ahead of the core reset answered %0d with %h", waiting_resp[2], waiting_rdata[0]));

      // the waiting pair: taken after the release, then served normally
      earliest = release_cycle + 4;
      if (!released) fail("core reset never released under the waiting accesses");
      if (waiting_taken[0] < earliest)
        fail($sformatf("waiting write taken before edge %0d (pin released after edge %0d, taken at %0d)", earliest + 1,
                       release_cycle, waiting_taken[0] + 1));
      if (waiting_taken[1] < earliest)
        fail($sformatf("waiting read taken before edge %0d (pin released after edge %0d, taken at %0d)", earliest + 1,
                       release_cycle, waiting_taken[1] + 1));
      if (waiting_taken[0] > earliest + 64 || waiting_taken[1] > earliest + 64)
        fail($sformatf("waiting accesses taken at edges %0d and %0d, more than 64 cycles after the release at %0d",
                       waiting_taken[0] + 1, waiting_taken[1] + 1, earliest + 1));
      if (waiting_resp[1] != OKAY) fail($sformatf("waiting write answered %0d after the core reset", waiting_resp[1]));
      if (waiting_resp[3] != OKAY || waiting_rdata[1] != 32'd1)
        fail($sformatf("waiting read of MEAS_THRESHOLD answered %0d with %h, expected the reset value 1",
                       waiting_resp[3], waiting_rdata[1]));
      note($sformatf("core reset pin low after edge %0d, released after edge %0d (%s phase); first write and read answered %0d and %0d; waiting write taken at edge %0d, its data at %0d, waiting read at %0d",
                     pin_cycle, release_cycle, release_late ? "late" : "early", waiting_resp[0], waiting_resp[2],
                     waiting_taken[0] + 1, waiting_data_taken + 1, waiting_taken[1] + 1));
      expect_read(cl(3, START_PC), WAITING_START_PC, "write that waited through the core reset");
      expect_read(BRIDGE_STATUS, 0, "BRIDGE_STATUS after the second core reset", 32'h1);
      epoch_cycle_since_reset(release_cycle, 1'b0);
    endtask

    // CYCLES counts from the end of each partition's reset, and nothing has
    // written it since the core reset. A pin released after core edge p is
    // taken by edge p + 1, the synchronizer's output follows at p + 2, and
    // the hub register and the partition's input register release the
    // cluster at p + 4, where CYCLES reads 0. timemark rises at edge T, one
    // cycle after the timebase register, and the epoch reaches the
    // partition's input register at T + 2, so every cluster's EPOCH_CYCLE is
    // T + 2 - (p + 4) = T - p - 2. A release within 2 ps of a core edge may
    // be taken by that edge or the next, so there one cycle more or less is
    // accepted.
    task automatic epoch_cycle_since_reset(longint release_cycle, bit near_edge);
      logic [31:0] row;
      logic [31:0] value[4];
      int pulses = vif.timemark_count;
      longint start;
      longint want;
      rd(TB_ROW, row);
      wr(EPOCH_NEXT_LO, 16 * (row + 3) + 5);
      wr(TB_CTRL, 1);
      start = vif.core_cycles;
      while (vif.timemark_count == pulses && vif.core_cycles - start < 4000) @(posedge vif.core_clk);
      if (vif.timemark_count != pulses + 1) begin
        fail($sformatf("%0d timemark pulses for the epoch after the core reset", vif.timemark_count - pulses));
        return;
      end
      core_wait(8);
      wr(TB_CTRL, 0);
      want = vif.timemark_cycle - release_cycle - 2;
      /*verilator unroll_disable*/
      for (int k = 0; k < 4; k++) begin
        crd(k, EPOCH_CYCLE, value[k]);
        if (value[k] != want && !(near_edge && (value[k] == want - 1 || value[k] == want + 1)))
          fail($sformatf("cluster %0d EPOCH_CYCLE %0d after the core reset, expected %0d (timemark %0d cycles after the release)",
                         k, value[k], want, want + 2));
      end
      note($sformatf("EPOCH_CYCLE %0d %0d %0d %0d, expected %0d%s", value[0], value[1],
                     value[2], value[3], want, near_edge ? " (release next to a core edge)" : ""));
    endtask

    // reset_axi
    task automatic run_reset_axi();
      logic [31:0] data;
      int resp;
      int write_resp;
      bring_up(1'b0);
      held_setup(2);
      release_sample_reset();
      wait_row(64 + 8);
      meas_reader_stop();

      // reset with a write in the core half
      write_into_reset(cl(2, NCO_BASE + 8 * 13 + 1), HELD_RATE, 1'b1);
      while (!pending_done) @(posedge vif.core_clk);
      if (pending_resp != NO_RESPONSE) fail($sformatf("write answered %0d across the AXI reset", pending_resp));
      repeat (4) @(posedge vif.axi_clk);
      repeat (8) begin
        @(posedge vif.axi_clk);
        if (vif.s_axi_awready === 1'b1 || vif.s_axi_arready === 1'b1 || vif.s_axi_wready === 1'b1)
          fail("a ready output high during the AXI reset");
        if (vif.s_axi_bvalid === 1'b1 || vif.s_axi_rvalid === 1'b1) fail("a response during the AXI reset");
      end
      #(0.29);
      vif.axi_rst_n = 1'b1;
      vif.axi_abort = 1'b0;

      // first accesses after the reset, and the write carried out
      fork
        axi_read(cl(2, NCO_BASE + 8 * 13 + 1), data, resp);
        axi_write(TB_CTRL, 32'h0, write_resp);
      join
      if (resp != OKAY) fail($sformatf("first read after the AXI reset answered %0d", resp));
      if (write_resp != OKAY) fail($sformatf("first write after the AXI reset answered %0d", write_resp));
      if (data != HELD_RATE) fail($sformatf("write across the AXI reset left %h, it wrote %h", data, HELD_RATE));
      expect_read(ID, ID_VALUE, "ID after the AXI reset");
      cwr(0, START_PC, 32'h44);
      expect_read(cl(0, START_PC), 32'h44, "cluster write after the AXI reset");
      wait_mid_row();
      check_rows(2, "after the AXI reset");
    endtask

    // reset_sample
    // Sample resets after an odd and an even number of rows, with reads in
    // flight throughout. TB_ROW must stand still during a reset and then
    // count only rows captured after it.
    // Shared with a forked branch, so they are members rather than locals
    bit sample_reading = 1'b0;
    int sample_reads = 0;

    task automatic sample_reader();
      logic [31:0] value;
      while (sample_reading) begin
        crd(0, CHAN_EN0, value);
        if (value != 32'h0000_F00F) fail($sformatf("CHAN_EN0 read %h during sample resets", value));
        sample_reads++;
      end
    endtask

    // Waits for the middle of a row after a count of captured rows with the
    // given parity
    task automatic wait_row_parity(int parity);
      longint rows;
      longint phase;
      forever begin
        @(posedge vif.sample_clk);
        rows = rows_done(vif.sample_edges);
        phase = (vif.sample_edges - vif.sample_origin) & 15;
        if (rows % 2 == parity && phase == 8) return;
      end
    endtask

    task automatic run_reset_sample();
      logic [31:0] data;
      longint rows_before;
      longint rows_earlier = 0;
      int hold;
      bit [63:0] en = 64'h0000_0000_0000_F00F;
      bring_up(1'b0);
      /*verilator unroll_disable*/
      for (int c = 0; c < 64; c++)
        if (en[c]) begin
          write_row(0, NCO_BASE, c, quiet_row(c, c % 4));
          write_row(0, ACC_BASE, c, '0);
        end
      set_enables(0, en);
      release_sample_reset();
      wait_row(64 + 5);
      sample_reading = 1'b1;
      sample_reads = 0;
      fork
        sample_reader();
      join_none
      /*verilator unroll_disable*/
      for (int round = 0; round < 2; round++) begin
        hold = (round == 0) ? 37 : 5;
        wait_row_parity(round == 0 ? 1 : 0);
        repeat (3) @(posedge vif.sample_clk);
        rd(TB_ROW, data);
        rows_before = data;
        note($sformatf("sample reset %0d after %0d rows, held for %0d samples", round, data, hold));
        if (rows_before != rows_earlier + rows_done(vif.sample_edges))
          fail($sformatf("TB_ROW %0d before the sample reset, %0d + %0d rows captured", data, rows_earlier,
                         rows_done(vif.sample_edges)));
        #(2.3);
        vif.sample_rst_n = 1'b0;
        repeat (hold) @(posedge vif.sample_clk);
        rd(TB_ROW, data);
        if (data != rows_before) fail($sformatf("TB_ROW moved from %0d to %0d during the sample reset", rows_before, data));
        release_sample_reset();
        rows_earlier = rows_before;
        /*verilator unroll_disable*/
        for (int i = 0; i < 5; i++) begin
          wait_mid_row();
          rd(TB_ROW, data);
          if (data != rows_before + rows_done(vif.sample_edges))
            fail($sformatf("TB_ROW %0d after the sample reset, expected %0d + %0d captured", data, rows_before,
                           rows_done(vif.sample_edges)));
          repeat (4 + 8 * i) @(posedge vif.sample_clk);
        end
      end
      sample_reading = 1'b0;
      core_wait(200);
      if (sample_reads < 10) fail($sformatf("only %0d reads during the sample resets", sample_reads));
      rd(TB_ROW, data);
      wait_row(64 * (data / 64 + 1) + 4);
      wait_quiet();
      wait_mid_row();
      check_rows(0, "after the sample resets");
      rd(BW_LAG0, data);
      if (data != 0) fail($sformatf("cluster 0 lags %0d rows after the sample resets", data));
      resync_sweep();
    endtask

    // meas
    // Pusher firmware: three-word records whose low words count up by one per
    // word, paced by a delay word at loop-filter host address 0x410
    function automatic trk_image pusher_program(int k);
      trk_image img = new("pusher");
      int top;
      int wait_loop;
      img.put(bundle(ADDI(1, 0, 0)));
      img.put(bundle(LUI(2, 'h01000 | (k << 8))));
      img.put(bundle(LUI(3, 'h00ABC)));
      img.put(bundle(ADDI(6, 0, 'h40)));
      top = img.here();
      img.put(bundle(ADDI(1, 1, 1), NOP1, MPUSH(1, 2, 0)));
      img.put(bundle(ADDI(1, 1, 1), NOP1, MPUSH(1, 3, 0)));
      img.put(bundle(ADDI(1, 1, 1), NOP1, MPUSH(1, 3, 1)));
      img.put(bundle(NOP0, NOP1, LW(4, 6)));
      img.put(bundle(ADDI(5, 4, 0)));
      img.put(bundle(BEQ(5, 0, offset(img.here(), top))));
      wait_loop = img.here();
      img.put(bundle(ADDI(5, 5, -1)));
      img.put(bundle(BNE(5, 0, offset(img.here(), wait_loop))));
      img.put(bundle(JAL(0, offset(img.here(), top))));
      return img;
    endfunction

    localparam int PUSHER_TOP = 4;

    // Every pusher word of every cluster, in order, with no gap
    task automatic check_pusher_words(string when, bit [31:0] first_seq[4], output bit [31:0] next_seq[4]);
      /*verilator unroll_disable*/
      for (int k = 0; k < 4; k++) begin
        bit [31:0] seq = first_seq[k];
        int position = 0;
        /*verilator unroll_disable*/
        for (int i = 0; i < cluster_words[k].size(); i++) begin
          bit [63:0] w = cluster_words[k][i];
          if (w[63] && w[60:56] == 5'd31) begin
            position = 0;
            continue;
          end
          if (w[63] && w[60:56] == 5'd5 && k == 1) continue;
          if (w[31:0] != seq) begin
            fail($sformatf("%s: cluster %0d word %0d low half %h, expected %h", when, k, i, w[31:0], seq));
            break;
          end
          if (position == 0 && w[63:32] != {1'b1, 2'(k), 5'd1, 4'(k), 20'd0})
            fail($sformatf("%s: cluster %0d first word %h", when, k, w));
          if (position != 0 && w[63:32] != 32'h00AB_C000)
            fail($sformatf("%s: cluster %0d word %h", when, k, w));
          position = (position + 1) % 3;
          seq++;
        end
        next_seq[k] = seq;
        cluster_words[k].delete();
      end
    endtask

    task automatic run_meas();
      logic [31:0] data;
      logic [31:0] count;
      bit seen[513];
      int missing = 0;
      bit got;
      bit [31:0] seq[4] = '{0, 0, 0, 0};
      bit [31:0] next_seq[4];
      int others = 0;
      bring_up(1'b0);
      /*verilator unroll_disable*/
      for (int k = 0; k < 4; k++) load_image(k, pusher_program(k));
      cwr(BROADCAST, LF_BASE + 'h10, 0);
      /*verilator unroll_disable*/
      foreach (seen[i]) seen[i] = 1'b0;

      // R8: four clusters back to back into a FIFO that nobody reads
      start_engine(BROADCAST);
      core_wait(3000);
      expect_read(MEAS_COUNT, 512, "FIFO full with four pushers");
      expect_read(IRQ_STATUS, 1, "FIFO level bit", 32'h1);
      core_wait(500);
      expect_read(MEAS_COUNT, 512, "FIFO holds at 512");
      /*verilator unroll_disable*/
      for (int k = 0; k < 4; k++) expect_read(cl(k, STATUS), 0, "pusher waits, still running", 32'h1);

      // R7: read at every level while the pushers go on at a slower pace
      cwr(BROADCAST, LF_BASE + 'h10, 400);
      do begin
        rd(MEAS_COUNT, count);
        if (count > 512) fail($sformatf("MEAS_COUNT %0d", count));
        else seen[count] = 1'b1;
        if (count <= 4) cwr(BROADCAST, LF_BASE + 'h10, 32'h7FFF_FFFF);
        if (count != 0) meas_pop(got);
      end while (count > 0);
      /*verilator unroll_disable*/
      for (int c = 1; c <= 512; c++) if (!seen[c]) missing++;
      if (missing > 0) fail($sformatf("%0d FIFO levels never read", missing));
      core_wait(4000);
      meas_drain();
      check_pusher_words("pushers", seq, next_seq);
      seq = next_seq;
      /*verilator unroll_disable*/
      foreach (parser.errors[i]) fail(parser.errors[i]);
      parser.errors.delete();

      // S3: cluster 1 halted in the middle of a record
      halt_engine(BROADCAST);
      load_image(1, fw_open_record());
      cwr(BROADCAST, LF_BASE + 'h10, 30);
      start_engine(1);
      core_wait(100);
      /*verilator unroll_disable*/
      for (int k = 0; k < 4; k++) if (k != 1) start_engine(k, PUSHER_TOP);
      core_wait(2000);
      meas_drain();
      halt_engine(1);
      core_wait(2000);
      meas_drain();
      halt_engine(BROADCAST);
      core_wait(200);
      meas_drain();
      parser.flush();
      /*verilator unroll_disable*/
      foreach (parser.errors[i]) fail(parser.errors[i]);
      begin
        int open_index = -1;
        /*verilator unroll_disable*/
        foreach (parser.records[i]) begin
          trk_meas_record r = parser.records[i];
          if (r.cluster == 1 && r.kind == 5) begin
            open_index = i;
            if (!r.aborted) fail("cluster 1's open record was not ended by an abort word");
            if (r.words.size() != 1 || r.words[0] != meas_first(1, 5, 56'h0000_0000_0123))
              fail($sformatf("cluster 1's open record holds %0d words, first %h", r.words.size(), r.words[0]));
          end else if (open_index >= 0 && r.cluster != 1) others++;
        end
        if (open_index < 0) fail("cluster 1's open record never reached the FIFO");
        if (others == 0) fail("no record of the other clusters after cluster 1's abort");
        note($sformatf("%0d records of clusters 0, 2 and 3 after the abort", others));
      end
      check_pusher_words("pushers around the abort", seq, next_seq);

      // S3 in every cluster at once
      parser = new();
      load_image(BROADCAST, fw_open_record());
      start_engine(BROADCAST);
      core_wait(100);
      halt_engine(BROADCAST);
      core_wait(200);
      meas_drain();
      parser.flush();
      /*verilator unroll_disable*/
      foreach (parser.errors[i]) fail(parser.errors[i]);
      /*verilator unroll_disable*/
      for (int k = 0; k < 4; k++) begin
        int found = 0;
        /*verilator unroll_disable*/
        foreach (parser.records[i]) begin
          trk_meas_record r = parser.records[i];
          if (r.cluster != k) continue;
          found++;
          if (r.kind != 5 || !r.aborted || r.words.size() != 1 || r.words[0] != meas_first(k, 5, 56'h0000_0000_0123))
            fail($sformatf("cluster %0d halted with a record open: record of type %0d, %0d words, first %h, %s", k,
                           r.kind, r.words.size(), r.words[0], r.aborted ? "aborted" : "not aborted"));
        end
        if (found != 1) fail($sformatf("cluster %0d halted with a record open: %0d records in the FIFO", k, found));
        cluster_words[k].delete();
      end
      expect_read(MEAS_COUNT, 0, "FIFO empty after the four aborts");
    endtask

    // workload
    // 64 channels per cluster under the loop-filter firmware. Each band has
    // a 1,023-chip code with a period of about 1,600 rows, and the channels
    // of a band are spread over it, so a cluster sees two or three dumps per
    // bank. A long code keeps the updates near a period's end, which the
    // correlator spaces out, as rare as in real tracking. The updates run
    // has the many-dumps case.
    task automatic run_workload();
      logic [31:0] updates[4];
      logic [31:0] cycles[4];
      logic [31:0] data;
      real busy = 0.0;
      real rate = 2.0;
      bit ok;
      /*verilator unroll_disable*/
      for (int b = 0; b < 4; b++)
        src.set_band(b, 14'h2C07 ^ 14'(b), 14'h3803 ^ 14'(4 * b), 14'h0155 + 14'(b), 1023,
                     32'h0A3D_70A4 + 32'h0000_1000 * b, 32'h0123_4567 * (b + 1), 32'h1111_1111 * b,
                     longint'(b) << 34, 120, 80);
      bring_up(1'b0);
      load_image(BROADCAST, gated(fw_loop_filter()));
      cwr(BROADCAST, GATE_WORD, 0);
      /*verilator unroll_disable*/
      for (int c = 0; c < 64; c++) begin
        nco_t n = src.channel(c % 4, -100 * (c / 4), 32'h0020_0000 * c, 0);
        write_row(BROADCAST, NCO_BASE, c, nco_pack(n));
        write_row(BROADCAST, ACC_BASE, c, '0);
        cwr(BROADCAST, filter_host_addr(c, CARRIER_BASE), n.carrier_rate);
        cwr(BROADCAST, filter_host_addr(c, CARRIER_INTEGRATOR), 0);
        cwr(BROADCAST, filter_host_addr(c, CODE_BASE), n.code_rate);
        cwr(BROADCAST, filter_host_addr(c, CODE_INTEGRATOR), 0);
      end
      cwr(BROADCAST, TAP_SPACING, 1);
      set_enables(BROADCAST, '1);
      start_engine(BROADCAST);
      meas_background = 1'b1;
      release_sample_reset();

      // live: one bank period, from the end of bank 0 to the end of bank 1
      poll(cl(0, STATUS), 32'h8, 32'h8, 40000, "bank 0 starts", ok);
      poll(cl(0, STATUS), 32'h8, 32'h0, 20000, "bank 0 ends", ok);
      cwr(BROADCAST, CYCLES, 0);
      poll(cl(0, STATUS), 32'h8, 32'h8, 20000, "bank 1 starts", ok);
      poll(cl(0, STATUS), 32'h8, 32'h0, 20000, "bank 1 ends", ok);
      if (!ok) begin
        /*verilator unroll_disable*/
        for (int k = 0; k < 4; k++) show_cluster(k);
      end
      /*verilator unroll_disable*/
      for (int k = 0; k < 4; k++) begin
        crd(k, UPDATES, updates[k]);
        crd(k, CYCLES, cycles[k]);
      end
      /*verilator unroll_disable*/
      for (int k = 0; k < 4; k++) begin
        real pct = 100.0 * updates[k] / cycles[k];
        note($sformatf("live: cluster %0d %0d updates in %0d cycles, %0.2f%%", k, updates[k], cycles[k], pct));
        if (updates[k] != 4096) fail($sformatf("cluster %0d made %0d updates in one bank of 64 channels", k, updates[k]));
        if (pct > busy) busy = pct;
      end
      $display("FIGURE correlator_busy_pct %0.2f", busy);
      if (busy >= 50.0) fail($sformatf("correlator %0.2f%% busy in live tracking", busy));

      // replay burst
      // The loop filter stays loaded, so its rate updates land while the
      // correlator works through the backlog
      stall_firmware(BROADCAST, 32'h8000_0000);
      /*verilator unroll_disable*/
      for (int k = 0; k < 4; k++) poll_at_least(BW_LAG0 + 4 * k, 100, 80000, $sformatf("cluster %0d falls behind", k), data);
      release_firmware(BROADCAST);
      core_wait(100);
      cwr(BROADCAST, CYCLES, 0);
      core_wait(4000);
      /*verilator unroll_disable*/
      for (int k = 0; k < 4; k++) begin
        crd(k, UPDATES, updates[k]);
        crd(k, CYCLES, cycles[k]);
      end
      /*verilator unroll_disable*/
      for (int k = 0; k < 4; k++) begin
        real r = 1.0 * updates[k] / cycles[k];
        rd(BW_LAG0 + 4 * k, data);
        note($sformatf("replay: cluster %0d %0d updates in %0d cycles, still %0d rows behind", k, updates[k], cycles[k],
                       data));
        if (data == 0) fail($sformatf("cluster %0d caught up inside the measuring window", k));
        if (r < rate) rate = r;
      end
      $display("FIGURE updates_per_cycle %0.3f", rate);
      if (rate < 0.95) fail($sformatf("%0.3f updates per cycle during the replay burst", rate));

      // caught up, no row lost
      /*verilator unroll_disable*/
      for (int k = 0; k < 4; k++) poll(BW_LAG0 + 4 * k, 32'hFFFF_FFFF, 0, 60000, $sformatf("cluster %0d catches up", k), ok);
      /*verilator unroll_disable*/
      for (int k = 0; k < 4; k++) begin
        wait_mid_row();
        check_rows(k, "after the replay burst");
      end
      meas_reader_stop();
      meas_drain();
      parser.flush();
      /*verilator unroll_disable*/
      foreach (parser.errors[i]) fail(parser.errors[i]);
      begin
        int per_cluster[4] = '{0, 0, 0, 0};
        /*verilator unroll_disable*/
        foreach (parser.records[i]) if (!parser.records[i].aborted) per_cluster[parser.records[i].cluster]++;
        /*verilator unroll_disable*/
        for (int k = 0; k < 4; k++) begin
          note($sformatf("cluster %0d: %0d measurement records", k, per_cluster[k]));
          if (per_cluster[k] == 0) fail($sformatf("cluster %0d sent no measurement record", k));
        end
      end
    endtask


  endclass

endpackage
