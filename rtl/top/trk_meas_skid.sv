// Four-entry skid buffer for one cluster's measurement words. Ready is
// raised only while the buffer can hold every word the cluster may still
// send, counting the three ready cycles already on their way.
module trk_meas_skid (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        settled,
  input  logic        scan_en,

  input  logic        in_valid,
  input  logic        in_last,
  input  logic [63:0] in_data,

  input  logic        pop,
  output logic        head_valid,
  output logic        head_last,
  output logic [63:0] head_data,

  output logic        ready_next
);

  logic [3:0][64:0] entry;
  logic [3:0]       entry_clk;
  logic [1:0]       write_slot;
  logic [1:0]       read_slot;
  logic [2:0]       count;
  logic [2:0]       ready_history;
  logic [3:0]       occupancy_next;
  logic [3:0]       promised;

  // entries
  for (genvar e = 0; e < 4; e++) begin : g_entry
    trk_clock_gate u_gate (
      .clk       (clk),
      .enable    (in_valid && write_slot == e),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[e])
    );

    logic [64:0] stored;

    always_ff @(posedge entry_clk[e]) begin
      stored <= {in_last, in_data};
    end

    assign entry[e] = stored;
  end

  assign head_valid = count != 3'd0;
  assign {head_last, head_data} = entry[read_slot];

  // pointers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_slot <= '0;
      read_slot <= '0;
      count <= '0;
    end else begin
      if (in_valid)
        write_slot <= write_slot + 2'd1;
      if (pop)
        read_slot <= read_slot + 2'd1;
      count <= count + {2'd0, in_valid} - {2'd0, pop};
    end
  end

  // ready
  // A word reaches the input register at most three cycles after the ready
  // that allowed it, so the last three ready values are counted as words.
  assign occupancy_next = {1'b0, count} + {3'd0, in_valid} - {3'd0, pop};
  assign promised = {3'd0, ready_history[0]} + {3'd0, ready_history[1]} + {3'd0, ready_history[2]};
  assign ready_next = occupancy_next + promised <= 4'd3;

  always_ff @(posedge clk) begin
    if (!reset_n)
      ready_history <= '0;
    else
      ready_history <= {ready_history[1:0], ready_next};
  end

  always_ff @(posedge clk) begin
    if (settled && in_valid)
      assert (count != 3'd4 || pop)
        else $error("skid: word arrived with the buffer full");
  end

endmodule
