// Fetch and loop unit. Each cycle while running, one bundle address goes to the
// firmware SRAM: a redirect (taken jump or start), a resend of the last address
// while decode is held, or the next address from the loop rule. The loop counts
// advance in a speculative copy when an address is fetched from decode's bundle,
// and in a committed copy when a bundle reaches execute; a squash restores the
// speculative copy from the committed one.
module trk_engine_fetch (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        running,
  input  logic        start,
  input  logic [7:0]  start_pc,
  input  logic        kill,
  input  logic        squash,
  input  logic        jump,
  input  logic [7:0]  jump_target,
  input  logic        stall,
  input  logic [31:0] fetch_control,
  input  logic        commit,
  input  logic [7:0]  commit_pc,
  input  logic [31:0] commit_control,
  output logic [7:0]  sram_addr,
  output logic        sram_ce,
  output logic [7:0]  decode_pc,
  output logic        decode_valid,
  output logic        use_held
);

  logic [7:0]       fetch_addr;
  logic             redirect;
  logic [7:0]       redirect_target;
  logic             fetch_next;

  logic [1:0][7:0]  spec_start;
  logic [1:0][7:0]  spec_end;
  logic [1:0][11:0] spec_count;
  logic [1:0][7:0]  spec_start_next;
  logic [1:0][7:0]  spec_end_next;
  logic [1:0][11:0] spec_count_next;
  logic [7:0]       loop_next_addr;

  logic [1:0][7:0]  done_start;
  logic [1:0][7:0]  done_end;
  logic [1:0][11:0] done_count;
  logic [1:0][7:0]  done_start_next;
  logic [1:0][7:0]  done_end_next;
  logic [1:0][11:0] done_count_next;
  logic [7:0]       unused_commit_addr;

  // address select
  assign fetch_next = running && !redirect && !use_held;

  always_comb begin
    if (redirect)
      sram_addr = redirect_target;
    else if (use_held)
      sram_addr = fetch_addr;
    else
      sram_addr = loop_next_addr;
  end

  assign sram_ce = running;

  // speculative loop copy, stepped by the bundle now in decode
  trk_engine_loop_step u_spec_step (
    .start_in  (spec_start),
    .end_in    (spec_end),
    .count_in  (spec_count),
    .addr      (fetch_addr),
    .control   (fetch_control),
    .start_out (spec_start_next),
    .end_out   (spec_end_next),
    .count_out (spec_count_next),
    .next_addr (loop_next_addr)
  );

  // committed loop copy, stepped by the bundle in execute
  trk_engine_loop_step u_commit_step (
    .start_in  (done_start),
    .end_in    (done_end),
    .count_in  (done_count),
    .addr      (commit_pc),
    .control   (commit_control),
    .start_out (done_start_next),
    .end_out   (done_end_next),
    .count_out (done_count_next),
    .next_addr (unused_commit_addr)
  );

  // fetch state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      redirect     <= 1'b0;
      use_held     <= 1'b0;
      decode_valid <= 1'b0;
    end else begin
      redirect     <= start || (running && !kill && jump);
      use_held     <= running && !kill && !squash && stall;
      decode_valid <= running && !kill && !squash;
    end
  end

  always_ff @(posedge clk) begin
    if (running)
      fetch_addr <= sram_addr;
    if (start)
      redirect_target <= start_pc;
    else
      redirect_target <= jump_target;
    if (!stall)
      decode_pc <= sram_addr;
  end

  // loop counts
  always_ff @(posedge clk) begin
    if (!rst_n || kill || start) begin
      spec_count <= '0;
      done_count <= '0;
    end else begin
      if (squash) begin
        spec_start <= commit ? done_start_next : done_start;
        spec_end   <= commit ? done_end_next : done_end;
        spec_count <= commit ? done_count_next : done_count;
      end else if (fetch_next) begin
        spec_start <= spec_start_next;
        spec_end   <= spec_end_next;
        spec_count <= spec_count_next;
      end
      if (commit) begin
        done_start <= done_start_next;
        done_end   <= done_end_next;
        done_count <= done_count_next;
      end
    end
  end

endmodule
