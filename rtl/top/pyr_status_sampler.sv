module pyr_status_sampler (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [7:0]   lane_state,
  input  logic [31:0]  lane_tile,
  input  logic [39:0]  bist_done,
  input  logic [39:0]  bist_fail,
  input  logic [3:0]   bist_running,
  input  logic [3:0]   discard,

  input  logic         send_ready,
  output logic [127:0] send_data
);

  logic [3:0] discard_pending;

  // discards since the last snapshot
  always_ff @(posedge clk) begin
    if (!rst_n)
      discard_pending <= 4'd0;
    else if (send_ready)
      discard_pending <= discard;
    else
      discard_pending <= discard_pending | discard;
  end

  assign send_data = {discard_pending, bist_running, bist_fail, bist_done, lane_tile, lane_state};

endmodule
