module pyr_magnitude (
  input  logic        clk,
  input  logic        step,
  input  logic [9:0]  intensity,
  input  logic [10:0] dx_folded,
  input  logic [10:0] dy_folded,
  input  logic        double_x,
  input  logic        double_y,
  output logic [63:0] word
);

  logic [9:0]  intensity_1;
  logic [10:0] dx_1;
  logic [10:0] dy_1;
  logic        double_x_1;
  logic        double_y_1;
  logic [29:0] parts_x_1;
  logic [29:0] parts_y_1;
  logic [10:0] correction_x_1;
  logic [10:0] correction_y_1;
  logic [19:0] sum_x;
  logic [19:0] carry_x;
  logic [19:0] sum_y;
  logic [19:0] carry_y;
  logic [9:0]  intensity_2;
  logic [10:0] dx_2;
  logic [10:0] dy_2;
  logic        double_x_2;
  logic        double_y_2;
  logic [19:0] square_x_2;
  logic [19:0] square_y_2;
  logic [22:0] scaled_x;
  logic [22:0] scaled_y;

  // a folded difference {s, u} has u = d xor s, so |d| = u + s and
  // d*d = u*u + s*(2u + 1), with u*u taken from 5-bit halves
  function automatic logic [29:0] square_parts(input logic [9:0] folded);
    logic [4:0] high;
    logic [4:0] low;
    high = folded[9:5];
    low = folded[4:0];
    square_parts = {10'(high * high), 10'(low * low), 10'(high * low)};
  endfunction

  function automatic logic [10:0] square_correction(input logic [10:0] folded);
    square_correction = folded[10] ? {folded[9:0], 1'b1} : 11'd0;
  endfunction

  function automatic logic [11:0] unfold(input logic [10:0] folded, input logic double);
    logic [10:0] value;
    value = {folded[10], folded[9:0] ^ {10{folded[10]}}};
    unfold = double ? {value, 1'b0} : {value[10], value};
  endfunction

  // partial products
  always_ff @(posedge clk)
    if (step) begin
      intensity_1 <= intensity;
      dx_1 <= dx_folded;
      dy_1 <= dy_folded;
      double_x_1 <= double_x;
      double_y_1 <= double_y;
      parts_x_1 <= square_parts(dx_folded[9:0]);
      parts_y_1 <= square_parts(dy_folded[9:0]);
      correction_x_1 <= square_correction(dx_folded);
      correction_y_1 <= square_correction(dy_folded);
    end

  // squares
  pyr_carry_save #(.WIDTH(20)) u_square_x (
    .a     (parts_x_1[29:10]),
    .b     ({4'd0, parts_x_1[9:0], 6'd0}),
    .c     ({9'd0, correction_x_1}),
    .sum   (sum_x),
    .carry (carry_x)
  );

  pyr_carry_save #(.WIDTH(20)) u_square_y (
    .a     (parts_y_1[29:10]),
    .b     ({4'd0, parts_y_1[9:0], 6'd0}),
    .c     ({9'd0, correction_y_1}),
    .sum   (sum_y),
    .carry (carry_y)
  );

  always_ff @(posedge clk)
    if (step) begin
      intensity_2 <= intensity_1;
      dx_2 <= dx_1;
      dy_2 <= dy_1;
      double_x_2 <= double_x_1;
      double_y_2 <= double_y_1;
      square_x_2 <= sum_x + carry_x;
      square_y_2 <= sum_y + carry_y;
    end

  // a doubled edge difference has four times the square
  assign scaled_x = double_x_2 ? {1'b0, square_x_2, 2'd0} : {3'd0, square_x_2};
  assign scaled_y = double_y_2 ? {1'b0, square_y_2, 2'd0} : {3'd0, square_y_2};

  always_ff @(posedge clk)
    if (step)
      word <= {
        7'd0,
        scaled_x + scaled_y,
        unfold(dy_2, double_y_2),
        unfold(dx_2, double_x_2),
        intensity_2
      };

endmodule
