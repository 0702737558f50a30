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
  logic       expect_last;
  logic       hold;
  logic       hold_next;
  logic       hold_kept;
  logic       last_armed;
  logic [1:0] state_next;
  logic       accepted;
  logic       accepted_first;
  logic       input_active;
  logic [5:0] take_row;
  logic [5:0] next_row;
  logic [4:0] next_column;
  logic       take_last;
  logic       active_next;
  logic [5:0] row_next;
  logic [4:0] column_next;
  logic       pipe_valid;
  logic       pipe_first;
  logic       step_valid;

  always_ff @(posedge clk)
    reset <= !rst_core_n;

  // acceptance at the port; only the state, the tag and the ready flag follow
  // the port signals directly, and all counting starts from the input register
  assign accept = pix_valid && pix_ready;
  assign starts = accept && pix_first;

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
    else if (starts && !bist_mode)
      tile_tag <= pix_tag;

  // ready falls on the edge that takes pair 647 and rises with READY
  assign hold_kept = !reset && hold && !build_end;
  assign last_armed = !reset && pix_ready && expect_last;
  assign hold_next = !bist_mode && (hold_kept || (last_armed && pix_valid && !pix_first));

  always_ff @(posedge clk)
    hold <= hold_next;

  always_ff @(posedge clk)
    pix_ready <= rst_core_n && !bist_mode && !hold_kept && !(last_armed && pix_valid && !pix_first);

  // input register
  always_ff @(posedge clk)
    if (reset)
      accepted <= 1'b0;
    else
      accepted <= accept && !bist_mode;

  always_ff @(posedge clk)
    accepted_first <= pix_first;

  // pair position, row and column of 18 pairs
  assign take = accepted && (accepted_first || input_active);
  assign take_row = accepted_first ? 6'd0 : next_row;
  assign take_column = accepted_first ? 5'd0 : next_column;
  assign take_last = take_row == 6'd35 && take_column == 5'd17;

  always_comb begin
    active_next = input_active;
    row_next = next_row;
    column_next = next_column;
    if (take) begin
      active_next = !take_last;
      if (take_column == 5'd17) begin
        row_next = take_row + 6'd1;
        column_next = 5'd0;
      end else begin
        row_next = take_row;
        column_next = take_column + 5'd1;
      end
    end
  end

  always_ff @(posedge clk)
    if (reset || state == BIST)
      input_active <= 1'b0;
    else
      input_active <= active_next;

  always_ff @(posedge clk)
    if (reset) begin
      next_row <= 6'd0;
      next_column <= 5'd0;
    end else begin
      next_row <= row_next;
      next_column <= column_next;
    end

  // the next pair is pair 647; registered from two precomputed terms so that
  // the port path of the ready flag stays two gates long
  always_ff @(posedge clk)
    if (reset || state == BIST)
      expect_last <= 1'b0;
    else if (accept && pix_first)
      expect_last <= 1'b0;
    else if (accept)
      expect_last <= active_next && row_next == 6'd35 && column_next == 5'd16;
    else
      expect_last <= active_next && row_next == 6'd35 && column_next == 5'd17;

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
    pipe_first <= accepted_first;

  assign start = pipe_valid && pipe_first;
  assign pair_step = step_valid && building;

endmodule
