module pyr_magnitude (
  input  logic        clk,
  input  logic        step,
  input  logic [9:0]  intensity,
  input  logic [11:0] gx,
  input  logic [11:0] gy,
  output logic [63:0] word
);

  logic [9:0]  intensity_1;
  logic [11:0] gx_1;
  logic [11:0] gy_1;
  logic [33:0] parts_x_1;
  logic [33:0] parts_y_1;
  logic [11:0] correction_x_1;
  logic [11:0] correction_y_1;
  logic [9:0]  intensity_2;
  logic [11:0] gx_2;
  logic [11:0] gy_2;
  logic [21:0] square_x_2;
  logic [21:0] square_y_2;

  // |g| = u + s with u = g xor s, so g*g = u*u + s*(2u + 1)
  function automatic logic [33:0] square_parts(input logic [11:0] value);
    logic [10:0] magnitude;
    logic [4:0]  high;
    logic [5:0]  low;
    magnitude = value[10:0] ^ {11{value[11]}};
    high = magnitude[10:6];
    low = magnitude[5:0];
    square_parts = {10'(high * high), 12'(low * low), 12'(high * low)};
  endfunction

  function automatic logic [11:0] square_correction(input logic [11:0] value);
    square_correction = value[11] ? {~value[10:0], 1'b1} : 12'd0;
  endfunction

  function automatic logic [21:0] square_sum(input logic [33:0] parts, input logic [11:0] correction);
    square_sum = parts[33:12] + {3'd0, parts[11:0], 7'd0} + {10'd0, correction};
  endfunction

  // partial products
  always_ff @(posedge clk)
    if (step) begin
      intensity_1 <= intensity;
      gx_1 <= gx;
      gy_1 <= gy;
      parts_x_1 <= square_parts(gx);
      parts_y_1 <= square_parts(gy);
      correction_x_1 <= square_correction(gx);
      correction_y_1 <= square_correction(gy);
    end

  // squares
  always_ff @(posedge clk)
    if (step) begin
      intensity_2 <= intensity_1;
      gx_2 <= gx_1;
      gy_2 <= gy_1;
      square_x_2 <= square_sum(parts_x_1, correction_x_1);
      square_y_2 <= square_sum(parts_y_1, correction_y_1);
    end

  // sum and pack
  always_ff @(posedge clk)
    if (step)
      word <= {7'd0, 23'(square_x_2 + square_y_2), gy_2, gx_2, intensity_2};

endmodule
