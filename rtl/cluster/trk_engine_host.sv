// Host access to the firmware and loop-filter SRAMs. A request waits for its
// loop-filter bank to be clean, reads the word, and for a write merges and
// writes it back in the next cycle, so a write reserves the bank for two cycles.
module trk_engine_host (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             mem_req,
  input  logic             mem_write,
  input  logic [10:0]      mem_addr,
  input  logic [31:0]      mem_wdata,
  output logic             mem_ack,
  output logic             mem_error,
  output logic [31:0]      mem_rdata,
  input  logic             halted,
  // firmware SRAM
  output logic             fw_access,
  output logic             fw_write,
  output logic [7:0]       fw_addr,
  output logic [127:0]     fw_wdata,
  input  logic [127:0]     fw_rdata,
  // loop-filter SRAMs
  input  logic [1:0]       lf_clean,
  output logic [1:0]       lf_block,
  output logic             lf_access,
  output logic             lf_write,
  output logic             lf_bank,
  output logic [7:0]       lf_word,
  output logic [63:0]      lf_wdata,
  input  logic [1:0][63:0] lf_rdata
);

  typedef enum logic [1:0] {
    StateIdle,
    StateWait,
    StateData
  } state_t;

  state_t      state;
  logic        firmware;
  logic        write;
  logic [9:0]  addr;
  logic [31:0] wdata;

  logic        go;
  logic [1:0]  fw_select;
  logic [31:0] fw_read;
  logic [63:0] lf_word_read;
  logic [31:0] lf_read;

  // address fields
  assign fw_addr   = addr[9:2];
  assign fw_select = addr[1:0];
  assign lf_bank   = addr[9];
  assign lf_word   = addr[8:1];

  // access cycles: read in wait, write back in data
  assign go        = firmware || lf_clean[lf_bank];
  assign fw_access = firmware && ((state == StateWait) || (state == StateData && write));
  assign fw_write  = state == StateData;
  assign lf_access = !firmware && ((state == StateWait && go) || (state == StateData && write));
  assign lf_write  = state == StateData;

  for (genvar bank = 0; bank < 2; bank++) begin : g_block
    assign lf_block[bank] = !firmware && lf_bank == bank &&
                            (state == StateWait || (state == StateData && write));
  end

  // Merge word by word: a part-select at a variable offset on the left of an
  // assignment was written out by one synthesis front end in a form that the
  // simulator read with the mask and the data in different words.
  always_comb begin
    for (int word = 0; word < 4; word++)
      fw_wdata[32*word +: 32] = fw_select == 2'(word) ? wdata : fw_rdata[32*word +: 32];
  end

  assign lf_word_read = lf_rdata[lf_bank];
  assign lf_wdata     = addr[0] ? {wdata, lf_word_read[31:0]} : {lf_word_read[63:32], wdata};

  assign fw_read = fw_rdata[32 * fw_select +: 32];
  assign lf_read = addr[0] ? lf_word_read[63:32] : lf_word_read[31:0];

  // sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state     <= StateIdle;
      mem_ack   <= 1'b0;
      mem_error <= 1'b0;
    end else begin
      mem_ack   <= 1'b0;
      mem_error <= 1'b0;
      case (state)
        StateIdle: begin
          if (mem_req) begin
            if (!mem_addr[10] && !halted) begin
              mem_ack   <= 1'b1;
              mem_error <= 1'b1;
            end else begin
              state <= StateWait;
            end
          end
        end
        StateWait: begin
          if (go)
            state <= StateData;
        end
        default: begin
          mem_ack <= 1'b1;
          state   <= StateIdle;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == StateIdle && mem_req) begin
      firmware <= !mem_addr[10];
      write    <= mem_write;
      addr     <= mem_addr[9:0];
      wdata    <= mem_wdata;
    end
    if (state == StateData && !write)
      mem_rdata <= firmware ? fw_read : lf_read;
    else
      mem_rdata <= 32'd0;
  end

endmodule
