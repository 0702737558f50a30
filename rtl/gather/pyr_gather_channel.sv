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

  logic [1:0][WIDTH-1:0]   near_x;
  logic [1:0][WIDTH:0]     step_x;
  logic [1:0][WIDTH+8:0]   sum_x;
  logic [1:0][WIDTH+8:0]   carry_x;
  logic [WIDTH+7:0]        near_y;
  logic [WIDTH+8:0]        step_y;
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
      .clk(clk_13), .base(near_x[j]), .step(step_x[j]), .digits(digits_x),
      .sum(sum_x[j]), .carry(carry_x[j])
    );
  end

  // y, first cycle
  always_ff @(posedge clk_14) begin
    near_y <= sum_x[0][WIDTH+7:0] + carry_x[0][WIDTH+7:0];
    step_y <= (sum_x[1] + carry_x[1]) - (sum_x[0] + carry_x[0]);
  end

  // y, second cycle
  pyr_gather_blend #(
    .BASE_WIDTH(WIDTH + 8), .BASE_SIGNED(SIGNED), .STEP_WIDTH(WIDTH + 9), .OUT_WIDTH(WIDTH + 16), .ROUND(0)
  ) u_blend (
    .clk(clk_15), .base(near_y), .step(step_y), .digits(digits_y),
    .sum(sum_y), .carry(carry_y)
  );

  // final add, split at the binary point so that the carry of the fraction only
  // selects between two sums of the upper bits
  assign carry_low = 1'(({1'b0, sum_y[11:0]} + {1'b0, carry_y[11:0]}) >> 12);
  assign high = sum_y[WIDTH+15:12] + carry_y[WIDTH+15:12];
  assign high_plus = sum_y[WIDTH+15:12] + carry_y[WIDTH+15:12] + 1'b1;
  assign value = carry_low ? high_plus : high;

endmodule
