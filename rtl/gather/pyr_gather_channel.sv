module pyr_gather_channel #(
  parameter int WIDTH = 12,
  parameter bit SIGNED = 1'b1
) (
  input  logic                         clk_12,
  input  logic                         clk_13,
  input  logic                         clk_14,
  input  logic                         clk_15,
  input  logic [1:0][1:0][WIDTH-1:0]   quad,
  input  logic [4:0][2:0]              digits_x,
  input  logic [4:0][2:0]              digits_y,
  output logic [WIDTH+3:0]             value
);

  typedef logic [WIDTH+8:0] row_t;

  logic [1:0][WIDTH-1:0]   near_x;
  logic [1:0][WIDTH:0]     step_x;
  row_t [1:0]              blend_sum;
  row_t [1:0]              blend_carry;
  row_t                    partial_sum;
  row_t                    partial_carry;
  row_t                    difference_sum;
  row_t                    difference_carry;
  logic [WIDTH+7:0]        near_sum;
  logic [WIDTH+7:0]        near_carry;
  row_t                    step_sum;
  row_t                    step_carry;
  logic [WIDTH+7:0]        near_y;
  logic [WIDTH+8:0]        step_y;
  logic [WIDTH+15:0]       final_sum;
  logic [WIDTH+15:0]       final_carry;
  logic [WIDTH+15:0]       sum_y;
  logic [WIDTH+15:0]       carry_y;
  logic                    carry_low;
  logic [WIDTH+3:0]        high;
  logic [WIDTH+3:0]        high_plus;

  // x, first cycle
  always_ff @(posedge clk_12) begin
    for (int j = 0; j < 2; j++) begin
      near_x[j] <= quad[j][0];
      step_x[j] <= {SIGNED & quad[j][1][WIDTH-1], quad[j][1]} - {SIGNED & quad[j][0][WIDTH-1], quad[j][0]};
    end
  end

  // x, second cycle
  // the rounding constant of the y result (2048) is added here as 8, because
  // the y step multiplies its base by 256
  for (genvar j = 0; j < 2; j++) begin : g_row
    pyr_gather_blend #(
      .BASE_WIDTH(WIDTH), .BASE_SIGNED(SIGNED), .STEP_WIDTH(WIDTH + 1), .OUT_WIDTH(WIDTH + 9), .ROUND(8)
    ) u_blend (
      .base(near_x[j]), .step(step_x[j]), .digits(digits_x), .sum(blend_sum[j]), .carry(blend_carry[j])
    );
  end

  // row 1 minus row 0 in carry-save form, the two free carry bits add the 2
  // that completes both complements
  always_comb begin
    partial_sum = blend_sum[1] ^ blend_carry[1] ^ ~blend_sum[0];
    partial_carry = ((blend_sum[1] & blend_carry[1]) | (blend_sum[1] & ~blend_sum[0]) | (blend_carry[1] & ~blend_sum[0])) << 1;
    partial_carry[0] = 1'b1;
    difference_sum = partial_sum ^ partial_carry ^ ~blend_carry[0];
    difference_carry = ((partial_sum & partial_carry) | (partial_sum & ~blend_carry[0]) | (partial_carry & ~blend_carry[0])) << 1;
    difference_carry[0] = 1'b1;
  end

  always_ff @(posedge clk_13) begin
    near_sum <= blend_sum[0][WIDTH+7:0];
    near_carry <= blend_carry[0][WIDTH+7:0];
    step_sum <= difference_sum;
    step_carry <= difference_carry;
  end

  // y, first cycle
  always_ff @(posedge clk_14) begin
    near_y <= near_sum + near_carry;
    step_y <= step_sum + step_carry;
  end

  // y, second cycle
  pyr_gather_blend #(
    .BASE_WIDTH(WIDTH + 8), .BASE_SIGNED(SIGNED), .STEP_WIDTH(WIDTH + 9), .OUT_WIDTH(WIDTH + 16), .ROUND(0)
  ) u_blend (
    .base(near_y), .step(step_y), .digits(digits_y), .sum(final_sum), .carry(final_carry)
  );

  always_ff @(posedge clk_15) begin
    sum_y <= final_sum;
    carry_y <= final_carry;
  end

  // final add, split at the binary point so that the carry of the fraction only
  // selects between two sums of the upper bits
  assign carry_low = 1'(({1'b0, sum_y[11:0]} + {1'b0, carry_y[11:0]}) >> 12);
  assign high = sum_y[WIDTH+15:12] + carry_y[WIDTH+15:12];
  assign high_plus = sum_y[WIDTH+15:12] + carry_y[WIDTH+15:12] + 1'b1;
  assign value = carry_low ? high_plus : high;

endmodule
