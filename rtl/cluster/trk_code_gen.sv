// Chip state step for one update: the window moves down by up to eight chips
// and the two Galois registers run the same number of steps, restarting at the
// end of the code period. Every step is built in parallel and the chip count
// only picks the result, so the count arrives late on the path.
module trk_code_gen (
  input  logic [3:0]  advance,
  input  logic [15:0] chip_index,
  input  logic [15:0] to_end,
  input  logic [15:0] to_wrap,
  input  logic [15:0] window,
  input  logic [13:0] g1,
  input  logic [13:0] g2,
  input  logic [15:0] code_length,
  input  logic [13:0] g1_mask,
  input  logic [13:0] g2_mask,
  input  logic [13:0] g2_init,
  output logic [15:0] next_chip_index,
  output logic [15:0] next_to_end,
  output logic [15:0] next_to_wrap,
  output logic [15:0] next_window,
  output logic [13:0] next_g1,
  output logic [13:0] next_g2
);

  logic [13:0] g1_step [9];
  logic [13:0] g2_step [9];
  logic [7:0]  new_chips;
  logic [23:0] shifted;
  logic [16:0] index_sum;
  logic [16:0] index_wrapped;
  logic [16:0] end_left;
  logic [16:0] end_reloaded;
  logic [16:0] wrap_left;
  logic [16:0] wrap_reloaded;

  // generator steps
  always_comb begin
    g1_step[0] = g1;
    g2_step[0] = g2;
    for (int j = 0; j < 8; j++) begin
      new_chips[j] = g1_step[j][0] ^ g2_step[j][0];
      if (to_wrap == 16'(j)) begin
        g1_step[j+1] = 14'h3FFF;
        g2_step[j+1] = g2_init;
      end else begin
        g1_step[j+1] = (g1_step[j] >> 1) ^ (g1_step[j][0] ? g1_mask : 14'd0);
        g2_step[j+1] = (g2_step[j] >> 1) ^ (g2_step[j][0] ? g2_mask : 14'd0);
      end
    end
  end

  // at most eight steps, since the code rate is below half a chip per sample
  assign next_g1 = g1_step[advance > 4'd8 ? 4'd8 : advance];
  assign next_g2 = g2_step[advance > 4'd8 ? 4'd8 : advance];

  // window shift
  assign shifted = {new_chips, window} >> advance;
  assign next_window = shifted[15:0];

  // chip index and generator distance to the period end, both modulo L
  assign index_sum = {1'b0, chip_index} + 17'(advance);
  assign index_wrapped = index_sum - {1'b0, code_length};
  assign next_chip_index = index_wrapped[16] ? index_sum[15:0] : index_wrapped[15:0];

  // chips to the period end, 1 to L
  assign end_left = {1'b0, to_end} - 17'(advance);
  assign end_reloaded = end_left + {1'b0, code_length};
  assign next_to_end = (end_left[16] || end_left == 17'd0) ? end_reloaded[15:0] : end_left[15:0];

  assign wrap_left = {1'b0, to_wrap} - 17'(advance);
  assign wrap_reloaded = wrap_left + {1'b0, code_length};
  assign next_to_wrap = wrap_left[16] ? wrap_reloaded[15:0] : wrap_left[15:0];

endmodule
