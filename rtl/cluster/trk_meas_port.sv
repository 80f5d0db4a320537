// Measurement port: marks the first word of each record and closes a record
// left open by a halted engine with the abort word
module trk_meas_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  cluster_id,
  input  logic        port_ready,
  input  logic        engine_halted,

  input  logic        engine_valid,
  input  logic [63:0] engine_data,
  input  logic        engine_last,
  output logic        engine_ready,

  output logic        word_valid,
  output logic [63:0] word_data,
  output logic        word_last
);

  logic record_open;
  logic abort_needed;
  logic send_engine;
  logic send_abort;

  assign abort_needed = engine_halted && record_open;
  assign engine_ready = port_ready && !abort_needed;
  assign send_engine = engine_valid && engine_ready;
  assign send_abort = abort_needed && port_ready;

  assign word_valid = send_engine || send_abort;
  assign word_last = send_abort || engine_last;

  always_comb begin
    if (send_abort)
      word_data = {1'b1, cluster_id, 5'd31, 56'd0};
    else if (!record_open)
      word_data = {1'b1, cluster_id, engine_data[60:0]};
    else
      word_data = {1'b0, engine_data[62:0]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      record_open <= 1'b0;
    else if (send_abort)
      record_open <= 1'b0;
    else if (send_engine)
      record_open <= !engine_last;
  end

endmodule
