// Tracking cluster: one VLIW engine, the correlator for 64 channels, the host
// port target and the measurement port. Every port is registered inside.
module trk_cluster #(
  parameter int TAPS = 5
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic [1:0]  cluster_id,

  // band words
  input  logic        bw_valid,
  input  logic [1:0]  bw_band,
  input  logic [31:0] bw_row,
  input  logic [63:0] bw_data,
  input  logic        bw_replay,
  output logic        bw_credit,

  // epoch
  input  logic        epoch_valid,
  input  logic [35:0] epoch_sample,

  // measurement records
  output logic        meas_valid,
  output logic        meas_last,
  output logic [63:0] meas_data,
  input  logic        meas_ready,

  // host request/acknowledge
  input  logic        host_req,
  input  logic        host_write,
  input  logic [13:0] host_addr,
  input  logic [31:0] host_wdata,
  output logic        host_ack,
  output logic        host_error,
  output logic [31:0] host_rdata,

  output logic        irq,

  // test
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

endmodule
