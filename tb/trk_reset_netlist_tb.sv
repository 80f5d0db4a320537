// Core reset registers of the top and the four partitions, on the RTL (default) or on the netlists of both levels (NETLIST)
`timescale 1ns / 1ps

module trk_reset_netlist_tb;

`include "trk_netlist_clocks.svh"

  int errors = 0;

  trk_top dut (
    .core_clk, .axi_clk, .sample_clk, .core_rst_n, .axi_rst_n, .sample_rst_n,
    .s_axi_awvalid (1'b0), .s_axi_awready (), .s_axi_awaddr ('0), .s_axi_awprot (3'd0),
    .s_axi_wvalid (1'b0), .s_axi_wready (), .s_axi_wdata ('0), .s_axi_wstrb (4'hf),
    .s_axi_bvalid (), .s_axi_bready (1'b1), .s_axi_bresp (),
    .s_axi_arvalid (1'b0), .s_axi_arready (), .s_axi_araddr ('0), .s_axi_arprot (3'd0),
    .s_axi_rvalid (), .s_axi_rready (1'b1), .s_axi_rdata (), .s_axi_rresp (),
    .irq (), .timemark (), .sample_data,
    .scan_en (1'b0), .scan_in ('0), .scan_out ()
  );

  // probes, in pipeline order: synchronizer output, the top's first copy
  // stage, the four hub registers, the top's copy and the four partition
  // input registers
`ifdef NETLIST
  // Flop cells have only QN. Whether synthesis moved an inverter across a
  // register is not known, so each probe's polarity is taken in reset.
  wire [10:0] probe_raw = {
    dut.u_cluster3.\rst_n$_DFF_P_ .QN, dut.u_cluster2.\rst_n$_DFF_P_ .QN,
    dut.u_cluster1.\rst_n$_DFF_P_ .QN, dut.u_cluster0.\rst_n$_DFF_P_ .QN,
    dut.\core_reset_n$_DFF_P_ .QN,
    dut.\g_cluster[3].u_port.rst_n$_DFF_P_ .QN, dut.\g_cluster[2].u_port.rst_n$_DFF_P_ .QN,
    dut.\g_cluster[1].u_port.rst_n$_DFF_P_ .QN, dut.\g_cluster[0].u_port.rst_n$_DFF_P_ .QN,
    dut.\core_reset_stage$_DFF_P_ .QN,
    dut.\u_core_reset.u_sync.stage2$_DFF_P_ .QN};
`else
  wire [10:0] probe_raw = {
    dut.u_cluster3.rst_n, dut.u_cluster2.rst_n, dut.u_cluster1.rst_n, dut.u_cluster0.rst_n,
    dut.core_reset_n,
    dut.g_cluster[3].u_port.rst_n, dut.g_cluster[2].u_port.rst_n, dut.g_cluster[1].u_port.rst_n,
    dut.g_cluster[0].u_port.rst_n,
    dut.core_reset_stage,
    dut.core_reset_synced};
`endif

  // edges between the pin and each probe, less one
  localparam int DEPTH [11] = '{1, 2, 2, 2, 2, 2, 3, 3, 3, 3, 3};
  localparam string NAME [11] = '{"synchronizer output", "first copy stage", "hub register 0", "hub register 1",
                                  "hub register 2", "hub register 3", "top copy", "u_cluster0 input register",
                                  "u_cluster1 input register", "u_cluster2 input register",
                                  "u_cluster3 input register"};

  // pin model: stage[d] is the pin as taken d edges ago
  logic [3:0]  stage = '0;
  logic [10:0] polarity = '0;
  logic [10:0] probe;
  bit          armed = 1'b0;
  longint      compared = 0;
  int          changes [11] = '{default: 0};
  logic [10:0] probe_before = '0;

  always @(posedge core_clk) stage <= {stage[2:0], core_rst_n};

  assign probe = probe_raw ^ polarity;

  // Values are read at the falling edge, half a cycle after they changed
  always @(negedge core_clk) begin
    if (armed) begin
      compared++;
      for (int i = 0; i < 11; i++) begin
        if (probe[i] !== stage[DEPTH[i]]) begin
          if (errors < 20)
            $display("reset_netlist: FAIL %s reads %b in cycle %0d, the pin gives %b", NAME[i], probe[i], compared,
                     stage[DEPTH[i]]);
          errors++;
        end
        if (probe[i] !== probe_before[i]) changes[i]++;
      end
      if (probe[10:6] != {5{probe[6]}}) begin
        if (errors < 20) $display("reset_netlist: FAIL top copy and partitions differ in cycle %0d: %b", compared,
                                  probe[10:6]);
        errors++;
      end
    end
    probe_before = probe;
  end

  // A pin change lands 0.2 ns or 0.7 ns after a core edge, so the edge that
  // takes it is never in doubt, and each hold covers both axi_clk phases.
  task automatic pin(bit value, int wait_cycles, bit late);
    @(posedge core_clk);
    if (late) @(posedge core_clk);
    #0.2;
    core_rst_n = value;
    repeat (wait_cycles) @(posedge core_clk);
  endtask

  initial begin
    // polarity in reset, from the raw values after eight cycles of a low pin
    repeat (8) @(posedge core_clk);
    #0.3;
    polarity = probe_raw;
    probe_before = '0;
    if ($isunknown(probe_raw)) begin
      $display("reset_netlist: FAIL probes unknown in reset: %b", probe_raw);
      errors++;
    end
    armed = 1'b1;

    #30;
    axi_rst_n = 1'b1;
    pin(1'b1, 20, 1'b0);
    sample_rst_n = 1'b1;
    for (int i = 0; i < 8; i++) begin
      pin(1'b0, 8 + i, i[0]);
      pin(1'b1, 12 + 3 * i, i[1]);
    end
    #0.5;
    core_rst_n = 1'b0;
    repeat (10) @(posedge core_clk);
    #0.5;
    core_rst_n = 1'b1;
    repeat (10) @(posedge core_clk);
    @(negedge core_clk);
    armed = 1'b0;

    $display("reset_netlist: %0d cycles compared, every probe checked in each", compared);
    for (int i = 0; i < 11; i++) begin
      if (changes[i] != 19) begin
        $display("reset_netlist: FAIL %s changed %0d times, the pin 19 times", NAME[i], changes[i]);
        errors++;
      end
    end
    $display("reset_netlist: %s", errors ? "FAIL" : "PASS");
    $finish;
  end

endmodule
