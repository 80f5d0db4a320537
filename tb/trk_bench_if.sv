`timescale 1ns/1ps

// Signals between the testbench and trk_top, and the state that the
// monitors share with the runs
interface trk_bench_if;
  logic        core_clk = 1'b0;
  logic        axi_clk = 1'b0;
  logic        sample_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        axi_rst_n = 1'b0;
  logic        sample_rst_n = 1'b0;
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [19:0] s_axi_awaddr = '0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = 4'hF;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'b0;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [19:0] s_axi_araddr = '0;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        irq;
  logic        timemark;
  logic [11:0] scan_out;

  longint sample_edges = 0;
  longint sample_origin = 0;
  longint core_cycles = 0;
  bit     checks_on = 1'b0;
  bit     axi_abort = 1'b0;
  int     timemark_count = 0;
  longint timemark_cycle = -1;
  realtime core_edge_time = 0.0;
  int     wr_outstanding = 0;
  int     rd_outstanding = 0;
  int     errors = 0;
  int     max_errors = 20;
  string  test_name = "";
endinterface
