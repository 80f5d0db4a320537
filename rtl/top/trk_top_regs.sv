// Top registers on the core clock, answered one request at a time
module trk_top_regs (
  input  logic            clk,
  input  logic            reset_n,

  // bridge
  input  logic            reg_req,
  input  logic            reg_write,
  input  logic [9:0]      reg_address,
  input  logic [31:0]     reg_wdata,
  output logic            reg_ack,
  output logic [1:0]      reg_resp,
  output logic [31:0]     reg_rdata,

  // timebase
  output logic            epochs_enabled,
  output logic [31:0]     epoch_interval,
  output logic            epoch_next_write_low,
  output logic            epoch_next_write_high,
  output logic [31:0]     epoch_next_data,
  input  logic [31:0]     row_count,
  input  logic [35:0]     epoch_next,
  input  logic [31:0]     epoch_count,

  // broadcast
  input  logic [31:0]      caught_up_row,
  input  logic [3:0][31:0] expected,
  input  logic [3:0][7:0]  credits,
  input  logic [3:0]       lost,
  output logic [3:0]       restart,

  // measurement FIFO
  input  logic [9:0]      meas_count,
  output logic            pop_request,
  input  logic            pop_done,
  input  logic            pop_empty,
  input  logic [63:0]     meas_read_data,

  input  logic [3:0]      cluster_irq,
  output logic            irq
);

  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;
  localparam logic [1:0] DECERR = 2'd3;

  localparam logic [31:0] ID = 32'h4B57_5452;
  localparam logic [31:0] INTERVAL_FLOOR = 32'd16384;

  // word offsets
  localparam logic [9:0] ID_WORD = 10'h000;
  localparam logic [9:0] TB_CTRL = 10'h001;
  localparam logic [9:0] TB_ROW = 10'h002;
  localparam logic [9:0] EPOCH_INTERVAL = 10'h003;
  localparam logic [9:0] EPOCH_NEXT_LO = 10'h004;
  localparam logic [9:0] EPOCH_NEXT_HI = 10'h005;
  localparam logic [9:0] EPOCH_COUNT = 10'h006;
  localparam logic [9:0] BW_EXPECTED0 = 10'h008;
  localparam logic [9:0] BW_LAG0 = 10'h00C;
  localparam logic [9:0] BW_CREDITS0 = 10'h010;
  localparam logic [9:0] BW_CTRL = 10'h014;
  localparam logic [9:0] MEAS_COUNT = 10'h018;
  localparam logic [9:0] MEAS_LO = 10'h019;
  localparam logic [9:0] MEAS_HI = 10'h01A;
  localparam logic [9:0] MEAS_THRESHOLD = 10'h01B;
  localparam logic [9:0] IRQ_STATUS = 10'h01C;
  localparam logic [9:0] IRQ_ENABLE = 10'h01D;

  logic [9:0]  meas_threshold;
  logic [11:0] irq_enable;
  logic [11:0] irq_status;
  logic        pop_waiting;
  logic        known;
  logic [31:0] read_value;
  logic [31:0] lag;
  logic [1:0]  cluster;

  assign cluster = reg_address[1:0];
  assign lag = caught_up_row - expected[cluster];
  assign irq_status = {cluster_irq, lost, 3'd0, meas_count >= meas_threshold};

  // read decode. EPOCH_NEXT_HI reads the time in use, so a high half held
  // in the timebase for the next EPOCH_NEXT_LO write is not seen.
  always_comb begin
    known = 1'b1;
    read_value = '0;
    case (reg_address)
      ID_WORD:        read_value = ID;
      TB_CTRL:        read_value = {31'd0, epochs_enabled};
      TB_ROW:         read_value = row_count;
      EPOCH_INTERVAL: read_value = epoch_interval;
      EPOCH_NEXT_LO:  read_value = epoch_next[31:0];
      EPOCH_NEXT_HI:  read_value = {28'd0, epoch_next[35:32]};
      EPOCH_COUNT:    read_value = epoch_count;
      BW_CTRL:        read_value = '0;
      MEAS_COUNT:     read_value = {22'd0, meas_count};
      MEAS_LO:        read_value = '0;
      MEAS_HI:        read_value = meas_read_data[63:32];
      MEAS_THRESHOLD: read_value = {22'd0, meas_threshold};
      IRQ_STATUS:     read_value = {20'd0, irq_status};
      IRQ_ENABLE:     read_value = {20'd0, irq_enable};
      default: begin
        if (reg_address[9:2] == BW_EXPECTED0[9:2])
          read_value = expected[cluster];
        else if (reg_address[9:2] == BW_LAG0[9:2])
          read_value = {lost[cluster], lag[30:0]};
        else if (reg_address[9:2] == BW_CREDITS0[9:2])
          read_value = {24'd0, credits[cluster]};
        else
          known = 1'b0;
      end
    endcase
  end

  // requests
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reg_ack <= 1'b0;
      pop_request <= 1'b0;
      pop_waiting <= 1'b0;
      restart <= '0;
      epoch_next_write_low <= 1'b0;
      epoch_next_write_high <= 1'b0;
      epochs_enabled <= 1'b0;
      epoch_interval <= INTERVAL_FLOOR;
      meas_threshold <= 10'd1;
      irq_enable <= '0;
    end else begin
      reg_ack <= 1'b0;
      pop_request <= 1'b0;
      restart <= '0;
      epoch_next_write_low <= 1'b0;
      epoch_next_write_high <= 1'b0;

      if (reg_req && !reg_write && reg_address == MEAS_LO) begin
        pop_request <= 1'b1;
        pop_waiting <= 1'b1;
      end else if (reg_req) begin
        reg_ack <= 1'b1;
        reg_resp <= known ? OKAY : DECERR;
        reg_rdata <= reg_write || !known ? 32'd0 : read_value;
      end

      if (reg_req && reg_write) begin
        case (reg_address)
          TB_CTRL:        epochs_enabled <= reg_wdata[0];
          EPOCH_INTERVAL: epoch_interval <= reg_wdata < INTERVAL_FLOOR ? INTERVAL_FLOOR : reg_wdata;
          EPOCH_NEXT_LO:  epoch_next_write_low <= 1'b1;
          EPOCH_NEXT_HI:  epoch_next_write_high <= 1'b1;
          BW_CTRL:        restart <= reg_wdata[3:0];
          MEAS_THRESHOLD: meas_threshold <= reg_wdata[9:0];
          IRQ_ENABLE:     irq_enable <= reg_wdata[11:0];
          default: ;
        endcase
      end

      if (pop_waiting && pop_done) begin
        pop_waiting <= 1'b0;
        reg_ack <= 1'b1;
        reg_resp <= pop_empty ? SLVERR : OKAY;
        reg_rdata <= pop_empty ? 32'd0 : meas_read_data[31:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reg_req && reg_write)
      epoch_next_data <= reg_wdata;
  end

  // interrupt
  always_ff @(posedge clk) begin
    if (!reset_n)
      irq <= 1'b0;
    else
      irq <= |(irq_status & irq_enable);
  end

endmodule
