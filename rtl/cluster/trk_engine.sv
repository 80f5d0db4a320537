// VLIW engine of the tracking cluster. Bundles of three slots and a loop word are
// fetched from the firmware SRAM, decoded with full bypass into execute, where
// slot 0 resolves branches, slot 1 compresses its product and slot 2 reads its
// loop-filter word; slot 1 adds the accumulator one stage later. Decode holds a
// bundle for the interlocks and queue waits, and the host reaches the SRAMs
// through its own sequencer.
module trk_engine (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  // control
  input  logic        run_set,
  input  logic        run_clear,
  input  logic [7:0]  start_pc,
  output logic        running,
  output logic        halted,
  output logic        ebreak_halt,
  output logic        ebreak_event,
  output logic        fw_irq,
  output logic [7:0]  pc_x,
  // host access
  input  logic        mem_req,
  input  logic        mem_write,
  input  logic [10:0] mem_addr,
  input  logic [31:0] mem_wdata,
  output logic        mem_ack,
  output logic        mem_error,
  output logic [31:0] mem_rdata,
  // record queue
  input  logic        rec_valid,
  input  logic [31:0] rec_data,
  output logic        rec_pop,
  // update queue
  output logic        upd_valid,
  output logic        upd_code,
  output logic [6:0]  upd_channel,
  output logic [31:0] upd_rate,
  input  logic        upd_ready,
  // measurement words
  output logic        meas_valid,
  output logic [63:0] meas_data,
  output logic        meas_last,
  input  logic        meas_ready
);

  localparam logic [3:0] OpLoad    = 4'd1;
  localparam logic [3:0] OpStore   = 4'd2;
  localparam logic [3:0] OpPop     = 4'd3;
  localparam logic [3:0] OpUpdateC = 4'd4;
  localparam logic [3:0] OpUpdateK = 4'd5;
  localparam logic [3:0] OpPush    = 4'd6;
  localparam logic [3:0] OpIrq     = 4'd7;

  // SRAM pins
  logic             fw_ce;
  logic             fw_we;
  logic [7:0]       fw_addr;
  logic [127:0]     fw_wdata;
  logic [127:0]     fw_rdata;
  logic [1:0]       lf_ce;
  logic [1:0]       lf_we;
  logic [1:0][7:0]  lf_addr;
  logic [1:0][63:0] lf_wdata;
  logic [1:0][63:0] lf_rdata;

  // run control
  logic             start;
  logic             stop;
  logic             ebreak_now;
  logic             kill;

  // fetch
  logic [7:0]       fetch_addr;
  logic             fetch_ce;
  logic [7:0]       decode_pc;
  logic             decode_valid;
  logic             use_held;

  // decode
  logic [127:0]     held_bundle;
  logic [127:0]     bundle;
  logic [31:0]      slot0;
  logic [31:0]      slot1;
  logic [31:0]      slot2;
  logic [31:0]      control;
  logic             reads_rs1;
  logic             reads_rs2;
  logic             writes_rd;
  logic [3:0]       alu_op;
  logic [31:0]      operand_a_fixed;
  logic             operand_a_is_fixed;
  logic [31:0]      operand_b_fixed;
  logic             operand_b_is_fixed;
  logic             is_branch;
  logic             is_jal;
  logic             is_jalr;
  logic             is_ebreak;
  logic [7:0]       decode_target;
  logic [11:0]      jump_offset;
  logic [3:0]       slot2_op;
  logic             is_load;
  logic             is_store;
  logic             is_access;
  logic             is_pop;
  logic             is_update;
  logic             is_push;
  logic [5:0][3:0]  read_addr;
  logic [5:0]       read_used;
  logic [5:0][31:0] read_data;
  logic [5:0][31:0] operand;
  logic [15:0]      mac_a;
  logic [15:0]      mac_b;

  // interlocks
  logic             slot1_hazard;
  logic             address_hazard;
  logic             early_hazard;
  logic             queue_wait;
  logic             access_conflict;
  logic             squash;
  logic             go;
  logic             stall;
  logic             advance;
  logic             forward_address;
  logic [11:2]      access_addr;

  // execute
  logic             x_valid;
  logic [7:0]       x_pc;
  logic [31:0]      x_control;
  logic [31:0]      x_a;
  logic [31:0]      x_b;
  logic [3:0]       x_alu_op;
  logic             x_writes0;
  logic [3:0]       x_rd0;
  logic             x_branch;
  logic [2:0]       x_cond;
  logic             x_jal;
  logic             x_jalr;
  logic             x_ebreak;
  logic [7:0]       x_target;
  logic [11:0]      x_jump_base;
  logic [11:0]      x_jump_offset;
  logic [1:0]       x_mac_op;
  logic             x_writes1;
  logic [3:0]       x_rd1;
  logic             x_load;
  logic             x_store;
  logic             x_pop;
  logic             x_irq;
  logic             x_writes2;
  logic [3:0]       x_rd2;
  logic [11:2]      x_access_addr;
  logic [31:0]      x_store_data;
  logic [31:0]      x_pop_data;

  logic [31:0]      alu_result;
  logic             branch_true;
  logic             jump_taken;
  logic [11:0]      jalr_sum;
  logic [7:0]       jump_target;
  logic [31:0]      load_data;
  logic [31:0]      slot2_result;

  // accumulate
  logic             m_valid;
  logic             m_writes1;
  logic [3:0]       m_rd1;
  logic [31:0]      mac_result;

  // loop-filter and host
  logic [1:0]       lf_conflict;
  logic [1:0]       lf_clean;
  logic             host_fw_access;
  logic             host_fw_write;
  logic [7:0]       host_fw_addr;
  logic [127:0]     host_fw_wdata;
  logic [1:0]       host_lf_block;
  logic             host_lf_access;
  logic             host_lf_write;
  logic             host_lf_bank;
  logic [7:0]       host_lf_word;
  logic [63:0]      host_lf_wdata;

  //--------------------------------------------------------------------------
  // SRAMs

  assign fw_ce    = fetch_ce || host_fw_access;
  assign fw_we    = host_fw_access && host_fw_write;
  assign fw_addr  = host_fw_access ? host_fw_addr : fetch_addr;
  assign fw_wdata = host_fw_wdata;

  trk_sram_256x128 u_firmware (
    .clk   (clk),
    .ce    (fw_ce),
    .we    (fw_we),
    .addr  (fw_addr),
    .wdata (fw_wdata),
    .rdata (fw_rdata)
  );

  trk_sram_256x64 u_filter0 (
    .clk   (clk),
    .ce    (lf_ce[0]),
    .we    (lf_we[0]),
    .addr  (lf_addr[0]),
    .wdata (lf_wdata[0]),
    .rdata (lf_rdata[0])
  );

  trk_sram_256x64 u_filter1 (
    .clk   (clk),
    .ce    (lf_ce[1]),
    .we    (lf_we[1]),
    .addr  (lf_addr[1]),
    .wdata (lf_wdata[1]),
    .rdata (lf_rdata[1])
  );

  //--------------------------------------------------------------------------
  // run control

  assign start      = run_set && !running;
  assign stop       = run_clear && running;
  assign ebreak_now = running && x_valid && x_ebreak;
  assign kill       = stop || ebreak_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running      <= 1'b0;
      ebreak_halt  <= 1'b0;
      ebreak_event <= 1'b0;
    end else begin
      running      <= start || (running && !kill);
      ebreak_event <= ebreak_now;
      if (start)
        ebreak_halt <= 1'b0;
      else if (ebreak_now)
        ebreak_halt <= 1'b1;
    end
  end

  assign halted = !running && !x_valid && !m_valid && lf_clean == 2'b11;

  always_ff @(posedge clk) begin
    if (!rst_n)
      pc_x <= 8'd0;
    else if (advance)
      pc_x <= decode_pc;
  end

  assign fw_irq = x_valid && x_irq;

  //--------------------------------------------------------------------------
  // fetch

  trk_engine_fetch u_fetch (
    .clk            (clk),
    .rst_n          (rst_n),
    .running        (running),
    .start          (start),
    .start_pc       (start_pc),
    .kill           (kill),
    .squash         (squash),
    .jump           (x_valid && jump_taken),
    .jump_target    (jump_target),
    .stall          (stall),
    .fetch_control  (fw_rdata[127:96]),
    .commit         (x_valid && running),
    .commit_pc      (x_pc),
    .commit_control (x_control),
    .sram_addr      (fetch_addr),
    .sram_ce        (fetch_ce),
    .decode_pc      (decode_pc),
    .decode_valid   (decode_valid),
    .use_held       (use_held)
  );

  //--------------------------------------------------------------------------
  // decode

  // A held bundle is kept here, because the SRAM output is valid only in the
  // cycle after its read and fetch has already moved on.
  assign bundle = use_held ? held_bundle : fw_rdata;

  always_ff @(posedge clk)
    held_bundle <= bundle;

  assign slot0   = bundle[31:0];
  assign slot1   = bundle[63:32];
  assign slot2   = bundle[95:64];
  assign control = bundle[127:96];

  trk_engine_decode u_decode (
    .instr              (slot0),
    .pc                 (decode_pc),
    .reads_rs1          (reads_rs1),
    .reads_rs2          (reads_rs2),
    .writes_rd          (writes_rd),
    .alu_op             (alu_op),
    .operand_a_fixed    (operand_a_fixed),
    .operand_a_is_fixed (operand_a_is_fixed),
    .operand_b_fixed    (operand_b_fixed),
    .operand_b_is_fixed (operand_b_is_fixed),
    .branch             (is_branch),
    .jal                (is_jal),
    .jalr               (is_jalr),
    .ebreak             (is_ebreak),
    .target             (decode_target),
    .jump_offset        (jump_offset)
  );

  // slot 2
  assign slot2_op  = slot2[3:0];
  assign is_load   = slot2_op == OpLoad;
  assign is_store  = slot2_op == OpStore;
  assign is_access = is_load || is_store;
  assign is_pop    = slot2_op == OpPop;
  assign is_update = slot2_op == OpUpdateC || slot2_op == OpUpdateK;
  assign is_push   = slot2_op == OpPush;

  // register reads
  assign read_addr[0] = slot0[18:15];
  assign read_addr[1] = slot0[23:20];
  assign read_addr[2] = slot1[9:6];
  assign read_addr[3] = slot1[13:10];
  assign read_addr[4] = slot2[11:8];
  assign read_addr[5] = slot2[15:12];

  assign read_used[0] = reads_rs1;
  assign read_used[1] = reads_rs2;
  assign read_used[2] = slot1[1:0] != 2'd0;
  assign read_used[3] = slot1[1:0] != 2'd0;
  assign read_used[4] = is_access || is_update || is_push;
  assign read_used[5] = is_store || is_update || is_push;

  trk_engine_regfile u_regfile (
    .clk          (clk),
    .scan_en      (scan_en),
    .write_enable ({m_valid && m_writes1, x_valid && x_writes0, x_valid && x_writes2}),
    .write_addr   ({m_rd1, x_rd0, x_rd2}),
    .write_data   ({mac_result, alu_result, slot2_result}),
    .read_addr    (read_addr),
    .read_data    (read_data)
  );

  // Bypass: each operand takes the value its register holds after this cycle's
  // writes, slot 2 over slot 0 over the older slot-1 result.
  for (genvar port = 0; port < 6; port++) begin : g_bypass
    logic from_slot2;
    logic from_slot0;
    logic from_slot1;
    logic [31:0] value;

    assign from_slot2 = x_valid && x_writes2 && x_rd2 == read_addr[port];
    assign from_slot0 = x_valid && x_writes0 && x_rd0 == read_addr[port];
    assign from_slot1 = m_valid && m_writes1 && m_rd1 == read_addr[port];

    always_comb begin
      if (from_slot2)
        value = slot2_result;
      else if (from_slot0)
        value = alu_result;
      else if (from_slot1)
        value = mac_result;
      else
        value = read_data[port];
    end

    assign operand[port] = value;
  end

  assign mac_a = slot1[14] ? operand[2][31:16] : operand[2][15:0];
  assign mac_b = slot1[15] ? operand[3][31:16] : operand[3][15:0];

  // The slot-2 address takes only the slot-0 result in execute, so the SRAM pin
  // sees the ALU through one mux; other producers are interlocked.
  assign forward_address = x_valid && x_writes0 && x_rd0 == read_addr[4];
  assign access_addr     = forward_address ? alu_result[11:2] : read_data[4][11:2];

  //--------------------------------------------------------------------------
  // interlocks

  always_comb begin
    slot1_hazard = 1'b0;
    for (int port = 0; port < 6; port++)
      slot1_hazard |= read_used[port] && read_addr[port] == x_rd1;
    slot1_hazard = slot1_hazard && x_valid && x_writes1;
  end

  assign address_hazard = is_access &&
                          ((m_valid && m_writes1 && read_addr[4] == m_rd1) ||
                           (x_valid && x_writes2 && read_addr[4] == x_rd2));

  assign early_hazard = slot1_hazard || address_hazard;

  assign queue_wait = (is_pop && !rec_valid) ||
                      (is_update && !upd_ready) ||
                      (is_push && !meas_ready);

  assign access_conflict = is_access && lf_conflict[access_addr[11]];

  assign squash  = x_valid && (jump_taken || x_ebreak);
  assign go      = decode_valid && !squash && !early_hazard;
  assign stall   = go && (queue_wait || access_conflict) || (decode_valid && !squash && early_hazard);
  assign advance = go && !queue_wait && !access_conflict;

  //--------------------------------------------------------------------------
  // coprocessor ports, handed over as the bundle leaves decode

  assign rec_pop     = go && is_pop;
  assign upd_valid   = go && is_update;
  assign upd_code    = slot2_op == OpUpdateK;
  assign upd_channel = operand[4][6:0];
  assign upd_rate    = operand[5];
  assign meas_valid  = go && is_push;
  assign meas_data   = {operand[5], operand[4]};
  assign meas_last   = slot2[16];

  //--------------------------------------------------------------------------
  // decode to execute

  always_ff @(posedge clk) begin
    if (!rst_n)
      x_valid <= 1'b0;
    else
      x_valid <= advance;
  end

  always_ff @(posedge clk) begin
    x_pc          <= decode_pc;
    x_control     <= control;
    x_a           <= operand_a_is_fixed ? operand_a_fixed : operand[0];
    x_b           <= operand_b_is_fixed ? operand_b_fixed : operand[1];
    x_alu_op      <= alu_op;
    x_writes0     <= writes_rd;
    x_rd0         <= slot0[10:7];
    x_branch      <= is_branch;
    x_cond        <= slot0[14:12];
    x_jal         <= is_jal;
    x_jalr        <= is_jalr;
    x_ebreak      <= is_ebreak;
    x_target      <= decode_target;
    x_jump_base   <= operand[0][11:0];
    x_jump_offset <= jump_offset;
    x_mac_op      <= slot1[1:0];
    x_writes1     <= slot1[1:0] != 2'd0 && slot1[5:2] != 4'd0;
    x_rd1         <= slot1[5:2];
    x_load        <= is_load;
    x_store       <= is_store;
    x_pop         <= is_pop;
    x_irq         <= slot2_op == OpIrq;
    x_writes2     <= (is_load || is_pop) && slot2[7:4] != 4'd0;
    x_rd2         <= slot2[7:4];
    x_access_addr <= access_addr;
    x_store_data  <= operand[5];
    x_pop_data    <= rec_data;
  end

  //--------------------------------------------------------------------------
  // execute

  trk_engine_alu u_alu (
    .operand_a   (x_a),
    .operand_b   (x_b),
    .op          (x_alu_op),
    .branch_cond (x_cond),
    .result      (alu_result),
    .branch_true (branch_true)
  );

  assign jump_taken  = x_jal || x_jalr || (x_branch && branch_true);
  assign jalr_sum    = x_jump_base + x_jump_offset;
  assign jump_target = x_jalr ? jalr_sum[11:4] : x_target;

  assign slot2_result = x_pop ? x_pop_data : load_data;

  trk_engine_mac u_mac (
    .clk       (clk),
    .rst_n     (rst_n),
    .decode_a  (mac_a),
    .decode_b  (mac_b),
    .op        (x_valid ? x_mac_op : 2'd0),
    .result    (mac_result)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      m_valid <= 1'b0;
    else
      m_valid <= x_valid;
    m_writes1 <= x_writes1;
    m_rd1     <= x_rd1;
  end

  //--------------------------------------------------------------------------
  // loop-filter banks

  trk_engine_lsu u_lsu (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .decode_go     (go && is_access),
    .decode_store  (is_store),
    .decode_addr   (access_addr[11:3]),
    .conflict      (lf_conflict),
    .execute_valid (x_valid && (x_load || x_store)),
    .execute_store (x_store),
    .execute_bank  (x_access_addr[11]),
    .execute_word  (x_access_addr[10:3]),
    .execute_half  (x_access_addr[2]),
    .execute_data  (x_store_data),
    .load_data     (load_data),
    .host_block    (host_lf_block),
    .host_access   (host_lf_access),
    .host_write    (host_lf_write),
    .host_bank     (host_lf_bank),
    .host_word     (host_lf_word),
    .host_wdata    (host_lf_wdata),
    .clean         (lf_clean),
    .sram_ce       (lf_ce),
    .sram_we       (lf_we),
    .sram_addr     (lf_addr),
    .sram_wdata    (lf_wdata),
    .sram_rdata    (lf_rdata)
  );

  //--------------------------------------------------------------------------
  // host access

  trk_engine_host u_host (
    .clk       (clk),
    .rst_n     (rst_n),
    .mem_req   (mem_req),
    .mem_write (mem_write),
    .mem_addr  (mem_addr),
    .mem_wdata (mem_wdata),
    .mem_ack   (mem_ack),
    .mem_error (mem_error),
    .mem_rdata (mem_rdata),
    .halted    (halted),
    .fw_access (host_fw_access),
    .fw_write  (host_fw_write),
    .fw_addr   (host_fw_addr),
    .fw_wdata  (host_fw_wdata),
    .fw_rdata  (fw_rdata),
    .lf_clean  (lf_clean),
    .lf_block  (host_lf_block),
    .lf_access (host_lf_access),
    .lf_write  (host_lf_write),
    .lf_bank   (host_lf_bank),
    .lf_word   (host_lf_word),
    .lf_wdata  (host_lf_wdata),
    .lf_rdata  (lf_rdata)
  );

endmodule
