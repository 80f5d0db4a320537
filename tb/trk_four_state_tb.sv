// Control outputs of trk_top after reset, with no traffic, in a four-state simulation
`timescale 1ns / 1ps

module trk_four_state_tb;

  logic core_clk = 1'b0;
  logic axi_clk = 1'b0;
  logic sample_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic sample_rst_n = 1'b0;

  wire        awready, wready, bvalid, arready, rvalid, irq, timemark;
  wire [1:0]  bresp, rresp;
  wire [31:0] rdata;
  wire [11:0] scan_out;

  initial forever begin
    #0.5555 core_clk = 1'b1;
    axi_clk = ~axi_clk;
    #0.5555 core_clk = 1'b0;
  end
  initial begin
    #3.217;
    forever #5 sample_clk = ~sample_clk;
  end

  trk_top dut (
    .core_clk, .axi_clk, .sample_clk, .core_rst_n, .axi_rst_n, .sample_rst_n,
    .s_axi_awvalid (1'b0), .s_axi_awready (awready), .s_axi_awaddr (20'd0), .s_axi_awprot (3'd0),
    .s_axi_wvalid (1'b0), .s_axi_wready (wready), .s_axi_wdata (32'd0), .s_axi_wstrb (4'h0),
    .s_axi_bvalid (bvalid), .s_axi_bready (1'b0), .s_axi_bresp (bresp),
    .s_axi_arvalid (1'b0), .s_axi_arready (arready), .s_axi_araddr (20'd0), .s_axi_arprot (3'd0),
    .s_axi_rvalid (rvalid), .s_axi_rready (1'b0), .s_axi_rdata (rdata), .s_axi_rresp (rresp),
    .irq, .timemark, .sample_data (16'd0),
    .scan_en (1'b0), .scan_in (12'd0), .scan_out
  );

  // every output but the read data and the scan outputs
  wire [10:0] controls = {awready, wready, bvalid, bresp, arready, rvalid, rresp, irq, timemark};
  localparam string NAMES [11] = '{"awready", "wready", "bvalid", "bresp[1]", "bresp[0]", "arready", "rvalid",
                                   "rresp[1]", "rresp[0]", "irq", "timemark"};

  int unknown [11] = '{default: 0};
  int total = 0;

  initial begin
    // Resets are held through 20 sample clocks, so every synchronizer and the sample reset's
    // four-clock minimum see them with the clocks running.
    #200;
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    sample_rst_n = 1'b1;
    repeat (50) @(posedge core_clk);

    repeat (500) begin
      @(negedge core_clk);
      for (int bit_index = 0; bit_index < 11; bit_index++)
        if ($isunknown(controls[10 - bit_index])) unknown[bit_index]++;
    end
    for (int bit_index = 0; bit_index < 11; bit_index++) begin
      if (unknown[bit_index]) $display("four_state: %s unknown in %0d of 500 cycles", NAMES[bit_index], unknown[bit_index]);
      total += unknown[bit_index];
    end
    $display("four_state: %0d unknown control samples in 500 cycles after reset", total);
    if (total) $error("four_state: FAIL");
    else $display("four_state: PASS");
    $finish;
  end

endmodule
