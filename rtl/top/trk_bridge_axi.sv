// AXI half of the host bridge (axi_clk): one write and one read in flight,
// address decode, local answers, and a level handshake to the core half
// that passes one access at a time, alternating when both wait.
module trk_bridge_axi (
  input  logic        clk,
  input  logic        reset_n,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [19:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [19:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  // core half, sampled directly because the clocks are synchronous
  input  logic        core_resetting,
  input  logic        core_quiet,
  input  logic        core_ack,
  input  logic [1:0]  core_ack_resp,
  input  logic [31:0] core_ack_rdata,

  output logic        req,
  output logic        req_write,
  output logic        req_top,
  output logic [3:0]  req_clusters,
  output logic [13:0] req_address,
  output logic [31:0] req_wdata
);

  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;
  localparam logic [1:0] DECERR = 2'd3;

  localparam logic [2:0] TARGET_TOP = 3'd0;
  localparam logic [2:0] TARGET_CLUSTER = 3'd1;
  localparam logic [2:0] TARGET_BROADCAST = 3'd2;
  localparam logic [2:0] TARGET_STATUS = 3'd3;
  localparam logic [2:0] TARGET_NONE = 3'd4;

  logic        aw_held;
  logic [2:0]  aw_target;
  logic [1:0]  aw_cluster;
  logic [13:0] aw_address;
  logic        w_held;
  logic [31:0] w_data;
  logic        w_full;
  logic        ar_held;
  logic [2:0]  ar_target;
  logic [1:0]  ar_cluster;
  logic [13:0] ar_address;

  logic        req_is_write;
  logic        prefer_write;
  logic        drain;

  logic        aw_accept;
  logic        w_accept;
  logic        ar_accept;
  logic        write_waiting;
  logic        read_waiting;
  logic        write_core;
  logic        read_core;
  logic        write_local;
  logic        read_local;
  logic [1:0]  write_local_resp;
  logic [1:0]  read_local_resp;
  logic        can_pass;
  logic        pass_write;
  logic        pass_read;
  logic        core_done;
  logic [1:0]  core_resp;

  function automatic logic [2:0] target_of(input logic [19:0] address);
    if (address[19:16] == 4'd0 && address[15:12] == 4'd0)
      target_of = address[11:2] == 10'h3C0 ? TARGET_STATUS : TARGET_TOP;
    else if (address[19:16] >= 4'd1 && address[19:16] <= 4'd4)
      target_of = TARGET_CLUSTER;
    else if (address[19:16] == 4'd5)
      target_of = TARGET_BROADCAST;
    else
      target_of = TARGET_NONE;
  endfunction

  function automatic logic [1:0] cluster_of(input logic [19:0] address);
    cluster_of = 2'(address[19:16] - 4'd1);
  endfunction

  // handshakes
  assign aw_accept = s_axi_awvalid && s_axi_awready;
  assign w_accept = s_axi_wvalid && s_axi_wready;
  assign ar_accept = s_axi_arvalid && s_axi_arready;

  // Ready is registered from the address seen in the previous cycle, which
  // AXI holds stable until it is taken.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_arready <= 1'b0;
    end else begin
      s_axi_awready <= !drain && s_axi_awvalid && !aw_held && !aw_accept
                       && (!core_resetting || target_of(s_axi_awaddr) == TARGET_STATUS);
      s_axi_wready <= s_axi_wvalid && !w_held && !w_accept;
      s_axi_arready <= !drain && s_axi_arvalid && !ar_held && !ar_accept
                       && (!core_resetting || target_of(s_axi_araddr) == TARGET_STATUS);
    end
  end

  // accesses waiting for an answer
  assign write_waiting = aw_held && w_held && !s_axi_bvalid && !(req && req_is_write);
  assign read_waiting = ar_held && !s_axi_rvalid && !(req && !req_is_write);
  assign write_core = (aw_target == TARGET_TOP || aw_target == TARGET_CLUSTER || aw_target == TARGET_BROADCAST) && w_full;
  assign read_core = ar_target == TARGET_TOP || ar_target == TARGET_CLUSTER;
  assign write_local = write_waiting && (!write_core || core_resetting);
  assign read_local = read_waiting && (!read_core || core_resetting);

  always_comb begin
    if (aw_target == TARGET_NONE)
      write_local_resp = DECERR;
    else if (!w_full)
      write_local_resp = SLVERR;
    else if (aw_target == TARGET_STATUS)
      write_local_resp = OKAY;
    else
      write_local_resp = SLVERR;

    if (ar_target == TARGET_NONE)
      read_local_resp = DECERR;
    else if (ar_target == TARGET_STATUS)
      read_local_resp = OKAY;
    else
      read_local_resp = SLVERR;
  end

  // pass to the core half, alternating
  assign can_pass = !req && !core_ack && !core_resetting;
  assign pass_write = can_pass && write_waiting && write_core
                      && (prefer_write || !(read_waiting && read_core));
  assign pass_read = can_pass && read_waiting && read_core && !pass_write;

  // A core reset ends the passed access with SLVERR, ahead of any acknowledge.
  assign core_done = req && (core_resetting || core_ack);
  assign core_resp = core_resetting ? SLVERR : core_ack_resp;

  // held accesses
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      ar_held <= 1'b0;
    end else begin
      if (aw_accept)
        aw_held <= 1'b1;
      else if (s_axi_bvalid && s_axi_bready)
        aw_held <= 1'b0;
      if (w_accept)
        w_held <= 1'b1;
      else if (s_axi_bvalid && s_axi_bready)
        w_held <= 1'b0;
      if (ar_accept)
        ar_held <= 1'b1;
      else if (s_axi_rvalid && s_axi_rready)
        ar_held <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (aw_accept) begin
      aw_target <= target_of(s_axi_awaddr);
      aw_cluster <= cluster_of(s_axi_awaddr);
      aw_address <= s_axi_awaddr[15:2];
    end
    if (w_accept) begin
      w_data <= s_axi_wdata;
      w_full <= s_axi_wstrb == 4'hF;
    end
    if (ar_accept) begin
      ar_target <= target_of(s_axi_araddr);
      ar_cluster <= cluster_of(s_axi_araddr);
      ar_address <= s_axi_araddr[15:2];
    end
  end

  // request to the core half
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      req <= 1'b0;
      prefer_write <= 1'b1;
    end else if (pass_write || pass_read) begin
      req <= 1'b1;
      prefer_write <= pass_read;
    end else if (core_done) begin
      req <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pass_write) begin
      req_is_write <= 1'b1;
      req_write <= 1'b1;
      req_top <= aw_target == TARGET_TOP;
      req_address <= aw_address;
      req_wdata <= w_data;
      for (int k = 0; k < 4; k++)
        req_clusters[k] <= aw_target == TARGET_BROADCAST || (aw_target == TARGET_CLUSTER && aw_cluster == 2'(k));
    end else if (pass_read) begin
      req_is_write <= 1'b0;
      req_write <= 1'b0;
      req_top <= ar_target == TARGET_TOP;
      req_address <= ar_address;
      req_wdata <= '0;
      for (int k = 0; k < 4; k++)
        req_clusters[k] <= ar_target == TARGET_CLUSTER && ar_cluster == 2'(k);
    end
  end

  // responses
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= OKAY;
      s_axi_rvalid <= 1'b0;
      s_axi_rresp <= OKAY;
    end else begin
      if (core_done && req_is_write) begin
        s_axi_bvalid <= 1'b1;
        s_axi_bresp <= core_resp;
      end else if (write_local) begin
        s_axi_bvalid <= 1'b1;
        s_axi_bresp <= write_local_resp;
      end else if (s_axi_bvalid && s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
      end

      if (core_done && !req_is_write) begin
        s_axi_rvalid <= 1'b1;
        s_axi_rresp <= core_resp;
        s_axi_rdata <= core_resetting ? 32'd0 : core_ack_rdata;
      end else if (read_local) begin
        s_axi_rvalid <= 1'b1;
        s_axi_rresp <= read_local_resp;
        s_axi_rdata <= ar_target == TARGET_STATUS ? {31'd0, core_resetting} : 32'd0;
      end else if (s_axi_rvalid && s_axi_rready) begin
        s_axi_rvalid <= 1'b0;
      end
    end
  end

  // After an AXI reset the core half may still hold requests of lost
  // accesses. New accesses wait until it is quiet, so no stale acknowledge
  // can answer them.
  always_ff @(posedge clk) begin
    if (!reset_n)
      drain <= 1'b1;
    else if (core_quiet)
      drain <= 1'b0;
  end

endmodule
