// Band-word broadcast: keeps each cluster's expected row, credit count, lag
// and lost flag, and sends one row at a time as four band words, band 0
// first, to every cluster that expects the row and holds a credit. A waiting
// live row always goes next. Otherwise the oldest row still wanted by a
// lagging cluster is read from the ring and replayed. Every decision is made
// in the policy block, from registered state only.
module trk_broadcast (
  input  logic            clk,
  input  logic            reset_n,
  input  logic            settled,
  input  logic            scan_en,

  // live rows
  input  logic            live_valid,
  input  logic [255:0]    live_row,
  output logic [31:0]     next_live,
  output logic [31:0]     caught_up_row,

  // ring read, data in the following cycle
  output logic [3:0]      ring_read_enable,
  output logic [7:0]      ring_read_address,
  input  logic [255:0]    ring_read_row,

  // credits and host restarts
  input  logic [3:0]      credit,
  input  logic [3:0]      restart,

  // hub register
  output logic [3:0]      hub_valid,
  output logic [1:0]      hub_band,
  output logic [31:0]     hub_row,
  output logic [63:0]     hub_data,
  output logic            hub_replay,

  // status
  output logic [3:0][31:0] expected,
  output logic [3:0][7:0]  credits,
  output logic [3:0]       lost
);

  localparam logic [9:0] LOST_LAG = 10'd1000;
  localparam logic [9:0] LAG_CEILING = 10'd1023;
  localparam logic [7:0] SLOTS = 8'd128;

  logic [3:0][9:0]  lag;
  logic             live_pending;
  logic [31:0]      live_index;

  logic [3:0]       live_mask;
  logic [3:0]       eligible;
  logic [3:0]       oldest;
  logic [31:0]      oldest_row;
  logic [3:0]       candidate;
  logic [31:0]      candidate_row;
  logic             read_issued;
  logic             read_next;
  logic             state_changed;
  logic             changing;

  logic             output_free;
  logic             free_next;
  logic             live_go;
  logic             replay_go;
  logic             start;
  logic [3:0]       send;
  logic [3:0]       lost_next;
  logic [3:0]       credit_gained;

  logic [2:0]       phase;
  logic [3:0]       send_mask;
  logic [31:0]      send_row;
  logic             send_replay;
  logic             replay_clk;
  logic [3:1][63:0] replay_band;
  logic [63:0]      word;

  function automatic logic [63:0] band_word(input logic [255:0] row, input int band);
    for (int t = 0; t < 16; t++)
      band_word[4*t +: 4] = row[16*t + 4*band +: 4];
  endfunction

  // Lag is counted from the rows taken from capture, so it runs one ahead
  // while a live row waits to start. No replay read is made in that window,
  // which keeps the targets and the lost decisions those of the started rows.
  always_comb begin
    output_free = phase == 3'd0 || phase == 3'd4;

    for (int k = 0; k < 4; k++) begin
      live_mask[k] = !lost[k] && credits[k] != 8'd0 && lag[k] == 10'd1;
      eligible[k] = !lost[k] && credits[k] != 8'd0 && lag[k] != 10'd0;
      lost_next[k] = !restart[k] && (lost[k] || lag[k] > LOST_LAG);
      credit_gained[k] = credit[k] && credits[k] == 8'd0;
    end

    // live row first, else the replay prepared last cycle if nothing moved
    live_go = live_pending && output_free;
    replay_go = read_issued && !state_changed;
    send = live_go ? live_mask : replay_go ? candidate : 4'd0;
    start = |send;

    // oldest row among lagging clusters that are not lost and hold a credit
    for (int k = 0; k < 4; k++) begin
      oldest[k] = eligible[k];
      for (int j = 0; j < 4; j++) begin
        if (j != k && eligible[j] && lag[j] > lag[k])
          oldest[k] = 1'b0;
      end
    end
    oldest_row = '0;
    for (int k = 0; k < 4; k++) begin
      if (oldest[k])
        oldest_row = oldest_row | expected[k];
    end

    // Read the candidate one cycle ahead, only into a slot no live row can take.
    free_next = !start && (phase == 3'd0 || phase >= 3'd3);
    read_next = |oldest && free_next && !live_valid && !(live_pending && !live_go);

    changing = live_valid || start || |restart || |credit_gained || |(lost_next & ~lost);
  end

  // expected rows, credits, lag and lost flags
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      next_live <= '0;
      caught_up_row <= '0;
      live_pending <= 1'b0;
      lost <= '0;
      for (int k = 0; k < 4; k++) begin
        expected[k] <= '0;
        credits[k] <= SLOTS;
        lag[k] <= '0;
      end
    end else begin
      if (live_valid)
        next_live <= next_live + 32'd1;
      if (live_go)
        caught_up_row <= next_live;
      live_pending <= live_valid || (live_pending && !live_go);
      lost <= lost_next;

      for (int k = 0; k < 4; k++) begin
        credits[k] <= credits[k] - {7'd0, send[k]} + {7'd0, credit[k]};

        // A restart skips no row that has been taken but not yet started.
        if (restart[k]) begin
          expected[k] <= live_go ? next_live : caught_up_row;
          lag[k] <= {9'd0, live_valid || (live_pending && !live_go)};
        end else begin
          if (send[k])
            expected[k] <= expected[k] + 32'd1;
          if (live_valid && !send[k] && lag[k] != LAG_CEILING)
            lag[k] <= lag[k] + 10'd1;
          else if (send[k] && !live_valid)
            lag[k] <= lag[k] - 10'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (live_valid)
      live_index <= next_live;
  end

  // replay candidate and ring read
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_issued <= 1'b0;
      ring_read_enable <= '0;
      state_changed <= 1'b0;
    end else begin
      read_issued <= read_next;
      for (int m = 0; m < 4; m++)
        ring_read_enable[m] <= read_next && oldest_row[1:0] == 2'(m);
      state_changed <= changing;
    end
  end

  always_ff @(posedge clk) begin
    candidate <= oldest;
    candidate_row <= oldest_row;
    ring_read_address <= oldest_row[9:2];
  end

  // row sequencer
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      phase <= 3'd0;
    end else if (start) begin
      phase <= 3'd1;
    end else if (phase == 3'd4) begin
      phase <= 3'd0;
    end else if (phase != 3'd0) begin
      phase <= phase + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      send_mask <= send;
      send_row <= live_go ? live_index : candidate_row;
      send_replay <= replay_go;
    end
  end

  // Ring data is only valid in phase 1, so bands 1 to 3 are kept here.
  trk_clock_gate u_replay_gate (
    .clk       (clk),
    .enable    (phase == 3'd1 && send_replay),
    .scan_en   (scan_en),
    .gated_clk (replay_clk)
  );

  always_ff @(posedge replay_clk) begin
    for (int b = 1; b < 4; b++)
      replay_band[b] <= band_word(ring_read_row, b);
  end

  always_comb begin
    case (phase)
      3'd1: word = send_replay ? band_word(ring_read_row, 0) : band_word(live_row, 0);
      3'd2: word = send_replay ? replay_band[1] : band_word(live_row, 1);
      3'd3: word = send_replay ? replay_band[2] : band_word(live_row, 2);
      default: word = send_replay ? replay_band[3] : band_word(live_row, 3);
    endcase
  end

  // hub register
  always_ff @(posedge clk) begin
    if (!reset_n)
      hub_valid <= '0;
    else if (phase != 3'd0)
      hub_valid <= send_mask;
    else
      hub_valid <= '0;
  end

  always_ff @(posedge clk) begin
    hub_band <= phase[1:0] - 2'd1;
    hub_row <= send_row;
    hub_data <= word;
    hub_replay <= send_replay;
  end

  // checks
  always_ff @(posedge clk) begin
    if (settled) begin
      for (int k = 0; k < 4; k++) begin
        assert (!send[k] || (credits[k] != 8'd0 && !lost[k]))
          else $error("broadcast: row sent to cluster %0d without a credit or while lost", k);
        assert (credits[k] + {7'd0, credit[k]} <= SLOTS)
          else $error("broadcast: cluster %0d returned more than %0d credits", k, SLOTS);
      end
      assert (!(live_valid && live_pending))
        else $error("broadcast: live row taken while the previous one still waits");
    end
  end

endmodule
