// Reset synchronizer: the pin is sampled by two flops and the result is used
// synchronously, because the scan flops have no asynchronous reset. In test
// mode the pin drives the reset directly so that scan controls it.
module trk_reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  input  logic test_mode,
  output logic rst_n,
  output logic settled
);

  logic rst_n_synced;

  trk_sync u_sync (
    .clk      (clk),
    .data_in  (rst_n_pin),
    .data_out (rst_n_synced)
  );

  assign rst_n = test_mode ? rst_n_pin : rst_n_synced;

  // For assertions only: from an unknown or all-ones start the synchronizer
  // reads released for two edges while the pin is still low.
  assign settled = rst_n_pin && rst_n;

endmodule
