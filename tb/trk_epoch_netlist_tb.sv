// Epoch strobe across the four partitions, on the synthesized or routed netlists of both levels
`timescale 1ns / 1ps

module trk_epoch_netlist_tb;

`include "trk_netlist_clocks.svh"

  logic        awvalid = 1'b0;
  logic        awready;
  logic [19:0] awaddr = '0;
  logic        wvalid = 1'b0;
  logic        wready;
  logic [31:0] wdata = '0;
  logic        bvalid;
  logic        bready = 1'b0;
  logic [1:0]  bresp;
  logic        timemark;
  int          errors = 0;

  trk_top dut (
    .core_clk, .axi_clk, .sample_clk, .core_rst_n, .axi_rst_n, .sample_rst_n,
    .s_axi_awvalid (awvalid), .s_axi_awready (awready), .s_axi_awaddr (awaddr), .s_axi_awprot (3'd0),
    .s_axi_wvalid (wvalid), .s_axi_wready (wready), .s_axi_wdata (wdata), .s_axi_wstrb (4'hf),
    .s_axi_bvalid (bvalid), .s_axi_bready (bready), .s_axi_bresp (bresp),
    .s_axi_arvalid (1'b0), .s_axi_arready (), .s_axi_araddr ('0), .s_axi_arprot (3'd0),
    .s_axi_rvalid (), .s_axi_rready (1'b1), .s_axi_rdata (), .s_axi_rresp (),
    .irq (), .timemark, .sample_data,
    .scan_en (1'b0), .scan_in ('0), .scan_out ()
  );

  // Probes on the registers' QN pins, so each reads high when its register holds a 0.
  wire timebase_n = dut.\u_timebase.epoch_valid$_SDFF_PP0_ .QN;
  wire [3:0] port_n = {dut.\g_cluster[3].u_port.epoch_valid$_SDFF_PP0_ .QN, dut.\g_cluster[2].u_port.epoch_valid$_SDFF_PP0_ .QN,
                       dut.\g_cluster[1].u_port.epoch_valid$_SDFF_PP0_ .QN, dut.\g_cluster[0].u_port.epoch_valid$_SDFF_PP0_ .QN};
  wire [3:0] input_n = {dut.u_cluster3.\epoch_valid_q$_SDFF_PP0_ .QN, dut.u_cluster2.\epoch_valid_q$_SDFF_PP0_ .QN,
                        dut.u_cluster1.\epoch_valid_q$_SDFF_PP0_ .QN, dut.u_cluster0.\epoch_valid_q$_SDFF_PP0_ .QN};

  // handshakes are sampled at the falling edge and drives change just after the rising one
  task automatic axi_write(input logic [19:0] address, input logic [31:0] data);
    logic address_taken = 1'b0;
    logic data_taken = 1'b0;
    @(posedge axi_clk);
    #0.1;
    awaddr = address;
    wdata = data;
    awvalid = 1'b1;
    wvalid = 1'b1;
    while (awvalid || wvalid) begin
      @(negedge axi_clk);
      address_taken = awvalid && awready;
      data_taken = wvalid && wready;
      @(posedge axi_clk);
      #0.1;
      if (address_taken) awvalid = 1'b0;
      if (data_taken) wvalid = 1'b0;
    end
    bready = 1'b1;
    do @(negedge axi_clk); while (!bvalid);
    if (bresp !== 2'd0) begin
      $display("epoch_netlist: FAIL write of %h to %h answered %0d", data, address, bresp);
      errors++;
    end
    @(posedge axi_clk);
    #0.1;
    bready = 1'b0;
  endtask

  // cycle of the first strobe after programming, from the core clock's falling edges
  int cycle = 0;
  bit armed = 1'b0;
  int timebase_cycle = -1;
  int port_cycle [4] = '{-1, -1, -1, -1};
  int input_cycle [4] = '{-1, -1, -1, -1};
  int timemarks = 0;

  always @(negedge core_clk) begin
    cycle++;
    if (armed) begin
      if (!timebase_n && timebase_cycle < 0) timebase_cycle = cycle;
      for (int k = 0; k < 4; k++) begin
        if (!port_n[k] && port_cycle[k] < 0) port_cycle[k] = cycle;
        if (!input_n[k] && input_cycle[k] < 0) input_cycle[k] = cycle;
      end
      if (timemark) timemarks++;
    end
  end

  initial begin
    #40;
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    repeat (20) @(posedge core_clk);

    // first epoch at sample 128, the end of row 7
    axi_write(20'h0000c, 32'd16384);
    axi_write(20'h00010, 32'd128);
    axi_write(20'h00014, 32'd0);
    axi_write(20'h00004, 32'd1);
    repeat (4) @(posedge core_clk);
    armed = 1'b1;
    if (!timebase_n || port_n != 4'hf || input_n != 4'hf) begin
      $display("epoch_netlist: FAIL a strobe register is set before the samples start");
      errors++;
    end
    repeat (8) @(posedge sample_clk);
    sample_rst_n = 1'b1;

    fork
      wait (input_cycle[0] >= 0 && input_cycle[1] >= 0 && input_cycle[2] >= 0 && input_cycle[3] >= 0);
      #20us;
    join_any
    repeat (20) @(posedge core_clk);

    $display("epoch_netlist: timebase register at cycle %0d, %0d time mark cycles", timebase_cycle, timemarks);
    for (int k = 0; k < 4; k++)
      $display("epoch_netlist: u_cluster%0d port register +%0d, partition input register +%0d", k,
               port_cycle[k] - timebase_cycle, input_cycle[k] - timebase_cycle);
    if (timebase_cycle < 0) begin
      $display("epoch_netlist: FAIL no epoch within 20 us");
      errors++;
    end
    for (int k = 0; k < 4; k++) begin
      if (input_cycle[k] < 0 || input_cycle[k] != input_cycle[0]) begin
        $display("epoch_netlist: FAIL u_cluster%0d captured the strobe at cycle %0d, u_cluster0 at %0d", k,
                 input_cycle[k], input_cycle[0]);
        errors++;
      end
    end
    if (timebase_cycle >= 0 && input_cycle[0] - timebase_cycle > 3) begin
      $display("epoch_netlist: FAIL the partitions captured the strobe %0d cycles after the timebase",
               input_cycle[0] - timebase_cycle);
      errors++;
    end
    if (timemarks != 1) begin
      $display("epoch_netlist: FAIL %0d time mark cycles, not 1", timemarks);
      errors++;
    end
    $display("epoch_netlist: %s", errors ? "FAIL" : "PASS");
    $finish;
  end

endmodule
