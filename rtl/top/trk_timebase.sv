// Timebase: counts live rows and issues an epoch when a row passes
// EPOCH_NEXT. The strobe leaves the timebase register, passes one hub
// register and reaches every cluster port register in the same cycle.
module trk_timebase (
  input  logic        clk,
  input  logic        reset_n,

  input  logic        live_valid,

  input  logic        epochs_enabled,
  input  logic [31:0] interval,
  input  logic        next_write_low,
  input  logic        next_write_high,
  input  logic [31:0] write_data,

  output logic [31:0] row_count,
  output logic [35:0] epoch_next,
  output logic [31:0] epoch_count,

  output logic        hub_epoch_valid,
  output logic [35:0] hub_epoch_sample,
  output logic        timemark
);

  logic [31:0] ahead;
  logic        epoch_due;
  logic [35:0] advanced;
  logic        epoch_valid;
  logic [35:0] epoch_sample;

  // EPOCH_NEXT - 16(r+1) has the sign of EPOCH_NEXT[35:4] - r - 1, because
  // the low four bits cannot carry it across zero. This keeps the compare
  // right across the wrap and needs no increment of the row count.
  assign ahead = epoch_next[35:4] + ~row_count;
  assign epoch_due = live_valid && epochs_enabled && ahead[31];
  assign advanced = epoch_next + {4'd0, interval};

  // rows and epochs
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      row_count <= '0;
      epoch_next <= '0;
      epoch_count <= '0;
      epoch_valid <= 1'b0;
    end else begin
      if (live_valid)
        row_count <= row_count + 32'd1;
      epoch_valid <= epoch_due;
      if (epoch_due)
        epoch_count <= epoch_count + 32'd1;

      // A host write in the epoch cycle replaces only the half it writes.
      if (next_write_low)
        epoch_next[31:0] <= write_data;
      else if (epoch_due)
        epoch_next[31:0] <= advanced[31:0];
      if (next_write_high)
        epoch_next[35:32] <= write_data[3:0];
      else if (epoch_due)
        epoch_next[35:32] <= advanced[35:32];
    end
  end

  always_ff @(posedge clk) begin
    if (epoch_due)
      epoch_sample <= epoch_next;
  end

  // hub register and time mark
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hub_epoch_valid <= 1'b0;
      timemark <= 1'b0;
    end else begin
      hub_epoch_valid <= epoch_valid;
      timemark <= epoch_valid;
    end
  end

  always_ff @(posedge clk) begin
    hub_epoch_sample <= epoch_sample;
  end

endmodule
