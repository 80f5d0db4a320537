// Measurement gather: grants one cluster's skid buffer at a time, round
// robin, and holds the grant until the last word of a record is written.
// The FIFO keeps 512 words in two 256x64 banks, even entries in bank 0.
// A host pop that meets a gather write in one bank waits one cycle, and the
// next write then goes to the other bank.
module trk_meas_gather (
  input  logic            clk,
  input  logic            reset_n,
  input  logic            settled,
  input  logic            scan_en,

  // cluster input registers
  input  logic [3:0]       in_valid,
  input  logic [3:0]       in_last,
  input  logic [3:0][63:0] in_data,
  output logic [3:0]       ready_next,

  // host pops
  input  logic            pop_request,
  output logic            pop_done,
  output logic            pop_empty,
  output logic [63:0]     read_data,
  output logic [9:0]      count
);

  localparam logic [9:0] DEPTH = 10'd512;

  logic [3:0]        head_valid;
  logic [3:0]        head_last;
  logic [3:0][63:0]  head_data;
  logic [3:0]        pop;

  logic              grant_active;
  logic [1:0]        grant;
  logic [1:0]        last_grant;
  logic [1:0]        choice;
  logic              pop_any;

  logic              write_valid;
  logic              write_bank;
  logic [7:0]        write_address;
  logic [63:0]       write_data;
  logic [8:0]        write_pointer;

  logic              read_pending;
  logic [8:0]        read_pointer;
  logic              read_access;
  logic              read_capture;
  logic              read_bank;
  logic              read_clk;
  logic [1:0][63:0]  bank_data;

  // skid buffers
  for (genvar k = 0; k < 4; k++) begin : g_skid
    trk_meas_skid u_skid (
      .clk        (clk),
      .reset_n    (reset_n),
      .settled    (settled),
      .scan_en    (scan_en),
      .in_valid   (in_valid[k]),
      .in_last    (in_last[k]),
      .in_data    (in_data[k]),
      .pop        (pop[k]),
      .head_valid (head_valid[k]),
      .head_last  (head_last[k]),
      .head_data  (head_data[k]),
      .ready_next (ready_next[k])
    );
  end

  // round-robin grant, held to the end of a record
  always_comb begin
    choice = last_grant;
    for (int i = 4; i >= 1; i--) begin
      if (head_valid[last_grant + 2'(i)])
        choice = last_grant + 2'(i);
    end
  end

  assign pop_any = grant_active && head_valid[grant] && count != DEPTH;

  for (genvar k = 0; k < 4; k++) begin : g_pop
    assign pop[k] = pop_any && grant == k;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      grant_active <= 1'b0;
      grant <= '0;
      last_grant <= 2'd3;
    end else if (!grant_active) begin
      if (|head_valid) begin
        grant_active <= 1'b1;
        grant <= choice;
      end
    end else if (pop_any && head_last[grant]) begin
      grant_active <= 1'b0;
      last_grant <= grant;
    end
  end

  // FIFO write stage
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_valid <= 1'b0;
      write_pointer <= '0;
    end else begin
      write_valid <= pop_any;
      if (pop_any)
        write_pointer <= write_pointer + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    write_bank <= write_pointer[0];
    write_address <= write_pointer[8:1];
    write_data <= head_data[grant];
  end

  // host pops
  assign read_access = read_pending && !(write_valid && write_bank == read_pointer[0]);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_pending <= 1'b0;
      read_pointer <= '0;
      read_capture <= 1'b0;
      pop_done <= 1'b0;
      pop_empty <= 1'b0;
      count <= '0;
    end else begin
      pop_done <= read_capture;
      if (pop_request) begin
        if (count == 10'd0) begin
          pop_done <= 1'b1;
          pop_empty <= 1'b1;
        end else begin
          read_pending <= 1'b1;
          pop_empty <= 1'b0;
        end
      end
      if (read_access) begin
        read_pending <= 1'b0;
        read_pointer <= read_pointer + 9'd1;
      end
      read_capture <= read_access;
      count <= count + {9'd0, pop_any} - {9'd0, read_access};
    end
  end

  always_ff @(posedge clk) begin
    read_bank <= read_pointer[0];
  end

  // banks
  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic write_here;
    logic read_here;

    assign write_here = write_valid && write_bank == b;
    assign read_here = read_access && read_pointer[0] == b;

    trk_sram_256x64 u_sram (
      .clk   (clk),
      .ce    (write_here || read_here),
      .we    (write_here),
      .addr  (write_here ? write_address : read_pointer[8:1]),
      .wdata (write_data),
      .rdata (bank_data[b])
    );
  end

  // read register, loaded only in the cycle after a bank read
  trk_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_capture || !reset_n),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (!reset_n)
      read_data <= '0;
    else
      read_data <= bank_data[read_bank];
  end

endmodule
