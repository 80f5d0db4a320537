// Core half of the host bridge (core_clk): takes one access at a time from
// the AXI half, sends it to the top registers or as host requests to the
// clusters over two register stages, and answers once every cluster it
// addressed has acknowledged. It counts the requests still outstanding and
// drops acknowledges that belong to none.
module trk_bridge_core (
  input  logic            clk,
  input  logic            reset_n,
  input  logic            reset_early_n,

  // AXI half
  input  logic            req,
  input  logic            req_write,
  input  logic            req_top,
  input  logic [3:0]      req_clusters,
  input  logic [13:0]     req_address,
  input  logic [31:0]     req_wdata,
  output logic            ack,
  output logic [1:0]      ack_resp,
  output logic [31:0]     ack_rdata,
  output logic            quiet,
  output logic            resetting,

  // top registers
  output logic            reg_req,
  output logic            reg_write,
  output logic [9:0]      reg_address,
  output logic [31:0]     reg_wdata,
  input  logic            reg_ack,
  input  logic [1:0]      reg_resp,
  input  logic [31:0]     reg_rdata,

  // cluster port registers
  output logic [3:0]      host_req,
  output logic            host_write,
  output logic [13:0]     host_addr,
  output logic [31:0]     host_wdata,
  input  logic [3:0]      host_ack,
  input  logic [3:0]      host_error,
  input  logic [3:0][31:0] host_rdata
);

  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] WAIT_REGISTER = 2'd1;
  localparam logic [1:0] WAIT_CLUSTERS = 2'd2;
  localparam logic [1:0] DONE = 2'd3;

  logic [1:0]  state;
  logic        accept;

  logic [3:0]  stage_req;
  logic        stage_write;
  logic [13:0] stage_address;
  logic [31:0] stage_wdata;

  logic [3:0]  outstanding;
  logic [3:0]  return_ack;
  logic [3:0]  return_error;
  logic [31:0] return_rdata;
  logic [31:0] any_rdata;
  logic [3:0]  acked;
  logic        host_error_seen;
  logic [31:0] host_read;
  logic        error_next;
  logic [31:0] read_next;

  // The AXI half registers its ready signals on axi_clk, so its view of the
  // reset starts at the synchronizer's output, two cycles ahead of the core
  // logic, and lasts until the core logic is released. Ready is then low in
  // every cycle in which the core logic is in reset, and a request left over
  // from before the reset is ended by the AXI half before it can be taken.
  assign resetting = !reset_early_n || !reset_n;

  assign accept = state == IDLE && req && !resetting;
  assign quiet = state == IDLE && outstanding == 4'd0;

  // access sequence
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= IDLE;
      ack <= 1'b0;
      reg_req <= 1'b0;
      stage_req <= '0;
    end else begin
      reg_req <= 1'b0;
      stage_req <= '0;
      case (state)
        IDLE: begin
          if (accept && req_top) begin
            reg_req <= 1'b1;
            state <= WAIT_REGISTER;
          end else if (accept) begin
            stage_req <= req_clusters;
            state <= WAIT_CLUSTERS;
          end
        end
        WAIT_REGISTER: begin
          if (reg_ack) begin
            ack <= 1'b1;
            state <= DONE;
          end
        end
        WAIT_CLUSTERS: begin
          if ((outstanding & ~acked) == 4'd0) begin
            ack <= 1'b1;
            state <= DONE;
          end
        end
        default: begin
          if (!req) begin
            ack <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // request fields, first stage
  always_ff @(posedge clk) begin
    if (accept) begin
      reg_write <= req_write;
      reg_address <= req_address[9:0];
      reg_wdata <= req_wdata;
      stage_write <= req_write;
      stage_address <= req_address;
      stage_wdata <= req_wdata;
    end
  end

  // second stage, towards the cluster port registers
  always_ff @(posedge clk) begin
    if (!reset_n)
      host_req <= '0;
    else
      host_req <= stage_req;
  end

  always_ff @(posedge clk) begin
    host_write <= stage_write;
    host_addr <= stage_address;
    host_wdata <= stage_wdata;
  end

  // acknowledges, registered once on the way back
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      return_ack <= '0;
    end else begin
      return_ack <= host_ack;
    end
  end

  always_comb begin
    any_rdata = '0;
    for (int k = 0; k < 4; k++) begin
      if (host_ack[k])
        any_rdata = any_rdata | host_rdata[k];
    end
  end

  always_ff @(posedge clk) begin
    return_error <= host_error;
    return_rdata <= any_rdata;
  end

  assign acked = return_ack & outstanding;

  // outstanding requests
  always_ff @(posedge clk) begin
    if (!reset_n)
      outstanding <= '0;
    else if (accept && !req_top)
      outstanding <= (outstanding & ~acked) | req_clusters;
    else
      outstanding <= outstanding & ~acked;
  end

  // answer
  assign error_next = host_error_seen || |(return_error & acked);
  assign read_next = |acked ? host_read | return_rdata : host_read;

  always_ff @(posedge clk) begin
    if (accept) begin
      host_error_seen <= 1'b0;
      host_read <= '0;
    end else if (state == WAIT_CLUSTERS) begin
      host_error_seen <= error_next;
      host_read <= read_next;
    end
  end

  always_ff @(posedge clk) begin
    if (state == WAIT_REGISTER && reg_ack) begin
      ack_resp <= reg_resp;
      ack_rdata <= reg_rdata;
    end else if (state == WAIT_CLUSTERS) begin
      ack_resp <= error_next ? SLVERR : OKAY;
      ack_rdata <= read_next;
    end
  end

endmodule
