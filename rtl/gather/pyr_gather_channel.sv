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

  logic [WIDTH-1:0]        near;
  logic [WIDTH:0]          step;
  logic [WIDTH:0]          rise;
  logic [WIDTH+1:0]        rise_step;
  logic [WIDTH+7:0]        near_blend_sum;
  logic [WIDTH+7:0]        near_blend_carry;
  logic [WIDTH+8:0]        rise_blend_sum;
  logic [WIDTH+8:0]        rise_blend_carry;
  logic [WIDTH+7:0]        near_sum;
  logic [WIDTH+7:0]        near_carry;
  logic [WIDTH+8:0]        step_sum;
  logic [WIDTH+8:0]        step_carry;
  logic [WIDTH+7:0]        near_y;
  logic [WIDTH+8:0]        step_y;
  logic [WIDTH+15:0]       final_sum;
  logic [WIDTH+15:0]       final_carry;
  logic [WIDTH+15:0]       sum_y;
  logic [WIDTH+15:0]       carry_y;
  logic                    carry_low;
  logic [WIDTH+3:0]        high;
  logic [WIDTH+3:0]        high_plus;
  logic signed [WIDTH+1:0] wide [2][2];

  // x, first cycle
  // the y step needs the difference of the two x results, which is the x
  // interpolation of the vertical differences, so that one is formed here
  always_comb begin
    for (int j = 0; j < 2; j++) begin
      for (int i = 0; i < 2; i++) begin
        wide[j][i] = {{2{SIGNED & quad[j][i][WIDTH-1]}}, quad[j][i]};
      end
    end
  end

  always_ff @(posedge clk_12) begin
    near <= quad[0][0];
    step <= (WIDTH+1)'(wide[0][1] - wide[0][0]);
    rise <= (WIDTH+1)'(wide[1][0] - wide[0][0]);
    rise_step <= wide[1][1] - wide[0][1] - wide[1][0] + wide[0][0];
  end

  // x, second cycle
  // the rounding constant of the y result (2048) is added here as 8, because
  // the y step multiplies its base by 256
  pyr_gather_blend #(
    .BASE_WIDTH(WIDTH), .BASE_SIGNED(SIGNED), .STEP_WIDTH(WIDTH + 1), .OUT_WIDTH(WIDTH + 8), .ROUND(8)
  ) u_near (
    .base(near), .step(step), .digits(digits_x), .sum(near_blend_sum), .carry(near_blend_carry)
  );

  pyr_gather_blend #(
    .BASE_WIDTH(WIDTH + 1), .BASE_SIGNED(1'b1), .STEP_WIDTH(WIDTH + 2), .OUT_WIDTH(WIDTH + 9), .ROUND(0)
  ) u_rise (
    .base(rise), .step(rise_step), .digits(digits_x), .sum(rise_blend_sum), .carry(rise_blend_carry)
  );

  always_ff @(posedge clk_13) begin
    near_sum <= near_blend_sum;
    near_carry <= near_blend_carry;
    step_sum <= rise_blend_sum;
    step_carry <= rise_blend_carry;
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
