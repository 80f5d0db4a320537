// Record queue between the correlator and the engine's POP, 16 words
module trk_record_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        settled,
  input  logic        push,
  input  logic        push_first,
  input  logic [31:0] push_data,
  input  logic        discard,
  input  logic        pop,
  output logic        head_valid,
  output logic [31:0] head_data,
  output logic [4:0]  count
);

  logic [31:0] entry [16];
  logic [3:0]  write_pointer;
  logic [3:0]  read_pointer;
  logic        dropping;
  logic        do_push;
  logic        do_pop;

  // A record is kept or dropped as a whole, by the state of discard at its
  // first word, so a restarted engine never pops the tail of a record.
  assign do_push = push && !discard && (push_first || !dropping);

  assign head_valid = count != 5'd0;
  assign head_data = entry[read_pointer];
  assign do_pop = pop && head_valid;

  // words, a clock gate each
  for (genvar index = 0; index < 16; index++) begin : g_entry
    trk_gated_register #(.WIDTH(32)) u_entry (
      .clk     (clk),
      .enable  (do_push && write_pointer == 4'(index)),
      .scan_en (scan_en),
      .d       (push_data),
      .q       (entry[index])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
      count <= 5'd0;
      dropping <= 1'b0;
    end else begin
      if (push && push_first)
        dropping <= discard;
      else if (discard)
        dropping <= 1'b1;

      if (discard) begin
        write_pointer <= 4'd0;
        read_pointer <= 4'd0;
        count <= 5'd0;
      end else begin
        if (do_push)
          write_pointer <= write_pointer + 4'd1;
        if (do_pop)
          read_pointer <= read_pointer + 4'd1;
        count <= count + 5'(do_push) - 5'(do_pop);
      end
    end
  end

  // the builder checks for room before it pushes
  always_ff @(posedge clk) begin
    if (settled)
      assert (!(do_push && count == 5'd16 && !do_pop)) else $error("record queue overflow");
  end

endmodule
