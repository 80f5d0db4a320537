// Slot-1 multiply-accumulate. The multiplier is Booth-recoded in decode, so
// execute only selects the radix-4 partial products and compresses them to a sum
// and carry; in the next stage one 32-bit add combines them with ACC for MUL,
// MAC or MSU.
module trk_engine_mac (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] decode_a,
  input  logic [15:0] decode_b,
  input  logic [1:0]  op,
  output logic [31:0] result
);

  localparam logic [1:0] OpMul = 2'd1;
  localparam logic [1:0] OpMsu = 2'd3;

  logic [16:0]      b_extended;
  logic [7:0]       decode_negative;
  logic [7:0]       decode_single;
  logic [7:0]       decode_double;
  logic [15:0]      operand_a;
  logic [7:0]       negative;
  logic [7:0]       single;
  logic [7:0]       double;
  logic [17:0]      a_double;
  logic [8:0][31:0] row;
  logic [31:0]      level1_sum [3];
  logic [31:0]      level1_carry [3];
  logic [31:0]      level2_sum [2];
  logic [31:0]      level2_carry [2];
  logic [31:0]      level3_sum;
  logic [31:0]      level3_carry;
  logic [31:0]      product_sum;
  logic [31:0]      product_carry;

  logic [1:0]       m_op;
  logic [31:0]      m_sum;
  logic [31:0]      m_carry;
  logic [31:0]      accumulator;
  logic             m_subtract;
  logic [31:0]      third;
  logic [31:0]      sum_in;
  logic [31:0]      carry_in;
  logic [31:0]      merged_sum;
  logic [31:0]      merged_carry;

  // Booth recoding in decode
  assign b_extended = {decode_b, 1'b0};

  always_comb begin
    for (int digit = 0; digit < 8; digit++) begin
      logic [2:0] triple;
      triple = b_extended[2 * digit +: 3];
      decode_negative[digit] = triple[2] && !(triple[1] && triple[0]);
      decode_single[digit]   = triple[1] ^ triple[0];
      decode_double[digit]   = (triple == 3'b100) || (triple == 3'b011);
    end
  end

  always_ff @(posedge clk) begin
    operand_a <= decode_a;
    negative  <= decode_negative;
    single    <= decode_single;
    double    <= decode_double;
  end

  // Partial products. Each row keeps 18 bits with its sign bit inverted, and row 8
  // adds the constant -sum(2^(17+2i)) that this takes back, together with the +1
  // of each negative row, so the upper columns stay short.
  assign a_double = {operand_a[15], operand_a, 1'b0};

  always_comb begin
    row[8] = 32'h5556_0000;
    for (int digit = 0; digit < 8; digit++) begin
      logic [17:0] magnitude;
      logic [17:0] partial;

      magnitude = single[digit] ? {{2{operand_a[15]}}, operand_a} : (double[digit] ? a_double : 18'd0);
      partial   = negative[digit] ? ~magnitude : magnitude;
      row[digit] = 32'({~partial[17], partial[16:0]}) << (2 * digit);
      row[8][2 * digit] = negative[digit];
    end
  end

  // carry-save tree, 9 rows to 2 in four levels
  always_comb begin
    for (int group = 0; group < 3; group++) begin
      level1_sum[group]   = row[3 * group] ^ row[3 * group + 1] ^ row[3 * group + 2];
      level1_carry[group] = ((row[3 * group] & row[3 * group + 1]) |
                             (row[3 * group] & row[3 * group + 2]) |
                             (row[3 * group + 1] & row[3 * group + 2])) << 1;
    end

    level2_sum[0]   = level1_sum[0] ^ level1_carry[0] ^ level1_sum[1];
    level2_carry[0] = ((level1_sum[0] & level1_carry[0]) |
                       (level1_sum[0] & level1_sum[1]) |
                       (level1_carry[0] & level1_sum[1])) << 1;
    level2_sum[1]   = level1_carry[1] ^ level1_sum[2] ^ level1_carry[2];
    level2_carry[1] = ((level1_carry[1] & level1_sum[2]) |
                       (level1_carry[1] & level1_carry[2]) |
                       (level1_sum[2] & level1_carry[2])) << 1;

    level3_sum   = level2_sum[0] ^ level2_carry[0] ^ level2_sum[1];
    level3_carry = ((level2_sum[0] & level2_carry[0]) |
                    (level2_sum[0] & level2_sum[1]) |
                    (level2_carry[0] & level2_sum[1])) << 1;

    product_sum   = level3_sum ^ level3_carry ^ level2_carry[1];
    product_carry = ((level3_sum & level3_carry) |
                     (level3_sum & level2_carry[1]) |
                     (level3_carry & level2_carry[1])) << 1;
  end

  // accumulate stage
  always_ff @(posedge clk) begin
    if (!rst_n)
      m_op <= 2'd0;
    else
      m_op <= op;
    m_sum   <= product_sum;
    m_carry <= product_carry;
  end

  // ACC - P is ACC + ~sum + ~carry + 2: one in the free carry bit, one as carry-in
  assign m_subtract = m_op == OpMsu;
  assign third      = (m_op == OpMul) ? 32'd0 : accumulator;
  assign sum_in     = m_subtract ? ~m_sum : m_sum;
  assign carry_in   = m_subtract ? ~m_carry : m_carry;

  assign merged_sum   = third ^ sum_in ^ carry_in;
  assign merged_carry = {((third[30:0] & sum_in[30:0]) |
                          (third[30:0] & carry_in[30:0]) |
                          (sum_in[30:0] & carry_in[30:0])), m_subtract};

  assign result = merged_sum + merged_carry + {31'd0, m_subtract};

  always_ff @(posedge clk) begin
    if (!rst_n)
      accumulator <= 32'd0;
    else if (m_op != 2'd0)
      accumulator <= result;
  end

endmodule
