// Host port target: decodes each request into the engine's memories, a
// channel row or a cluster register and answers it with one acknowledge.
// Register accesses answer in the next cycle, the others when the engine or
// the correlator has served or refused them, within a few cycles. A channel
// enabled while something of its earlier enables can remain is marked, and a
// write that would enable a marked channel again is refused.
module trk_host_target (
  input  logic        clk,
  input  logic        rst_n,

  // request
  input  logic        request,
  input  logic        write,
  input  logic [13:0] address,
  input  logic [31:0] wdata,
  output logic        ack,
  output logic        error,
  output logic [31:0] rdata,

  // engine
  output logic        run_set,
  output logic        run_clear,
  output logic [7:0]  start_pc,
  input  logic        running,
  input  logic        halted,
  input  logic        ebreak_halt,
  input  logic        ebreak_event,
  input  logic        fw_irq,
  input  logic [7:0]  pc_x,
  output logic        mem_req,
  output logic        mem_write,
  output logic [10:0] mem_addr,
  output logic [31:0] mem_wdata,
  input  logic        mem_ack,
  input  logic        mem_error,
  input  logic [31:0] mem_rdata,

  // channel rows
  output logic        row_request,
  output logic        row_write,
  output logic        row_accumulator,
  output logic [5:0]  row_channel,
  output logic [2:0]  row_word,
  output logic [31:0] row_wdata,
  input  logic        row_done,
  input  logic        row_error,
  input  logic [31:0] row_rdata,

  // correlator and input
  output logic [63:0] channel_enable,
  output logic [63:0] channel_generation,
  output logic [1:0]  tap_spacing,
  output logic        resync_request,
  input  logic        resync_pending,
  input  logic [7:0]  drop_count,
  input  logic [31:0] expected_row,
  input  logic        processing,
  input  logic [4:0]  record_count,
  input  logic [2:0]  update_count,
  input  logic        update_issued,
  input  logic        epoch_valid,
  input  logic        epoch_dropped,
  input  logic [63:0] rows_held,
  input  logic        any_pending,

  output logic        irq
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT_MEMORY,
    WAIT_ROW
  } state_t;

  state_t      state;
  logic        is_memory;
  logic        is_row;
  logic        is_register;
  logic [4:0]  offset;
  logic        register_write;
  logic        row_refused;
  logic [31:0] register_rdata;
  logic [31:0] cycles;
  logic [31:0] updates;
  logic [31:0] epoch_cycle;
  logic [31:0] run_cycles;
  logic [2:0]  irq_status;
  logic [2:0]  irq_enable;
  logic [31:0] enable_word;
  logic [31:0] enable_rising;
  logic        enable_write;
  logic        enable_refused;
  logic [63:0] enable_set;
  logic [63:0] remains;
  logic [63:0] marks;
  logic [63:0] marked;
  logic [31:0] marked_word;
  logic        mem_write_pending;

  assign is_memory = address[13:11] == 3'b000;
  assign is_row = address[13:10] == 4'b0010;
  assign is_register = address[13:5] == 9'h060;
  assign offset = address[4:0];
  assign register_write = request && state == IDLE && is_register && write;

  // a write to an enabled channel's row is refused at once
  assign row_refused = write && channel_enable[address[8:3]];

  always_ff @(posedge clk) begin
    if (!rst_n)
      state <= IDLE;
    else if (state == IDLE && request && is_memory)
      state <= WAIT_MEMORY;
    else if (state == IDLE && request && is_row && !row_refused)
      state <= WAIT_ROW;
    else if (state == WAIT_MEMORY && mem_ack)
      state <= IDLE;
    else if (state == WAIT_ROW && row_done)
      state <= IDLE;
  end

  // engine memories
  assign mem_req = request && state == IDLE && is_memory;
  assign mem_write = write;
  assign mem_addr = address[10:0];
  assign mem_wdata = wdata;

  // channel rows, held until the correlator answers
  always_ff @(posedge clk) begin
    if (request && state == IDLE) begin
      row_write <= write;
      row_accumulator <= address[9];
      row_channel <= address[8:3];
      row_word <= address[2:0];
      row_wdata <= wdata;
    end
  end

  assign row_request = state == WAIT_ROW && !row_done;

  // acknowledge
  always_comb begin
    ack = 1'b0;
    error = 1'b0;
    rdata = 32'd0;
    if (state == IDLE && request) begin
      if (is_register) begin
        ack = 1'b1;
        error = enable_refused;
        rdata = write ? 32'd0 : register_rdata;
      end else if (is_row && row_refused) begin
        ack = 1'b1;
        error = 1'b1;
      end else if (!is_memory && !is_row) begin
        ack = 1'b1;
        error = 1'b1;
      end
    end else if (state == WAIT_MEMORY && mem_ack) begin
      ack = 1'b1;
      error = mem_error;
      rdata = (mem_write_pending || mem_error) ? 32'd0 : mem_rdata;
    end else if (state == WAIT_ROW && row_done) begin
      ack = 1'b1;
      error = row_error;
      rdata = row_write ? 32'd0 : row_rdata;
    end
  end

  always_ff @(posedge clk) begin
    if (mem_req)
      mem_write_pending <= write;
  end

  // registers
  assign enable_word = offset[0] ? channel_enable[63:32] : channel_enable[31:0];
  assign enable_rising = wdata & ~enable_word;

  always_comb begin
    case (offset)
      5'h00: register_rdata = {31'd0, running};
      5'h01: register_rdata = {16'd0, drop_count, 4'd0, processing, resync_pending, ebreak_halt, halted};
      5'h02: register_rdata = {24'd0, start_pc};
      5'h03: register_rdata = {24'd0, pc_x};
      5'h04: register_rdata = channel_enable[31:0];
      5'h05: register_rdata = channel_enable[63:32];
      5'h06: register_rdata = channel_generation[31:0];
      5'h07: register_rdata = channel_generation[63:32];
      5'h08: register_rdata = expected_row;
      5'h0A: register_rdata = {29'd0, irq_status};
      5'h0B: register_rdata = {29'd0, irq_enable};
      5'h0C: register_rdata = {30'd0, tap_spacing};
      5'h0D: register_rdata = cycles;
      5'h0E: register_rdata = updates;
      5'h0F: register_rdata = {21'd0, update_count, 3'd0, record_count};
      5'h10: register_rdata = epoch_cycle;
      5'h11: register_rdata = run_cycles;
      default: register_rdata = 32'd0;
    endcase
  end

  assign run_set = register_write && offset == 5'h00 && wdata[0];
  assign run_clear = register_write && offset == 5'h00 && !wdata[0];
  assign resync_request = register_write && offset == 5'h09 && wdata[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_pc <= 8'd0;
      channel_enable <= 64'd0;
      channel_generation <= 64'd0;
      irq_enable <= 3'd0;
      tap_spacing <= 2'd0;
    end else if (register_write && !enable_refused) begin
      case (offset)
        5'h02: start_pc <= wdata[7:0];
        5'h04: begin
          channel_enable[31:0] <= wdata;
          channel_generation[31:0] <= channel_generation[31:0] ^ enable_rising;
        end
        5'h05: begin
          channel_enable[63:32] <= wdata;
          channel_generation[63:32] <= channel_generation[63:32] ^ enable_rising;
        end
        5'h0B: irq_enable <= wdata[2:0];
        5'h0C: tap_spacing <= wdata[1:0];
        default: ;
      endcase
    end
  end

  // channel marks
  assign remains = rows_held | {64{any_pending}};

  // A mark clears in the first cycle in which nothing of its channel remains,
  // so a write in that cycle already finds it clear.
  assign marked = marks & remains;
  assign marked_word = offset[0] ? marked[63:32] : marked[31:0];
  assign enable_write = register_write && offset[4:1] == 4'b0010;
  assign enable_refused = enable_write && |(enable_rising & marked_word);

  always_comb begin
    enable_set = 64'd0;
    if (enable_write && !enable_refused) begin
      if (offset[0])
        enable_set[63:32] = enable_rising;
      else
        enable_set[31:0] = enable_rising;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      marks <= 64'd0;
    else
      marks <= marked | (enable_set & remains);
  end

  // interrupt status: a new event wins over a clear in the same cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_status <= 3'd0;
    end else begin
      if (register_write && offset == 5'h0A)
        irq_status <= irq_status & ~wdata[2:0];
      if (ebreak_event)
        irq_status[0] <= 1'b1;
      if (fw_irq)
        irq_status[1] <= 1'b1;
      if (epoch_dropped)
        irq_status[2] <= 1'b1;
    end
  end

  assign irq = |(irq_status & irq_enable);

  // load counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycles <= 32'd0;
      updates <= 32'd0;
    end else if (register_write && offset == 5'h0D) begin
      cycles <= 32'd0;
      updates <= 32'd0;
    end else begin
      cycles <= cycles + 32'd1;
      if (update_issued)
        updates <= updates + 32'd1;
    end
  end

  // CYCLES as it stood when the epoch strobe sat in the port register
  always_ff @(posedge clk) begin
    if (!rst_n)
      epoch_cycle <= 32'd0;
    else if (epoch_valid)
      epoch_cycle <= cycles;
  end

  // run time since the last start
  always_ff @(posedge clk) begin
    if (!rst_n)
      run_cycles <= 32'd0;
    else if (run_set)
      run_cycles <= 32'd0;
    else if (running)
      run_cycles <= run_cycles + 32'd1;
  end

endmodule
