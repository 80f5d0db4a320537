// Four-entry queue of rate updates from UPDC and UPDK
module trk_update_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        push,
  input  logic        push_code,
  input  logic [6:0]  push_channel,
  input  logic [31:0] push_rate,
  input  logic        pop,
  output logic        ready,
  output logic        head_valid,
  output logic        head_code,
  output logic [6:0]  head_channel,
  output logic [31:0] head_rate,
  output logic [2:0]  count
);

  logic [39:0] entry [4];
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic        do_push;
  logic        do_pop;

  assign ready = count != 3'd4;
  assign head_valid = count != 3'd0;
  assign do_push = push && ready;
  assign do_pop = pop && head_valid;
  assign {head_code, head_channel, head_rate} = entry[read_pointer];

  // entries, a clock gate each
  for (genvar index = 0; index < 4; index++) begin : g_entry
    trk_gated_register #(.WIDTH(40)) u_entry (
      .clk     (clk),
      .enable  (do_push && write_pointer == 2'(index)),
      .scan_en (scan_en),
      .d       ({push_code, push_channel, push_rate}),
      .q       (entry[index])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 3'd0;
    end else begin
      if (do_push)
        write_pointer <= write_pointer + 2'd1;
      if (do_pop)
        read_pointer <= read_pointer + 2'd1;
      count <= count + 3'(do_push) - 3'(do_pop);
    end
  end

endmodule
