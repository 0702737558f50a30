module pyr_level1_blur (
  input  logic        clk,
  input  logic        build_en,
  input  logic [19:0] current,
  input  logic [19:0] row_1,
  input  logic [19:0] row_2,
  input  logic [19:0] row_3,
  input  logic [19:0] row_4,
  output logic [9:0]  result
);

  logic [1:0][11:0] near_sum;
  logic [1:0][11:0] near_carry;
  logic [1:0][11:0] far_sum;
  logic [1:0][11:0] far_carry;
  logic [1:0][11:0] near;
  logic [1:0][11:0] far;
  logic [1:0][13:0] column;
  logic [1:0][13:0] column_1;
  logic [1:0][13:0] column_2;
  logic [15:0]      outer_sum;
  logic [15:0]      outer_carry;
  logic [15:0]      inner_sum;
  logic [15:0]      inner_carry;
  logic [15:0]      outer;
  logic [15:0]      inner;
  logic [17:0]      total_sum;
  logic [17:0]      total_carry;

  // vertical taps 1 4 6 4 1 over tile rows r-4 to r as (1 2 1) + 4 (1 1 1),
  // even column in index 0 and odd column in index 1
  for (genvar side = 0; side < 2; side++) begin : g_side
    pyr_carry_save #(.WIDTH(12)) u_near (
      .a     (12'(row_4[10*side +: 10])),
      .b     (12'(current[10*side +: 10])),
      .c     ({1'b0, row_2[10*side +: 10], 1'b0}),
      .sum   (near_sum[side]),
      .carry (near_carry[side])
    );

    pyr_carry_save #(.WIDTH(12)) u_far (
      .a     (12'(row_3[10*side +: 10])),
      .b     (12'(row_1[10*side +: 10])),
      .c     (12'(row_2[10*side +: 10])),
      .sum   (far_sum[side]),
      .carry (far_carry[side])
    );

    always_ff @(posedge clk)
      if (build_en) begin
        near[side] <= near_sum[side] + near_carry[side];
        far[side] <= far_sum[side] + far_carry[side];
      end

    always_ff @(posedge clk)
      if (build_en) begin
        column[side] <= 14'(near[side]) + {far[side], 2'd0};
        column_1[side] <= column[side];
        column_2[side] <= column_1[side];
      end
  end

  // horizontal taps over tile columns 2q-4 to 2q, centred on an even column
  pyr_carry_save #(.WIDTH(16)) u_outer (
    .a     (16'(column_2[0])),
    .b     (16'(column[0])),
    .c     ({1'b0, column_1[0], 1'b0}),
    .sum   (outer_sum),
    .carry (outer_carry)
  );

  pyr_carry_save #(.WIDTH(16)) u_inner (
    .a     (16'(column_2[1])),
    .b     (16'(column_1[1])),
    .c     (16'(column_1[0])),
    .sum   (inner_sum),
    .carry (inner_carry)
  );

  always_ff @(posedge clk)
    if (build_en) begin
      outer <= outer_sum + outer_carry;
      inner <= inner_sum + inner_carry;
    end

  pyr_carry_save #(.WIDTH(18)) u_total (
    .a     (18'(outer)),
    .b     ({inner, 2'd0}),
    .c     (18'd128),
    .sum   (total_sum),
    .carry (total_carry)
  );

  always_ff @(posedge clk)
    if (build_en)
      result <= 10'((total_sum + total_carry) >> 8);

endmodule
