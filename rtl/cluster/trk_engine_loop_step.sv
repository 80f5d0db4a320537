// Loop unit step: the fetch rule applied to one bundle address, then that bundle's loop set
module trk_engine_loop_step (
  input  logic [1:0][7:0]  start_in,
  input  logic [1:0][7:0]  end_in,
  input  logic [1:0][11:0] count_in,
  input  logic [7:0]       addr,
  input  logic [31:0]      control,
  output logic [1:0][7:0]  start_out,
  output logic [1:0][7:0]  end_out,
  output logic [1:0][11:0] count_out,
  output logic [7:0]       next_addr
);

  logic [1:0]      active;
  logic [1:0]      more;
  logic [1:0]      at_end;
  logic            jump_inner;
  logic            jump_outer;
  logic            stop_inner;
  logic            stop_outer;
  logic [7:0]      addr_plus_one;
  logic [1:0][11:0] count_ruled;
  logic [11:0]     count_field;
  logic [11:0]     count_set;

  // fetch rule, loop 0 inner
  always_comb begin
    for (int loop = 0; loop < 2; loop++) begin
      active[loop] = count_in[loop] != 12'd0;
      more[loop]   = count_in[loop][11:1] != 11'd0;
      at_end[loop] = active[loop] && addr == end_in[loop];
    end
  end

  assign jump_inner = at_end[0] && more[0];
  assign stop_inner = at_end[0] && !more[0];
  assign jump_outer = !jump_inner && at_end[1] && more[1];
  assign stop_outer = !jump_inner && at_end[1] && !more[1];

  assign addr_plus_one = addr + 8'd1;

  always_comb begin
    if (jump_inner)
      next_addr = start_in[0];
    else if (jump_outer)
      next_addr = start_in[1];
    else
      next_addr = addr_plus_one;
  end

  always_comb begin
    count_ruled = count_in;
    if (jump_inner)
      count_ruled[0] = count_in[0] - 12'd1;
    if (stop_inner)
      count_ruled[0] = 12'd0;
    if (jump_outer)
      count_ruled[1] = count_in[1] - 12'd1;
    if (stop_outer)
      count_ruled[1] = 12'd0;
  end

  // loop set; a count of 0 runs the body once
  assign count_field = control[19:8];
  assign count_set   = (count_field == 12'd0) ? 12'd1 : count_field;

  always_comb begin
    start_out = start_in;
    end_out   = end_in;
    count_out = count_ruled;
    if (control[31:30] == 2'd1) begin
      start_out[0] = addr_plus_one;
      end_out[0]   = control[7:0];
      count_out[0] = count_set;
    end
    if (control[31:30] == 2'd2) begin
      start_out[1] = addr_plus_one;
      end_out[1]   = control[7:0];
      count_out[1] = count_set;
    end
  end

endmodule
