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
  input  logic [11:0] scan_in,
  output logic [11:0] scan_out
);

  logic         core_reset_synced;
  logic         core_reset_stage;
  logic         core_reset_n;
  logic         core_sync_settled;
  logic         core_settled;
  logic [3:0]   cluster_rst_n;
  logic         axi_reset_n;
  logic         sample_reset_n;

  logic         live_valid;
  logic [255:0] live_row;
  logic [31:0]  next_live;
  logic [31:0]  caught_up_row;
  logic [3:0]   ring_read_enable;
  logic [7:0]   ring_read_address;
  logic [255:0] ring_read_row;

  logic [3:0]   hub_bw_valid;
  logic [1:0]   hub_bw_band;
  logic [31:0]  hub_bw_row;
  logic [63:0]  hub_bw_data;
  logic         hub_bw_replay;
  logic         hub_epoch_valid;
  logic [35:0]  hub_epoch_sample;
  logic [3:0]   hub_host_req;
  logic         hub_host_write;
  logic [13:0]  hub_host_addr;
  logic [31:0]  hub_host_wdata;
  logic [3:0]   hub_meas_ready;

  logic [3:0]        hub_credit;
  logic [3:0]        hub_meas_valid;
  logic [3:0]        hub_meas_last;
  logic [3:0][63:0]  hub_meas_data;
  logic [3:0]        hub_host_ack;
  logic [3:0]        hub_host_error;
  logic [3:0][31:0]  hub_host_rdata;
  logic [3:0]        hub_irq;

  logic [3:0][31:0]  expected;
  logic [3:0][7:0]   credits;
  logic [3:0]        lost;
  logic [3:0]        restart;

  logic         epochs_enabled;
  logic [31:0]  epoch_interval;
  logic         epoch_next_write_low;
  logic         epoch_next_write_high;
  logic [31:0]  epoch_next_data;
  logic [31:0]  row_count;
  logic [35:0]  epoch_next;
  logic [31:0]  epoch_count;

  logic         pop_request;
  logic         pop_done;
  logic         pop_empty;
  logic [63:0]  meas_read_data;
  logic [9:0]   meas_count;

  logic         reg_req;
  logic         reg_write;
  logic [9:0]   reg_address;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [1:0]   reg_resp;
  logic [31:0]  reg_rdata;

  logic [3:0]        cluster_bw_valid;
  logic [3:0][1:0]   cluster_bw_band;
  logic [3:0][31:0]  cluster_bw_row;
  logic [3:0][63:0]  cluster_bw_data;
  logic [3:0]        cluster_bw_replay;
  logic [3:0]        cluster_bw_credit;
  logic [3:0]        cluster_epoch_valid;
  logic [3:0][35:0]  cluster_epoch_sample;
  logic [3:0]        cluster_meas_valid;
  logic [3:0]        cluster_meas_last;
  logic [3:0][63:0]  cluster_meas_data;
  logic [3:0]        cluster_meas_ready;
  logic [3:0]        cluster_host_req;
  logic [3:0]        cluster_host_write;
  logic [3:0][13:0]  cluster_host_addr;
  logic [3:0][31:0]  cluster_host_wdata;
  logic [3:0]        cluster_host_ack;
  logic [3:0]        cluster_host_error;
  logic [3:0][31:0]  cluster_host_rdata;
  logic [3:0]        cluster_irq;

  logic [4:0][7:0] scan_chain;

  // resets
  trk_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_pin (core_rst_n),
    .rst_n     (core_reset_synced),
    .settled   (core_sync_settled)
  );

  // The top's core logic takes its reset from a copy as deep as the path to
  // the clusters (hub register and partition input register), so every
  // core_clk register enters and leaves reset in the same cycle.
  always_ff @(posedge core_clk) begin
    core_reset_stage <= core_reset_synced;
    core_reset_n <= core_reset_stage;
  end

  assign core_settled = core_sync_settled && core_reset_n;

  trk_reset_sync u_axi_reset (
    .clk       (axi_clk),
    .rst_n_pin (axi_rst_n),
    .rst_n     (axi_reset_n),
    .settled   ()
  );

  trk_reset_sync u_sample_reset (
    .clk       (sample_clk),
    .rst_n_pin (sample_rst_n),
    .rst_n     (sample_reset_n),
    .settled   ()
  );

  // samples, ring and broadcast
  trk_sample_capture u_capture (
    .sample_clk     (sample_clk),
    .sample_reset_n (sample_reset_n),
    .sample_data    (sample_data),
    .core_clk       (core_clk),
    .core_reset_n   (core_reset_n),
    .scan_en        (scan_en),
    .row_valid      (live_valid),
    .row_data       (live_row)
  );

  trk_ring u_ring (
    .clk          (core_clk),
    .reset_n      (core_reset_n),
    .settled      (core_settled),
    .live_valid   (live_valid),
    .live_index   (next_live[9:0]),
    .live_row     (live_row),
    .read_enable  (ring_read_enable),
    .read_address (ring_read_address),
    .read_row     (ring_read_row)
  );

  trk_broadcast u_broadcast (
    .clk               (core_clk),
    .reset_n           (core_reset_n),
    .settled           (core_settled),
    .scan_en           (scan_en),
    .live_valid        (live_valid),
    .live_row          (live_row),
    .next_live         (next_live),
    .caught_up_row     (caught_up_row),
    .ring_read_enable  (ring_read_enable),
    .ring_read_address (ring_read_address),
    .ring_read_row     (ring_read_row),
    .credit            (hub_credit),
    .restart           (restart),
    .hub_valid         (hub_bw_valid),
    .hub_band          (hub_bw_band),
    .hub_row           (hub_bw_row),
    .hub_data          (hub_bw_data),
    .hub_replay        (hub_bw_replay),
    .expected          (expected),
    .credits           (credits),
    .lost              (lost)
  );

  // receiver time
  trk_timebase u_timebase (
    .clk              (core_clk),
    .reset_n          (core_reset_n),
    .live_valid       (live_valid),
    .epochs_enabled   (epochs_enabled),
    .interval         (epoch_interval),
    .next_write_low   (epoch_next_write_low),
    .next_write_high  (epoch_next_write_high),
    .write_data       (epoch_next_data),
    .row_count        (row_count),
    .epoch_next       (epoch_next),
    .epoch_count      (epoch_count),
    .hub_epoch_valid  (hub_epoch_valid),
    .hub_epoch_sample (hub_epoch_sample),
    .timemark         (timemark)
  );

  // measurements
  trk_meas_gather u_gather (
    .clk         (core_clk),
    .reset_n     (core_reset_n),
    .settled     (core_settled),
    .scan_en     (scan_en),
    .in_valid    (hub_meas_valid),
    .in_last     (hub_meas_last),
    .in_data     (hub_meas_data),
    .ready_next  (hub_meas_ready),
    .pop_request (pop_request),
    .pop_done    (pop_done),
    .pop_empty   (pop_empty),
    .read_data   (meas_read_data),
    .count       (meas_count)
  );

  // host access
  trk_axi_bridge u_bridge (
    .axi_clk       (axi_clk),
    .axi_reset_n   (axi_reset_n),
    .core_clk      (core_clk),
    .core_reset_n  (core_reset_n),
    .core_reset_synced (core_reset_synced),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_address   (reg_address),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_resp      (reg_resp),
    .reg_rdata     (reg_rdata),
    .host_req      (hub_host_req),
    .host_write    (hub_host_write),
    .host_addr     (hub_host_addr),
    .host_wdata    (hub_host_wdata),
    .host_ack      (hub_host_ack),
    .host_error    (hub_host_error),
    .host_rdata    (hub_host_rdata)
  );

  trk_top_regs u_regs (
    .clk                   (core_clk),
    .reset_n               (core_reset_n),
    .reg_req               (reg_req),
    .reg_write             (reg_write),
    .reg_address           (reg_address),
    .reg_wdata             (reg_wdata),
    .reg_ack               (reg_ack),
    .reg_resp              (reg_resp),
    .reg_rdata             (reg_rdata),
    .epochs_enabled        (epochs_enabled),
    .epoch_interval        (epoch_interval),
    .epoch_next_write_low  (epoch_next_write_low),
    .epoch_next_write_high (epoch_next_write_high),
    .epoch_next_data       (epoch_next_data),
    .row_count             (row_count),
    .epoch_next            (epoch_next),
    .epoch_count           (epoch_count),
    .caught_up_row         (caught_up_row),
    .expected              (expected),
    .credits               (credits),
    .lost                  (lost),
    .restart               (restart),
    .meas_count            (meas_count),
    .pop_request           (pop_request),
    .pop_done              (pop_done),
    .pop_empty             (pop_empty),
    .meas_read_data        (meas_read_data),
    .cluster_irq           (hub_irq),
    .irq                   (irq)
  );

  // clusters, each behind its own port registers
  assign scan_chain[0] = scan_in[7:0];

  for (genvar k = 0; k < 4; k++) begin : g_cluster
    trk_cluster_port u_port (
      .clk              (core_clk),
      .reset_n          (core_reset_n),
      .hub_rst_n        (core_reset_synced),
      .rst_n            (cluster_rst_n[k]),
      .hub_bw_valid     (hub_bw_valid[k]),
      .hub_bw_band      (hub_bw_band),
      .hub_bw_row       (hub_bw_row),
      .hub_bw_data      (hub_bw_data),
      .hub_bw_replay    (hub_bw_replay),
      .hub_epoch_valid  (hub_epoch_valid),
      .hub_epoch_sample (hub_epoch_sample),
      .hub_host_req     (hub_host_req[k]),
      .hub_host_write   (hub_host_write),
      .hub_host_addr    (hub_host_addr),
      .hub_host_wdata   (hub_host_wdata),
      .hub_meas_ready   (hub_meas_ready[k]),
      .bw_valid         (cluster_bw_valid[k]),
      .bw_band          (cluster_bw_band[k]),
      .bw_row           (cluster_bw_row[k]),
      .bw_data          (cluster_bw_data[k]),
      .bw_replay        (cluster_bw_replay[k]),
      .epoch_valid      (cluster_epoch_valid[k]),
      .epoch_sample     (cluster_epoch_sample[k]),
      .host_req         (cluster_host_req[k]),
      .host_write       (cluster_host_write[k]),
      .host_addr        (cluster_host_addr[k]),
      .host_wdata       (cluster_host_wdata[k]),
      .meas_ready       (cluster_meas_ready[k]),
      .bw_credit        (cluster_bw_credit[k]),
      .meas_valid       (cluster_meas_valid[k]),
      .meas_last        (cluster_meas_last[k]),
      .meas_data        (cluster_meas_data[k]),
      .host_ack         (cluster_host_ack[k]),
      .host_error       (cluster_host_error[k]),
      .host_rdata       (cluster_host_rdata[k]),
      .irq              (cluster_irq[k]),
      .hub_credit       (hub_credit[k]),
      .hub_meas_valid   (hub_meas_valid[k]),
      .hub_meas_last    (hub_meas_last[k]),
      .hub_meas_data    (hub_meas_data[k]),
      .hub_host_ack     (hub_host_ack[k]),
      .hub_host_error   (hub_host_error[k]),
      .hub_host_rdata   (hub_host_rdata[k]),
      .hub_irq          (hub_irq[k])
    );
  end

  trk_cluster u_cluster0 (
    .core_clk     (core_clk),
    .core_rst_n   (cluster_rst_n[0]),
    .cluster_id   (2'd0),
    .bw_valid     (cluster_bw_valid[0]),
    .bw_band      (cluster_bw_band[0]),
    .bw_row       (cluster_bw_row[0]),
    .bw_data      (cluster_bw_data[0]),
    .bw_replay    (cluster_bw_replay[0]),
    .bw_credit    (cluster_bw_credit[0]),
    .epoch_valid  (cluster_epoch_valid[0]),
    .epoch_sample (cluster_epoch_sample[0]),
    .meas_valid   (cluster_meas_valid[0]),
    .meas_last    (cluster_meas_last[0]),
    .meas_data    (cluster_meas_data[0]),
    .meas_ready   (cluster_meas_ready[0]),
    .host_req     (cluster_host_req[0]),
    .host_write   (cluster_host_write[0]),
    .host_addr    (cluster_host_addr[0]),
    .host_wdata   (cluster_host_wdata[0]),
    .host_ack     (cluster_host_ack[0]),
    .host_error   (cluster_host_error[0]),
    .host_rdata   (cluster_host_rdata[0]),
    .irq          (cluster_irq[0]),
    .scan_en      (scan_en),
    .scan_in      (scan_chain[0]),
    .scan_out     (scan_chain[1])
  );

  trk_cluster u_cluster1 (
    .core_clk     (core_clk),
    .core_rst_n   (cluster_rst_n[1]),
    .cluster_id   (2'd1),
    .bw_valid     (cluster_bw_valid[1]),
    .bw_band      (cluster_bw_band[1]),
    .bw_row       (cluster_bw_row[1]),
    .bw_data      (cluster_bw_data[1]),
    .bw_replay    (cluster_bw_replay[1]),
    .bw_credit    (cluster_bw_credit[1]),
    .epoch_valid  (cluster_epoch_valid[1]),
    .epoch_sample (cluster_epoch_sample[1]),
    .meas_valid   (cluster_meas_valid[1]),
    .meas_last    (cluster_meas_last[1]),
    .meas_data    (cluster_meas_data[1]),
    .meas_ready   (cluster_meas_ready[1]),
    .host_req     (cluster_host_req[1]),
    .host_write   (cluster_host_write[1]),
    .host_addr    (cluster_host_addr[1]),
    .host_wdata   (cluster_host_wdata[1]),
    .host_ack     (cluster_host_ack[1]),
    .host_error   (cluster_host_error[1]),
    .host_rdata   (cluster_host_rdata[1]),
    .irq          (cluster_irq[1]),
    .scan_en      (scan_en),
    .scan_in      (scan_chain[1]),
    .scan_out     (scan_chain[2])
  );

  trk_cluster u_cluster2 (
    .core_clk     (core_clk),
    .core_rst_n   (cluster_rst_n[2]),
    .cluster_id   (2'd2),
    .bw_valid     (cluster_bw_valid[2]),
    .bw_band      (cluster_bw_band[2]),
    .bw_row       (cluster_bw_row[2]),
    .bw_data      (cluster_bw_data[2]),
    .bw_replay    (cluster_bw_replay[2]),
    .bw_credit    (cluster_bw_credit[2]),
    .epoch_valid  (cluster_epoch_valid[2]),
    .epoch_sample (cluster_epoch_sample[2]),
    .meas_valid   (cluster_meas_valid[2]),
    .meas_last    (cluster_meas_last[2]),
    .meas_data    (cluster_meas_data[2]),
    .meas_ready   (cluster_meas_ready[2]),
    .host_req     (cluster_host_req[2]),
    .host_write   (cluster_host_write[2]),
    .host_addr    (cluster_host_addr[2]),
    .host_wdata   (cluster_host_wdata[2]),
    .host_ack     (cluster_host_ack[2]),
    .host_error   (cluster_host_error[2]),
    .host_rdata   (cluster_host_rdata[2]),
    .irq          (cluster_irq[2]),
    .scan_en      (scan_en),
    .scan_in      (scan_chain[2]),
    .scan_out     (scan_chain[3])
  );

  trk_cluster u_cluster3 (
    .core_clk     (core_clk),
    .core_rst_n   (cluster_rst_n[3]),
    .cluster_id   (2'd3),
    .bw_valid     (cluster_bw_valid[3]),
    .bw_band      (cluster_bw_band[3]),
    .bw_row       (cluster_bw_row[3]),
    .bw_data      (cluster_bw_data[3]),
    .bw_replay    (cluster_bw_replay[3]),
    .bw_credit    (cluster_bw_credit[3]),
    .epoch_valid  (cluster_epoch_valid[3]),
    .epoch_sample (cluster_epoch_sample[3]),
    .meas_valid   (cluster_meas_valid[3]),
    .meas_last    (cluster_meas_last[3]),
    .meas_data    (cluster_meas_data[3]),
    .meas_ready   (cluster_meas_ready[3]),
    .host_req     (cluster_host_req[3]),
    .host_write   (cluster_host_write[3]),
    .host_addr    (cluster_host_addr[3]),
    .host_wdata   (cluster_host_wdata[3]),
    .host_ack     (cluster_host_ack[3]),
    .host_error   (cluster_host_error[3]),
    .host_rdata   (cluster_host_rdata[3]),
    .irq          (cluster_irq[3]),
    .scan_en      (scan_en),
    .scan_in      (scan_chain[3]),
    .scan_out     (scan_chain[4])
  );

  // scan: cluster chains in series, the top's own chains are stitched in the layout
  assign scan_out[7:0] = scan_en ? scan_chain[4] : 8'd0;
  assign scan_out[11:8] = 4'd0;

endmodule
