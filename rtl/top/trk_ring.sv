// Sample ring: the last 1,024 rows in four 256x256 macros, row r at word
// r[9:2] of macro r[1:0]. A live write waits while a replay read uses its
// macro. Read data is muxed from the macro read in the previous cycle.
module trk_ring (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         settled,

  input  logic         live_valid,
  input  logic [9:0]   live_index,
  input  logic [255:0] live_row,

  input  logic [3:0]   read_enable,
  input  logic [7:0]   read_address,
  output logic [255:0] read_row
);

  logic         write_pending;
  logic [1:0]   write_macro;
  logic [7:0]   write_address;
  logic [3:0]   write_now;
  logic [3:0]   read_last;
  logic [255:0] macro_row [4];

  // pending live write
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pending <= 1'b0;
    end else if (live_valid) begin
      write_pending <= 1'b1;
    end else if (|write_now) begin
      write_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (live_valid) begin
      write_macro <= live_index[1:0];
      write_address <= live_index[9:2];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      read_last <= 4'd0;
    else
      read_last <= read_enable;
  end

  // macros
  for (genvar m = 0; m < 4; m++) begin : g_macro
    assign write_now[m] = write_pending && write_macro == m && !read_enable[m];

    trk_sram_256x256 u_sram (
      .clk   (clk),
      .ce    (read_enable[m] || write_now[m]),
      .we    (write_now[m]),
      .addr  (read_enable[m] ? read_address : write_address),
      .wdata (live_row),
      .rdata (macro_row[m])
    );
  end

  // read data of the macro read last cycle
  always_comb begin
    read_row = '0;
    for (int m = 0; m < 4; m++) begin
      if (read_last[m])
        read_row = read_row | macro_row[m];
    end
  end

  // A new live row while the last one is still unwritten would drop it.
  always_ff @(posedge clk) begin
    if (settled && live_valid)
      assert (!write_pending || |write_now)
        else $error("ring: live row arrived before the previous one was written");
  end

  // A replay read of the row still waiting to be written would return stale data.
  always_ff @(posedge clk) begin
    if (settled && write_pending && read_enable[write_macro])
      assert (read_address != write_address)
        else $error("ring: replay read of an unwritten row");
  end

endmodule
