// Engine firmware assembler: instruction encodings, bundles and images
package trk_asm_pkg;

  typedef bit [127:0] bundle_t;

  localparam bit [31:0] NOP0  = 32'h0000_0013;
  localparam bit [31:0] NOP1  = 32'h0;
  localparam bit [31:0] NOP2  = 32'h0;
  localparam bit [31:0] NOCTL = 32'h0;
  localparam bundle_t NOP_BUNDLE = {NOCTL, NOP2, NOP1, NOP0};

  function automatic bundle_t bundle(bit [31:0] s0 = NOP0, bit [31:0] s1 = NOP1,
                                     bit [31:0] s2 = NOP2, bit [31:0] ctl = NOCTL);
    return {ctl, s2, s1, s0};
  endfunction

  // Slot 0 formats

  function automatic bit [31:0] rv_r(int funct7, int rs2, int rs1, int funct3, int rd);
    return {7'(funct7), 5'(rs2), 5'(rs1), 3'(funct3), 5'(rd), 7'h33};
  endfunction

  function automatic bit [31:0] rv_i(int imm, int rs1, int funct3, int rd, bit [6:0] opcode);
    bit [11:0] i = 12'(imm);
    return {i, 5'(rs1), 3'(funct3), 5'(rd), opcode};
  endfunction

  function automatic bit [31:0] rv_b(int offset, int rs2, int rs1, int funct3);
    bit [12:0] o = 13'(offset);
    return {o[12], o[10:5], 5'(rs2), 5'(rs1), 3'(funct3), o[4:1], o[11], 7'h63};
  endfunction

  // Byte offset between two bundle addresses
  function automatic int offset(int from, int to);
    return 16 * (to - from);
  endfunction

  // Constant loading, LUI(rd, hi20(v)) then ADDI(rd, rd, lo12(v))
  function automatic int hi20(bit [31:0] value);
    return int'((value + 32'h800) >> 12);
  endfunction

  function automatic int lo12(bit [31:0] value);
    return int'(signed'(value[11:0]));
  endfunction

  // Upper immediates and jumps

  function automatic bit [31:0] LUI(int rd, int imm20);
    return {20'(imm20), 5'(rd), 7'h37};
  endfunction

  function automatic bit [31:0] AUIPC(int rd, int imm20);
    return {20'(imm20), 5'(rd), 7'h17};
  endfunction

  function automatic bit [31:0] JAL(int rd, int offset);
    bit [20:0] o = 21'(offset);
    return {o[20], o[10:1], o[11], o[19:12], 5'(rd), 7'h6F};
  endfunction

  function automatic bit [31:0] JALR(int rd, int rs1, int imm);
    return rv_i(imm, rs1, 0, rd, 7'h67);
  endfunction

  // Branches

  function automatic bit [31:0] BEQ(int rs1, int rs2, int offset);
    return rv_b(offset, rs2, rs1, 0);
  endfunction

  function automatic bit [31:0] BNE(int rs1, int rs2, int offset);
    return rv_b(offset, rs2, rs1, 1);
  endfunction

  function automatic bit [31:0] BLT(int rs1, int rs2, int offset);
    return rv_b(offset, rs2, rs1, 4);
  endfunction

  function automatic bit [31:0] BGE(int rs1, int rs2, int offset);
    return rv_b(offset, rs2, rs1, 5);
  endfunction

  function automatic bit [31:0] BLTU(int rs1, int rs2, int offset);
    return rv_b(offset, rs2, rs1, 6);
  endfunction

  function automatic bit [31:0] BGEU(int rs1, int rs2, int offset);
    return rv_b(offset, rs2, rs1, 7);
  endfunction

  // Register-immediate

  function automatic bit [31:0] ADDI(int rd, int rs1, int imm);
    return rv_i(imm, rs1, 0, rd, 7'h13);
  endfunction

  function automatic bit [31:0] SLTI(int rd, int rs1, int imm);
    return rv_i(imm, rs1, 2, rd, 7'h13);
  endfunction

  function automatic bit [31:0] SLTIU(int rd, int rs1, int imm);
    return rv_i(imm, rs1, 3, rd, 7'h13);
  endfunction

  function automatic bit [31:0] XORI(int rd, int rs1, int imm);
    return rv_i(imm, rs1, 4, rd, 7'h13);
  endfunction

  function automatic bit [31:0] ORI(int rd, int rs1, int imm);
    return rv_i(imm, rs1, 6, rd, 7'h13);
  endfunction

  function automatic bit [31:0] ANDI(int rd, int rs1, int imm);
    return rv_i(imm, rs1, 7, rd, 7'h13);
  endfunction

  function automatic bit [31:0] SLLI(int rd, int rs1, int shamt);
    return rv_i(shamt & 31, rs1, 1, rd, 7'h13);
  endfunction

  function automatic bit [31:0] SRLI(int rd, int rs1, int shamt);
    return rv_i(shamt & 31, rs1, 5, rd, 7'h13);
  endfunction

  function automatic bit [31:0] SRAI(int rd, int rs1, int shamt);
    return rv_i(32'h400 | (shamt & 31), rs1, 5, rd, 7'h13);
  endfunction

  // Register-register

  function automatic bit [31:0] ADD(int rd, int rs1, int rs2);
    return rv_r('h00, rs2, rs1, 0, rd);
  endfunction

  function automatic bit [31:0] SUB(int rd, int rs1, int rs2);
    return rv_r('h20, rs2, rs1, 0, rd);
  endfunction

  function automatic bit [31:0] SLL(int rd, int rs1, int rs2);
    return rv_r('h00, rs2, rs1, 1, rd);
  endfunction

  function automatic bit [31:0] SLT(int rd, int rs1, int rs2);
    return rv_r('h00, rs2, rs1, 2, rd);
  endfunction

  function automatic bit [31:0] SLTU(int rd, int rs1, int rs2);
    return rv_r('h00, rs2, rs1, 3, rd);
  endfunction

  function automatic bit [31:0] XOR(int rd, int rs1, int rs2);
    return rv_r('h00, rs2, rs1, 4, rd);
  endfunction

  function automatic bit [31:0] SRL(int rd, int rs1, int rs2);
    return rv_r('h00, rs2, rs1, 5, rd);
  endfunction

  function automatic bit [31:0] SRA(int rd, int rs1, int rs2);
    return rv_r('h20, rs2, rs1, 5, rd);
  endfunction

  function automatic bit [31:0] OR(int rd, int rs1, int rs2);
    return rv_r('h00, rs2, rs1, 6, rd);
  endfunction

  function automatic bit [31:0] AND(int rd, int rs1, int rs2);
    return rv_r('h00, rs2, rs1, 7, rd);
  endfunction

  function automatic bit [31:0] EBREAK();
    return 32'h0010_0073;
  endfunction

  // Slot 1

  function automatic bit [31:0] slot1(int op, int rd, int rs1, int rs2, bit h1, bit h2);
    return {16'b0, h2, h1, 4'(rs2), 4'(rs1), 4'(rd), 2'(op)};
  endfunction

  function automatic bit [31:0] MUL(int rd, int rs1, int rs2, bit h1 = 0, bit h2 = 0);
    return slot1(1, rd, rs1, rs2, h1, h2);
  endfunction

  function automatic bit [31:0] MAC(int rd, int rs1, int rs2, bit h1 = 0, bit h2 = 0);
    return slot1(2, rd, rs1, rs2, h1, h2);
  endfunction

  function automatic bit [31:0] MSU(int rd, int rs1, int rs2, bit h1 = 0, bit h2 = 0);
    return slot1(3, rd, rs1, rs2, h1, h2);
  endfunction

  // Slot 2

  function automatic bit [31:0] slot2(int op, int rd, int rs1, int rs2, bit last = 0);
    return {15'b0, last, 4'(rs2), 4'(rs1), 4'(rd), 4'(op)};
  endfunction

  function automatic bit [31:0] LW(int rd, int rs1);
    return slot2(1, rd, rs1, 0);
  endfunction

  function automatic bit [31:0] SW(int rs1, int rs2);
    return slot2(2, 0, rs1, rs2);
  endfunction

  function automatic bit [31:0] POP(int rd);
    return slot2(3, rd, 0, 0);
  endfunction

  function automatic bit [31:0] UPDC(int rs1, int rs2);
    return slot2(4, 0, rs1, rs2);
  endfunction

  function automatic bit [31:0] UPDK(int rs1, int rs2);
    return slot2(5, 0, rs1, rs2);
  endfunction

  // The word sent is {rs2, rs1}
  function automatic bit [31:0] MPUSH(int rs1, int rs2, bit last = 0);
    return slot2(6, 0, rs1, rs2, last);
  endfunction

  function automatic bit [31:0] IRQ();
    return slot2(7, 0, 0, 0);
  endfunction

  // Control word

  function automatic bit [31:0] LOOP0(int last_bundle, int count);
    return {2'd1, 10'b0, 12'(count), 8'(last_bundle)};
  endfunction

  function automatic bit [31:0] LOOP1(int last_bundle, int count);
    return {2'd2, 10'b0, 12'(count), 8'(last_bundle)};
  endfunction

  // Firmware image with labels. A program with forward references is built
  // twice: the first pass records the labels and the second uses them.
  class trk_image;
    string name;
    bundle_t word[256];
    int length;
    int labels[string];

    function new(string name = "");
      this.name = name;
      restart();
    endfunction

    function void restart();
      foreach (word[a]) word[a] = NOP_BUNDLE;
      length = 0;
    endfunction

    function int here();
      return length;
    endfunction

    function void put(bundle_t b);
      void'(emit(b));
    endfunction

    function int emit(bundle_t b);
      if (length > 255) $fatal(1, "image %s: more than 256 bundles", name);
      word[length] = b;
      length++;
      return length - 1;
    endfunction

    function void mark(string label);
      labels[label] = length;
    endfunction

    function int at(string label);
      return labels.exists(label) ? labels[label] : 0;
    endfunction

    // Byte offset from the bundle about to be emitted to a label
    function int to(string label);
      return offset(length, at(label));
    endfunction

    function void set(int a, bundle_t b);
      word[a & 255] = b;
    endfunction

    function bundle_t get(int a);
      return word[a & 255];
    endfunction

    function bit [31:0] host_word(int a);
      bundle_t b = word[(a >> 2) & 255];
      return b[32 * (a & 3) +: 32];
    endfunction
  endclass

endpackage
