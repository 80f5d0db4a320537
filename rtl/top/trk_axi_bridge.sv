// Host bridge: AXI half on axi_clk and core half on core_clk, joined by
// level handshakes that hold whichever core edge is aligned with axi_clk
module trk_axi_bridge (
  input  logic            axi_clk,
  input  logic            axi_reset_n,
  input  logic            core_clk,
  input  logic            core_reset_n,
  input  logic            core_reset_synced,

  // AXI4-Lite slave
  input  logic            s_axi_awvalid,
  output logic            s_axi_awready,
  input  logic [19:0]     s_axi_awaddr,
  input  logic            s_axi_wvalid,
  output logic            s_axi_wready,
  input  logic [31:0]     s_axi_wdata,
  input  logic [3:0]      s_axi_wstrb,
  output logic            s_axi_bvalid,
  input  logic            s_axi_bready,
  output logic [1:0]      s_axi_bresp,
  input  logic            s_axi_arvalid,
  output logic            s_axi_arready,
  input  logic [19:0]     s_axi_araddr,
  output logic            s_axi_rvalid,
  input  logic            s_axi_rready,
  output logic [31:0]     s_axi_rdata,
  output logic [1:0]      s_axi_rresp,

  // top registers
  output logic            reg_req,
  output logic            reg_write,
  output logic [9:0]      reg_address,
  output logic [31:0]     reg_wdata,
  input  logic            reg_ack,
  input  logic [1:0]      reg_resp,
  input  logic [31:0]     reg_rdata,

  // cluster port registers
  output logic [3:0]      host_req,
  output logic            host_write,
  output logic [13:0]     host_addr,
  output logic [31:0]     host_wdata,
  input  logic [3:0]      host_ack,
  input  logic [3:0]      host_error,
  input  logic [3:0][31:0] host_rdata
);

  logic        req;
  logic        req_write;
  logic        req_top;
  logic [3:0]  req_clusters;
  logic [13:0] req_address;
  logic [31:0] req_wdata;
  logic        ack;
  logic [1:0]  ack_resp;
  logic [31:0] ack_rdata;
  logic        quiet;
  logic        resetting;

  trk_bridge_axi u_axi_half (
    .clk            (axi_clk),
    .reset_n        (axi_reset_n),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .core_resetting (resetting),
    .core_quiet     (quiet),
    .core_ack       (ack),
    .core_ack_resp  (ack_resp),
    .core_ack_rdata (ack_rdata),
    .req            (req),
    .req_write      (req_write),
    .req_top        (req_top),
    .req_clusters   (req_clusters),
    .req_address    (req_address),
    .req_wdata      (req_wdata)
  );

  trk_bridge_core u_core_half (
    .clk          (core_clk),
    .reset_n      (core_reset_n),
    .reset_early_n (core_reset_synced),
    .req          (req),
    .req_write    (req_write),
    .req_top      (req_top),
    .req_clusters (req_clusters),
    .req_address  (req_address),
    .req_wdata    (req_wdata),
    .ack          (ack),
    .ack_resp     (ack_resp),
    .ack_rdata    (ack_rdata),
    .quiet        (quiet),
    .resetting    (resetting),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_address  (reg_address),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_resp     (reg_resp),
    .reg_rdata    (reg_rdata),
    .host_req     (host_req),
    .host_write   (host_write),
    .host_addr    (host_addr),
    .host_wdata   (host_wdata),
    .host_ack     (host_ack),
    .host_error   (host_error),
    .host_rdata   (host_rdata)
  );

endmodule
