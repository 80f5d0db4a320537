`timescale 1ns/1ps

// Self-checking testbench of trk_top; the run is chosen with +test=NAME
module trk_top_tb;
  import trk_model_pkg::*;
  import trk_bench_pkg::*;

  trk_bench_if bench_if ();

  // pins
  // Every input of the design is a variable of this module. The runs write
  // the interface from class methods, and the sign-off's simulator does not
  // re-evaluate logic that reads such a signal only through a port, so a
  // decode that is combinational in a netlist would keep its time-0 value.
  // The process below copies each input on every change of the interface
  // signal, in the same time step, so the design sees the runs' timing.
  logic        core_clk = 1'b0;
  logic        axi_clk = 1'b0;
  logic        sample_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        axi_rst_n = 1'b0;
  logic        sample_rst_n = 1'b0;
  logic        s_axi_awvalid = 1'b0;
  logic [19:0] s_axi_awaddr = '0;
  logic [2:0]  s_axi_awprot = 3'b000;
  logic        s_axi_wvalid = 1'b0;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = 4'hF;
  logic        s_axi_bready = 1'b0;
  logic        s_axi_arvalid = 1'b0;
  logic [19:0] s_axi_araddr = '0;
  logic [2:0]  s_axi_arprot = 3'b000;
  logic        s_axi_rready = 1'b0;
  logic [15:0] sample_data = '0;
  logic        scan_en = 1'b0;
  logic [11:0] scan_in = 12'h000;

  initial begin : pins
    forever begin
      core_rst_n    = bench_if.core_rst_n;
      axi_rst_n     = bench_if.axi_rst_n;
      sample_rst_n  = bench_if.sample_rst_n;
      s_axi_awvalid = bench_if.s_axi_awvalid;
      s_axi_awaddr  = bench_if.s_axi_awaddr;
      s_axi_wvalid  = bench_if.s_axi_wvalid;
      s_axi_wdata   = bench_if.s_axi_wdata;
      s_axi_wstrb   = bench_if.s_axi_wstrb;
      s_axi_bready  = bench_if.s_axi_bready;
      s_axi_arvalid = bench_if.s_axi_arvalid;
      s_axi_araddr  = bench_if.s_axi_araddr;
      s_axi_rready  = bench_if.s_axi_rready;
      @(bench_if.core_rst_n or bench_if.axi_rst_n or bench_if.sample_rst_n or bench_if.s_axi_awvalid or
        bench_if.s_axi_awaddr or bench_if.s_axi_wvalid or bench_if.s_axi_wdata or bench_if.s_axi_wstrb or
        bench_if.s_axi_bready or bench_if.s_axi_arvalid or bench_if.s_axi_araddr or bench_if.s_axi_rready);
    end
  end

  trk_top dut (
    .core_clk      (core_clk),
    .axi_clk       (axi_clk),
    .sample_clk    (sample_clk),
    .core_rst_n    (core_rst_n),
    .axi_rst_n     (axi_rst_n),
    .sample_rst_n  (sample_rst_n),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (bench_if.s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awprot  (s_axi_awprot),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (bench_if.s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (bench_if.s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (bench_if.s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (bench_if.s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arprot  (s_axi_arprot),
    .s_axi_rvalid  (bench_if.s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (bench_if.s_axi_rdata),
    .s_axi_rresp   (bench_if.s_axi_rresp),
    .irq           (bench_if.irq),
    .timemark      (bench_if.timemark),
    .sample_data   (sample_data),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (bench_if.scan_out)
  );

  real period_ns = 1.111;
  real watchdog_us = 400.0;
  trk_sample_source src = null;
  trk_bench bench = null;

  function automatic void monitor_fail(string message);
    $display("BENCH FAIL %0t %s: %s", $realtime, bench_if.test_name, message);
    bench_if.errors++;
    if (bench_if.errors >= bench_if.max_errors) begin
      $display("BENCH FAIL %0d checks failed in %s, run stopped", bench_if.errors, bench_if.test_name);
      $finish;
    end
  endfunction

  // clocks
  // axi_clk toggles on every core_clk rising edge, in the same process and
  // time step, so their rising edges coincide without a race. The design's
  // clocks and the interface's change together, so the runs sample the
  // design's outputs before the edge acts.
  initial begin : clocks
    real high_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $rtoi(period_ns * 500.0) / 1000.0;
    forever begin
      #(period_ns - high_ns);
      core_clk = 1'b1;
      axi_clk = ~axi_clk;
      bench_if.core_edge_time = $realtime;
      bench_if.core_clk = core_clk;
      bench_if.axi_clk = axi_clk;
      #(high_ns);
      core_clk = 1'b0;
      bench_if.core_clk = core_clk;
    end
  end

  // The 10 ns sample clock starts on an odd offset, so its edges never meet
  // the core edges at a fixed phase.
  initial begin : sample_clock
    #(3.217);
    forever begin
      sample_clk = 1'b1;
      bench_if.sample_clk = sample_clk;
      #5.0;
      sample_clk = 1'b0;
      bench_if.sample_clk = sample_clk;
      #5.0;
    end
  end

  // samples
  // sample_data for rising edge n is src.sample(n - sample_origin), set on
  // the falling edge before it. sample_origin is the index of the first
  // edge after the last release of sample_rst_n.
  always @(posedge bench_if.sample_clk) bench_if.sample_edges <= bench_if.sample_edges + 1;

  always @(negedge bench_if.sample_clk)
    if (src != null) sample_data <= src.sample(bench_if.sample_edges - bench_if.sample_origin);

  always @(posedge bench_if.core_clk) bench_if.core_cycles <= bench_if.core_cycles + 1;

  // core reset model
  // Every core_clk register takes the pin through the synchronizer's two
  // flops and two more register stages, so stage 3 below is the reset that
  // the core logic sees in the current cycle. The model reads the pin 1 ps
  // after each edge. A pin change in the time step of the edge itself may be
  // taken by that edge or the next, so the early and late copies keep both
  // outcomes, and they differ only then. The ready check starts after eight
  // edges, when the AXI reset has cleared whatever state the design started
  // from.
  logic [3:0] core_reset_early = 4'b0000;
  logic [3:0] core_reset_late = 4'b0000;
  int         core_reset_edges = 0;
  realtime    core_rst_change = -1.0;
  longint     reset_cycles_seen = 0;

  always @(core_rst_n) core_rst_change = $realtime;

  initial begin : core_reset_model
    realtime edge_time;
    bit pin;
    forever begin
      @(posedge core_clk);
      edge_time = $realtime;
      #0.001;
      pin = core_rst_n;
      if (core_rst_change == edge_time) begin
        core_reset_early = {core_reset_early[2:0], pin};
        core_reset_late = {core_reset_late[2:0], !pin};
      end else begin
        if (core_rst_change > edge_time) pin = !pin;
        core_reset_early = {core_reset_early[2:0], pin};
        core_reset_late = {core_reset_late[2:0], pin};
      end
      if (core_reset_edges < 8) core_reset_edges++;
    end
  end

  // No address but BRIDGE_STATUS is taken while the core logic is in reset
  always @(posedge bench_if.core_clk) begin
    if (core_reset_edges >= 8 && !core_reset_early[3] && !core_reset_late[3]) begin
      reset_cycles_seen++;
      if (bench_if.s_axi_awready === 1'b1 && s_axi_awaddr[19:2] != BRIDGE_STATUS[19:2])
        monitor_fail($sformatf("AWREADY high for %h in cycle %0d, with the core logic in reset", s_axi_awaddr,
                               bench_if.core_cycles));
      if (bench_if.s_axi_arready === 1'b1 && s_axi_araddr[19:2] != BRIDGE_STATUS[19:2])
        monitor_fail($sformatf("ARREADY high for %h in cycle %0d, with the core logic in reset", s_axi_araddr,
                               bench_if.core_cycles));
    end
  end

  // monitors
  // Outputs are judged only while checks_on is set, which the runs do once
  // the resets have acted and clear around a reset.
  bit timemark_prev = 1'b0;

  always @(posedge bench_if.core_clk) begin
    if (bench_if.checks_on) begin
      if (bench_if.timemark === 1'b1) begin
        if (timemark_prev) monitor_fail("timemark high for two cycles");
        bench_if.timemark_count <= bench_if.timemark_count + 1;
        bench_if.timemark_cycle <= bench_if.core_cycles;
      end
      if (bench_if.scan_out !== 12'h000) monitor_fail($sformatf("scan_out %h with scan_en low", bench_if.scan_out));
      if ($isunknown({bench_if.irq, bench_if.timemark})) monitor_fail("irq or timemark unknown");
    end
    timemark_prev <= (bench_if.timemark === 1'b1);
  end

  always @(posedge bench_if.axi_clk) begin
    if (bench_if.checks_on && bench_if.axi_rst_n) begin
      if (bench_if.s_axi_bvalid === 1'b1 && bench_if.wr_outstanding == 0) monitor_fail("BVALID with no write outstanding");
      if (bench_if.s_axi_rvalid === 1'b1 && bench_if.rd_outstanding == 0) monitor_fail("RVALID with no read outstanding");
      if ($isunknown({bench_if.s_axi_awready, bench_if.s_axi_wready, bench_if.s_axi_bvalid, bench_if.s_axi_arready,
                      bench_if.s_axi_rvalid}))
        monitor_fail("AXI handshake output unknown");
    end
  end

  initial begin : watchdog
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    #(watchdog_us * 1000.0);
    $display("BENCH FAIL watchdog: %s still running after %0.1f us", bench_if.test_name, watchdog_us);
    $finish;
  end

  initial begin : main
    string name;
    int max_errors;
    name = "workload";
    max_errors = 20;
    void'($value$plusargs("test=%s", name));
    void'($value$plusargs("max_errors=%d", max_errors));
    bench_if.test_name = name;
    bench_if.max_errors = max_errors;
    src = new(32'h5EED_0001);
    bench = new(bench_if, src);
    $display("run %s, core_clk %0.3f ns", name, period_ns);
    bench.run(name);
    bench_if.checks_on = 1'b0;
    $display("core reset: AWREADY and ARREADY checked in %0d cycles of core reset", reset_cycles_seen);
    if (bench_if.errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d checks failed in %s", bench_if.errors, name);
    $finish;
  end

endmodule
