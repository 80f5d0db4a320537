// Slot-0 decode: RV32E integer and branch instructions, everything else a no-op
module trk_engine_decode (
  input  logic [31:0] instr,
  input  logic [7:0]  pc,
  output logic        reads_rs1,
  output logic        reads_rs2,
  output logic        writes_rd,
  output logic [3:0]  alu_op,
  output logic [31:0] operand_a_fixed,
  output logic        operand_a_is_fixed,
  output logic [31:0] operand_b_fixed,
  output logic        operand_b_is_fixed,
  output logic        branch,
  output logic        jal,
  output logic        jalr,
  output logic        ebreak,
  output logic [7:0]  target,
  output logic [11:0] jump_offset
);

  logic [6:0]  opcode;
  logic [2:0]  funct3;
  logic [6:0]  funct7;
  logic [31:0] imm_i;
  logic [31:0] imm_u;
  logic [7:0]  branch_step;
  logic [7:0]  jal_step;
  logic [8:0]  pc_plus_one;

  logic        is_lui;
  logic        is_auipc;
  logic        is_op_imm;
  logic        is_op;
  logic        shift_ok;
  logic        op_ok;

  assign opcode = instr[6:0];
  assign funct3 = instr[14:12];
  assign funct7 = instr[31:25];

  assign imm_i = {{20{instr[31]}}, instr[31:20]};
  assign imm_u = {instr[31:12], 12'd0};

  // bits 11:4 of the B and J immediates
  assign branch_step = {instr[7], instr[30:25], instr[11]};
  assign jal_step    = {instr[20], instr[30:24]};

  assign pc_plus_one = {1'b0, pc} + 9'd1;

  // legal encodings
  assign shift_ok = (funct3 == 3'b001) ? (funct7 == 7'h00) :
                    (funct3 == 3'b101) ? (funct7 == 7'h00 || funct7 == 7'h20) : 1'b1;
  assign op_ok    = (funct7 == 7'h00) || (funct7 == 7'h20 && (funct3 == 3'b000 || funct3 == 3'b101));

  assign is_lui    = opcode == 7'b0110111;
  assign is_auipc  = opcode == 7'b0010111;
  assign jal       = opcode == 7'b1101111;
  assign jalr      = opcode == 7'b1100111 && funct3 == 3'b000;
  assign branch    = opcode == 7'b1100011 && funct3[2:1] != 2'b01;
  assign is_op_imm = opcode == 7'b0010011 && shift_ok;
  assign is_op     = opcode == 7'b0110011 && op_ok;
  assign ebreak    = instr == 32'h0010_0073;

  assign reads_rs1 = jalr || branch || is_op_imm || is_op;
  assign reads_rs2 = branch || is_op;
  assign writes_rd = (is_lui || is_auipc || jal || jalr || is_op_imm || is_op) && instr[10:7] != 4'd0;

  // ALU op; branches subtract for the compare
  always_comb begin
    if (is_op)
      alu_op = {funct7[5], funct3};
    else if (is_op_imm)
      alu_op = {funct3 == 3'b101 && funct7[5], funct3};
    else if (branch)
      alu_op = 4'b1000;
    else
      alu_op = 4'b0000;
  end

  // operands that do not come from registers
  always_comb begin
    operand_a_is_fixed = is_lui || is_auipc || jal || jalr;
    if (is_auipc)
      operand_a_fixed = {20'd0, pc, 4'd0};
    else if (jal || jalr)
      operand_a_fixed = {19'd0, pc_plus_one, 4'd0};
    else
      operand_a_fixed = 32'd0;
  end

  always_comb begin
    operand_b_is_fixed = is_lui || is_auipc || jal || jalr || is_op_imm;
    if (is_lui || is_auipc)
      operand_b_fixed = imm_u;
    else if (is_op_imm)
      operand_b_fixed = imm_i;
    else
      operand_b_fixed = 32'd0;
  end

  // jump targets
  assign target      = pc + (jal ? jal_step : branch_step);
  assign jump_offset = instr[31:20];

endmodule
