// Reset synchronizer: the pin is sampled by two flops and the result is used
// synchronously, because the scan flops have no asynchronous reset. There is
// no test bypass, so the pin reaches only the first flop.
module trk_reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  output logic rst_n,
  output logic settled
);

  trk_sync u_sync (
    .clk      (clk),
    .data_in  (rst_n_pin),
    .data_out (rst_n)
  );

  // For assertions only: from an unknown or all-ones start the synchronizer
  // reads released for two edges while the pin is still low.
  assign settled = rst_n_pin && rst_n;

endmodule
