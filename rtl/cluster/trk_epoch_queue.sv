// Two pending epochs, each placed against the first rows of both sample banks
module trk_epoch_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        settled,
  input  logic        push,
  input  logic [35:0] push_sample,
  input  logic [31:0] first_row [2],
  input  logic [1:0]  processing,
  input  logic        bank_start,
  input  logic        bank_start_id,
  input  logic [1:0]  bank_end,
  output logic [1:0]  entry_valid,
  output logic [1:0]  in_bank [2],
  output logic [5:0]  slot [2][2],
  output logic [3:0]  sample_offset [2],
  output logic        dropped
);

  logic [35:0] entry [2];
  logic [1:0]  stored;
  logic [1:0]  fresh;
  logic [1:0]  behind [2];
  logic [1:0]  retire;
  logic [1:0]  kept;
  logic        free_entry;
  logic        write_entry;

  // Position against each bank, registered to keep the subtractions off the
  // issue path. A new entry is hidden until its flags have been registered.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      for (int b = 0; b < 2; b++) begin
        logic [31:0] distance;
        distance = entry[i][35:4] - first_row[b];
        in_bank[i][b] <= distance < 32'd64;
        behind[i][b] <= distance[31];
        slot[i][b] <= distance[5:0];
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 2; i++)
      sample_offset[i] = entry[i][3:0];
  end

  assign entry_valid = stored & ~fresh;

  // retirement: a bank that starts after the sample, or the end of the bank
  // that holds it; an epoch inside the other bank still in progress is kept
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      retire[i] = 1'b0;
      if (bank_start && entry_valid[i] && behind[i][bank_start_id] &&
          !(processing[!bank_start_id] && in_bank[i][!bank_start_id]))
        retire[i] = 1'b1;
      if (bank_end[0] && entry_valid[i] && in_bank[i][0])
        retire[i] = 1'b1;
      if (bank_end[1] && entry_valid[i] && in_bank[i][1])
        retire[i] = 1'b1;
    end
  end

  assign kept = stored & ~retire;
  assign free_entry = kept[0];
  assign write_entry = push && !kept[free_entry];

  // the newest epoch is dropped while both entries are kept
  assign dropped = push && !write_entry;

  // entries, a clock gate each
  for (genvar index = 0; index < 2; index++) begin : g_entry
    trk_gated_register #(.WIDTH(36)) u_entry (
      .clk     (clk),
      .enable  (write_entry && free_entry == 1'(index)),
      .scan_en (scan_en),
      .d       (push_sample),
      .q       (entry[index])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stored <= 2'b00;
      fresh <= 2'b00;
    end else begin
      stored <= kept;
      fresh <= 2'b00;
      if (write_entry) begin
        stored[free_entry] <= 1'b1;
        fresh[free_entry] <= 1'b1;
      end
    end
  end

  // a drop needs both entries kept
  always_ff @(posedge clk) begin
    if (settled)
      assert (!dropped || kept == 2'b11) else $error("epoch dropped with a free entry");
  end

endmodule
