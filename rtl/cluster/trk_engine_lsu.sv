// Slot-2 access to the two loop-filter banks. A load or store addresses its bank
// at the end of decode and reads the 64-bit word in execute. A store merges its
// half there and writes the word at once if the bank is idle, else into the
// bank's write buffer, which is written in the next idle cycle and serves loads
// of its word.
module trk_engine_lsu (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  // decode
  input  logic             decode_go,
  input  logic             decode_store,
  input  logic [11:3]      decode_addr,
  output logic [1:0]       conflict,
  // execute
  input  logic             execute_valid,
  input  logic             execute_store,
  input  logic             execute_bank,
  input  logic [7:0]       execute_word,
  input  logic             execute_half,
  input  logic [31:0]      execute_data,
  output logic [31:0]      load_data,
  // host
  input  logic [1:0]       host_block,
  input  logic             host_access,
  input  logic             host_write,
  input  logic             host_bank,
  input  logic [7:0]       host_word,
  input  logic [63:0]      host_wdata,
  output logic [1:0]       clean,
  // SRAM pins
  output logic [1:0]       sram_ce,
  output logic [1:0]       sram_we,
  output logic [1:0][7:0]  sram_addr,
  output logic [1:0][63:0] sram_wdata,
  input  logic [1:0][63:0] sram_rdata
);

  logic [1:0]       buffer_valid;
  logic [1:0][7:0]  buffer_word;
  logic [1:0][63:0] buffer_data;

  logic [63:0]      read_word;
  logic             buffer_hit;
  logic [63:0]      load_word;
  logic [63:0]      merged;

  logic [1:0]       store_here;
  logic [1:0]       decode_use;
  logic [1:0]       host_here;
  logic [1:0]       write_pending;
  logic [1:0]       write_now;

  // execute: read word, buffer hit, merge
  assign read_word  = sram_rdata[execute_bank];
  assign buffer_hit = buffer_valid[execute_bank] && buffer_word[execute_bank] == execute_word;
  assign load_word  = buffer_hit ? buffer_data[execute_bank] : read_word;
  assign load_data  = execute_half ? load_word[63:32] : load_word[31:0];

  // a store in execute always finds its buffer empty, so it merges into the SRAM word
  assign merged = execute_half ? {execute_data, read_word[31:0]} : {read_word[63:32], execute_data};

  // per-bank port
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    assign store_here[bank]    = execute_valid && execute_store && execute_bank == bank;
    assign conflict[bank]      = host_block[bank] || (decode_store && (buffer_valid[bank] || store_here[bank]));
    assign clean[bank]         = !buffer_valid[bank] && !store_here[bank];
    assign decode_use[bank]    = decode_go && decode_addr[11] == bank && !conflict[bank];
    assign host_here[bank]     = host_access && host_bank == bank;
    assign write_pending[bank] = buffer_valid[bank] || store_here[bank];
    assign write_now[bank]     = write_pending[bank] && !decode_use[bank] && !host_here[bank];

    assign sram_ce[bank] = decode_use[bank] || host_here[bank] || write_pending[bank];
    assign sram_we[bank] = host_here[bank] ? host_write : write_now[bank];

    logic [7:0]  addr_pin;
    logic [63:0] wdata_pin;

    always_comb begin
      if (decode_use[bank])
        addr_pin = decode_addr[10:3];
      else if (host_here[bank])
        addr_pin = host_word;
      else if (buffer_valid[bank])
        addr_pin = buffer_word[bank];
      else
        addr_pin = execute_word;
    end

    always_comb begin
      if (host_here[bank])
        wdata_pin = host_wdata;
      else if (buffer_valid[bank])
        wdata_pin = buffer_data[bank];
      else
        wdata_pin = merged;
    end

    assign sram_addr[bank]  = addr_pin;
    assign sram_wdata[bank] = wdata_pin;

    // write buffer
    logic        valid_reg;
    logic [7:0]  word_reg;
    logic [63:0] data_reg;

    always_ff @(posedge clk) begin
      if (!rst_n)
        valid_reg <= 1'b0;
      else if (write_now[bank])
        valid_reg <= 1'b0;
      else if (store_here[bank])
        valid_reg <= 1'b1;
    end

    logic buffer_clk;

    trk_clock_gate u_buffer_gate (
      .clk       (clk),
      .enable    (store_here[bank]),
      .scan_en   (scan_en),
      .gated_clk (buffer_clk)
    );

    always_ff @(posedge buffer_clk) begin
      word_reg <= execute_word;
      data_reg <= merged;
    end

    assign buffer_valid[bank] = valid_reg;
    assign buffer_word[bank]  = word_reg;
    assign buffer_data[bank]  = data_reg;
  end

endmodule
