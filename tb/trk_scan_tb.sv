// Scan shift through every chain of a placed or routed netlist (trk_cluster, or trk_top with TRK_SCAN_TOP)
`timescale 1ns / 1ps

module trk_scan_tb;

`ifdef TRK_SCAN_TOP
  localparam int CHAINS = 12;
`else
  localparam int CHAINS = 8;
`endif
  localparam int MAX_CYCLES = 8192;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] sent [MAX_CYCLES];
  logic [CHAINS-1:0] seen [MAX_CYCLES];
  int cycles;
  int errors = 0;

  always #5 clk = ~clk;

`ifdef TRK_SCAN_TOP
  trk_top dut (
    .core_clk (clk), .axi_clk (clk), .sample_clk (clk),
    .core_rst_n (1'b1), .axi_rst_n (1'b1), .sample_rst_n (1'b1),
    .s_axi_awvalid (1'b0), .s_axi_awaddr ('0), .s_axi_awprot ('0), .s_axi_awready (),
    .s_axi_wvalid (1'b0), .s_axi_wdata ('0), .s_axi_wstrb ('0), .s_axi_wready (),
    .s_axi_bvalid (), .s_axi_bready (1'b0), .s_axi_bresp (),
    .s_axi_arvalid (1'b0), .s_axi_araddr ('0), .s_axi_arprot ('0), .s_axi_arready (),
    .s_axi_rvalid (), .s_axi_rready (1'b0), .s_axi_rdata (), .s_axi_rresp (),
    .irq (), .timemark (), .sample_data ('0),
    .scan_en (1'b1), .scan_in (scan_in), .scan_out (scan_out)
  );
`else
  trk_cluster dut (
    .core_clk (clk), .core_rst_n (1'b1), .cluster_id (2'd0),
    .bw_valid (1'b0), .bw_band ('0), .bw_row ('0), .bw_data ('0), .bw_replay (1'b0), .bw_credit (),
    .epoch_valid (1'b0), .epoch_sample ('0),
    .meas_valid (), .meas_last (), .meas_data (), .meas_ready (1'b0),
    .host_req (1'b0), .host_write (1'b0), .host_addr ('0), .host_wdata ('0),
    .host_ack (), .host_error (), .host_rdata (), .irq (),
    .scan_en (1'b1), .scan_in (scan_in), .scan_out (scan_out)
  );
`endif

  // A flop inverts what it shifts, so after a chain of length L the output is the input of L cycles
  // before, inverted when L is odd.
  function automatic bit shifted_by(int chain, int length);
    for (int t = length; t < cycles; t++)
      if (seen[t][chain] !== (sent[t - length][chain] ^ length[0]))
        return 1'b0;
    return 1'b1;
  endfunction

  initial begin
    logic [31:0] lfsr = 32'h1d87_2b41;
    int found;

    if (!$value$plusargs("cycles=%d", cycles) || cycles > MAX_CYCLES) begin
      $display("scan_shift: FAIL give +cycles=N up to %0d", MAX_CYCLES);
      $fatal(1);
    end

    // shift: drive after the falling edge, sample before the next one
    for (int t = 0; t < cycles; t++) begin
      @(negedge clk);
      seen[t] = scan_out;
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        sent[t][chain] = lfsr[0];
      end
      scan_in = sent[t];
    end

    // Each chain's length is the one delay at which every later output bit matches; the 64 bits
    // left after the longest chain make a false match unlikely.
    for (int chain = 0; chain < CHAINS; chain++) begin
      found = -1;
      for (int length = 1; length < cycles - 64; length++)
        if (shifted_by(chain, length)) begin
          found = length;
          break;
        end
      $display("scan_shift: chain %0d length %0d", chain, found);
      if (found < 0) errors++;
    end
    $display("scan_shift: %0d cycles shifted, %0d chains without a match", cycles, errors);
    $finish;
  end

endmodule
