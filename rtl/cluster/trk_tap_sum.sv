// One tap of one arm: the selected wiped samples, each signed by its chip,
// summed by a balanced tree
module trk_tap_sum (
  input  logic [4:0]  value [16],
  input  logic [15:0] chip,
  input  logic [15:0] select,
  output logic [8:0]  sum
);

  logic [5:0] term [16];
  logic [6:0] level1 [8];
  logic [7:0] level2 [4];
  logic [8:0] level3 [2];

  // signed terms
  always_comb begin
    for (int t = 0; t < 16; t++) begin
      logic [5:0] extended;
      extended = {value[t][4], value[t]};
      if (!select[t])
        term[t] = 6'd0;
      else if (chip[t])
        term[t] = -extended;
      else
        term[t] = extended;
    end
  end

  // adder tree
  always_comb begin
    for (int i = 0; i < 8; i++)
      level1[i] = {term[2*i][5], term[2*i]} + {term[2*i+1][5], term[2*i+1]};
    for (int i = 0; i < 4; i++)
      level2[i] = {level1[2*i][6], level1[2*i]} + {level1[2*i+1][6], level1[2*i+1]};
    for (int i = 0; i < 2; i++)
      level3[i] = {level2[2*i][7], level2[2*i]} + {level2[2*i+1][7], level2[2*i+1]};
  end

  assign sum = level3[0] + level3[1];

endmodule
