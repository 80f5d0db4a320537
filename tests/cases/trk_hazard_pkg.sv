// Directed engine programs for pipeline hazards, loops and register write order
package trk_hazard_pkg;

  import trk_asm_pkg::*;

  localparam int RESULTS = 'h100;

  function automatic void li(trk_image img, int rd, bit [31:0] value);
    if (value == 32'(lo12(value))) begin
      img.put(bundle(ADDI(rd, 0, lo12(value))));
    end else begin
      img.put(bundle(LUI(rd, hi20(value))));
      if (lo12(value) != 0) img.put(bundle(ADDI(rd, rd, lo12(value))));
    end
  endfunction

  function automatic void start_results(trk_image img);
    li(img, 15, RESULTS);
  endfunction

  // Result stores are kept two bundles apart so that they never meet a full
  // write buffer, whichever cycle the buffer commits in
  function automatic void result(trk_image img, int r);
    img.put(bundle(ADDI(15, 15, 4), NOP1, SW(15, r)));
    img.put(NOP_BUNDLE);
    img.put(NOP_BUNDLE);
  endfunction

  function automatic void finish(trk_image img);
    img.put(bundle(EBREAK()));
  endfunction

  // EBREAK alone
  function automatic trk_image baseline();
    trk_image img = new("baseline");
    finish(img);
    return img;
  endfunction

  // Dependent MAC chain on ACC, then slot-1 results read by the next bundle's slot 1
  function automatic trk_image mac_chain();
    trk_image img = new("mac_chain");
    start_results(img);
    li(img, 1, 32'h0003_0002);
    li(img, 2, 32'hFFFB_0007);
    img.put(bundle(NOP0, MUL(0, 1, 2, 0, 0)));
    img.put(bundle(NOP0, MAC(0, 1, 2, 1, 1)));
    img.put(bundle(NOP0, MSU(0, 1, 2, 0, 1)));
    img.put(bundle(NOP0, MAC(3, 1, 2, 1, 0)));
    img.put(bundle(NOP0, MUL(4, 3, 1)));
    img.put(bundle(NOP0, MAC(5, 4, 4)));
    img.put(bundle(NOP0, MSU(6, 5, 2, 0, 1)));
    result(img, 3);
    result(img, 4);
    result(img, 5);
    result(img, 6);
    finish(img);
    return img;
  endfunction

  // Slot-1 result used by slot 0 and as store data in the next bundle, and by slot 0 two bundles on
  function automatic trk_image mac_next_operand();
    trk_image img = new("mac_next_operand");
    start_results(img);
    li(img, 1, 32'h0000_0102);
    li(img, 2, 32'h0000_0031);
    img.put(bundle(NOP0, MUL(3, 1, 2)));
    img.put(bundle(ADD(4, 3, 3)));
    img.put(bundle(NOP0, MAC(5, 1, 1)));
    img.put(bundle(ADDI(15, 15, 4), NOP1, SW(15, 5)));
    img.put(NOP_BUNDLE);
    img.put(NOP_BUNDLE);
    img.put(bundle(NOP0, MSU(6, 2, 2)));
    img.put(NOP_BUNDLE);
    img.put(bundle(ADDI(7, 6, 1)));
    result(img, 3);
    result(img, 4);
    result(img, 7);
    finish(img);
    return img;
  endfunction

  // Slot-1 result used as the slot-2 address of the next bundle (two cycles held)
  function automatic trk_image mac_address_next();
    trk_image img = new("mac_address_next");
    start_results(img);
    li(img, 1, 32'h0000_0010);
    li(img, 2, 32'h0000_0008);
    li(img, 3, 32'h1234_5678);
    li(img, 4, 32'h0000_0080);
    img.put(bundle(NOP0, NOP1, SW(4, 3)));
    img.put(NOP_BUNDLE);
    img.put(NOP_BUNDLE);
    img.put(bundle(NOP0, MUL(5, 1, 2)));
    img.put(bundle(NOP0, NOP1, LW(6, 5)));
    img.put(bundle(NOP0, MAC(7, 2, 2)));
    img.put(bundle(NOP0, NOP1, SW(7, 3)));
    img.put(NOP_BUNDLE);
    img.put(NOP_BUNDLE);
    result(img, 6);
    li(img, 8, 32'h0000_00C0);
    img.put(bundle(NOP0, NOP1, LW(9, 8)));
    result(img, 9);
    finish(img);
    return img;
  endfunction

  // Slot-1 result used as the slot-2 address two bundles on (one cycle held)
  function automatic trk_image mac_address_after_next();
    trk_image img = new("mac_address_after_next");
    start_results(img);
    li(img, 1, 32'h0000_0010);
    li(img, 2, 32'h0000_0009);
    li(img, 3, 32'h0BAD_F00D);
    img.put(bundle(NOP0, MUL(5, 1, 2)));
    img.put(bundle(ADDI(6, 0, 7)));
    img.put(bundle(NOP0, NOP1, SW(5, 3)));
    img.put(NOP_BUNDLE);
    img.put(NOP_BUNDLE);
    img.put(bundle(NOP0, MUL(7, 1, 2)));
    img.put(NOP_BUNDLE);
    img.put(bundle(NOP0, NOP1, LW(8, 7)));
    result(img, 6);
    result(img, 8);
    finish(img);
    return img;
  endfunction

  // Load used as the next bundle's address (held), and as a plain operand (not held)
  function automatic trk_image load_address();
    trk_image img = new("load_address");
    start_results(img);
    li(img, 1, 32'h0000_0090);
    li(img, 2, 32'h0000_0898);
    li(img, 3, 32'h5A5A_0001);
    img.put(bundle(NOP0, NOP1, SW(1, 2)));
    img.put(NOP_BUNDLE);
    img.put(NOP_BUNDLE);
    img.put(bundle(NOP0, NOP1, SW(2, 3)));
    img.put(NOP_BUNDLE);
    img.put(NOP_BUNDLE);
    img.put(bundle(NOP0, NOP1, LW(4, 1)));
    img.put(bundle(NOP0, NOP1, LW(5, 4)));
    img.put(bundle(ADD(6, 5, 5)));
    img.put(bundle(NOP0, MUL(7, 5, 5)));
    result(img, 4);
    result(img, 5);
    result(img, 6);
    result(img, 7);
    finish(img);
    return img;
  endfunction

  // Store then load of one word in each bank, the load served from the write buffer
  function automatic trk_image store_load();
    trk_image img = new("store_load");
    start_results(img);
    li(img, 1, 32'h0000_0020);
    li(img, 2, 32'h0000_0824);
    li(img, 3, 32'hCAFE_0003);
    li(img, 4, 32'hBEEF_0004);
    li(img, 5, 32'h0000_0024);
    img.put(bundle(NOP0, NOP1, SW(1, 3)));
    img.put(bundle(NOP0, NOP1, LW(6, 1)));
    img.put(bundle(NOP0, NOP1, SW(2, 4)));
    img.put(bundle(NOP0, NOP1, LW(7, 2)));
    img.put(bundle(NOP0, NOP1, SW(5, 4)));
    img.put(bundle(NOP0, NOP1, LW(8, 1)));
    img.put(bundle(NOP0, NOP1, LW(9, 5)));
    img.put(NOP_BUNDLE);
    result(img, 6);
    result(img, 7);
    result(img, 8);
    result(img, 9);
    finish(img);
    return img;
  endfunction

  // Back-to-back stores to one bank (second held), in each bank, and to one word
  function automatic trk_image store_store();
    trk_image img = new("store_store");
    start_results(img);
    li(img, 1, 32'h0000_0040);
    li(img, 2, 32'h0000_0048);
    li(img, 3, 32'h0000_0840);
    li(img, 4, 32'h0000_084C);
    li(img, 5, 32'h1111_0005);
    li(img, 6, 32'h2222_0006);
    img.put(bundle(NOP0, NOP1, SW(1, 5)));
    img.put(bundle(NOP0, NOP1, SW(2, 6)));
    img.put(bundle(NOP0, NOP1, SW(3, 6)));
    img.put(bundle(NOP0, NOP1, SW(4, 5)));
    img.put(bundle(NOP0, NOP1, SW(1, 6)));
    img.put(bundle(NOP0, NOP1, SW(1, 5)));
    img.put(bundle(NOP0, NOP1, LW(7, 1)));
    img.put(bundle(NOP0, NOP1, LW(8, 2)));
    img.put(bundle(NOP0, NOP1, LW(9, 3)));
    img.put(bundle(NOP0, NOP1, LW(10, 4)));
    result(img, 7);
    result(img, 8);
    result(img, 9);
    result(img, 10);
    finish(img);
    return img;
  endfunction

  // Stores alternating between banks, and store, load, store in one bank
  function automatic trk_image store_banks();
    trk_image img = new("store_banks");
    start_results(img);
    li(img, 1, 32'h0000_0060);
    li(img, 2, 32'h0000_0860);
    li(img, 3, 32'h0000_0068);
    li(img, 5, 32'h3333_0005);
    li(img, 6, 32'h4444_0006);
    img.put(bundle(NOP0, NOP1, SW(1, 5)));
    img.put(bundle(NOP0, NOP1, SW(2, 6)));
    img.put(bundle(NOP0, NOP1, SW(3, 6)));
    img.put(bundle(NOP0, NOP1, SW(2, 5)));
    img.put(NOP_BUNDLE);
    img.put(NOP_BUNDLE);
    img.put(bundle(NOP0, NOP1, SW(1, 6)));
    img.put(bundle(NOP0, NOP1, LW(7, 3)));
    img.put(bundle(NOP0, NOP1, SW(3, 5)));
    img.put(bundle(NOP0, NOP1, LW(8, 1)));
    img.put(bundle(NOP0, NOP1, LW(9, 2)));
    img.put(bundle(NOP0, NOP1, LW(10, 3)));
    result(img, 7);
    result(img, 8);
    result(img, 9);
    result(img, 10);
    finish(img);
    return img;
  endfunction

  // One-bundle loops right after their set-up, counts 5, 0 and 1
  function automatic trk_image loop_one_bundle();
    trk_image img = new("loop_one_bundle");
    start_results(img);
    img.put(bundle(ADDI(5, 0, 0)));
    img.put(bundle(ADDI(6, 0, 0)));
    img.put(bundle(ADDI(7, 0, 0), NOP1, NOP2, LOOP0(img.here() + 1, 5)));
    img.put(bundle(ADDI(5, 5, 1)));
    img.put(bundle(NOP0, NOP1, NOP2, LOOP1(img.here() + 1, 0)));
    img.put(bundle(ADDI(6, 6, 1)));
    img.put(bundle(NOP0, NOP1, NOP2, LOOP0(img.here() + 1, 1)));
    img.put(bundle(ADDI(7, 7, 1)));
    result(img, 5);
    result(img, 6);
    result(img, 7);
    finish(img);
    return img;
  endfunction

  // Loop 1 around loop 0, both ending on one bundle
  function automatic trk_image loop_nested();
    trk_image img = new("loop_nested");
    int last;
    start_results(img);
    img.put(bundle(ADDI(5, 0, 0)));
    last = img.here() + 3;
    img.put(bundle(ADDI(6, 0, 0), NOP1, NOP2, LOOP1(last, 3)));
    img.put(bundle(ADDI(6, 6, 1), NOP1, NOP2, LOOP0(last, 4)));
    img.put(bundle(ADDI(7, 5, 0)));
    img.put(bundle(ADDI(5, 5, 1)));
    result(img, 5);
    result(img, 6);
    result(img, 7);
    finish(img);
    return img;
  endfunction

  // A taken branch squashes the fetched loop end, which then runs normally
  function automatic trk_image loop_branch();
    trk_image img = new("loop_branch");
    int last;
    start_results(img);
    img.put(bundle(ADDI(5, 0, 0)));
    last = img.here() + 3;
    img.put(bundle(ADDI(6, 0, 0), NOP1, NOP2, LOOP0(last, 4)));
    img.put(bundle(ADDI(5, 5, 1)));
    img.put(bundle(BEQ(0, 0, 16)));
    img.put(bundle(ADDI(6, 6, 1)));
    result(img, 5);
    result(img, 6);
    finish(img);
    return img;
  endfunction

  // Two slots of one bundle, and slot 1 then the next bundle, writing one register
  function automatic trk_image write_order();
    trk_image img = new("write_order");
    start_results(img);
    li(img, 1, 32'h0000_00A0);
    li(img, 2, 32'h0000_0016);
    li(img, 3, 32'h0000_0003);
    img.put(bundle(NOP0, NOP1, SW(1, 2)));
    img.put(NOP_BUNDLE);
    img.put(NOP_BUNDLE);
    img.put(bundle(ADDI(5, 0, 11), NOP1, LW(5, 1)));
    img.put(bundle(ADDI(6, 0, 33), MUL(6, 2, 3), LW(6, 1)));
    img.put(bundle(ADDI(7, 0, 55), MUL(7, 2, 3)));
    img.put(bundle(NOP0, MUL(8, 3, 3)));
    img.put(bundle(ADDI(8, 0, 44)));
    img.put(bundle(NOP0, MUL(9, 3, 3)));
    img.put(bundle(NOP0, NOP1, LW(9, 1)));
    img.put(NOP_BUNDLE);
    result(img, 5);
    result(img, 6);
    result(img, 7);
    result(img, 8);
    result(img, 9);
    // every register with an odd value, then an even one
    /*verilator unroll_disable*/
    for (int pass = 0; pass < 2; pass++) begin
      /*verilator unroll_disable*/
      for (int r = 1; r < 15; r++)
        li(img, r, pass == 0 ? 32'h1357_9BDF + 32'(2 * r) : 32'hECA8_6420 - 32'(2 * r));
      /*verilator unroll_disable*/
      for (int r = 1; r < 15; r++) result(img, r);
    end
    finish(img);
    return img;
  endfunction

  // Every slot-0 operation, taken and untaken branches, links and AUIPC
  function automatic trk_image alu();
    trk_image img = new("alu");
    repeat (2) begin
      img.restart();
      start_results(img);
      li(img, 1, 32'h8000_0005);
      li(img, 2, 32'hFFFF_FFF3);
      li(img, 3, 32'h0000_0007);
      img.put(bundle(ADD(4, 1, 2)));
      result(img, 4);
      img.put(bundle(SUB(4, 1, 2)));
      result(img, 4);
      img.put(bundle(SLL(4, 1, 3)));
      result(img, 4);
      img.put(bundle(SLT(4, 1, 2)));
      result(img, 4);
      img.put(bundle(SLTU(4, 1, 2)));
      result(img, 4);
      img.put(bundle(XOR(4, 1, 2)));
      result(img, 4);
      img.put(bundle(SRL(4, 1, 3)));
      result(img, 4);
      img.put(bundle(SRA(4, 1, 3)));
      result(img, 4);
      img.put(bundle(OR(4, 1, 3)));
      result(img, 4);
      img.put(bundle(AND(4, 1, 2)));
      result(img, 4);
      img.put(bundle(SLTI(4, 2, -12)));
      result(img, 4);
      img.put(bundle(SLTIU(4, 3, -1)));
      result(img, 4);
      img.put(bundle(XORI(4, 1, -2)));
      result(img, 4);
      img.put(bundle(ORI(4, 3, 'h7F0)));
      result(img, 4);
      img.put(bundle(ANDI(4, 2, 'h5F3)));
      result(img, 4);
      img.put(bundle(SLLI(4, 1, 31)));
      result(img, 4);
      img.put(bundle(SRLI(4, 1, 4)));
      result(img, 4);
      img.put(bundle(SRAI(4, 1, 4)));
      result(img, 4);
      img.put(bundle(AUIPC(4, 'h12345)));
      result(img, 4);

      // Branches record which way they went in x5
      img.put(bundle(ADDI(5, 0, 0)));
      img.put(bundle(BLT(1, 2, img.to("blt"))));
      img.put(bundle(ORI(5, 5, 1)));
      img.mark("blt");
      img.put(bundle(BGE(2, 3, img.to("bge"))));
      img.put(bundle(ORI(5, 5, 2)));
      img.mark("bge");
      img.put(bundle(BLTU(2, 3, img.to("bltu"))));
      img.put(bundle(ORI(5, 5, 4)));
      img.mark("bltu");
      img.put(bundle(BGEU(2, 3, img.to("bgeu"))));
      img.put(bundle(ORI(5, 5, 8)));
      img.mark("bgeu");
      img.put(bundle(BNE(3, 3, img.to("bne"))));
      img.put(bundle(ORI(5, 5, 16)));
      img.mark("bne");
      img.put(bundle(BEQ(3, 3, img.to("beq"))));
      img.put(bundle(ORI(5, 5, 32)));
      img.mark("beq");
      result(img, 5);

      // JAL forward, JALR back through the link
      img.put(bundle(JAL(6, img.to("sub"))));
      img.put(bundle(JAL(0, img.to("done"))));
      img.mark("sub");
      img.put(bundle(ADDI(7, 6, 0)));
      img.put(bundle(JALR(8, 6, 0)));
      img.mark("done");
      result(img, 6);
      result(img, 7);
      result(img, 8);
      finish(img);
    end
    return img;
  endfunction

  // Half selects and signs of MUL and MSU
  function automatic trk_image mul_halves();
    trk_image img = new("mul_halves");
    start_results(img);
    li(img, 1, 32'h8000_7FFF);
    li(img, 2, 32'hFFFE_0003);
    img.put(bundle(NOP0, MUL(3, 1, 2, 0, 0)));
    img.put(bundle(NOP0, MUL(4, 1, 2, 1, 0)));
    img.put(bundle(NOP0, MUL(5, 1, 2, 0, 1)));
    img.put(bundle(NOP0, MUL(6, 1, 1, 1, 1)));
    img.put(bundle(NOP0, MSU(7, 1, 1, 1, 1)));
    img.put(bundle(NOP0, MAC(0, 2, 2, 1, 1)));
    img.put(NOP_BUNDLE);
    img.put(bundle(NOP0, MAC(8, 0, 0)));
    result(img, 3);
    result(img, 4);
    result(img, 5);
    result(img, 6);
    result(img, 7);
    result(img, 8);
    finish(img);
    return img;
  endfunction

  // Firmware interrupt, then EBREAK
  function automatic trk_image irq();
    trk_image img = new("irq");
    img.put(bundle(NOP0, NOP1, IRQ()));
    finish(img);
    return img;
  endfunction

  // Loop 0 outside loop 1, ending on different bundles
  function automatic trk_image loop_counts();
    trk_image img = new("loop_counts");
    int first;
    start_results(img);
    img.put(bundle(ADDI(5, 0, 0)));
    first = img.here();
    img.put(bundle(ADDI(6, 0, 0), NOP1, NOP2, LOOP0(first + 3, 3)));
    img.put(bundle(ADDI(6, 6, 1), NOP1, NOP2, LOOP1(first + 2, 2)));
    img.put(bundle(ADDI(5, 5, 1)));
    img.put(NOP_BUNDLE);
    result(img, 5);
    result(img, 6);
    finish(img);
    return img;
  endfunction

  // Slot-0 results taken by slot 1 of the next bundle through the bypass, in
  // both operands and both halves. The registers hold other values from the
  // bundles before, so a missed bypass reads a stale operand.
  function automatic trk_image mac_after_alu();
    trk_image img = new("mac_after_alu");
    start_results(img);
    li(img, 1, 32'h0000_0009);
    li(img, 2, 32'h0003_FFFD);
    li(img, 6, 32'h0000_0011);
    img.put(NOP_BUNDLE);
    img.put(NOP_BUNDLE);
    img.put(bundle(ADDI(1, 0, 7)));
    img.put(bundle(NOP0, MUL(3, 1, 2)));
    img.put(bundle(LUI(1, 'hFFFF9)));
    img.put(bundle(NOP0, MUL(4, 1, 2, 1, 1)));
    img.put(bundle(ADDI(1, 1, -3)));
    img.put(bundle(NOP0, MAC(5, 1, 1)));
    img.put(bundle(ADDI(6, 6, 'h123)));
    img.put(bundle(NOP0, MSU(7, 2, 6, 1, 0)));
    img.put(bundle(ADDI(6, 0, -1)));
    img.put(bundle(NOP0, MUL(8, 6, 2)));
    img.put(NOP_BUNDLE);
    result(img, 3);
    result(img, 4);
    result(img, 5);
    result(img, 7);
    result(img, 8);

    // Booth digits 110, 111 and 011 of the multiplier half
    li(img, 9, 32'hFFFF_7FFF);
    li(img, 10, 32'h0000_EFFE);
    img.put(bundle(NOP0, MUL(11, 10, 9, 0, 0)));
    img.put(bundle(NOP0, MUL(12, 10, 9, 0, 1)));
    img.put(bundle(NOP0, MAC(13, 9, 10, 1, 0)));
    img.put(bundle(NOP0, MSU(14, 9, 9, 0, 1)));
    img.put(NOP_BUNDLE);
    result(img, 11);
    result(img, 12);
    result(img, 13);
    result(img, 14);
    finish(img);
    return img;
  endfunction

  // Signed compares in slot 0 (SLT, SLTI, BLT, BGE) for operands of equal
  // sign in both orders and for opposite signs whose difference overflows
  function automatic trk_image signed_compare();
    trk_image img = new("signed_compare");
    bit [31:0] first[8] = '{32'h0000_0003, 32'h0000_0005, 32'hFFFF_FFFB, 32'hFFFF_FFFD,
                            32'h7FFF_FFFF, 32'h8000_0000, 32'h8000_0000, 32'hFFFF_FFFF};
    bit [31:0] second[8] = '{32'h0000_0005, 32'h0000_0003, 32'hFFFF_FFFD, 32'hFFFF_FFFB,
                             32'h8000_0000, 32'h7FFF_FFFF, 32'h0000_0001, 32'h7FFF_FFFF};
    start_results(img);
    /*verilator unroll_disable*/
    for (int i = 0; i < 8; i++) begin
      li(img, 1, first[i]);
      li(img, 2, second[i]);
      img.put(bundle(SLT(4, 1, 2)));
      result(img, 4);

      // x5 collects the branches that fall through, BLT in bit 0 and BGE in bit 1
      img.put(bundle(ADDI(5, 0, 0)));
      img.put(bundle(BLT(1, 2, offset(0, 2))));
      img.put(bundle(ORI(5, 5, 1)));
      img.put(bundle(BGE(1, 2, offset(0, 2))));
      img.put(bundle(ORI(5, 5, 2)));
      result(img, 5);
    end
    li(img, 1, 32'h0000_0003);
    img.put(bundle(SLTI(4, 1, 5)));
    result(img, 4);
    li(img, 1, 32'hFFFF_FFFD);
    img.put(bundle(SLTI(4, 1, -5)));
    result(img, 4);
    finish(img);
    return img;
  endfunction

  // Programs that the engine run repeats in every cluster
  localparam int EVERY_CLUSTER_COUNT = 2;

  function automatic int every_cluster_count();
    return EVERY_CLUSTER_COUNT;
  endfunction

  function automatic trk_image every_cluster_program(int i);
    case (i)
      0:       return mac_after_alu();
      default: return signed_compare();
    endcase
  endfunction

  localparam int HAZARD_COUNT = 17;

  function automatic int hazard_count();
    return HAZARD_COUNT;
  endfunction

  function automatic trk_image hazard_program(int i);
    case (i)
      0:  return baseline();
      1:  return mac_chain();
      2:  return mac_next_operand();
      3:  return mac_address_next();
      4:  return mac_address_after_next();
      5:  return load_address();
      6:  return store_load();
      7:  return store_store();
      8:  return store_banks();
      9:  return loop_one_bundle();
      10: return loop_nested();
      11: return loop_branch();
      12: return write_order();
      13: return alu();
      14: return mul_halves();
      15: return irq();
      default: return loop_counts();
    endcase
  endfunction

  function automatic string hazard_name(int i);
    trk_image img = hazard_program(i);
    return img.name;
  endfunction

endpackage
