module pyr_lane_control (
  input  logic       clk,
  input  logic       rst_core_n,
  output logic       reset,
  input  logic       pix_valid,
  output logic       pix_ready,
  input  logic       pix_first,
  input  logic [7:0] pix_tag,
  input  logic       bist_mode,
  input  logic       build_end,
  output logic       take,
  output logic [4:0] take_column,
  output logic       start,
  output logic       pair_step,
  output logic       building,
  output logic [1:0] state,
  output logic [7:0] tile_tag
);

  localparam logic [1:0] EMPTY = 2'd0;
  localparam logic [1:0] BUILDING = 2'd1;
  localparam logic [1:0] READY = 2'd2;
  localparam logic [1:0] BIST = 2'd3;

  logic       accept;
  logic       starts;
  logic       continues;
  logic       last_pair;
  logic       input_active;
  logic       hold;
  logic       hold_next;
  logic [5:0] take_row;
  logic       take_first;
  logic       pipe_valid;
  logic       pipe_first;
  logic       step_valid;
  logic [1:0] state_next;

  always_ff @(posedge clk)
    reset <= !rst_core_n;

  // acceptance at the port
  assign accept = pix_valid && pix_ready && !bist_mode;
  assign starts = accept && pix_first;
  assign continues = accept && !pix_first && input_active;
  assign last_pair = continues && take_row == 6'd35 && take_column == 5'd16;

  always_comb begin
    state_next = state;
    if (bist_mode)
      state_next = BIST;
    else if (state == BIST)
      state_next = EMPTY;
    else if (starts)
      state_next = BUILDING;
    else if (build_end)
      state_next = READY;
  end

  always_ff @(posedge clk)
    if (reset)
      state <= EMPTY;
    else
      state <= state_next;

  assign building = state == BUILDING;

  always_ff @(posedge clk)
    if (reset)
      tile_tag <= 8'd0;
    else if (starts)
      tile_tag <= pix_tag;

  // input phase and the wait for the last write
  always_ff @(posedge clk)
    if (reset || bist_mode)
      input_active <= 1'b0;
    else if (starts)
      input_active <= 1'b1;
    else if (last_pair)
      input_active <= 1'b0;

  assign hold_next = !reset && !bist_mode && (last_pair || (hold && !build_end));

  always_ff @(posedge clk)
    hold <= hold_next;

  always_ff @(posedge clk)
    pix_ready <= rst_core_n && !bist_mode && !hold_next;

  // position of the pair in the input register
  always_ff @(posedge clk)
    if (reset || starts) begin
      take_row <= 6'd0;
      take_column <= 5'd0;
    end else if (continues) begin
      if (take_column == 5'd17) begin
        take_row <= take_row + 6'd1;
        take_column <= 5'd0;
      end else begin
        take_column <= take_column + 5'd1;
      end
    end

  always_ff @(posedge clk)
    if (reset)
      take <= 1'b0;
    else
      take <= starts || continues;

  always_ff @(posedge clk)
    take_first <= pix_first;

  // two cycles to the build stage, matching the line-buffer read
  always_ff @(posedge clk)
    if (reset) begin
      pipe_valid <= 1'b0;
      step_valid <= 1'b0;
    end else begin
      pipe_valid <= take;
      step_valid <= pipe_valid;
    end

  always_ff @(posedge clk)
    pipe_first <= take_first;

  assign start = pipe_valid && pipe_first;
  assign pair_step = step_valid && building;

endmodule
