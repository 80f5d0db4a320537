// Carrier wipe-off of one 2-bit I/Q sample by the octant of its phase
module trk_carrier_wipe (
  input  logic [1:0] sample_i,
  input  logic [1:0] sample_q,
  input  logic [2:0] octant,
  output logic [4:0] wiped_i,
  output logic [4:0] wiped_q
);

  logic signed [4:0] value_i;
  logic signed [4:0] value_q;
  logic signed [4:0] cosine;
  logic signed [4:0] sine;
  logic signed [4:0] i_cos;
  logic signed [4:0] q_sin;
  logic signed [4:0] q_cos;
  logic signed [4:0] i_sin;

  // sign and magnitude: 00 +1, 01 +3, 10 -1, 11 -3
  assign value_i = sample_i[1] ? (sample_i[0] ? -5'sd3 : -5'sd1) : (sample_i[0] ? 5'sd3 : 5'sd1);
  assign value_q = sample_q[1] ? (sample_q[0] ? -5'sd3 : -5'sd1) : (sample_q[0] ? 5'sd3 : 5'sd1);

  always_comb begin
    case (octant)
      3'd0: cosine = 5'sd2;
      3'd1: cosine = 5'sd1;
      3'd2: cosine = -5'sd1;
      3'd3: cosine = -5'sd2;
      3'd4: cosine = -5'sd2;
      3'd5: cosine = -5'sd1;
      3'd6: cosine = 5'sd1;
      default: cosine = 5'sd2;
    endcase
  end

  always_comb begin
    case (octant)
      3'd0: sine = 5'sd1;
      3'd1: sine = 5'sd2;
      3'd2: sine = 5'sd2;
      3'd3: sine = 5'sd1;
      3'd4: sine = -5'sd1;
      3'd5: sine = -5'sd2;
      3'd6: sine = -5'sd2;
      default: sine = -5'sd1;
    endcase
  end

  assign i_cos = value_i * cosine;
  assign q_sin = value_q * sine;
  assign q_cos = value_q * cosine;
  assign i_sin = value_i * sine;
  assign wiped_i = i_cos + q_sin;
  assign wiped_q = q_cos - i_sin;

endmodule
