// Correlator update pipeline. A run takes one channel's rows and issues 64
// updates, one per cycle, through five stages: issue and phase steps (U0),
// per-sample phases, code positions and the sample read (U1), chip selection
// (U2), wipe-off and tap sums (U3) and accumulation (U4). The carrier and code
// phases recur in U0, the chip state one cycle later in U1 and the sums in U4,
// so a run that follows its own channel simply carries on. Only U0 ever waits:
// an update that may carry a record is issued when no other one is in flight,
// the builder is idle and the queue has room for both records, and it is
// followed by an empty slot in which U3 sums the samples after the dump.
// Registers that load under a condition have a clock gate per group in place
// of a hold multiplexer.
module trk_corr_pipe #(
  parameter int TAPS = 3
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 settled,
  input  logic [1:0]           tap_spacing,

  // next job
  input  logic                 job_ready,
  input  logic                 job_forward,
  input  logic [5:0]           job_channel,
  input  logic                 job_generation,
  input  logic                 job_bank,
  input  logic [255:0]         job_row,
  input  logic [32*TAPS-1:0]   acc_row,
  output logic                 job_take,
  output logic                 job_acc_taken,

  // run in U0
  output logic                 run_active,
  output logic [5:0]           run_channel,
  output logic                 run_bank,
  output logic                 run_near_end,

  // accumulator row of a job, read while its first update is in U3
  output logic                 acc_read,
  output logic                 acc_read_next,
  output logic [5:0]           acc_channel,

  // write-back
  output logic                 wb_busy,
  output logic                 wb_ready,
  output logic [5:0]           wb_channel,
  output logic [255:0]         wb_nco_row,
  output logic [255:0]         wb_acc_row,
  input  logic                 wb_done,

  // rate update for the running channel or the write-back register
  input  logic                 rate_run,
  input  logic                 rate_wb,
  input  logic                 rate_code,
  input  logic [31:0]          rate_value,

  // sample buffer
  output logic                 sample_read,
  output logic                 sample_bank,
  output logic [7:0]           sample_address,
  input  logic [63:0]          sample_data,

  // pending epochs
  input  logic [1:0]           epoch_valid,
  input  logic [1:0]           epoch_inside [2],
  input  logic [5:0]           epoch_slot [2][2],
  input  logic [3:0]           epoch_offset [2],

  // record queue
  input  logic [4:0]           record_count,
  output logic                 record_push,
  output logic                 record_first,
  output logic [31:0]          record_data,
  output logic                 record_busy,

  output logic                 update_issued
);

  localparam int MID = (TAPS - 1) / 2;

  logic issue;
  logic issue_allowed;
  logic may_record;
  logic may_dump;
  logic record_in_flight;
  logic gap_next;
  logic builder_busy;

  // state of the later stages seen at issue
  logic        u1_valid;
  logic [5:0]  u1_slot;
  logic [1:0]  u1_band;
  logic        u1_bank;
  logic [3:0]  u1_advance;
  logic [15:0] to_end;
  logic        u1_may_record;
  logic        u2_may_record;
  logic        u3_may_record;
  logic        u4_may_record;

  // job row fields
  logic [31:0] job_phase;
  logic [31:0] job_omega;
  logic [31:0] job_fraction;
  logic [31:0] job_rho;
  logic [15:0] job_index;
  logic [15:0] job_length;
  logic [15:0] job_window;
  logic [13:0] job_g1;
  logic [1:0]  job_band;
  logic [13:0] job_g2;
  logic [13:0] job_g1_mask;
  logic [13:0] job_g2_mask;
  logic [13:0] job_g2_init;

  assign job_phase = job_row[31:0];
  assign job_omega = job_row[63:32];
  assign job_fraction = job_row[95:64];
  assign job_rho = job_row[127:96];
  assign job_index = job_row[143:128];
  assign job_length = job_row[159:144];
  assign job_window = job_row[175:160];
  assign job_g1 = job_row[189:176];
  assign job_band = job_row[191:190];
  assign job_g2 = job_row[205:192];
  assign job_g1_mask = job_row[219:206];
  assign job_g2_mask = job_row[237:224];
  assign job_g2_init = job_row[251:238];

  // ---------------------------------------------------------------- U0
  logic        u0_valid;
  logic [5:0]  u0_slot;
  logic        u0_forward;
  logic        u0_generation;
  logic [1:0]  u0_band;
  logic [31:0] u0_phase;
  logic [31:0] u0_fraction;
  logic [31:0] u0_omega;
  logic [31:0] u0_rho;
  logic [15:0] u0_length;
  logic [13:0] u0_g1_mask;
  logic [13:0] u0_g2_mask;
  logic [13:0] u0_g2_init;
  logic [15:0] u0_index;
  logic [15:0] u0_window;
  logic [13:0] u0_g1;
  logic [13:0] u0_g2;

  logic        u0_last;
  logic        job_load;
  logic [31:0] next_phase;
  logic [35:0] fraction_sum;
  logic [15:0] omega3_low;
  logic [15:0] rho3_low;
  logic [16:0] phase_low [1:3];
  logic [16:0] code_low [1:3];
  logic [1:0]  epoch_hit_entry;
  logic        epoch_hit;
  logic [3:0]  epoch_hit_offset;

  assign u0_last = u0_slot == 6'd63;
  assign job_take = job_ready && (!u0_valid || (u0_last && issue));
  assign job_load = job_take && !job_forward;
  assign run_active = u0_valid;
  assign update_issued = issue;

  // The sample word is read in U1 and is on the SRAM's output in U2, where U3
  // registers it.
  assign sample_read = u1_valid;
  assign sample_bank = u1_bank;
  assign sample_address = {u1_slot, u1_band};

  // phase steps of this update and the next
  assign next_phase = u0_phase + {u0_omega[27:0], 4'd0};
  assign fraction_sum = {4'd0, u0_fraction} + {u0_rho, 4'd0};

  // Steps of 1 to 3 samples. Only the low 16 bits are added here and the
  // carry goes on to U1, where the high bits are finished ahead of the
  // per-sample carries; a full-width add in each stage did not fit the cycle.
  assign phase_low[1] = {1'b0, u0_phase[15:0]} + {1'b0, u0_omega[15:0]};
  assign phase_low[2] = {1'b0, u0_phase[15:0]} + {1'b0, u0_omega[14:0], 1'b0};
  assign omega3_low = u0_omega[15:0] + {u0_omega[14:0], 1'b0};
  assign rho3_low = u0_rho[15:0] + {u0_rho[14:0], 1'b0};
  assign phase_low[3] = {1'b0, u0_phase[15:0]} + {1'b0, omega3_low};
  assign code_low[1] = {1'b0, u0_fraction[15:0]} + {1'b0, u0_rho[15:0]};
  assign code_low[2] = {1'b0, u0_fraction[15:0]} + {1'b0, u0_rho[14:0], 1'b0};
  assign code_low[3] = {1'b0, u0_fraction[15:0]} + {1'b0, rho3_low};

  // epoch sample in this word
  always_comb begin
    for (int i = 0; i < 2; i++)
      epoch_hit_entry[i] = epoch_valid[i] && epoch_inside[i][run_bank] && epoch_slot[i][run_bank] == u0_slot;
  end

  assign epoch_hit = |epoch_hit_entry;
  assign epoch_hit_offset = epoch_hit_entry[0] ? epoch_offset[0] : epoch_offset[1];

  // A dump needs the prompt chip to pass L, at most eight chips on. The chip
  // state in U1 is one update behind, or current after an empty slot, and the
  // first update of a new run is judged from its row.
  logic [15:0] u0_to_end;
  logic [4:0]  reach;

  assign u0_to_end = u0_length - u0_index;
  assign reach = u1_valid ? 5'(u1_advance) + 5'd8 : 5'd8;

  always_comb begin
    if (u0_slot == 6'd0 && !u0_forward)
      may_dump = u0_to_end <= 16'd8;
    else
      may_dump = to_end <= {11'd0, reach};
  end

  assign may_record = may_dump || epoch_hit;
  assign record_in_flight = u1_may_record || u2_may_record || u3_may_record || u4_may_record;
  assign issue_allowed = !may_record ||
                         (!record_in_flight && !builder_busy && record_count <= 5'(16 - TAPS - 5));
  assign issue = u0_valid && !gap_next && issue_allowed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      u0_valid <= 1'b0;
      u0_slot <= 6'd0;
      gap_next <= 1'b0;
    end else begin
      gap_next <= issue && may_record;
      if (job_take) begin
        u0_valid <= 1'b1;
        u0_slot <= 6'd0;
      end else if (issue) begin
        u0_slot <= u0_slot + 6'd1;
        if (u0_last)
          u0_valid <= 1'b0;
      end
    end
  end

  // a forwarded run keeps the phases where the last run left them
  logic phase_clk;

  trk_clock_gate u_phase_gate (
    .clk       (clk),
    .enable    (job_load || issue),
    .scan_en   (scan_en),
    .gated_clk (phase_clk)
  );

  always_ff @(posedge phase_clk) begin
    if (job_load) begin
      u0_phase <= job_phase;
      u0_fraction <= job_fraction;
    end else begin
      u0_phase <= next_phase;
      u0_fraction <= fraction_sum[31:0];
    end
  end

  // A new rate counts from the next update issued. A job never starts in the
  // cycle its own channel takes a rate, so rate_run with job_take belongs to
  // the run that is ending and goes to the write-back register instead.
  logic        rate_carrier;
  logic        rate_code_step;

  assign rate_carrier = rate_run && !rate_code && !job_take;
  assign rate_code_step = rate_run && rate_code && !job_take;

  logic omega_clk;
  logic rho_clk;
  logic job_clk;
  logic code_clk;

  // A forwarded run keeps its rates, which take every update until it starts.
  trk_clock_gate u_omega_gate (
    .clk       (clk),
    .enable    (job_load || rate_carrier),
    .scan_en   (scan_en),
    .gated_clk (omega_clk)
  );

  always_ff @(posedge omega_clk)
    u0_omega <= job_load ? job_omega : rate_value;

  trk_clock_gate u_rho_gate (
    .clk       (clk),
    .enable    (job_load || rate_code_step),
    .scan_en   (scan_en),
    .gated_clk (rho_clk)
  );

  always_ff @(posedge rho_clk)
    u0_rho <= job_load ? job_rho : rate_value;

  trk_clock_gate u_job_gate (
    .clk       (clk),
    .enable    (job_take),
    .scan_en   (scan_en),
    .gated_clk (job_clk)
  );

  always_ff @(posedge job_clk) begin
    u0_forward <= job_forward;
    run_channel <= job_channel;
    u0_generation <= job_generation;
    run_bank <= job_bank;
  end

  // The row is on the SRAM's output only in the cycle the job is taken, so
  // the chip state for the first update is kept here.
  trk_clock_gate u_code_gate (
    .clk       (clk),
    .enable    (job_load),
    .scan_en   (scan_en),
    .gated_clk (code_clk)
  );

  always_ff @(posedge code_clk) begin
    u0_band <= job_band;
    u0_length <= job_length;
    u0_g1_mask <= job_g1_mask;
    u0_g2_mask <= job_g2_mask;
    u0_g2_init <= job_g2_init;
    u0_index <= job_index;
    u0_window <= job_window;
    u0_g1 <= job_g1;
    u0_g2 <= job_g2;
  end

  assign run_near_end = u0_valid && u0_slot[5:1] == 5'b11111;

  // ---------------------------------------------------------------- U1
  logic        u1_first;
  logic        u1_last;
  logic        u1_forward;
  logic [5:0]  u1_channel;
  logic        u1_generation;
  logic        u1_epoch;
  logic [3:0]  u1_epoch_offset;
  logic [31:0] u1_phase;
  logic [31:0] u1_fraction;
  logic [16:0] u1_phase_low [1:3];
  logic [16:0] u1_code_low [1:3];
  logic [31:0] u1_omega;
  logic [32:0] u1_omega3;
  logic [31:0] u1_rho;
  logic [32:0] u1_rho3;
  logic [15:0] u1_length;
  logic [13:0] u1_g1_mask;
  logic [13:0] u1_g2_mask;
  logic [13:0] u1_g2_init;

  // chip state of the update in U1
  logic [15:0] chip_index;
  logic [15:0] next_to_end;
  logic [15:0] to_wrap;
  logic [15:0] window;
  logic [13:0] g1;
  logic [13:0] g2;
  logic [15:0] next_chip_index;
  logic [15:0] next_to_wrap;
  logic [15:0] next_window;
  logic [13:0] next_g1;
  logic [13:0] next_g2;
  logic [16:0] load_period;
  logic [16:0] load_period_wrapped;
  logic [15:0] load_generator_chip;
  logic [15:0] load_to_wrap;

  logic [31:0] omega_step [4];
  logic [34:0] rho_step [4];
  logic [31:0] phase_step [4];
  logic [34:0] code_step [4];
  logic [31:0] phase_offset [4];
  logic [35:0] code_offset [4];
  logic [2:0]  octant [16];
  logic [5:0]  quarter_chip [16];
  logic [31:0] epoch_phase;
  logic [35:0] epoch_code;
  logic [3:0]  dump_threshold;
  logic        dump_at_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      u1_valid <= 1'b0;
      u1_may_record <= 1'b0;
    end else begin
      u1_valid <= issue;
      u1_may_record <= issue && may_record;
    end
  end

  always_ff @(posedge clk) begin
    u1_first <= u0_slot == 6'd0;
    u1_last <= u0_last;
    u1_slot <= u0_slot;
    u1_band <= u0_band;
    u1_bank <= run_bank;
    u1_forward <= u0_forward;
    u1_channel <= run_channel;
    u1_generation <= u0_generation;
    u1_epoch <= epoch_hit;
    u1_epoch_offset <= epoch_hit_offset;
    u1_advance <= fraction_sum[35:32];
    u1_phase <= u0_phase;
    u1_fraction <= u0_fraction;
    u1_phase_low <= phase_low;
    u1_code_low <= code_low;
    u1_omega <= u0_omega;
    u1_omega3 <= {1'b0, u0_omega} + {u0_omega, 1'b0};
    u1_rho <= u0_rho;
    u1_rho3 <= {1'b0, u0_rho} + {u0_rho, 1'b0};
    u1_length <= u0_length;
    u1_g1_mask <= u0_g1_mask;
    u1_g2_mask <= u0_g2_mask;
    u1_g2_init <= u0_g2_init;
  end

  // the generator runs twelve chips ahead of the chip index
  assign load_period = {1'b0, u0_index} + 17'd12;
  assign load_period_wrapped = load_period - {1'b0, u0_length};
  assign load_generator_chip = load_period_wrapped[16] ? load_period[15:0] : load_period_wrapped[15:0];
  assign load_to_wrap = u0_length - 16'd1 - load_generator_chip;

  trk_code_gen u_code_gen (
    .advance         (u1_advance),
    .chip_index      (chip_index),
    .to_end          (to_end),
    .to_wrap         (to_wrap),
    .window          (window),
    .g1              (g1),
    .g2              (g2),
    .code_length     (u1_length),
    .g1_mask         (u1_g1_mask),
    .g2_mask         (u1_g2_mask),
    .g2_init         (u1_g2_init),
    .next_chip_index (next_chip_index),
    .next_to_end     (next_to_end),
    .next_to_wrap    (next_to_wrap),
    .next_window     (next_window),
    .next_g1         (next_g1),
    .next_g2         (next_g2)
  );

  logic chip_clk;

  trk_clock_gate u_chip_gate (
    .clk       (clk),
    .enable    ((issue && u0_slot == 6'd0 && !u0_forward) || u1_valid),
    .scan_en   (scan_en),
    .gated_clk (chip_clk)
  );

  always_ff @(posedge chip_clk) begin
    if (issue && u0_slot == 6'd0 && !u0_forward) begin
      chip_index <= u0_index;
      to_end <= u0_to_end;
      to_wrap <= load_to_wrap;
      window <= u0_window;
      g1 <= u0_g1;
      g2 <= u0_g2;
    end else begin
      chip_index <= next_chip_index;
      to_end <= next_to_end;
      to_wrap <= next_to_wrap;
      window <= next_window;
      g1 <= next_g1;
      g2 <= next_g2;
    end
  end

  // steps of v = 0 to 3 samples, finished from U0's low halves
  assign omega_step[0] = 32'd0;
  assign omega_step[1] = u1_omega;
  assign omega_step[2] = {u1_omega[30:0], 1'b0};
  assign omega_step[3] = u1_omega3[31:0];
  assign rho_step[0] = 35'd0;
  assign rho_step[1] = {3'd0, u1_rho};
  assign rho_step[2] = {2'd0, u1_rho, 1'b0};
  assign rho_step[3] = {2'd0, u1_rho3};

  always_comb begin
    phase_step[0] = u1_phase;
    code_step[0] = {3'd0, u1_fraction};
    for (int v = 1; v < 4; v++) begin
      phase_step[v][15:0] = u1_phase_low[v][15:0];
      phase_step[v][31:16] = u1_phase[31:16] + omega_step[v][31:16] + {15'd0, u1_phase_low[v][16]};
      code_step[v][15:0] = u1_code_low[v][15:0];
      code_step[v][34:16] = {3'd0, u1_fraction[31:16]} + rho_step[v][34:16] + {18'd0, u1_code_low[v][16]};
    end
  end

  // per-sample phases, t = 4u + v
  assign phase_offset[0] = 32'd0;
  assign phase_offset[1] = {u1_omega[29:0], 2'd0};
  assign phase_offset[2] = {u1_omega[28:0], 3'd0};
  assign phase_offset[3] = {u1_omega3[29:0], 2'd0};
  assign code_offset[0] = 36'd0;
  assign code_offset[1] = {2'd0, u1_rho, 2'd0};
  assign code_offset[2] = {1'd0, u1_rho, 3'd0};
  assign code_offset[3] = {1'd0, u1_rho3, 2'd0};

  always_comb begin
    for (int t = 0; t < 16; t++) begin
      logic [31:0] phase;
      logic [35:0] code;
      phase = phase_step[t % 4] + phase_offset[t / 4];
      code = {1'd0, code_step[t % 4]} + code_offset[t / 4];
      octant[t] = phase[31:29];
      quarter_chip[t] = code[35:30];
    end
  end

  // channel state at the epoch sample, from the base so that the selection
  // does not wait for the steps
  assign epoch_phase = u1_phase + omega_step[u1_epoch_offset[1:0]] + phase_offset[u1_epoch_offset[3:2]];
  assign epoch_code = {4'd0, u1_fraction} + {1'd0, rho_step[u1_epoch_offset[1:0]]} +
                      code_offset[u1_epoch_offset[3:2]];

  // Only one update that may carry a record is in flight, and the builder is
  // idle when it is issued, so the epoch record's state is taken here. The
  // chip index is finished when the record is built.
  logic        epoch_clk;
  logic [31:0] epoch_record_phase;
  logic [31:0] epoch_record_code;
  logic [3:0]  epoch_record_carry;
  logic [15:0] epoch_record_index;
  logic [15:0] epoch_record_length;

  trk_clock_gate u_epoch_gate (
    .clk       (clk),
    .enable    (u1_valid && u1_epoch),
    .scan_en   (scan_en),
    .gated_clk (epoch_clk)
  );

  always_ff @(posedge clk) begin
    if (settled)
      assert (!(u1_valid && u1_epoch && builder_busy)) else $error("epoch record taken while the builder is busy");
  end

  always_ff @(posedge epoch_clk) begin
    epoch_record_phase <= epoch_phase;
    epoch_record_code <= epoch_code[31:0];
    epoch_record_carry <= epoch_code[35:32];
    epoch_record_index <= chip_index;
    epoch_record_length <= u1_length;
  end

  // chips left in the period; a word spans at most eight
  assign dump_threshold = (to_end > 16'd8) ? 4'd9 : to_end[3:0];

  // the period ends on sample 0 of the next word, so the dump takes all 16
  assign dump_at_end = to_end <= {12'd0, u1_advance};

  // ---------------------------------------------------------------- U2
  logic        u2_valid;
  logic        u2_first;
  logic        u2_last;
  logic        u2_forward;
  logic [5:0]  u2_channel;
  logic        u2_generation;
  logic        u2_epoch;
  logic [2:0]  u2_octant [16];
  logic [5:0]  u2_quarter_chip [16];
  logic [15:0] u2_window;
  logic [3:0]  u2_dump_threshold;
  logic        u2_dump_at_end;

  logic [15:0] tap_chip [TAPS];
  logic [15:0] before_dump;
  logic [5:0]  tap_reach [TAPS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      u2_valid <= 1'b0;
      u2_may_record <= 1'b0;
    end else begin
      u2_valid <= u1_valid;
      u2_may_record <= u1_may_record;
    end
  end

  always_ff @(posedge clk) begin
    u2_first <= u1_first;
    u2_last <= u1_last;
    u2_forward <= u1_forward;
    u2_channel <= u1_channel;
    u2_generation <= u1_generation;
    u2_epoch <= u1_epoch;
    u2_octant <= octant;
    u2_quarter_chip <= quarter_chip;
    u2_window <= window;
    u2_dump_threshold <= dump_threshold;
    u2_dump_at_end <= dump_at_end;
  end

  // Tap k reads window bit floor((q + (k - MID) s) / 4) + 4, which is
  // (q + 16 + (k - MID) s) >> 2 and never negative.
  always_comb begin
    for (int k = 0; k < TAPS; k++) begin
      case (tap_spacing)
        2'd0: tap_reach[k] = 6'(16 + (k - MID));
        2'd1: tap_reach[k] = 6'(16 + 2 * (k - MID));
        default: tap_reach[k] = 6'(16 + 4 * (k - MID));
      endcase
    end
  end

  always_comb begin
    for (int k = 0; k < TAPS; k++) begin
      for (int t = 0; t < 16; t++) begin
        logic [5:0] position;
        position = u2_quarter_chip[t] + tap_reach[k];
        tap_chip[k][t] = u2_window[position[5:2]];
      end
    end
  end

  // samples before the first one whose prompt chip reaches L
  always_comb begin
    for (int t = 0; t < 16; t++)
      before_dump[t] = {1'b0, u2_quarter_chip[t][5:2]} < {1'b0, u2_dump_threshold};
  end

  // ---------------------------------------------------------------- U3
  logic        u3_valid;
  logic        u3_second;
  logic        u3_first;
  logic        u3_last;
  logic        u3_forward;
  logic [5:0]  u3_channel;
  logic        u3_generation;
  logic        u3_epoch;
  logic        u3_dump;
  logic [63:0] u3_sample;
  logic [2:0]  u3_octant [16];
  logic [15:0] u3_tap_chip [TAPS];
  logic [15:0] u3_before;
  logic [15:0] u3_select;
  logic        u3_active;
  logic        u3_final;

  logic [8:0]  sum_i [TAPS];
  logic [8:0]  sum_q [TAPS];

  // An update with a dump passes U3 twice: the samples before the dump sample
  // first, then those after it in the empty slot that follows. A dump at the
  // word boundary takes every sample in the first pass and none in the second.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      u3_valid <= 1'b0;
      u3_second <= 1'b0;
      u3_may_record <= 1'b0;
    end else begin
      u3_valid <= u2_valid;
      u3_second <= u3_valid && u3_dump;
      u3_may_record <= u2_may_record;
    end
  end

  logic u3_clk;

  trk_clock_gate u_u3_gate (
    .clk       (clk),
    .enable    (u2_valid),
    .scan_en   (scan_en),
    .gated_clk (u3_clk)
  );

  always_ff @(posedge u3_clk) begin
    u3_first <= u2_first;
    u3_last <= u2_last;
    u3_forward <= u2_forward;
    u3_channel <= u2_channel;
    u3_generation <= u2_generation;
    u3_epoch <= u2_epoch;
    u3_dump <= !before_dump[15] || u2_dump_at_end;
    u3_sample <= sample_data;
    u3_octant <= u2_octant;
    u3_tap_chip <= tap_chip;
    u3_before <= before_dump;
  end

  // carrier wipe-off, for both passes
  logic [4:0] wiped_i [16];
  logic [4:0] wiped_q [16];

  for (genvar t = 0; t < 16; t++) begin : g_wipe
    trk_carrier_wipe u_wipe (
      .sample_i (u3_sample[4*t+3:4*t+2]),
      .sample_q (u3_sample[4*t+1:4*t]),
      .octant   (u3_octant[t]),
      .wiped_i  (wiped_i[t]),
      .wiped_q  (wiped_q[t])
    );
  end

  assign u3_active = u3_valid || u3_second;
  assign acc_read = u3_valid && u3_first && !u3_forward;
  assign acc_read_next = u2_valid && u2_first && !u2_forward;
  assign acc_channel = u3_channel;
  assign u3_final = u3_second || !u3_dump;
  assign u3_select = u3_second ? ~u3_before : u3_before;

  for (genvar k = 0; k < TAPS; k++) begin : g_tap
    trk_tap_sum u_sum_i (
      .value  (wiped_i),
      .chip   (u3_tap_chip[k]),
      .select (u3_select),
      .sum    (sum_i[k])
    );

    trk_tap_sum u_sum_q (
      .value  (wiped_q),
      .chip   (u3_tap_chip[k]),
      .select (u3_select),
      .sum    (sum_q[k])
    );
  end

  // the slot behind an update that may dump is always empty
  always_ff @(posedge clk) begin
    if (settled)
      assert (!(u3_second && u3_valid)) else $error("no empty slot behind a dump");
  end

  // ---------------------------------------------------------------- U4
  logic        u4_valid;
  logic        u4_first;
  logic        u4_last;
  logic        u4_forward;
  logic [5:0]  u4_channel;
  logic        u4_generation;
  logic        u4_epoch;
  logic        u4_dump;
  logic [8:0]  u4_sum_i [TAPS];
  logic [8:0]  u4_sum_q [TAPS];

  logic [15:0] acc_i [TAPS];
  logic [15:0] acc_q [TAPS];
  logic [15:0] total_i [TAPS];
  logic [15:0] total_q [TAPS];
  logic [15:0] next_acc_i [TAPS];
  logic [15:0] next_acc_q [TAPS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      u4_valid <= 1'b0;
      u4_may_record <= 1'b0;
    end else begin
      u4_valid <= u3_active;
      u4_may_record <= u3_may_record || u3_second;
    end
  end

  always_ff @(posedge clk) begin
    u4_first <= u3_first && !u3_second;
    u4_last <= u3_last && u3_final;
    u4_forward <= u3_forward;
    u4_channel <= u3_channel;
    u4_generation <= u3_generation;
    u4_epoch <= u3_epoch && u3_final;
    u4_dump <= u3_dump && !u3_second;
    u4_sum_i <= sum_i;
    u4_sum_q <= sum_q;
  end

  // The first pass of a dump closes the old period and sends it; the
  // accumulators then restart from the second pass.
  always_comb begin
    for (int k = 0; k < TAPS; k++) begin
      logic [15:0] base_i;
      logic [15:0] base_q;
      if (u4_first && !u4_forward) begin
        base_i = acc_row[32*k+16 +: 16];
        base_q = acc_row[32*k +: 16];
      end else begin
        base_i = acc_i[k];
        base_q = acc_q[k];
      end
      total_i[k] = base_i + {{7{u4_sum_i[k][8]}}, u4_sum_i[k]};
      total_q[k] = base_q + {{7{u4_sum_q[k][8]}}, u4_sum_q[k]};
      next_acc_i[k] = u4_dump ? 16'd0 : total_i[k];
      next_acc_q[k] = u4_dump ? 16'd0 : total_q[k];
    end
  end

  logic acc_clk;

  trk_clock_gate u_acc_gate (
    .clk       (clk),
    .enable    (u4_valid),
    .scan_en   (scan_en),
    .gated_clk (acc_clk)
  );

  always_ff @(posedge acc_clk) begin
    acc_i <= next_acc_i;
    acc_q <= next_acc_q;
  end

  assign job_acc_taken = u4_valid && u4_first && !u4_forward;

  // ---------------------------------------------------------------- write-back
  logic [31:0] wb_phase;
  logic [31:0] wb_omega;
  logic [31:0] wb_fraction;
  logic [31:0] wb_rho;
  logic [15:0] wb_index;
  logic [15:0] wb_length;
  logic [15:0] wb_window;
  logic [13:0] wb_g1;
  logic [1:0]  wb_band;
  logic [13:0] wb_g2;
  logic [13:0] wb_g1_mask;
  logic [13:0] wb_g2_mask;
  logic [13:0] wb_g2_init;
  logic [15:0] wb_acc_i [TAPS];
  logic [15:0] wb_acc_q [TAPS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_busy <= 1'b0;
      wb_ready <= 1'b0;
    end else begin
      if (issue && u0_last)
        wb_busy <= 1'b1;
      if (u4_valid && u4_last)
        wb_ready <= 1'b1;
      if (wb_done) begin
        wb_busy <= 1'b0;
        wb_ready <= 1'b0;
      end
    end
  end

  // the rate of an update that arrives with the last issue goes straight here
  logic wb_omega_clk;
  logic wb_rho_clk;
  logic wb_row_clk;
  logic wb_chip_clk;
  logic wb_acc_clk;

  trk_clock_gate u_wb_omega_gate (
    .clk       (clk),
    .enable    ((issue && u0_last) || (rate_wb && !rate_code)),
    .scan_en   (scan_en),
    .gated_clk (wb_omega_clk)
  );

  always_ff @(posedge wb_omega_clk) begin
    if (issue && u0_last)
      wb_omega <= rate_run && !rate_code ? rate_value : u0_omega;
    else
      wb_omega <= rate_value;
  end

  trk_clock_gate u_wb_rho_gate (
    .clk       (clk),
    .enable    ((issue && u0_last) || (rate_wb && rate_code)),
    .scan_en   (scan_en),
    .gated_clk (wb_rho_clk)
  );

  always_ff @(posedge wb_rho_clk) begin
    if (issue && u0_last)
      wb_rho <= rate_run && rate_code ? rate_value : u0_rho;
    else
      wb_rho <= rate_value;
  end

  trk_clock_gate u_wb_row_gate (
    .clk       (clk),
    .enable    (issue && u0_last),
    .scan_en   (scan_en),
    .gated_clk (wb_row_clk)
  );

  always_ff @(posedge wb_row_clk) begin
    wb_channel <= run_channel;
    wb_phase <= next_phase;
    wb_fraction <= fraction_sum[31:0];
    wb_length <= u0_length;
    wb_band <= u0_band;
    wb_g1_mask <= u0_g1_mask;
    wb_g2_mask <= u0_g2_mask;
    wb_g2_init <= u0_g2_init;
  end

  trk_clock_gate u_wb_chip_gate (
    .clk       (clk),
    .enable    (u1_valid && u1_last),
    .scan_en   (scan_en),
    .gated_clk (wb_chip_clk)
  );

  always_ff @(posedge wb_chip_clk) begin
    wb_index <= next_chip_index;
    wb_window <= next_window;
    wb_g1 <= next_g1;
    wb_g2 <= next_g2;
  end

  trk_clock_gate u_wb_acc_gate (
    .clk       (clk),
    .enable    (u4_valid && u4_last),
    .scan_en   (scan_en),
    .gated_clk (wb_acc_clk)
  );

  always_ff @(posedge wb_acc_clk) begin
    wb_acc_i <= next_acc_i;
    wb_acc_q <= next_acc_q;
  end

  assign wb_nco_row = {4'd0, wb_g2_init, wb_g2_mask, 4'd0, wb_g1_mask, wb_g2, wb_band, wb_g1, wb_window,
                       wb_length, wb_index, wb_rho, wb_fraction, wb_omega, wb_phase};

  always_comb begin
    wb_acc_row = 256'd0;
    for (int k = 0; k < TAPS; k++)
      wb_acc_row[32*k +: 32] = {wb_acc_i[k], wb_acc_q[k]};
  end

  // The last update of a run is issued 64 cycles after the previous one, by
  // which time its write-back has long been done.
  always_ff @(posedge clk) begin
    if (settled)
      assert (!(issue && u0_last && wb_busy && !wb_done)) else $error("write-back register still full");
  end

  // ---------------------------------------------------------------- records
  logic [5:0]  builder_channel;
  logic        builder_generation;
  logic        dump_pending;
  logic        epoch_pending;
  logic [2:0]  builder_word;
  logic [31:0] builder_tap [TAPS];
  logic        builder_clk;
  logic [16:0] epoch_index_sum;
  logic [16:0] epoch_index_wrapped;
  logic [15:0] epoch_record_chip;
  logic        record_end;
  logic [31:0] dump_header;
  logic [31:0] epoch_header;

  // room was checked when the update was issued
  assign builder_busy = dump_pending || epoch_pending;
  assign record_push = builder_busy;
  assign record_first = builder_word == 3'd0;
  assign record_end = dump_pending ? builder_word == 3'(TAPS) : builder_word == 3'd3;

  // from the issue of an update that may carry a record to its last word
  assign record_busy = record_in_flight || builder_busy;

  assign dump_header = {4'd1, 3'd0, builder_generation, 2'd0, builder_channel, 8'd0, 8'(TAPS)};
  assign epoch_header = {4'd2, 3'd0, builder_generation, 2'd0, builder_channel, 8'd0, 8'd3};

  // chip index at the epoch sample, modulo L
  assign epoch_index_sum = {1'b0, epoch_record_index} + {13'd0, epoch_record_carry};
  assign epoch_index_wrapped = epoch_index_sum - {1'b0, epoch_record_length};
  assign epoch_record_chip = epoch_index_wrapped[16] ? epoch_index_sum[15:0] : epoch_index_wrapped[15:0];

  always_comb begin
    if (dump_pending) begin
      record_data = dump_header;
      for (int k = 0; k < TAPS; k++) begin
        if (builder_word == 3'(k + 1))
          record_data = builder_tap[k];
      end
    end else begin
      case (builder_word[1:0])
        2'd0: record_data = epoch_header;
        2'd1: record_data = epoch_record_phase;
        2'd2: record_data = epoch_record_code;
        default: record_data = {16'd0, epoch_record_chip};
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dump_pending <= 1'b0;
      epoch_pending <= 1'b0;
      builder_word <= 3'd0;
    end else begin
      if (record_push) begin
        builder_word <= record_end ? 3'd0 : builder_word + 3'd1;
        if (record_end && dump_pending)
          dump_pending <= 1'b0;
        else if (record_end)
          epoch_pending <= 1'b0;
      end
      if (u4_valid && u4_dump)
        dump_pending <= 1'b1;
      if (u4_valid && u4_epoch)
        epoch_pending <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (u4_valid && (u4_dump || u4_epoch)) begin
      builder_channel <= u4_channel;
      builder_generation <= u4_generation;
    end
  end

  trk_clock_gate u_builder_gate (
    .clk       (clk),
    .enable    (u4_valid && u4_dump),
    .scan_en   (scan_en),
    .gated_clk (builder_clk)
  );

  always_ff @(posedge builder_clk) begin
    for (int k = 0; k < TAPS; k++)
      builder_tap[k] <= {total_i[k], total_q[k]};
  end

endmodule
