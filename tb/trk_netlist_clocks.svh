// Top pins, clocks and samples of the own netlist benches

  logic core_clk = 1'b0;
  logic axi_clk = 1'b0;
  logic sample_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic sample_rst_n = 1'b0;
  logic [15:0] sample_data = '0;

  // axi_clk toggles on each rising edge of core_clk, in the same process, so that registers of
  // both clocks see one edge at one time
  initial forever begin
    #0.5555 core_clk = 1'b1;
    axi_clk = ~axi_clk;
    #0.5555 core_clk = 1'b0;
  end
  initial begin
    #3.217;
    forever #5 sample_clk = ~sample_clk;
  end
  always @(posedge sample_clk) sample_data <= 16'($urandom);
