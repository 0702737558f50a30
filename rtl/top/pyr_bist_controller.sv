module pyr_bist_controller #(
  parameter int DRAIN = 16
) (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       start,
  input  logic [9:0] start_select,

  output logic       bist_mode,
  output logic [9:0] bist_select,
  output logic [1:0] bist_l0_op,
  output logic [7:0] bist_l0_addr,
  output logic       bist_l0_data,
  output logic [1:0] bist_up_op,
  output logic [6:0] bist_up_addr,
  output logic       bist_up_data,
  output logic [1:0] bist_lb_op,
  output logic [4:0] bist_lb_addr,
  output logic       bist_lb_data,
  input  logic [9:0] bist_fail,

  output logic       running,
  output logic [9:0] done,
  output logic [9:0] fail
);

  localparam logic [9:0] L0_MACROS = 10'h00f;
  localparam logic [9:0] UP_MACROS = 10'h0f0;
  localparam logic [9:0] LB_MACROS = 10'h300;

  logic       draining;
  logic [4:0] drain_count;
  logic       go;
  logic       l0_busy;
  logic       up_busy;
  logic       lb_busy;
  logic       l0_complete;
  logic       up_complete;
  logic       lb_complete;
  logic [9:0] complete_mask;

  assign go = draining && (drain_count == 5'(DRAIN - 1));
  assign complete_mask = ({10{l0_complete}} & L0_MACROS)
                       | ({10{up_complete}} & UP_MACROS)
                       | ({10{lb_complete}} & LB_MACROS);

  // start, drain and finish
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running     <= 1'b0;
      bist_mode   <= 1'b0;
      draining    <= 1'b0;
      drain_count <= 5'd0;
      bist_select <= 10'd0;
      done        <= 10'd0;
      fail        <= 10'd0;
    end else if (!running) begin
      if (start) begin
        running     <= 1'b1;
        bist_mode   <= 1'b1;
        draining    <= 1'b1;
        drain_count <= 5'd0;
        bist_select <= start_select;
        done        <= 10'd0;
        fail        <= 10'd0;
      end
    end else if (draining) begin
      drain_count <= drain_count + 5'd1;
      if (go)
        draining <= 1'b0;
    end else begin
      done <= done | (complete_mask & bist_select);
      fail <= fail | (complete_mask & bist_select & bist_fail);
      if (!l0_busy && !up_busy && !lb_busy) begin
        running   <= 1'b0;
        bist_mode <= 1'b0;
      end
    end
  end

  // one sequencer per macro size
  pyr_march_sequencer #(
    .WORDS      (256),
    .ADDR_WIDTH (8)
  ) u_l0_sequencer (
    .clk      (clk),
    .rst_n    (rst_n),
    .go       (go && |(bist_select & L0_MACROS)),
    .busy     (l0_busy),
    .complete (l0_complete),
    .op       (bist_l0_op),
    .address  (bist_l0_addr),
    .data     (bist_l0_data)
  );

  pyr_march_sequencer #(
    .WORDS      (128),
    .ADDR_WIDTH (7)
  ) u_up_sequencer (
    .clk      (clk),
    .rst_n    (rst_n),
    .go       (go && |(bist_select & UP_MACROS)),
    .busy     (up_busy),
    .complete (up_complete),
    .op       (bist_up_op),
    .address  (bist_up_addr),
    .data     (bist_up_data)
  );

  pyr_march_sequencer #(
    .WORDS      (32),
    .ADDR_WIDTH (5)
  ) u_lb_sequencer (
    .clk      (clk),
    .rst_n    (rst_n),
    .go       (go && |(bist_select & LB_MACROS)),
    .busy     (lb_busy),
    .complete (lb_complete),
    .op       (bist_lb_op),
    .address  (bist_lb_addr),
    .data     (bist_lb_data)
  );

endmodule
