// Timebase: counts live rows and issues an epoch when a row holds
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

  logic [31:0] behind;
  logic        in_row;
  logic        step;
  logic        epoch_due;
  logic [35:0] advanced;
  logic [3:0]  high_held;
  logic        high_pending;
  logic [3:0]  high_written;
  logic        epoch_valid;
  logic [35:0] epoch_sample;

  // EPOCH_NEXT - 16r has the sign of EPOCH_NEXT[35:4] - r, because the low
  // four bits cannot carry it across zero, and lies in 0 to 15 exactly when
  // the two are equal. Both tests hold across the wrap.
  assign behind = epoch_next[35:4] - row_count;
  assign in_row = epoch_next[35:4] == row_count;
  assign step = live_valid && epochs_enabled && (behind[31] || in_row);
  assign epoch_due = live_valid && epochs_enabled && in_row;
  assign advanced = epoch_next + {4'd0, interval};

  // A lone low-half write keeps the high bits as they stand.
  assign high_written = high_pending ? high_held : epoch_next[35:32];

  // rows and epochs
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      row_count <= '0;
      epoch_next <= '0;
      epoch_count <= '0;
      epoch_valid <= 1'b0;
      high_held <= '0;
      high_pending <= 1'b0;
    end else begin
      if (live_valid)
        row_count <= row_count + 32'd1;
      epoch_valid <= epoch_due;
      if (epoch_due)
        epoch_count <= epoch_count + 32'd1;

      // held high half
      if (next_write_high) begin
        high_held <= write_data[3:0];
        high_pending <= 1'b1;
      end else if (next_write_low) begin
        high_pending <= 1'b0;
      end

      // A host write in a step cycle wins over the step.
      if (next_write_low)
        epoch_next <= {high_written, write_data};
      else if (step)
        epoch_next <= advanced;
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
