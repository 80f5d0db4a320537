// Band-word input: takes the words of the expected row into the sample
// buffer, fills the two banks in turn and hands a row slot back as a credit
// once the correlator has finished with its bank. A row dropped for a wrong
// row index used no slot, so its band-0 word returns the credit at once.
module trk_band_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        settled,

  input  logic        word_valid,
  input  logic [1:0]  word_band,
  input  logic [31:0] word_row,
  input  logic [63:0] word_data,
  input  logic        resync_request,

  output logic        write_enable,
  output logic        write_bank,
  output logic [7:0]  write_address,
  output logic [63:0] write_data,

  output logic [1:0]  bank_full,
  output logic [31:0] first_row [2],
  input  logic [1:0]  bank_done,

  output logic [31:0] expected_row,
  output logic        resync_pending,
  output logic [7:0]  drop_count,
  output logic        credit
);

  logic       take_resync;
  logic       accept;
  logic       drop_credit;
  logic [6:0] fill_slot;
  logic [7:0] credits_owed;

  assign take_resync = resync_pending && word_band == 2'd0;
  assign accept = word_valid && (take_resync || word_row == expected_row);

  assign write_enable = accept;
  assign write_bank = fill_slot[6];
  assign write_address = {fill_slot[5:0], word_band};
  assign write_data = word_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resync_pending <= 1'b0;
      expected_row <= 32'd0;
      fill_slot <= 7'd0;
      bank_full <= 2'b00;
      drop_count <= 8'd0;
    end else begin
      if (word_valid && !accept && drop_count != 8'hFF)
        drop_count <= drop_count + 8'd1;
      if (accept && take_resync) begin
        resync_pending <= 1'b0;
        expected_row <= word_row;
      end
      if (accept && word_band == 2'd3) begin
        expected_row <= expected_row + 32'd1;
        fill_slot <= fill_slot + 7'd1;
      end
      for (int b = 0; b < 2; b++) begin
        if (bank_done[b])
          bank_full[b] <= 1'b0;
      end
      if (accept && word_band == 2'd3 && fill_slot[5:0] == 6'd63)
        bank_full[fill_slot[6]] <= 1'b1;
      if (resync_request)
        resync_pending <= 1'b1;
    end
  end

  // first row of each bank, for sample times
  always_ff @(posedge clk) begin
    if (accept && word_band == 2'd0 && fill_slot[5:0] == 6'd0)
      first_row[fill_slot[6]] <= word_row;
  end

  // Credits owed: 64 per finished bank and one per dropped row, sent one
  // pulse a cycle. The top holds at most 128, so the count never passes 128.
  assign drop_credit = word_valid && word_band == 2'd0 && !accept;
  assign credit = credits_owed != 8'd0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      credits_owed <= 8'd0;
    else
      credits_owed <= credits_owed + (bank_done[0] ? 8'd64 : 8'd0) + (bank_done[1] ? 8'd64 : 8'd0) +
                      8'(drop_credit) - 8'(credit);
  end

  // the top sends only rows it holds a credit for
  always_ff @(posedge clk) begin
    if (settled)
      assert (!(accept && bank_full[fill_slot[6]])) else $error("band word for a full bank");
  end

endmodule
