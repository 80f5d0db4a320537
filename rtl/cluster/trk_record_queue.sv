// Record queue between the correlator and the engine's POP, 16 words
module trk_record_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        push,
  input  logic [31:0] push_data,
  input  logic        pop,
  output logic        head_valid,
  output logic [31:0] head_data,
  output logic [4:0]  count
);

  logic [31:0] entry [16];
  logic [3:0]  write_pointer;
  logic [3:0]  read_pointer;
  logic        do_pop;

  assign head_valid = count != 5'd0;
  assign head_data = entry[read_pointer];
  assign do_pop = pop && head_valid;

  always_ff @(posedge clk) begin
    if (push)
      entry[write_pointer] <= push_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
      count <= 5'd0;
    end else begin
      if (push)
        write_pointer <= write_pointer + 4'd1;
      if (do_pop)
        read_pointer <= read_pointer + 4'd1;
      count <= count + 5'(push) - 5'(do_pop);
    end
  end

  // the builder checks for room before it pushes
  always_ff @(posedge clk) begin
    if (rst_n)
      assert (!(push && count == 5'd16 && !do_pop)) else $error("record queue overflow");
  end

endmodule
