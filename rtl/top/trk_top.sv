// Kirkwall-TRK tracking baseband: sample capture and ring, band-word
// broadcast, timebase, measurement gather and the AXI4-Lite bridge around
// four tracking clusters.
module trk_top (
  input  logic        core_clk,
  input  logic        axi_clk,
  input  logic        sample_clk,
  input  logic        core_rst_n,
  input  logic        axi_rst_n,
  input  logic        sample_rst_n,

  // AXI4-Lite slave
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [19:0] s_axi_awaddr,
  input  logic [2:0]  s_axi_awprot,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [19:0] s_axi_araddr,
  input  logic [2:0]  s_axi_arprot,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  output logic        irq,
  output logic        timemark,

  // samples from the front end
  input  logic [15:0] sample_data,

  // test
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [11:0] scan_in,
  output logic [11:0] scan_out
);

endmodule
