// Slot-0 ALU and branch compare; op is {funct7[5], funct3} as in RV32
module trk_engine_alu (
  input  logic [31:0] operand_a,
  input  logic [31:0] operand_b,
  input  logic [3:0]  op,
  input  logic [2:0]  branch_cond,
  output logic [31:0] result,
  output logic        branch_true
);

  logic        subtract;
  logic [31:0] addend;
  logic [32:0] sum;
  logic        equal;
  logic        less_unsigned;
  logic        less_signed;
  logic        shift_left;
  logic        shift_fill;
  logic [31:0] shift_in;
  logic [31:0] shift_right;
  logic [31:0] shift_out;
  logic [4:0]  shift_amount;

  // adder, also the compare
  assign subtract = op == 4'b1000 || op[2:1] == 2'b01;
  assign addend   = subtract ? ~operand_b : operand_b;
  assign sum      = {1'b0, operand_a} + {1'b0, addend} + {32'd0, subtract};

  assign equal         = operand_a == operand_b;
  assign less_unsigned = !sum[32];
  assign less_signed   = (operand_a[31] != operand_b[31]) ? operand_a[31] : sum[31];

  // shifter; a left shift runs through the right shifter bit-reversed
  assign shift_left   = op[2:0] == 3'b001;
  assign shift_fill   = op[3] && operand_a[31];
  assign shift_amount = operand_b[4:0];

  always_comb begin
    for (int bit_index = 0; bit_index < 32; bit_index++)
      shift_in[bit_index] = shift_left ? operand_a[31 - bit_index] : operand_a[bit_index];
  end

  assign shift_right = 32'(signed'({shift_fill, shift_in}) >>> shift_amount);

  always_comb begin
    for (int bit_index = 0; bit_index < 32; bit_index++)
      shift_out[bit_index] = shift_left ? shift_right[31 - bit_index] : shift_right[bit_index];
  end

  // result
  always_comb begin
    case (op[2:0])
      3'b000:  result = sum[31:0];
      3'b001:  result = shift_out;
      3'b010:  result = {31'd0, less_signed};
      3'b011:  result = {31'd0, less_unsigned};
      3'b100:  result = operand_a ^ operand_b;
      3'b101:  result = shift_out;
      3'b110:  result = operand_a | operand_b;
      default: result = operand_a & operand_b;
    endcase
  end

  // branch condition
  always_comb begin
    case (branch_cond)
      3'b000:  branch_true = equal;
      3'b001:  branch_true = !equal;
      3'b100:  branch_true = less_signed;
      3'b101:  branch_true = !less_signed;
      3'b110:  branch_true = less_unsigned;
      3'b111:  branch_true = !less_unsigned;
      default: branch_true = 1'b0;
    endcase
  end

endmodule
