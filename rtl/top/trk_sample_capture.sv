// Sample capture: sixteen samples from the pins make one 256-bit row in the
// sample domain. The row is held stable in a register while a toggle crosses
// into the core domain, and the core side captures it on the toggle edge.
// Either side's reset re-arms the core-side edge detector without an event.
module trk_sample_capture (
  input  logic         sample_clk,
  input  logic         sample_reset_n,
  input  logic [15:0]  sample_data,

  input  logic         core_clk,
  input  logic         core_reset_n,
  input  logic         scan_en,

  output logic         row_valid,
  output logic [255:0] row_data
);

  logic [15:0]  sample_pin;
  logic         sample_live;
  logic [3:0]   sample_index;
  logic [239:0] row_build;
  logic [255:0] row_hold;
  logic         row_complete;
  logic         hold_clk;
  logic         row_toggle;
  logic [1:0]   reset_history;
  logic         sample_busy;

  logic         toggle_synced;
  logic         busy_synced;
  logic         toggle_seen;
  logic         row_take;
  logic         row_clk;

  // pins and row assembly
  always_ff @(posedge sample_clk) begin
    sample_pin <= sample_data;
    row_build <= {sample_pin, row_build[239:16]};
  end

  always_ff @(posedge sample_clk) begin
    if (!sample_reset_n) begin
      sample_live <= 1'b0;
      sample_index <= 4'd0;
    end else begin
      sample_live <= 1'b1;
      if (sample_live)
        sample_index <= sample_index + 4'd1;
    end
  end

  assign row_complete = sample_reset_n && sample_live && sample_index == 4'd15;

  trk_clock_gate u_hold_gate (
    .clk       (sample_clk),
    .enable    (row_complete),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    row_hold <= {sample_pin, row_build};
  end

  // toggle and reset indication
  // The toggle is cleared one cycle into a reset, while the busy flag is
  // already high, and the flag stays high two cycles after the last clear.
  // Both cross through equal synchronizers, so the core side always sees
  // the flag around any reset change of the toggle.
  always_ff @(posedge sample_clk) begin
    reset_history <= {reset_history[0], !sample_reset_n};
    sample_busy <= !sample_reset_n || reset_history[0] || reset_history[1];
  end

  always_ff @(posedge sample_clk) begin
    if (reset_history[0])
      row_toggle <= 1'b0;
    else if (row_complete)
      row_toggle <= !row_toggle;
  end

  // core side
  trk_sync u_toggle_sync (
    .clk      (core_clk),
    .data_in  (row_toggle),
    .data_out (toggle_synced)
  );

  trk_sync u_busy_sync (
    .clk      (core_clk),
    .data_in  (sample_busy),
    .data_out (busy_synced)
  );

  assign row_take = core_reset_n && !busy_synced && toggle_synced != toggle_seen;

  always_ff @(posedge core_clk) begin
    toggle_seen <= toggle_synced;
    if (!core_reset_n)
      row_valid <= 1'b0;
    else
      row_valid <= row_take;
  end

  trk_clock_gate u_row_gate (
    .clk       (core_clk),
    .enable    (row_take),
    .scan_en   (scan_en),
    .gated_clk (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row_data <= row_hold;
  end

endmodule
