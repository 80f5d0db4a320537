// Engine register file: 16 x 32 with x0 tied to zero, six read and three write ports
module trk_engine_regfile (
  input  logic            clk,
  input  logic            scan_en,
  // write ports, port 0 first when two write one register
  input  logic [2:0]      write_enable,
  input  logic [2:0][3:0] write_addr,
  input  logic [2:0][31:0] write_data,
  input  logic [5:0][3:0] read_addr,
  output logic [5:0][31:0] read_data
);

  logic [31:0] value [16];

  assign value[0] = 32'd0;

  for (genvar index = 1; index < 16; index++) begin : g_register
    logic [2:0]  hit;
    logic        enable;
    logic [31:0] next_value;

    for (genvar port = 0; port < 3; port++) begin : g_hit
      assign hit[port] = write_enable[port] && write_addr[port] == index;
    end

    assign enable = |hit;

    always_comb begin
      if (hit[0])
        next_value = write_data[0];
      else if (hit[1])
        next_value = write_data[1];
      else
        next_value = write_data[2];
    end

    trk_gated_register #(.WIDTH(32)) u_register (
      .clk     (clk),
      .enable  (enable),
      .scan_en (scan_en),
      .d       (next_value),
      .q       (value[index])
    );
  end

  // read ports
  for (genvar port = 0; port < 6; port++) begin : g_read
    assign read_data[port] = value[read_addr[port]];
  end

endmodule
