// Top-side port registers of one cluster, placed next to its pins
module trk_cluster_port (
  input  logic        clk,
  input  logic        reset_n,

  // from the hub
  input  logic        hub_rst_n,
  input  logic        hub_bw_valid,
  input  logic [1:0]  hub_bw_band,
  input  logic [31:0] hub_bw_row,
  input  logic [63:0] hub_bw_data,
  input  logic        hub_bw_replay,
  input  logic        hub_epoch_valid,
  input  logic [35:0] hub_epoch_sample,
  input  logic        hub_host_req,
  input  logic        hub_host_write,
  input  logic [13:0] hub_host_addr,
  input  logic [31:0] hub_host_wdata,
  input  logic        hub_meas_ready,

  // to the cluster
  output logic        rst_n,
  output logic        bw_valid,
  output logic [1:0]  bw_band,
  output logic [31:0] bw_row,
  output logic [63:0] bw_data,
  output logic        bw_replay,
  output logic        epoch_valid,
  output logic [35:0] epoch_sample,
  output logic        host_req,
  output logic        host_write,
  output logic [13:0] host_addr,
  output logic [31:0] host_wdata,
  output logic        meas_ready,

  // from the cluster
  input  logic        bw_credit,
  input  logic        meas_valid,
  input  logic        meas_last,
  input  logic [63:0] meas_data,
  input  logic        host_ack,
  input  logic        host_error,
  input  logic [31:0] host_rdata,
  input  logic        irq,

  // to the hub
  output logic        hub_credit,
  output logic        hub_meas_valid,
  output logic        hub_meas_last,
  output logic [63:0] hub_meas_data,
  output logic        hub_host_ack,
  output logic        hub_host_error,
  output logic [31:0] hub_host_rdata,
  output logic        hub_irq
);

  // the synchronized core reset, with the same two stages as every port
  always_ff @(posedge clk) begin
    rst_n <= hub_rst_n;
  end

  // strobes
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bw_valid <= 1'b0;
      epoch_valid <= 1'b0;
      host_req <= 1'b0;
      meas_ready <= 1'b0;
      hub_credit <= 1'b0;
      hub_meas_valid <= 1'b0;
      hub_host_ack <= 1'b0;
      hub_irq <= 1'b0;
    end else begin
      bw_valid <= hub_bw_valid;
      epoch_valid <= hub_epoch_valid;
      host_req <= hub_host_req;
      meas_ready <= hub_meas_ready;
      hub_credit <= bw_credit;
      hub_meas_valid <= meas_valid;
      hub_host_ack <= host_ack;
      hub_irq <= irq;
    end
  end

  // payloads
  always_ff @(posedge clk) begin
    bw_band <= hub_bw_band;
    bw_row <= hub_bw_row;
    bw_data <= hub_bw_data;
    bw_replay <= hub_bw_replay;
    epoch_sample <= hub_epoch_sample;
    host_write <= hub_host_write;
    host_addr <= hub_host_addr;
    host_wdata <= hub_host_wdata;
    hub_meas_last <= meas_last;
    hub_meas_data <= meas_data;
    hub_host_error <= host_error;
    hub_host_rdata <= host_rdata;
  end

endmodule
