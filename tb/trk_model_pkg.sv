// Reference model of the tracking baseband for the top testbench
package trk_model_pkg;

  import trk_asm_pkg::*;

  typedef struct packed {
    bit        code;
    bit [5:0]  channel;
    bit        generation;
    bit [31:0] rate;
  } rate_update_t;

  typedef struct packed {
    bit [63:0] data;
    bit        last;
  } meas_word_t;

  typedef enum int {ENGINE_HALTED, ENGINE_RUNNING, ENGINE_EBREAK, ENGINE_LIMIT, ENGINE_POP_EMPTY} engine_state_e;

  localparam int ABORT_TYPE = 31;

  // Measurement framing

  function automatic bit [63:0] meas_frame(bit [63:0] raw, bit first, int cluster);
    bit [63:0] w = raw;
    if (first) begin
      w[63] = 1'b1;
      w[62:61] = 2'(cluster);
    end else begin
      w[63] = 1'b0;
    end
    return w;
  endfunction

  function automatic bit [63:0] meas_first(int cluster, int kind, bit [55:0] data);
    return {1'b1, 2'(cluster), 5'(kind), data};
  endfunction

  function automatic bit [63:0] meas_abort(int cluster);
    return meas_first(cluster, ABORT_TYPE, 56'd0);
  endfunction

  // Engine
  //
  // Timing model. Each bundle that reaches X unsquashed gets an X cycle. We
  // put the first bundle after start in X at cycle 0 and report `cycles` as
  // the EBREAK bundle's X cycle plus one, so RUN_CYCLES should differ from it
  // by a constant that a program holding EBREAK alone gives. A bundle enters
  // X at the latest of:
  //   * the previous bundle's X cycle + 1, or + 3 after a taken branch or
  //     jump (the two bundles behind it are squashed);
  //   * for every register it reads (x0 never), the cycle at which the value
  //     can be bypassed to it. A slot-0 result written in X at cycle c can be
  //     used as any operand or slot-2 address from c+1. A slot-2 result (LW,
  //     POP) is an operand from c+1 but an address only from c+2, because only
  //     slot-0 results are forwarded into the loop-filter address. A slot-1
  //     result is an operand from c+2 and an address from c+3. This holds a
  //     bundle 1, 2, 1 and 1 cycles in the four register hazards, and lets a
  //     bubble already in the pipe hide a later hazard.
  //   * a store to a bank whose write buffer is still full takes one more
  //     cycle. The buffer written by a store at cycle c commits at the first
  //     later cycle in which the bundle in X (or a bubble) does not use that
  //     bank with LW or SW. Only consecutive same-bank accesses keep it full.
  // Only registers that the instruction reads count: LUI, AUIPC, JAL, POP,
  // IRQ, EBREAK and no-operation words read none, JALR and register-immediate
  // ALU words read rs1, slot 1 reads rs1 and rs2 unless op is 0, LW reads its
  // address rs1, SW reads address rs1 and data rs2, UPDC, UPDK and MPUSH read
  // rs1 and rs2 as operands. The readiness of a register follows its final
  // writer: in one bundle slot 1 over slot 2 over slot 0, and a later bundle
  // over an earlier one.
  // Queue waits are not modelled: POP is assumed to find a word and UPD* and
  // MPUSH to find room. Loop-back at a loop end costs nothing. The write
  // buffer drain after EBREAK is not counted.
  class trk_engine;
    int cluster_id;
    bundle_t fw[256];
    bit [31:0] x[16];
    bit [31:0] acc;
    bit [63:0] lf[2][256];

    bit [31:0] records[$];
    rate_update_t updates[$];
    meas_word_t meas[$];
    int irq_count;
    bit record_open;

    engine_state_e state;
    longint cycles;
    longint bundles;
    int pc;
    int next_pc;

    bit loop_active[2];
    int loop_start[2];
    int loop_end[2];
    int loop_count[2];

    longint now;
    int penalty;
    longint ready_operand[16];
    longint ready_address[16];
    bit buffer_full[2];

    function new(int cluster_id = 0);
      this.cluster_id = cluster_id;
      foreach (fw[a]) fw[a] = NOP_BUNDLE;
      foreach (x[r]) x[r] = 0;
      acc = 0;
      foreach (lf[b, w]) lf[b][w] = 0;
      irq_count = 0;
      record_open = 0;
      state = ENGINE_HALTED;
      pc = 0;
      cycles = 0;
      bundles = 0;
      loop_active = '{0, 0};
    endfunction

    function void load(trk_image img);
      foreach (fw[a]) fw[a] = img.word[a];
    endfunction

    function void push_record(bit [31:0] w);
      records.push_back(w);
    endfunction

    function bit [31:0] lf_read(int host_addr);
      bit [63:0] w = lf[(host_addr >> 9) & 1][(host_addr >> 1) & 255];
      return (host_addr & 1) != 0 ? w[63:32] : w[31:0];
    endfunction

    function void lf_write(int host_addr, bit [31:0] value);
      int bank = (host_addr >> 9) & 1;
      int index = (host_addr >> 1) & 255;
      if ((host_addr & 1) != 0) lf[bank][index][63:32] = value;
      else lf[bank][index][31:0] = value;
    endfunction

    function bit [31:0] engine_load(bit [31:0] a);
      bit [63:0] w = lf[a[11]][a[10:3]];
      return a[2] ? w[63:32] : w[31:0];
    endfunction

    function void engine_store(bit [31:0] a, bit [31:0] value);
      if (a[2]) lf[a[11]][a[10:3]][63:32] = value;
      else lf[a[11]][a[10:3]][31:0] = value;
    endfunction

    function void start(int start_pc);
      next_pc = start_pc & 255;
      loop_active = '{0, 0};
      state = ENGINE_RUNNING;
      cycles = 0;
      bundles = 0;
      now = -1;
      penalty = 0;
      foreach (ready_operand[r]) begin
        ready_operand[r] = 0;
        ready_address[r] = 0;
      end
      buffer_full = '{0, 0};
    endfunction

    function void close_record();
      if (record_open) begin
        meas.push_back('{meas_abort(cluster_id), 1'b1});
        record_open = 0;
      end
    endfunction

    function void halt();
      loop_active = '{0, 0};
      close_record();
      state = ENGINE_HALTED;
    endfunction

    // Next fetch address after bundle a; updates the loop counts
    function int fetch_next(int a);
      if (loop_active[0] && a == loop_end[0] && loop_count[0] > 1) begin
        loop_count[0]--;
        return loop_start[0];
      end
      if (loop_active[0] && a == loop_end[0]) loop_active[0] = 0;
      if (loop_active[1] && a == loop_end[1] && loop_count[1] > 1) begin
        loop_count[1]--;
        return loop_start[1];
      end
      if (loop_active[1] && a == loop_end[1]) loop_active[1] = 0;
      return (a + 1) & 255;
    endfunction

    // Slot-0 decode: which registers are read, and is it a known instruction
    function bit slot0_valid(bit [31:0] i);
      bit [6:0] opcode = i[6:0];
      bit [2:0] f3 = i[14:12];
      bit [6:0] f7 = i[31:25];
      case (opcode)
        7'h37, 7'h17, 7'h6F: return 1;
        7'h67: return f3 == 0;
        7'h63: return f3 != 2 && f3 != 3;
        7'h13: begin
          if (f3 == 1) return f7 == 0;
          if (f3 == 5) return f7 == 7'h00 || f7 == 7'h20;
          return 1;
        end
        7'h33: return f7 == 7'h00 || (f7 == 7'h20 && (f3 == 0 || f3 == 5));
        default: return 0;
      endcase
    endfunction

    function void slot0_reads(bit [31:0] i, output bit use1, output bit use2);
      use1 = 0;
      use2 = 0;
      if (!slot0_valid(i)) return;
      case (i[6:0])
        7'h67, 7'h13: use1 = 1;
        7'h63, 7'h33: begin
          use1 = 1;
          use2 = 1;
        end
        default: ;
      endcase
    endfunction

    function longint operand_ready(int r, longint t);
      if (r == 0) return t;
      return ready_operand[r] > t ? ready_operand[r] : t;
    endfunction

    function longint address_ready(int r, longint t);
      if (r == 0) return t;
      return ready_address[r] > t ? ready_address[r] : t;
    endfunction

    // Runs or resumes until EBREAK, the bundle limit or an empty record queue
    function engine_state_e run(int max_bundles = 1000000);
      int executed = 0;
      if (state != ENGINE_RUNNING && state != ENGINE_LIMIT && state != ENGINE_POP_EMPTY) return state;
      state = ENGINE_RUNNING;
      while (executed < max_bundles) begin
        if (!step()) break;
        executed++;
      end
      if (state == ENGINE_RUNNING) state = ENGINE_LIMIT;
      return state;
    endfunction

    // One bundle; returns 0 when the engine stops before or at it
    function bit step();
      bundle_t b = fw[next_pc];
      bit [31:0] s0 = b[31:0];
      bit [31:0] s1 = b[63:32];
      bit [31:0] s2 = b[95:64];
      bit [31:0] ctl = b[127:96];
      int a = next_pc;

      int op1 = int'(s1[1:0]);
      int rd1 = int'(s1[5:2]);
      int rs1_1 = int'(s1[9:6]);
      int rs2_1 = int'(s1[13:10]);
      int op2 = int'(s2[3:0]);
      int rd2 = int'(s2[7:4]);
      int rs1_2 = int'(s2[11:8]);
      int rs2_2 = int'(s2[15:12]);
      int rd0 = int'(s0[10:7]);
      int rs1_0 = int'(s0[18:15]);
      int rs2_0 = int'(s0[23:20]);
      bit use1, use2;

      longint t;
      bit [31:0] v0, v2, v1;
      bit w0, w2, w1;
      bit taken;
      int target;
      int bank2;
      bit is_load, is_store;

      if (op2 == 3 && records.size() == 0) begin
        state = ENGINE_POP_EMPTY;
        return 0;
      end

      // Issue cycle
      t = now + 1 + longint'(penalty);
      if (bundles == 0) t = 0;
      slot0_reads(s0, use1, use2);
      if (use1) t = operand_ready(rs1_0, t);
      if (use2) t = operand_ready(rs2_0, t);
      if (op1 != 0) begin
        t = operand_ready(rs1_1, t);
        t = operand_ready(rs2_1, t);
      end
      is_load = op2 == 1;
      is_store = op2 == 2;
      case (op2)
        1: t = address_ready(rs1_2, t);
        2: begin
          t = address_ready(rs1_2, t);
          t = operand_ready(rs2_2, t);
        end
        4, 5, 6: begin
          t = operand_ready(rs1_2, t);
          t = operand_ready(rs2_2, t);
        end
        default: ;
      endcase
      bank2 = int'(x[rs1_2][11]);
      if (t > now + 1) buffer_full = '{0, 0};
      if (is_store && buffer_full[bank2]) begin
        t++;
        buffer_full[bank2] = 0;
      end
      for (int k = 0; k < 2; k++)
        if (!((is_load || is_store) && bank2 == k)) buffer_full[k] = 0;
      if (is_store) buffer_full[bank2] = 1;

      // Slot 0
      w0 = 0;
      v0 = 0;
      taken = 0;
      target = 0;
      if (slot0_valid(s0)) begin
        bit [31:0] r1 = x[rs1_0];
        bit [31:0] r2 = x[rs2_0];
        bit [31:0] imm_i = {{20{s0[31]}}, s0[31:20]};
        bit [31:0] imm_b = {{19{s0[31]}}, s0[31], s0[7], s0[30:25], s0[11:8], 1'b0};
        bit [31:0] imm_j = {{11{s0[31]}}, s0[31], s0[19:12], s0[20], s0[30:21], 1'b0};
        bit [31:0] pc_bytes = 32'(16 * a);
        bit [2:0] f3 = s0[14:12];
        bit alt = s0[30];
        case (s0[6:0])
          7'h37: begin
            v0 = {s0[31:12], 12'b0};
            w0 = 1;
          end
          7'h17: begin
            v0 = pc_bytes + {s0[31:12], 12'b0};
            w0 = 1;
          end
          7'h6F: begin
            v0 = pc_bytes + 16;
            w0 = 1;
            taken = 1;
            target = int'((pc_bytes + imm_j) >> 4) & 255;
          end
          7'h67: begin
            v0 = pc_bytes + 16;
            w0 = 1;
            taken = 1;
            target = int'((r1 + imm_i) >> 4) & 255;
          end
          7'h63: begin
            case (f3)
              0: taken = r1 == r2;
              1: taken = r1 != r2;
              4: taken = signed'(r1) < signed'(r2);
              5: taken = signed'(r1) >= signed'(r2);
              6: taken = r1 < r2;
              7: taken = r1 >= r2;
              default: ;
            endcase
            target = int'((pc_bytes + imm_b) >> 4) & 255;
          end
          7'h13: begin
            w0 = 1;
            case (f3)
              0: v0 = r1 + imm_i;
              1: v0 = r1 << s0[24:20];
              2: v0 = 32'(signed'(r1) < signed'(imm_i));
              3: v0 = 32'(r1 < imm_i);
              4: v0 = r1 ^ imm_i;
              5: v0 = alt ? 32'(signed'(r1) >>> s0[24:20]) : r1 >> s0[24:20];
              6: v0 = r1 | imm_i;
              7: v0 = r1 & imm_i;
            endcase
          end
          7'h33: begin
            w0 = 1;
            case (f3)
              0: v0 = alt ? r1 - r2 : r1 + r2;
              1: v0 = r1 << r2[4:0];
              2: v0 = 32'(signed'(r1) < signed'(r2));
              3: v0 = 32'(r1 < r2);
              4: v0 = r1 ^ r2;
              5: v0 = alt ? 32'(signed'(r1) >>> r2[4:0]) : r1 >> r2[4:0];
              6: v0 = r1 | r2;
              7: v0 = r1 & r2;
            endcase
          end
          default: ;
        endcase
      end

      // Slot 1
      w1 = 0;
      v1 = 0;
      if (op1 != 0) begin
        bit [31:0] a1 = x[rs1_1];
        bit [31:0] a2 = x[rs2_1];
        bit signed [15:0] m1 = s1[14] ? a1[31:16] : a1[15:0];
        bit signed [15:0] m2 = s1[15] ? a2[31:16] : a2[15:0];
        bit [31:0] p = 32'(32'(signed'(m1)) * 32'(signed'(m2)));
        case (op1)
          1: acc = p;
          2: acc = acc + p;
          3: acc = acc - p;
          default: ;
        endcase
        v1 = acc;
        w1 = 1;
      end

      // Slot 2
      w2 = 0;
      v2 = 0;
      case (op2)
        1: begin
          v2 = engine_load(x[rs1_2]);
          w2 = 1;
        end
        2: engine_store(x[rs1_2], x[rs2_2]);
        3: begin
          v2 = records.pop_front();
          w2 = 1;
        end
        4, 5: updates.push_back('{op2 == 5, x[rs1_2][5:0], x[rs1_2][6], x[rs2_2]});
        6: begin
          meas.push_back('{meas_frame({x[rs2_2], x[rs1_2]}, !record_open, cluster_id), s2[16]});
          record_open = !s2[16];
        end
        7: irq_count++;
        default: ;
      endcase

      // Write-back in final-writer order
      if (w0 && rd0 != 0) begin
        x[rd0] = v0;
        ready_operand[rd0] = t + 1;
        ready_address[rd0] = t + 1;
      end
      if (w2 && rd2 != 0) begin
        x[rd2] = v2;
        ready_operand[rd2] = t + 1;
        ready_address[rd2] = t + 2;
      end
      if (w1 && rd1 != 0) begin
        x[rd1] = v1;
        ready_operand[rd1] = t + 2;
        ready_address[rd1] = t + 3;
      end

      now = t;
      pc = a;
      bundles++;
      cycles = t + 1;

      if (s0 == EBREAK()) begin
        state = ENGINE_EBREAK;
        loop_active = '{0, 0};
        close_record();
        return 0;
      end

      // Fetch: the loop set by this bundle acts from the address after it
      next_pc = fetch_next(a);
      if (ctl[31:30] == 1 || ctl[31:30] == 2) begin
        int l = int'(ctl[31:30]) - 1;
        loop_active[l] = 1;
        loop_start[l] = (a + 1) & 255;
        loop_end[l] = int'(ctl[7:0]);
        loop_count[l] = int'(ctl[19:8]);
      end
      if (taken) next_pc = target;
      penalty = taken ? 2 : 0;
      return 1;
    endfunction
  endclass

  // Correlator rows

  typedef struct packed {
    bit [31:0] carrier_phase;
    bit [31:0] carrier_rate;
    bit [31:0] code_frac;
    bit [31:0] code_rate;
    bit [15:0] chip;
    bit [15:0] length;
    bit [15:0] window;
    bit [13:0] g1;
    bit [1:0]  band;
    bit [13:0] g2;
    bit [13:0] g1_mask;
    bit [13:0] g2_mask;
    bit [13:0] g2_init;
  } nco_t;

  function automatic bit [255:0] nco_pack(nco_t n);
    bit [255:0] w = '0;
    w[31:0]    = n.carrier_phase;
    w[63:32]   = n.carrier_rate;
    w[95:64]   = n.code_frac;
    w[127:96]  = n.code_rate;
    w[143:128] = n.chip;
    w[159:144] = n.length;
    w[175:160] = n.window;
    w[189:176] = n.g1;
    w[191:190] = n.band;
    w[205:192] = n.g2;
    w[219:206] = n.g1_mask;
    w[237:224] = n.g2_mask;
    w[251:238] = n.g2_init;
    return w;
  endfunction

  function automatic nco_t nco_unpack(bit [255:0] w);
    nco_t n;
    n.carrier_phase = w[31:0];
    n.carrier_rate  = w[63:32];
    n.code_frac     = w[95:64];
    n.code_rate     = w[127:96];
    n.chip          = w[143:128];
    n.length        = w[159:144];
    n.window        = w[175:160];
    n.g1            = w[189:176];
    n.band          = w[191:190];
    n.g2            = w[205:192];
    n.g1_mask       = w[219:206];
    n.g2_mask       = w[237:224];
    n.g2_init       = w[251:238];
    return n;
  endfunction

  function automatic bit [15:0] acc_i(bit [255:0] row, int tap);
    return row[32 * tap + 16 +: 16];
  endfunction

  function automatic bit [15:0] acc_q(bit [255:0] row, int tap);
    return row[32 * tap +: 16];
  endfunction

  function automatic bit [255:0] acc_set(bit [255:0] row, int tap, bit [15:0] i, bit [15:0] q);
    bit [255:0] w = row;
    w[32 * tap +: 32] = {i, q};
    return w;
  endfunction

  // Code generator

  function automatic bit [13:0] lfsr_step(bit [13:0] s, bit [13:0] mask);
    return (s >> 1) ^ (s[0] ? mask : 14'd0);
  endfunction

  class trk_code;
    bit [13:0] g1_mask;
    bit [13:0] g2_mask;
    bit [13:0] g2_init;
    int length;
    bit chips[];

    function new(bit [13:0] g1_mask, bit [13:0] g2_mask, bit [13:0] g2_init, int length);
      bit [13:0] g1 = 14'h3FFF;
      bit [13:0] g2 = g2_init;
      this.g1_mask = g1_mask;
      this.g2_mask = g2_mask;
      this.g2_init = g2_init;
      this.length = length;
      chips = new[length];
      for (int j = 0; j < length; j++) begin
        chips[j] = g1[0] ^ g2[0];
        g1 = lfsr_step(g1, g1_mask);
        g2 = lfsr_step(g2, g2_mask);
      end
    endfunction

    function int wrap(longint j);
      longint r = j % longint'(length);
      return int'(r < 0 ? r + longint'(length) : r);
    endfunction

    function bit chip(longint j);
      return chips[wrap(j)];
    endfunction

    function void state_at(longint j, output bit [13:0] g1, output bit [13:0] g2);
      int steps = wrap(j);
      g1 = 14'h3FFF;
      g2 = g2_init;
      repeat (steps) begin
        g1 = lfsr_step(g1, g1_mask);
        g2 = lfsr_step(g2, g2_mask);
      end
    endfunction
  endclass

  // NCO row for a channel whose next word starts at chip `chip` + code_frac
  function automatic nco_t channel_init(trk_code code, int chip, bit [31:0] code_frac, bit [31:0] code_rate,
                                        bit [31:0] carrier_phase, bit [31:0] carrier_rate, int band);
    nco_t n = '0;
    longint first = longint'(chip) - 4;
    n.carrier_phase = carrier_phase;
    n.carrier_rate = carrier_rate;
    n.code_frac = code_frac;
    n.code_rate = code_rate;
    n.chip = 16'(chip % code.length);
    n.length = 16'(code.length);
    for (int j = 0; j < 16; j++) n.window[j] = code.chip(first + longint'(j));
    code.state_at(first + 16, n.g1, n.g2);
    n.band = 2'(band);
    n.g1_mask = code.g1_mask;
    n.g2_mask = code.g2_mask;
    n.g2_init = code.g2_init;
    return n;
  endfunction

  // Samples and band words

  function automatic int sample_value(bit [1:0] s);
    return s[1] ? (s[0] ? -3 : -1) : (s[0] ? 3 : 1);
  endfunction

  function automatic bit [63:0] band_word(bit [255:0] row, int band);
    bit [63:0] w;
    for (int t = 0; t < 16; t++) w[4 * t +: 4] = row[16 * t + 4 * band +: 4];
    return w;
  endfunction

  function automatic bit [31:0] mix32(bit [31:0] v);
    bit [31:0] h = v;
    h = h ^ (h >> 16);
    h = h * 32'h85EB_CA6B;
    h = h ^ (h >> 13);
    h = h * 32'hC2B2_AE35;
    h = h ^ (h >> 16);
    return h;
  endfunction

  function automatic bit [31:0] dump_header(int channel, bit generation, int taps);
    return {4'd1, 3'd0, generation, 2'd0, 6'(channel), 8'd0, 8'(taps)};
  endfunction

  function automatic bit [31:0] epoch_header(int channel, bit generation);
    return {4'd2, 3'd0, generation, 2'd0, 6'(channel), 8'd0, 8'd3};
  endfunction

  // Correlator of one cluster
  class trk_correlator;
    int taps;
    int tap_spacing;
    bit [255:0] nco[64];
    bit [255:0] acc[64];
    bit [63:0] enable;
    bit [63:0] generation;
    bit [63:0] marked;
    bit [35:0] epochs[$];
    bit epoch_dropped;
    bit [31:0] records[$];
    int unsigned update_count;

    // A dump is found only at samples 0 to 15 of a word, so a code period
    // that starts exactly on the next word's sample 0 is never dumped and
    // the next dump covers two periods. Setting this flag dumps at the end
    // of the word instead, in case the hardware is changed to do so.
    bit dump_at_word_end;

    function new(int taps = 5);
      this.taps = taps;
      tap_spacing = 0;
      foreach (nco[c]) begin
        nco[c] = '0;
        acc[c] = '0;
      end
      enable = '0;
      generation = '0;
      marked = '0;
      epoch_dropped = 0;
      update_count = 0;
      dump_at_word_end = 0;
    endfunction

    function void set_enables(bit [63:0] en);
      generation ^= en & ~enable;
      enable = en;
    endfunction

    // A host write of the enables, which returns 1 when it is refused. Only
    // the caller knows whether anything of an earlier enable can still be in
    // the cluster (rows in the correlator, a record built, queued or held by
    // the engine, an update queued), so it passes that as `remains`.
    function bit write_enables(bit [63:0] en, bit remains);
      bit [63:0] rising = en & ~enable;
      if ((rising & marked) != 0) return 1;
      if (remains) marked |= rising;
      set_enables(en);
      return 0;
    endfunction

    // Nothing of any earlier enable remains
    function void settle();
      marked = '0;
    endfunction

    // Two epochs can be pending, and a third is dropped and flagged
    function void add_epoch(bit [35:0] sample_time);
      if (epochs.size() >= 2) begin
        epoch_dropped = 1;
        return;
      end
      epochs.push_back(sample_time);
    endfunction

    function int spacing();
      return tap_spacing == 0 ? 1 : tap_spacing == 1 ? 2 : 4;
    endfunction

    // Applied at once, as the hardware does within a few cycles. Exact only
    // while the correlator is idle, when the SRAM row is the only copy.
    function void rate_update(rate_update_t u);
      if (!enable[u.channel] || u.generation != generation[u.channel]) return;
      if (u.code) nco[u.channel][127:96] = u.rate;
      else nco[u.channel][63:32] = u.rate;
    endfunction

    // One update of channel ch with the band word of row `row`
    function void update(int ch, bit [63:0] word, longint row);
      nco_t s = nco_unpack(nco[ch]);
      bit [15:0] sum_i[8];
      bit [15:0] sum_q[8];
      int prompt = (taps - 1) / 2;
      int sp = spacing();
      int cosine[8] = '{2, 1, -1, -2, -2, -1, 1, 2};
      int sine[8] = '{1, 2, 2, 1, -1, -2, -2, -1};
      int dump_t = 16;
      bit [35:0] q[17];
      bit [35:0] advance;
      int a;

      for (int k = 0; k < 8; k++) begin
        sum_i[k] = acc_i(acc[ch], k);
        sum_q[k] = acc_q(acc[ch], k);
      end

      for (int t = 0; t <= 16; t++) q[t] = ({4'd0, s.code_frac} + 36'(t) * {4'd0, s.code_rate}) >> 30;
      for (int t = 15; t >= 0; t--)
        if (int'(s.chip) + int'(q[t] >> 2) >= int'(s.length)) dump_t = t;
      if (dump_t == 16 && dump_at_word_end && int'(s.chip) + int'(q[16] >> 2) >= int'(s.length)) dump_t = 17;

      for (int t = 0; t < 16; t++) begin
        bit [31:0] phase = s.carrier_phase + 32'(t) * s.carrier_rate;
        int octant = int'(phase[31:29]);
        int si = sample_value(word[4 * t + 2 +: 2]);
        int sq = sample_value(word[4 * t +: 2]);
        int wiped_i = si * cosine[octant] + sq * sine[octant];
        int wiped_q = sq * cosine[octant] - si * sine[octant];
        if (t == dump_t) begin
          send_dump(ch, sum_i, sum_q);
          for (int k = 0; k < 8; k++) begin
            sum_i[k] = 0;
            sum_q[k] = 0;
          end
        end
        for (int k = 0; k < taps; k++) begin
          int p = int'(q[t]) + (k - prompt) * sp;
          int bit_index = (p >>> 2) + 4;
          bit c = s.window[bit_index];
          sum_i[k] = c ? sum_i[k] - 16'(wiped_i) : sum_i[k] + 16'(wiped_i);
          sum_q[k] = c ? sum_q[k] - 16'(wiped_q) : sum_q[k] + 16'(wiped_q);
        end
      end
      if (dump_t == 17) begin
        send_dump(ch, sum_i, sum_q);
        for (int k = 0; k < 8; k++) begin
          sum_i[k] = 0;
          sum_q[k] = 0;
        end
      end

      // Epoch latch
      foreach (epochs[e]) begin
        longint first = 16 * row;
        if (longint'(epochs[e]) >= first && longint'(epochs[e]) < first + 16) begin
          int te = int'(longint'(epochs[e]) - first);
          bit [35:0] code = {4'd0, s.code_frac} + 36'(te) * {4'd0, s.code_rate};
          records.push_back(epoch_header(ch, generation[ch]));
          records.push_back(s.carrier_phase + 32'(te) * s.carrier_rate);
          records.push_back(code[31:0]);
          records.push_back({16'd0, 16'((int'(s.chip) + int'(code[35:32])) % int'(s.length))});
        end
      end

      // Advance
      advance = {4'd0, s.code_frac} + 36'd16 * {4'd0, s.code_rate};
      a = int'(advance[35:32]);
      for (int i = 0; i < a; i++) begin
        int c = (int'(s.chip) + 12 + i) % int'(s.length);
        s.window = {s.g1[0] ^ s.g2[0], s.window[15:1]};
        if (c == int'(s.length) - 1) begin
          s.g1 = 14'h3FFF;
          s.g2 = s.g2_init;
        end else begin
          s.g1 = lfsr_step(s.g1, s.g1_mask);
          s.g2 = lfsr_step(s.g2, s.g2_mask);
        end
      end
      s.carrier_phase += 32'd16 * s.carrier_rate;
      s.code_frac = advance[31:0];
      s.chip = 16'((int'(s.chip) + a) % int'(s.length));
      nco[ch] = nco_pack(s);

      acc[ch] = '0;
      for (int k = 0; k < taps; k++) acc[ch] = acc_set(acc[ch], k, sum_i[k], sum_q[k]);
      update_count++;
    endfunction

    function void send_dump(int ch, bit [15:0] sum_i[8], bit [15:0] sum_q[8]);
      records.push_back(dump_header(ch, generation[ch], taps));
      for (int k = 0; k < taps; k++) records.push_back({sum_i[k], sum_q[k]});
    endfunction

    // One full bank: 64 consecutive rows from first_row
    function void process_bank(longint first_row, bit [255:0] rows[$]);
      bit [35:0] keep[$];
      foreach (epochs[e]) if (longint'(epochs[e]) >= 16 * first_row) keep.push_back(epochs[e]);
      epochs = keep;
      for (int ch = 0; ch < 64; ch++) begin
        if (!enable[ch]) continue;
        for (int r = 0; r < rows.size(); r++)
          update(ch, band_word(rows[r], int'(nco[ch][191:190])), first_row + longint'(r));
      end
      keep.delete();
      foreach (epochs[e]) if (longint'(epochs[e]) >= 16 * (first_row + longint'(rows.size()))) keep.push_back(epochs[e]);
      epochs = keep;
    endfunction
  endclass

  // Deterministic sample source: per band a code times a carrier, 2-bit I/Q
  // sign-magnitude, plus noise from a hash of (seed, time, band)
  class trk_sample_source;
    int unsigned seed;
    trk_code code[4];
    bit [31:0] code_rate[4];
    bit [31:0] carrier_rate[4];
    bit [31:0] carrier_start[4];
    longint code_start[4];
    int amplitude[4];
    int noise[4];
    int threshold;

    function new(int unsigned seed);
      this.seed = seed;
      threshold = 96;
      for (int b = 0; b < 4; b++) begin
        bit [31:0] h = mix32(seed ^ (32'h9E37_79B9 * (b + 1)));
        set_band(b, 14'h2000 | 14'(h[12:0]) | 14'd1, 14'h2000 | 14'(h[25:13]) | 14'd1,
                 14'(mix32(h) | 1), 32 + 16 * b,
                 32'h3000_0000 + {6'd0, h[31:6]} / 4, mix32(h + 1) >> 6, mix32(h + 2),
                 longint'(mix32(h + 3)) << 8, 120, 80);
      end
    endfunction

    // code_rate in chips per sample x 2^32; code_start in chips x 2^32 at t = 0
    function void set_band(int b, bit [13:0] g1_mask, bit [13:0] g2_mask, bit [13:0] g2_init, int length,
                           bit [31:0] code_rate, bit [31:0] carrier_rate, bit [31:0] carrier_start,
                           longint code_start, int amplitude, int noise);
      code[b] = new(g1_mask, g2_mask, g2_init, length);
      this.code_rate[b] = code_rate;
      this.carrier_rate[b] = carrier_rate;
      this.carrier_start[b] = carrier_start;
      this.code_start[b] = code_start % (longint'(length) << 32);
      this.amplitude[b] = amplitude;
      this.noise[b] = noise;
    endfunction

    // Code position of sample t in chips x 2^32, modulo the code period
    function longint code_position(int b, longint t);
      bit [95:0] span = 96'(code[b].length) << 32;
      bit [95:0] p = 96'(code_start[b]) + 96'(t) * 96'(code_rate[b]);
      return longint'(p % span);
    endfunction

    function bit [31:0] carrier_phase(int b, longint t);
      return carrier_start[b] + 32'(t) * carrier_rate[b];
    endfunction

    function bit [1:0] quantize(int v);
      bit negative = v < 0;
      int magnitude = negative ? -v : v;
      return {negative, magnitude >= threshold};
    endfunction

    function bit [15:0] sample(longint t);
      int cosine[16] = '{64, 59, 45, 24, 0, -24, -45, -59, -64, -59, -45, -24, 0, 24, 45, 59};
      bit [15:0] s;
      for (int b = 0; b < 4; b++) begin
        int c = code[b].chip(code_position(b, t) >> 32) ? -1 : 1;
        int index = carrier_phase(b, t) >> 28;
        bit [31:0] h = mix32(seed ^ mix32(32'(t) ^ mix32(32'(t >> 32) + 32'(b))));
        int noise_i = int'({16'd0, h[15:0]} % 32'(2 * noise[b] + 1)) - noise[b];
        int noise_q = int'({16'd0, h[31:16]} % 32'(2 * noise[b] + 1)) - noise[b];
        int vi = c * amplitude[b] * cosine[index] / 64 + noise_i;
        int vq = c * amplitude[b] * cosine[(index + 12) % 16] / 64 + noise_q;
        s[4 * b +: 4] = {quantize(vi), quantize(vq)};
      end
      return s;
    endfunction

    function bit [255:0] row(longint r);
      bit [255:0] w;
      for (int t = 0; t < 16; t++) w[16 * t +: 16] = sample(16 * r + longint'(t));
      return w;
    endfunction

    // NCO row that follows band b from sample 16 * first_row, with offsets
    function nco_t channel(int b, longint first_row, bit [31:0] carrier_offset = 0, bit [31:0] code_offset = 0);
      longint p = code_position(b, 16 * first_row);
      bit [31:0] frac = 32'(p) + code_offset;
      int chip = int'(p >> 32) + ((32'(p) + code_offset) < 32'(p) ? 1 : 0);
      return channel_init(code[b], chip % code[b].length, frac, code_rate[b],
                          carrier_phase(b, 16 * first_row) + carrier_offset, carrier_rate[b], b);
    endfunction
  endclass

  // Ring placement: row r is word r[9:2] of macro r[1:0], and the ring keeps
  // the last 1,024 rows before the next live row
  function automatic int ring_macro(longint row);
    return int'(row & 3);
  endfunction

  function automatic int ring_word(longint row);
    return int'((row >> 2) & 255);
  endfunction

  function automatic bit ring_holds(longint row, longint next_live);
    return row < next_live && row + 1024 >= next_live;
  endfunction

  // Epoch scheduling of the timebase, one call per live row
  class trk_timebase;
    bit enabled;
    bit [35:0] next_epoch;
    int unsigned interval;
    int unsigned count;

    function new();
      enabled = 0;
      next_epoch = '0;
      interval = 16384;
      count = 0;
    endfunction

    function void set_interval(int unsigned samples);
      interval = samples < 16384 ? 16384 : samples;
    endfunction

    // Returns 1 and the epoch's sample time if taking live row r issues one
    function bit take_row(longint row, output bit [35:0] sample_time);
      sample_time = next_epoch;
      if (!enabled || longint'(next_epoch) >= 16 * (row + 1)) return 0;
      next_epoch += 36'(interval);
      count++;
      return 1;
    endfunction
  endclass

  // Row bookkeeping of the broadcast: every cluster takes every row exactly
  // once and in order, live or replayed, unless it is lost
  class trk_row_tracker;
    longint expected[4];
    int credits[4];
    bit lost[4];
    longint next_live;

    function new();
      reset();
    endfunction

    function void reset();
      for (int k = 0; k < 4; k++) begin
        expected[k] = 0;
        credits[k] = 128;
        lost[k] = 0;
      end
      next_live = 0;
    endfunction

    function void live(longint row);
      if (row + 1 > next_live) next_live = row + 1;
      for (int k = 0; k < 4; k++) if (lag(k) > 1000) lost[k] = 1;
    endfunction

    function longint lag(int k);
      return next_live - expected[k];
    endfunction

    // Band 0 of a row reached cluster k; returns "" or the error
    function string take(int k, longint row, bit replay);
      string error = "";
      if (lost[k]) error = $sformatf("cluster %0d is lost but took row %0d", k, row);
      else if (row != expected[k]) error = $sformatf("cluster %0d took row %0d, expected %0d", k, row, expected[k]);
      else if (credits[k] == 0) error = $sformatf("cluster %0d took row %0d without a credit", k, row);
      else if (!replay && row + 1 < next_live) error = $sformatf("cluster %0d took old row %0d as live", k, row);
      expected[k] = row + 1;
      if (credits[k] > 0) credits[k]--;
      if (!replay) live(row);
      return error;
    endfunction

    function string credit(int k);
      credits[k]++;
      return credits[k] > 128 ? $sformatf("cluster %0d holds %0d credits", k, credits[k]) : "";
    endfunction

    function void restart(int k);
      expected[k] = next_live;
      lost[k] = 0;
    endfunction
  endclass

  // Measurement stream parsing

  class trk_meas_record;
    int cluster;
    int kind;
    bit [63:0] words[$];
    bit aborted;
  endclass

  // Splits the FIFO stream into records. The gather holds its grant until a
  // record's last word, so records never interleave and a record ends where
  // the next first word begins. An abort word closes the record before it.
  class trk_meas_parser;
    trk_meas_record records[$];
    trk_meas_record current;
    string errors[$];

    function void push(bit [63:0] w);
      if (w[63] && w[60:56] == 5'(ABORT_TYPE)) begin
        if (w[55:0] != 0) errors.push_back($sformatf("abort word %h carries data", w));
        if (current == null) begin
          errors.push_back($sformatf("abort word %h with no record open", w));
        end else begin
          if (current.cluster != int'(w[62:61]))
            errors.push_back($sformatf("abort word %h from cluster %0d ends a record of cluster %0d",
                                       w, w[62:61], current.cluster));
          current.aborted = 1;
          records.push_back(current);
          current = null;
        end
        return;
      end
      if (w[63]) begin
        if (current != null) records.push_back(current);
        current = new();
        current.cluster = int'(w[62:61]);
        current.kind = int'(w[60:56]);
        current.aborted = 0;
      end else if (current == null) begin
        errors.push_back($sformatf("word %h outside a record", w));
        return;
      end
      current.words.push_back(w);
    endfunction

    function void flush();
      if (current != null) records.push_back(current);
      current = null;
    endfunction
  endclass

endpackage
