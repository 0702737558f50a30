module pyr_lane_schedule (
  input  logic       clk,
  input  logic       reset,
  input  logic       start,
  input  logic       pair_step,
  input  logic       building,
  output logic       build_en,
  output logic       build_end,
  output logic [4:0] build_column,
  output logic       level0_write,
  output logic [4:0] level0_y,
  output logic [3:0] level0_x_half,
  output logic       level1_strobe,
  output logic       level1_window_step,
  output logic       level1_left,
  output logic       level1_right,
  output logic       level1_top,
  output logic       level1_bottom,
  output logic       level1_first_row,
  output logic       level1_partial_row,
  output logic       level1_last_row,
  output logic       level2_clamp,
  output logic       level2_strobe,
  output logic       level2_window_step,
  output logic       level2_left,
  output logic       level2_right,
  output logic       level2_top,
  output logic       level2_bottom,
  output logic       level2_first_row,
  output logic       level2_partial_row,
  output logic       level2_last_row,
  output logic       level3_clamp,
  output logic       level3_strobe,
  output logic       level3_left,
  output logic       level3_right,
  output logic       level3_top,
  output logic       level3_bottom,
  output logic       level1_write,
  output logic [3:0] level1_y,
  output logic [3:0] level1_x,
  output logic       level2_write,
  output logic [2:0] level2_y,
  output logic [2:0] level2_x,
  output logic       level3_write,
  output logic [1:0] level3_y,
  output logic [1:0] level3_x
);

  logic [5:0] build_row;
  logic [5:0] level0_row;
  logic [4:0] level0_column;
  logic [5:0] level1_row;
  logic [4:0] level1_column;
  logic [5:0] level2_row;
  logic [4:0] level2_column;
  logic [5:0] level3_row;
  logic [4:0] level3_column;
  logic [5:0] write_row;
  logic [4:0] write_column;
  logic       flush;
  logic       last_pair_cycle;
  logic       last_write_cycle;
  logic       level0_slot;
  logic       level1_row_valid;
  logic       level1_pixel;
  logic       level2_row_valid;
  logic       level2_pixel;
  logic       level3_row_valid;
  logic       level1_slot;
  logic       level2_slot;
  logic       level3_slot;
  logic       level0_slot_q;
  logic       level1_slot_q;
  logic       level2_slot_q;
  logic       level3_slot_q;

  // positions of build cycle n - k in tile rows of 18 pairs; each decode reads
  // the counter one cycle behind its stage and is registered, so that the
  // strobes leave flip-flops
  pyr_lane_position #(.OFFSET(0)) u_build_position (
    .clk    (clk),
    .reset  (reset),
    .start  (start),
    .step   (build_en),
    .row    (build_row),
    .column (build_column)
  );

  pyr_lane_position #(.OFFSET(3)) u_level0_position (
    .clk    (clk),
    .reset  (reset),
    .start  (start),
    .step   (build_en),
    .row    (level0_row),
    .column (level0_column)
  );

  pyr_lane_position #(.OFFSET(5)) u_level1_position (
    .clk    (clk),
    .reset  (reset),
    .start  (start),
    .step   (build_en),
    .row    (level1_row),
    .column (level1_column)
  );

  pyr_lane_position #(.OFFSET(10)) u_level2_position (
    .clk    (clk),
    .reset  (reset),
    .start  (start),
    .step   (build_en),
    .row    (level2_row),
    .column (level2_column)
  );

  pyr_lane_position #(.OFFSET(17)) u_level3_position (
    .clk    (clk),
    .reset  (reset),
    .start  (start),
    .step   (build_en),
    .row    (level3_row),
    .column (level3_column)
  );

  pyr_lane_position #(.OFFSET(19)) u_write_position (
    .clk    (clk),
    .reset  (reset),
    .start  (start),
    .step   (build_en),
    .row    (write_row),
    .column (write_column)
  );

  // flush after pair 647 until the write of build cycle 665
  assign last_pair_cycle = build_row == 6'd35 && build_column == 5'd17;
  assign last_write_cycle = build_row == 6'd36 && build_column == 5'd17;
  assign build_en = building && (pair_step || flush);

  always_ff @(posedge clk)
    if (reset || !building)
      flush <= 1'b0;
    else if (build_en && last_pair_cycle)
      flush <= 1'b1;
    else if (build_en && last_write_cycle)
      flush <= 1'b0;

  always_ff @(posedge clk)
    if (reset)
      build_end <= 1'b0;
    else
      build_end <= build_en && last_write_cycle;

  // level-0 writes
  assign level0_slot = level0_row >= 6'd3 && level0_row <= 6'd34 && level0_column >= 5'd2;

  // level 1, row k from tile row 2k+4; the pass in tile row 35 and the ones it
  // starts at levels 2 and 3 carry no new row, they take the gradients of the
  // last row of each level
  assign level1_row_valid = (!level1_row[0] && level1_row >= 6'd4 && level1_row <= 6'd34) || level1_row == 6'd35;
  assign level1_pixel = level1_row_valid && level1_column <= 5'd15;

  // level 2, row j from tile row 4j+8
  assign level2_row_valid = (level2_row[1:0] == 2'd0 && level2_row >= 6'd8 && level2_row <= 6'd32)
                            || level2_row == 6'd34 || level2_row == 6'd35;
  assign level2_pixel = level2_row_valid && !level2_column[0] && level2_column <= 5'd14;

  // level 3
  assign level3_row_valid = level3_row == 6'd16 || level3_row == 6'd24 || level3_row == 6'd32
                            || level3_row == 6'd34 || level3_row == 6'd35;

  // upper-level write slots
  assign level1_slot = write_column <= 5'd15
                       && ((!write_row[0] && write_row >= 6'd6 && write_row <= 6'd34) || write_row == 6'd35);
  assign level2_slot = write_column <= 5'd15 && write_column[1] == write_column[0]
                       && ((write_row[1:0] == 2'd0 && write_row >= 6'd12 && write_row <= 6'd32)
                           || write_row == 6'd34 || write_row == 6'd35);
  assign level3_slot = write_column <= 5'd15 && write_column[1:0] == {write_column[2], !write_column[2]}
                       && (write_row == 6'd24 || write_row == 6'd32 || write_row == 6'd34 || write_row == 6'd35);

  always_ff @(posedge clk)
    if (reset || start) begin
      level0_slot_q <= 1'b0;
      level1_strobe <= 1'b0;
      level1_window_step <= 1'b0;
      level2_strobe <= 1'b0;
      level2_window_step <= 1'b0;
      level3_strobe <= 1'b0;
      level1_slot_q <= 1'b0;
      level2_slot_q <= 1'b0;
      level3_slot_q <= 1'b0;
    end else if (build_en) begin
      level0_slot_q <= level0_slot;
      level1_strobe <= level1_pixel;
      level1_window_step <= level1_row_valid && level1_column <= 5'd16;
      level2_strobe <= level2_pixel;
      level2_window_step <= level2_row_valid && !level2_column[0] && level2_column <= 5'd16;
      level3_strobe <= level3_row_valid && level3_column[1:0] == 2'd0 && level3_column <= 5'd12;
      level1_slot_q <= level1_slot;
      level2_slot_q <= level2_slot;
      level3_slot_q <= level3_slot;
    end

  always_ff @(posedge clk)
    if (build_en) begin
      level0_y <= 5'(level0_row - 6'd3);
      level0_x_half <= 4'(level0_column - 5'd2);

      level1_left <= level1_column == 5'd0;
      level1_right <= level1_column == 5'd15;
      level1_top <= level1_row == 6'd6;
      level1_bottom <= level1_row == 6'd35;
      level1_first_row <= level1_row == 6'd4;
      level1_partial_row <= level1_row[1:0] == 2'd0 && level1_row <= 6'd32;
      level1_last_row <= level1_row == 6'd34;
      level2_clamp <= level1_column == 5'd2;

      level2_left <= level2_column == 5'd0;
      level2_right <= level2_column == 5'd14;
      level2_top <= level2_row == 6'd12;
      level2_bottom <= level2_row == 6'd35;
      level2_first_row <= level2_row == 6'd8;
      level2_partial_row <= level2_row[2:0] == 3'd0 && level2_row <= 6'd32;
      level2_last_row <= level2_row == 6'd34;
      level3_clamp <= level2_column == 5'd4;

      level3_left <= level3_column == 5'd0;
      level3_right <= level3_column == 5'd12;
      level3_top <= level3_row == 6'd24;
      level3_bottom <= level3_row == 6'd35;

      level1_y <= write_row == 6'd35 ? 4'd15 : 4'(write_row[5:1] - 5'd3);
      level1_x <= write_column[3:0];
      level2_y <= write_row == 6'd35 ? 3'd7 : write_row == 6'd34 ? 3'd6 : 3'(write_row[5:2] - 4'd3);
      level2_x <= write_column[3:1];
      level3_y <= write_row == 6'd24 ? 2'd0 : write_row == 6'd32 ? 2'd1 : write_row == 6'd34 ? 2'd2 : 2'd3;
      level3_x <= write_column[3:2];
    end

  assign level0_write = build_en && level0_slot_q;
  assign level1_write = build_en && level1_slot_q;
  assign level2_write = build_en && level2_slot_q;
  assign level3_write = build_en && level3_slot_q;

endmodule
