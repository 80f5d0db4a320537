// Correlator control. A full sample bank is walked channel by channel in
// increasing order. Each enabled channel is chosen as the next job while the
// previous run is still going, and its NCO row is read in the last cycles of
// that run, so that U0 takes it from the SRAM's output. Its accumulator row is
// read while its first update is in U3. A channel that is still in the
// pipeline is never read: if it is the running channel the job is forwarded
// (the pipeline carries on from its own state), otherwise the walk waits for
// its write-back. The rate update at the head of the update queue goes
// straight to whichever copy of its channel's row we hold (run, write-back or
// SRAM), so it never waits for the walk. The host reaches the two row SRAMs in
// the cycles the correlator leaves free, and a host write to a channel whose
// rows we hold is refused rather than held.
module trk_correlator #(
  parameter int TAPS = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        settled,

  input  logic [63:0] channel_enable,
  input  logic [63:0] channel_generation,
  input  logic [1:0]  tap_spacing,
  input  logic        engine_halted,

  // sample banks
  input  logic [1:0]  bank_full,
  input  logic [31:0] first_row [2],
  output logic [1:0]  bank_done,
  output logic        processing,
  output logic        sample_read,
  output logic        sample_bank,
  output logic [7:0]  sample_address,
  input  logic [63:0] sample_data,

  // epochs
  input  logic        epoch_valid,
  input  logic [35:0] epoch_sample,

  // engine queues
  input  logic        upd_valid,
  input  logic        upd_code,
  input  logic [6:0]  upd_channel,
  input  logic [31:0] upd_rate,
  output logic        upd_ready,
  output logic        rec_valid,
  output logic [31:0] rec_data,
  input  logic        rec_pop,

  // host access to the rows
  input  logic        row_request,
  input  logic        row_write,
  input  logic        row_accumulator,
  input  logic [5:0]  row_channel,
  input  logic [2:0]  row_word,
  input  logic [31:0] row_wdata,
  output logic        row_done,
  output logic        row_error,
  output logic [31:0] row_rdata,

  // what can remain of a channel's earlier enables
  output logic [63:0] rows_held,
  output logic        any_pending,

  output logic [4:0]  record_count,
  output logic [2:0]  update_count,
  output logic        update_issued,
  output logic        epoch_dropped
);

  // ---------------------------------------------------------------- queues
  logic        head_valid;
  logic        head_code;
  logic [6:0]  head_channel;
  logic [31:0] head_rate;
  logic        head_pop;
  logic        record_push;
  logic        record_first;
  logic [31:0] record_data;

  trk_update_queue u_update_queue (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .push         (upd_valid),
    .push_code    (upd_code),
    .push_channel (upd_channel),
    .push_rate    (upd_rate),
    .pop          (head_pop),
    .ready        (upd_ready),
    .head_valid   (head_valid),
    .head_code    (head_code),
    .head_channel (head_channel),
    .head_rate    (head_rate),
    .count        (update_count)
  );

  // Records are dropped while the engine is halted. The flag is registered
  // to keep the engine's halt logic off the queue's pointer paths.
  logic records_discarded;

  always_ff @(posedge clk) begin
    if (!rst_n)
      records_discarded <= 1'b1;
    else
      records_discarded <= engine_halted;
  end

  trk_record_queue u_record_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .settled    (settled),
    .push       (record_push),
    .push_first (record_first),
    .push_data  (record_data),
    .discard    (records_discarded),
    .pop        (rec_pop),
    .head_valid (rec_valid),
    .head_data  (rec_data),
    .count      (record_count)
  );

  // ---------------------------------------------------------------- epochs
  logic [1:0]  processing_bank;
  logic        bank_start;
  logic        next_bank;
  logic [1:0]  epoch_entry_valid;
  logic [1:0]  epoch_inside [2];
  logic [5:0]  epoch_slot [2][2];
  logic [3:0]  epoch_offset [2];

  trk_epoch_queue u_epoch_queue (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .settled       (settled),
    .push          (epoch_valid),
    .push_sample   (epoch_sample),
    .first_row     (first_row),
    .processing    (processing_bank),
    .bank_start    (bank_start),
    .bank_start_id (next_bank),
    .bank_end      (bank_done),
    .entry_valid   (epoch_entry_valid),
    .in_bank       (epoch_inside),
    .slot          (epoch_slot),
    .sample_offset (epoch_offset),
    .dropped       (epoch_dropped)
  );

  // ---------------------------------------------------------------- pipeline
  logic                 prefetch_valid;
  logic                 prefetch_pending;
  logic                 prefetch_hold;
  logic                 prefetch_forward;
  logic [5:0]           prefetch_channel;
  logic                 prefetch_generation;
  logic                 prefetch_bank;
  logic [255:0]         nco_rdata;
  logic [255:0]         acc_rdata;
  logic                 run_near_end;
  logic                 acc_read;
  logic                 acc_read_next;
  logic [5:0]           acc_channel;
  logic                 job_ready;
  logic                 job_take;
  logic                 job_acc_taken;
  logic                 run_active;
  logic [5:0]           run_channel;
  logic                 run_bank;
  logic                 wb_busy;
  logic                 wb_ready;
  logic [5:0]           wb_channel;
  logic [255:0]         wb_nco_row;
  logic [255:0]         wb_acc_row;
  logic                 wb_go;
  logic                 update_run;
  logic                 update_wb;
  logic                 record_busy;

  trk_corr_pipe #(
    .TAPS (TAPS)
  ) u_pipe (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .settled        (settled),
    .tap_spacing    (tap_spacing),
    .job_ready      (job_ready),
    .job_forward    (prefetch_forward),
    .job_channel    (prefetch_channel),
    .job_generation (prefetch_generation),
    .job_bank       (prefetch_bank),
    .job_row        (nco_rdata),
    .acc_row        (acc_rdata[32*TAPS-1:0]),
    .job_take       (job_take),
    .job_acc_taken  (job_acc_taken),
    .run_active     (run_active),
    .run_channel    (run_channel),
    .run_bank       (run_bank),
    .run_near_end   (run_near_end),
    .acc_read       (acc_read),
    .acc_read_next  (acc_read_next),
    .acc_channel    (acc_channel),
    .wb_busy        (wb_busy),
    .wb_ready       (wb_ready),
    .wb_channel     (wb_channel),
    .wb_nco_row     (wb_nco_row),
    .wb_acc_row     (wb_acc_row),
    .wb_done        (wb_go),
    .rate_run       (update_run),
    .rate_wb        (update_wb),
    .rate_code      (head_code),
    .rate_value     (head_rate),
    .sample_read    (sample_read),
    .sample_bank    (sample_bank),
    .sample_address (sample_address),
    .sample_data    (sample_data),
    .epoch_valid    (epoch_entry_valid),
    .epoch_inside   (epoch_inside),
    .epoch_slot     (epoch_slot),
    .epoch_offset   (epoch_offset),
    .record_count   (record_count),
    .record_push    (record_push),
    .record_first   (record_first),
    .record_data    (record_data),
    .record_busy    (record_busy),
    .update_issued  (update_issued)
  );

  // ---------------------------------------------------------------- walk
  logic        walk_active;
  logic        walk_bank;
  logic [1:0]  walked;
  logic [6:0]  cursor;
  logic [63:0] remaining;
  logic        search_found;
  logic [5:0]  search_channel;
  logic        candidate_fresh;
  logic        candidate_found;
  logic [5:0]  candidate_channel;
  logic        prefetch_free;
  logic        forward_ok;
  logic        candidate_blocked;
  logic        walk_step;
  logic        walk_end;
  logic        prefetch_go;
  logic        forward_go;
  logic        host_blocks;
  logic        host_go;
  logic        update_writing;

  // next enabled channel at or above the cursor
  assign remaining = channel_enable & (~64'd0 << cursor);

  always_comb begin
    search_found = 1'b0;
    search_channel = 6'd0;
    for (int i = 63; i >= 0; i--) begin
      if (remaining[i]) begin
        search_found = 1'b1;
        search_channel = 6'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    candidate_found <= search_found;
    candidate_channel <= search_channel;
  end

  assign bank_start = !walk_active && bank_full[next_bank] && !processing_bank[next_bank];
  assign walk_step = walk_active && candidate_fresh;
  assign walk_end = walk_step && !candidate_found;
  assign prefetch_free = !prefetch_pending && !prefetch_valid && !prefetch_hold;
  assign forward_ok = run_active && run_channel == candidate_channel;
  assign candidate_blocked = wb_busy && wb_channel == candidate_channel;
  assign forward_go = walk_step && candidate_found && prefetch_free && forward_ok;
  assign prefetch_go = walk_step && candidate_found && prefetch_free && !forward_ok && !candidate_blocked &&
                       !host_blocks && !update_writing && !wb_go;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_active <= 1'b0;
      walk_bank <= 1'b0;
      next_bank <= 1'b0;
      cursor <= 7'd0;
      candidate_fresh <= 1'b0;
    end else begin
      candidate_fresh <= walk_active && !bank_start && !forward_go && !prefetch_go;
      if (bank_start) begin
        walk_active <= 1'b1;
        walk_bank <= next_bank;
        next_bank <= !next_bank;
        cursor <= 7'd0;
      end else if (walk_end) begin
        walk_active <= 1'b0;
      end else if (forward_go || prefetch_go) begin
        cursor <= {1'b0, candidate_channel} + 7'd1;
      end
    end
  end

  // a bank ends when its walk is over and none of its jobs is left in U0
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_done[b] = processing_bank[b] && walked[b] &&
                     !((prefetch_pending || prefetch_valid) && prefetch_bank == 1'(b)) &&
                     !(run_active && run_bank == 1'(b));
    end
  end

  assign processing = |processing_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      processing_bank <= 2'b00;
      walked <= 2'b00;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (bank_done[b]) begin
          processing_bank[b] <= 1'b0;
          walked[b] <= 1'b0;
        end
      end
      if (bank_start)
        processing_bank[next_bank] <= 1'b1;
      if (walk_end)
        walked[walk_bank] <= 1'b1;
    end
  end

  // ---------------------------------------------------------------- rate updates
  logic         nco_port_free;
  logic [5:0]   head_index;
  logic         head_live;
  logic         run_held;
  logic         head_in_run;
  logic         head_in_wb;
  logic         head_moving;
  logic         head_free;
  logic         drop_update;
  logic         apply_update;
  logic         update_read;

  assign head_index = head_channel[5:0];
  assign head_live = channel_enable[head_index] && head_channel[6] == channel_generation[head_index];
  assign head_free = head_valid && !update_writing;

  // U0 keeps a forwarded channel's rates until its job starts
  assign run_held = run_active || (prefetch_valid && prefetch_forward);
  assign head_in_run = run_held && run_channel == head_index;
  assign head_in_wb = wb_busy && wb_channel == head_index;

  // An update waits the cycle after a channel is chosen, as it did when the
  // rows were read then, and the cycle a row goes out to the SRAM. Each case
  // lasts one cycle.
  assign head_moving = (prefetch_pending && prefetch_channel == head_index) ||
                       (forward_go && candidate_channel == head_index) ||
                       (wb_go && head_in_wb);

  // Every copy the correlator holds takes the rate at once. A forwarded
  // channel has one in the run and one in the write-back register.
  assign drop_update = head_free && !head_live;
  assign apply_update = head_free && head_live && !head_moving && (head_in_run || head_in_wb);
  assign update_run = apply_update && head_in_run;
  assign update_wb = apply_update && head_in_wb;

  // Otherwise the NCO row is read now and written back next cycle. A host
  // access goes first, because the host expects its answer within 8 cycles.
  // It comes at most once per acknowledge, so the update is never held long.
  assign update_read = head_free && head_live && !head_moving && !head_in_run && !head_in_wb && nco_port_free &&
                       !host_go;

  always_ff @(posedge clk) begin
    if (!rst_n)
      update_writing <= 1'b0;
    else
      update_writing <= update_read;
  end

  assign head_pop = drop_update || apply_update || update_writing;

  // A job waits while an update to its own channel is at the head: a forwarded
  // one for the cycle the run takes the rate, another until the rate is in the
  // SRAM and the row has been read again.
  logic       row_ready;
  logic       nco_ce;
  logic       nco_we;
  logic [5:0] nco_addr;

  assign job_ready = prefetch_valid && (prefetch_forward ? !(apply_update && head_in_run) :
                                        row_ready && !(head_valid && head_index == prefetch_channel));

  // ---------------------------------------------------------------- prefetch
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefetch_pending <= 1'b0;
      prefetch_valid <= 1'b0;
      prefetch_hold <= 1'b0;
    end else begin
      prefetch_pending <= prefetch_go;
      if (prefetch_pending || forward_go)
        prefetch_valid <= 1'b1;
      if (job_take) begin
        prefetch_valid <= 1'b0;
        prefetch_hold <= !prefetch_forward;
      end
      if (job_acc_taken)
        prefetch_hold <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (prefetch_go || forward_go) begin
      prefetch_forward <= forward_go;
      prefetch_channel <= candidate_channel;
      prefetch_generation <= channel_generation[candidate_channel];
      prefetch_bank <= walk_bank;
    end
  end

  // job row read
  //
  // The NCO row of a job that is not forwarded is read once U0 is idle or two
  // updates from the end of its run, and again whenever another access has
  // taken the SRAM's output since. The read goes ahead of the host and of rate
  // updates, which wait a cycle. The hold of a chosen channel now protects no
  // data, and is kept so that the walk and the refusals keep their timing.
  logic       row_read;
  logic [5:0] row_read_channel;

  assign row_read = (!run_active || run_near_end) && !wb_go && !host_blocks && !update_writing &&
                    (prefetch_go || ((prefetch_pending || prefetch_valid) && !prefetch_forward && !row_ready));
  assign row_read_channel = prefetch_go ? candidate_channel : prefetch_channel;

  always_ff @(posedge clk) begin
    if (!rst_n)
      row_ready <= 1'b0;
    else
      row_ready <= row_read || (row_ready && !nco_ce && !job_take);
  end

  // A job that is not forwarded must find its own row on the SRAM's output,
  // so the last access to the SRAM was a read of that row.
  logic       nco_read_last;
  logic [5:0] nco_addr_last;

  always_ff @(posedge clk) begin
    if (nco_ce) begin
      nco_read_last <= !nco_we;
      nco_addr_last <= nco_addr;
    end
  end

  always_ff @(posedge clk) begin
    if (settled)
      assert (!(job_take && !prefetch_forward && !(nco_read_last && nco_addr_last == prefetch_channel)))
        else $error("job row not on the SRAM's output");
  end

  // ---------------------------------------------------------------- earlier enables
  logic record_held;

  // Rows are held from the choice of the job to the write-back. The walk takes
  // its candidate from the enables of the cycle before, so a channel disabled
  // by a host write can still be chosen in the next cycle. It shows up here a
  // cycle later, before the host's next write can arrive.
  always_comb begin
    for (int channel = 0; channel < 64; channel++)
      rows_held[channel] = ((prefetch_pending || prefetch_valid) && prefetch_channel == 6'(channel)) ||
                           (run_active && run_channel == 6'(channel)) ||
                           (wb_busy && wb_channel == 6'(channel));
  end

  // engine holds a record from a POP that takes a word until a POP waits or it halts
  always_ff @(posedge clk) begin
    if (!rst_n)
      record_held <= 1'b0;
    else if (engine_halted || (rec_pop && !rec_valid))
      record_held <= 1'b0;
    else if (rec_pop)
      record_held <= 1'b1;
  end

  // Records and updates are not kept by channel, so they count for every
  // channel. Every term is registered, so a record pushed or popped in the
  // cycle of an enable write still counts, and so does the first cycle of a
  // POP's wait.
  assign any_pending = record_busy || rec_valid || record_held || head_valid;

  // ---------------------------------------------------------------- row SRAMs
  typedef enum logic [1:0] {
    HOST_IDLE,
    HOST_READ,
    HOST_WRITE,
    HOST_REFUSED
  } host_state_t;

  host_state_t  host_state;
  logic         host_in_flight;
  logic         host_refuse;
  logic         host_accumulator;
  logic [5:0]   host_channel;
  logic [2:0]   host_word;
  logic [255:0] host_row;
  logic [2:0]   merge_word;
  logic [31:0]  merge_value;
  logic [255:0] nco_merged;
  logic [255:0] acc_merged;
  logic [255:0] nco_wdata;
  logic         acc_ce;
  logic         acc_we;
  logic [5:0]   acc_addr;
  logic [255:0] acc_wdata;

  // the second cycle of a read-modify-write belongs to the host or the update
  assign host_blocks = host_state == HOST_WRITE;
  assign wb_go = wb_ready && !host_blocks && !update_writing && !acc_read;
  assign nco_port_free = !wb_go && !prefetch_go && !row_read && !host_blocks && !update_writing;

  assign host_in_flight = ((prefetch_pending || prefetch_valid) && prefetch_channel == row_channel) ||
                          (run_active && run_channel == row_channel) ||
                          (wb_busy && wb_channel == row_channel);
  // A write to a channel whose rows we hold would be lost at write-back, and
  // waiting for it could take a whole run, so it is refused at once.
  assign host_refuse = row_request && host_state == HOST_IDLE && row_write && host_in_flight;
  // The accumulator row of a job is read in the cycle its first update is in
  // U3, so the host does not start an access of that SRAM then or a cycle before.
  assign host_go = row_request && host_state == HOST_IDLE && !wb_go && !prefetch_go && !row_read &&
                   !update_writing && !host_refuse && !(row_accumulator && (acc_read || acc_read_next));

  always_ff @(posedge clk) begin
    if (!rst_n)
      host_state <= HOST_IDLE;
    else if (host_refuse)
      host_state <= HOST_REFUSED;
    else if (host_go)
      host_state <= row_write ? HOST_WRITE : HOST_READ;
    else
      host_state <= HOST_IDLE;
  end

  always_ff @(posedge clk) begin
    if (host_go) begin
      host_accumulator <= row_accumulator;
      host_channel <= row_channel;
      host_word <= row_word;
    end
  end

  assign row_done = host_state != HOST_IDLE;
  assign row_error = host_state == HOST_REFUSED;
  assign host_row = host_accumulator ? acc_rdata : nco_rdata;
  assign row_rdata = host_state == HOST_READ ? host_row[32*host_word +: 32] : 32'd0;

  // Host writes and rate updates share the NCO row's merge, because the two
  // never write in the same cycle. Merged word by word: a part-select at a
  // variable offset on the left was mistranslated on its way from synthesis to
  // the simulator.
  assign merge_word = host_blocks ? host_word : (head_code ? 3'd3 : 3'd1);
  assign merge_value = host_blocks ? row_wdata : head_rate;

  always_comb begin
    for (int word = 0; word < 8; word++) begin
      nco_merged[32*word +: 32] = merge_word == 3'(word) ? merge_value : nco_rdata[32*word +: 32];
      acc_merged[32*word +: 32] = host_word == 3'(word) ? row_wdata : acc_rdata[32*word +: 32];
    end
  end

  assign nco_ce = wb_go || row_read || update_read || update_writing || (host_go && !row_accumulator) ||
                  (host_blocks && !host_accumulator);
  assign nco_we = wb_go || update_writing || (host_blocks && !host_accumulator);
  assign acc_ce = wb_go || acc_read || (host_go && row_accumulator) || (host_blocks && host_accumulator);
  assign acc_we = wb_go || (host_blocks && host_accumulator);

  always_comb begin
    if (wb_go)
      nco_addr = wb_channel;
    else if (row_read)
      nco_addr = row_read_channel;
    else if (host_blocks)
      nco_addr = host_channel;
    else if (update_read || update_writing)
      nco_addr = head_index;
    else
      nco_addr = row_channel;
  end

  always_comb begin
    if (wb_go)
      acc_addr = wb_channel;
    else if (acc_read)
      acc_addr = acc_channel;
    else if (host_blocks)
      acc_addr = host_channel;
    else
      acc_addr = row_channel;
  end

  assign nco_wdata = (host_blocks || update_writing) ? nco_merged : wb_nco_row;
  assign acc_wdata = host_blocks ? acc_merged : wb_acc_row;

  trk_sram_64x256 u_nco_sram (
    .clk   (clk),
    .ce    (nco_ce),
    .we    (nco_we),
    .addr  (nco_addr),
    .wdata (nco_wdata),
    .rdata (nco_rdata)
  );

  trk_sram_64x256 u_acc_sram (
    .clk   (clk),
    .ce    (acc_ce),
    .we    (acc_we),
    .addr  (acc_addr),
    .wdata (acc_wdata),
    .rdata (acc_rdata)
  );

endmodule
