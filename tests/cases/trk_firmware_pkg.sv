// Engine firmware for the top testbench: forwarder, loop filter, open record, baseline
package trk_firmware_pkg;

  import trk_asm_pkg::*;

  // Loop-filter state per channel, as host word addresses
  typedef enum int {CARRIER_BASE, CARRIER_INTEGRATOR, CODE_BASE, CODE_INTEGRATOR} filter_word_e;

  function automatic int filter_host_addr(int channel, filter_word_e which);
    case (which)
      CARRIER_BASE:       return 'h400 + 2 * channel;
      CARRIER_INTEGRATOR: return 'h401 + 2 * channel;
      CODE_BASE:          return 'h600 + 2 * channel;
      default:            return 'h601 + 2 * channel;
    endcase
  endfunction

  // Forwards one record. Expects the first record word in x1 and the count
  // of words after it in x3, pushes {even word, odd word} pairs with the
  // first word in the high half, pads an odd tail with 0 and jumps to `top`.
  // The first word goes high so that the measurement type comes from
  // header bits 28:24 and can never be the abort type.
  function automatic void emit_forward(trk_image img, string prefix, string top);
    img.mark({prefix, "fwd"});
    img.put(bundle(BEQ(3, 0, img.to({prefix, "odd"}))));
    img.put(bundle(ADDI(3, 3, -1), NOP1, POP(5)));

    img.mark({prefix, "pair"});
    img.put(bundle(BNE(3, 0, img.to({prefix, "more"}))));
    img.put(bundle(JAL(0, img.to(top)), NOP1, MPUSH(5, 1, 1)));

    img.mark({prefix, "more"});
    img.put(bundle(ADDI(3, 3, -2), NOP1, MPUSH(5, 1, 0)));
    img.put(bundle(BLT(3, 0, img.to({prefix, "odd"})), NOP1, POP(1)));
    img.put(bundle(JAL(0, img.to({prefix, "pair"})), NOP1, POP(5)));

    img.mark({prefix, "odd"});
    img.put(bundle(JAL(0, img.to(top)), NOP1, MPUSH(0, 1, 1)));
  endfunction

  // Record forwarder: every record word goes to the measurement port
  function automatic trk_image fw_forward();
    trk_image img = new("forward");
    repeat (2) begin
      img.restart();
      img.mark("top");
      img.put(bundle(NOP0, NOP1, POP(1)));
      img.put(bundle(ANDI(3, 1, 255)));
      emit_forward(img, "", "top");
    end
    return img;
  endfunction

  // Loop filter: per dump, carrier error I*Q and code error early minus late
  // power on the taps, a proportional plus integral filter on each, rate
  // updates and a three-word measurement record; other records are forwarded
  function automatic trk_image fw_loop_filter();
    trk_image img = new("loop_filter");
    repeat (2) begin
      img.restart();

      // Header and dispatch
      img.mark("top");
      img.put(bundle(NOP0, NOP1, POP(1)));
      img.put(bundle(ANDI(3, 1, 255)));
      img.put(bundle(SRLI(2, 1, 28)));
      img.put(bundle(ADDI(4, 0, 1)));
      img.put(bundle(BNE(2, 4, img.to("fwd"))));

      // Taps to scratch words at byte 0x400 of bank 0
      img.put(bundle(ADDI(6, 0, 'h400)));
      img.put(bundle(ADDI(7, 3, 0)));
      img.mark("taps");
      img.put(bundle(ADDI(7, 7, -1), NOP1, POP(5)));
      img.put(bundle(ADDI(6, 6, 4), NOP1, SW(6, 5)));
      img.put(bundle(BNE(7, 0, img.to("taps"))));

      // Prompt, early and late words
      img.put(bundle(ADDI(8, 3, -1)));
      img.put(bundle(SRLI(8, 8, 1)));
      img.put(bundle(SLLI(8, 8, 2)));
      img.put(bundle(ADDI(8, 8, 'h400)));
      img.put(bundle(ADDI(9, 8, 4), NOP1, LW(11, 8)));
      img.put(bundle(ADDI(10, 8, -4), NOP1, LW(12, 9)));
      img.put(bundle(SRLI(2, 1, 16), NOP1, LW(13, 10)));

      // Discriminators, channel and generation
      img.put(bundle(ANDI(2, 2, 63), MUL(14, 11, 11, 1, 0)));
      img.put(bundle(SRLI(4, 1, 18), MUL(0, 12, 12, 1, 1)));
      img.put(bundle(ANDI(4, 4, 64), MAC(0, 12, 12, 0, 0)));
      img.put(bundle(OR(4, 4, 2), MSU(0, 13, 13, 1, 1)));
      img.put(bundle(SLLI(9, 2, 3), MSU(15, 13, 13, 0, 0)));

      // Filter state: bank 0 carrier, bank 1 code
      img.put(bundle(ADDI(10, 9, -2048), NOP1, LW(5, 9)));
      img.put(bundle(ADDI(6, 9, 4), NOP1, LW(7, 10)));
      img.put(bundle(ADDI(8, 10, 4), NOP1, LW(12, 6)));
      img.put(bundle(SRAI(14, 14, 14), NOP1, LW(13, 8)));
      img.put(bundle(SRAI(15, 15, 16)));

      // Carrier filter
      img.put(bundle(SRAI(3, 14, 3)));
      img.put(bundle(ADD(12, 12, 3)));
      img.put(bundle(ADD(5, 5, 12), NOP1, SW(6, 12)));
      img.put(bundle(ADD(5, 5, 14)));

      // Code filter
      img.put(bundle(SRAI(3, 15, 3), NOP1, UPDC(4, 5)));
      img.put(bundle(ADD(13, 13, 3)));
      img.put(bundle(ADD(7, 7, 13), NOP1, SW(8, 13)));
      img.put(bundle(ADD(7, 7, 15)));

      // Measurement record
      img.put(bundle(NOP0, NOP1, UPDK(4, 7)));
      img.put(bundle(NOP0, NOP1, MPUSH(11, 1, 0)));
      img.put(bundle(NOP0, NOP1, MPUSH(15, 14, 0)));
      img.put(bundle(JAL(0, img.to("top")), NOP1, MPUSH(7, 5, 1)));

      emit_forward(img, "", "top");
    end
    return img;
  endfunction

  // Pushes the first word of a type-5 record and spins without ending it
  function automatic trk_image fw_open_record();
    trk_image img = new("open_record");
    img.put(bundle(LUI(2, 'h05000)));
    img.put(bundle(ADDI(1, 0, 'h123)));
    img.put(bundle(NOP0, NOP1, MPUSH(1, 2, 0)));
    img.put(bundle(JAL(0, 0)));
    return img;
  endfunction

  // EBREAK alone, the reference for cycle differences
  function automatic trk_image fw_baseline();
    trk_image img = new("baseline");
    img.put(bundle(EBREAK()));
    return img;
  endfunction

endpackage
