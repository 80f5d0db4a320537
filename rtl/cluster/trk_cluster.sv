// Tracking cluster: one VLIW engine, the correlator for 64 channels, the host
// port target and the measurement port. Every port is registered inside.
module trk_cluster #(
  parameter int TAPS = 3
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic [1:0]  cluster_id,

  // band words
  input  logic        bw_valid,
  input  logic [1:0]  bw_band,
  input  logic [31:0] bw_row,
  input  logic [63:0] bw_data,
  input  logic        bw_replay,
  output logic        bw_credit,

  // epoch
  input  logic        epoch_valid,
  input  logic [35:0] epoch_sample,

  // measurement records
  output logic        meas_valid,
  output logic        meas_last,
  output logic [63:0] meas_data,
  input  logic        meas_ready,

  // host request/acknowledge
  input  logic        host_req,
  input  logic        host_write,
  input  logic [13:0] host_addr,
  input  logic [31:0] host_wdata,
  output logic        host_ack,
  output logic        host_error,
  output logic [31:0] host_rdata,

  output logic        irq,

  // test
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // The top sends its synchronized core reset through a register like every
  // other port, so this register releases the whole cluster in the cycle in
  // which the top's core logic is released.
  logic rst_n;
  logic settled;

  always_ff @(posedge core_clk) begin
    rst_n <= core_rst_n;
  end

  // For assertions only. The reset pin is a register at the top, so from an
  // all-ones start it reads released before the reset has acted, and the
  // checks wait until this cluster has seen its reset once.
  logic reset_seen = 1'b0;

  always_ff @(posedge core_clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
  end

  assign settled = reset_seen && rst_n;

  // scan chains are stitched in the layout
  assign scan_out = 8'd0;

  // ---------------------------------------------------------------- input registers
  logic        bw_valid_q;
  logic [1:0]  bw_band_q;
  logic [31:0] bw_row_q;
  logic [63:0] bw_data_q;
  logic        epoch_valid_q;
  logic [35:0] epoch_sample_q;
  logic        meas_ready_q;
  logic        host_req_q;
  logic        host_write_q;
  logic [13:0] host_addr_q;
  logic [31:0] host_wdata_q;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      bw_valid_q <= 1'b0;
      epoch_valid_q <= 1'b0;
      meas_ready_q <= 1'b0;
      host_req_q <= 1'b0;
    end else begin
      bw_valid_q <= bw_valid;
      epoch_valid_q <= epoch_valid;
      meas_ready_q <= meas_ready;
      host_req_q <= host_req;
    end
  end

  always_ff @(posedge core_clk) begin
    bw_band_q <= bw_band;
    bw_row_q <= bw_row;
    bw_data_q <= bw_data;
    epoch_sample_q <= epoch_sample;
    host_write_q <= host_write;
    host_addr_q <= host_addr;
    host_wdata_q <= host_wdata;
  end

  // ---------------------------------------------------------------- engine
  logic        run_set;
  logic        run_clear;
  logic [7:0]  start_pc;
  logic        running;
  logic        halted;
  logic        ebreak_halt;
  logic        ebreak_event;
  logic        fw_irq;
  logic [7:0]  pc_x;
  logic        mem_req;
  logic        mem_write;
  logic [10:0] mem_addr;
  logic [31:0] mem_wdata;
  logic        mem_ack;
  logic        mem_error;
  logic [31:0] mem_rdata;
  logic        rec_valid;
  logic [31:0] rec_data;
  logic        rec_pop;
  logic        upd_valid;
  logic        upd_code;
  logic [6:0]  upd_channel;
  logic [31:0] upd_rate;
  logic        upd_ready;
  logic        engine_meas_valid;
  logic [63:0] engine_meas_data;
  logic        engine_meas_last;
  logic        engine_meas_ready;

  trk_engine u_engine (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .run_set      (run_set),
    .run_clear    (run_clear),
    .start_pc     (start_pc),
    .running      (running),
    .halted       (halted),
    .ebreak_halt  (ebreak_halt),
    .ebreak_event (ebreak_event),
    .fw_irq       (fw_irq),
    .pc_x         (pc_x),
    .mem_req      (mem_req),
    .mem_write    (mem_write),
    .mem_addr     (mem_addr),
    .mem_wdata    (mem_wdata),
    .mem_ack      (mem_ack),
    .mem_error    (mem_error),
    .mem_rdata    (mem_rdata),
    .rec_valid    (rec_valid),
    .rec_data     (rec_data),
    .rec_pop      (rec_pop),
    .upd_valid    (upd_valid),
    .upd_code     (upd_code),
    .upd_channel  (upd_channel),
    .upd_rate     (upd_rate),
    .upd_ready    (upd_ready),
    .meas_valid   (engine_meas_valid),
    .meas_data    (engine_meas_data),
    .meas_last    (engine_meas_last),
    .meas_ready   (engine_meas_ready)
  );

  // ---------------------------------------------------------------- host target
  logic        host_ack_d;
  logic        host_error_d;
  logic [31:0] host_rdata_d;
  logic        irq_d;
  logic        row_request;
  logic        row_write;
  logic        row_accumulator;
  logic [5:0]  row_channel;
  logic [2:0]  row_word;
  logic [31:0] row_wdata;
  logic        row_done;
  logic        row_error;
  logic [31:0] row_rdata;
  logic [63:0] channel_enable;
  logic [63:0] channel_generation;
  logic [1:0]  tap_spacing;
  logic        resync_request;
  logic        resync_pending;
  logic [7:0]  drop_count;
  logic [31:0] expected_row;
  logic        processing;
  logic [4:0]  record_count;
  logic [2:0]  update_count;
  logic        update_issued;
  logic        epoch_dropped;
  logic [63:0] rows_held;
  logic        any_pending;

  trk_host_target u_host (
    .clk                (core_clk),
    .rst_n              (rst_n),
    .request            (host_req_q),
    .write              (host_write_q),
    .address            (host_addr_q),
    .wdata              (host_wdata_q),
    .ack                (host_ack_d),
    .error              (host_error_d),
    .rdata              (host_rdata_d),
    .run_set            (run_set),
    .run_clear          (run_clear),
    .start_pc           (start_pc),
    .running            (running),
    .halted             (halted),
    .ebreak_halt        (ebreak_halt),
    .ebreak_event       (ebreak_event),
    .fw_irq             (fw_irq),
    .pc_x               (pc_x),
    .mem_req            (mem_req),
    .mem_write          (mem_write),
    .mem_addr           (mem_addr),
    .mem_wdata          (mem_wdata),
    .mem_ack            (mem_ack),
    .mem_error          (mem_error),
    .mem_rdata          (mem_rdata),
    .row_request        (row_request),
    .row_write          (row_write),
    .row_accumulator    (row_accumulator),
    .row_channel        (row_channel),
    .row_word           (row_word),
    .row_wdata          (row_wdata),
    .row_done           (row_done),
    .row_error          (row_error),
    .row_rdata          (row_rdata),
    .channel_enable     (channel_enable),
    .channel_generation (channel_generation),
    .tap_spacing        (tap_spacing),
    .resync_request     (resync_request),
    .resync_pending     (resync_pending),
    .drop_count         (drop_count),
    .expected_row       (expected_row),
    .processing         (processing),
    .record_count       (record_count),
    .update_count       (update_count),
    .update_issued      (update_issued),
    .epoch_valid        (epoch_valid_q),
    .epoch_dropped      (epoch_dropped),
    .rows_held          (rows_held),
    .any_pending        (any_pending),
    .irq                (irq_d)
  );

  // ---------------------------------------------------------------- band words
  logic        sample_write;
  logic        sample_write_bank;
  logic [7:0]  sample_write_address;
  logic [63:0] sample_write_data;
  logic [1:0]  bank_full;
  logic [31:0] first_row [2];
  logic [1:0]  bank_done;
  logic        credit_d;

  trk_band_input u_band_input (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .settled        (settled),
    .word_valid     (bw_valid_q),
    .word_band      (bw_band_q),
    .word_row       (bw_row_q),
    .word_data      (bw_data_q),
    .resync_request (resync_request),
    .write_enable   (sample_write),
    .write_bank     (sample_write_bank),
    .write_address  (sample_write_address),
    .write_data     (sample_write_data),
    .bank_full      (bank_full),
    .first_row      (first_row),
    .bank_done      (bank_done),
    .expected_row   (expected_row),
    .resync_pending (resync_pending),
    .drop_count     (drop_count),
    .credit         (credit_d)
  );

  // ---------------------------------------------------------------- sample buffer
  logic        sample_read;
  logic        sample_read_bank;
  logic [7:0]  sample_read_address;
  logic        sample_read_bank_q;
  logic [63:0] sample_rdata [2];
  logic [63:0] sample_data;

  // the top never sends a word for the bank being processed
  for (genvar b = 0; b < 2; b++) begin : g_sample_bank
    logic bank_write;
    logic bank_read;

    assign bank_write = sample_write && sample_write_bank == 1'(b);
    assign bank_read = sample_read && sample_read_bank == 1'(b);

    trk_sram_256x64 u_sram (
      .clk   (core_clk),
      .ce    (bank_write || bank_read),
      .we    (bank_write),
      .addr  (bank_write ? sample_write_address : sample_read_address),
      .wdata (sample_write_data),
      .rdata (sample_rdata[b])
    );
  end

  always_ff @(posedge core_clk) begin
    sample_read_bank_q <= sample_read_bank;
  end

  assign sample_data = sample_rdata[sample_read_bank_q];

  // ---------------------------------------------------------------- correlator
  trk_correlator #(
    .TAPS (TAPS)
  ) u_correlator (
    .clk                (core_clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .settled            (settled),
    .channel_enable     (channel_enable),
    .channel_generation (channel_generation),
    .tap_spacing        (tap_spacing),
    .engine_halted      (halted),
    .bank_full          (bank_full),
    .first_row          (first_row),
    .bank_done          (bank_done),
    .processing         (processing),
    .sample_read        (sample_read),
    .sample_bank        (sample_read_bank),
    .sample_address     (sample_read_address),
    .sample_data        (sample_data),
    .epoch_valid        (epoch_valid_q),
    .epoch_sample       (epoch_sample_q),
    .upd_valid          (upd_valid),
    .upd_code           (upd_code),
    .upd_channel        (upd_channel),
    .upd_rate           (upd_rate),
    .upd_ready          (upd_ready),
    .rec_valid          (rec_valid),
    .rec_data           (rec_data),
    .rec_pop            (rec_pop),
    .row_request        (row_request),
    .row_write          (row_write),
    .row_accumulator    (row_accumulator),
    .row_channel        (row_channel),
    .row_word           (row_word),
    .row_wdata          (row_wdata),
    .row_done           (row_done),
    .row_error          (row_error),
    .row_rdata          (row_rdata),
    .rows_held          (rows_held),
    .any_pending        (any_pending),
    .record_count       (record_count),
    .update_count       (update_count),
    .update_issued      (update_issued),
    .epoch_dropped      (epoch_dropped)
  );

  // ---------------------------------------------------------------- measurement port
  logic        meas_valid_d;
  logic [63:0] meas_data_d;
  logic        meas_last_d;

  trk_meas_port u_meas_port (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .cluster_id    (cluster_id),
    .port_ready    (meas_ready_q),
    .engine_halted (halted),
    .engine_valid  (engine_meas_valid),
    .engine_data   (engine_meas_data),
    .engine_last   (engine_meas_last),
    .engine_ready  (engine_meas_ready),
    .word_valid    (meas_valid_d),
    .word_data     (meas_data_d),
    .word_last     (meas_last_d)
  );

  // ---------------------------------------------------------------- output registers
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      bw_credit <= 1'b0;
      meas_valid <= 1'b0;
      host_ack <= 1'b0;
      irq <= 1'b0;
    end else begin
      bw_credit <= credit_d;
      meas_valid <= meas_valid_d;
      host_ack <= host_ack_d;
      irq <= irq_d;
    end
  end

  always_ff @(posedge core_clk) begin
    meas_data <= meas_data_d;
    meas_last <= meas_last_d;
    host_error <= host_error_d;
    host_rdata <= host_rdata_d;
  end

endmodule
