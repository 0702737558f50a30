module pyr_decimate #(
  parameter int WIDTH = 16
) (
  input  logic       clk,
  input  logic       scan_en,
  input  logic       build_en,
  input  logic       strobe,
  input  logic       window_step,
  input  logic [9:0] pixel,
  input  logic [9:0] above,
  input  logic [9:0] above2,
  input  logic       first_row,
  input  logic       partial_row,
  input  logic       last_row,
  input  logic       clamp,
  output logic [9:0] result
);

  logic        partial_clk;
  logic [13:0] partial_near;
  logic [10:0] partial_far;
  logic [13:0] partial [1:WIDTH-1];
  logic [13:0] partial_head;
  logic [9:0]  row_2;
  logic [9:0]  row_1;
  logic [9:0]  below;
  logic [13:0] vertical_sum;
  logic [13:0] vertical_carry;
  logic [13:0] column_sum;
  logic [13:0] window [4];
  logic [15:0] outer_sum;
  logic [15:0] outer_carry;
  logic [15:0] inner_sum;
  logic [15:0] inner_carry;
  logic [15:0] outer;
  logic [15:0] inner;
  logic [17:0] total_sum;
  logic [17:0] total_carry;

  // running sums of the upper three rows of each output row, in a ring of one
  // entry per column; the first entry holds two addends so that no stage adds
  // more than three terms, and the first row is replicated upwards
  assign row_2 = first_row ? pixel : above2;
  assign row_1 = first_row ? pixel : above;
  assign partial_head = partial[WIDTH-1];

  pyr_clock_gate u_partial_gate (
    .clk       (clk),
    .enable    (build_en && strobe),
    .scan_en   (scan_en),
    .clk_gated (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    if (partial_row) begin
      partial_near <= 14'(row_2) + 14'({pixel, 1'b0});
      partial_far <= 11'(row_1) + 11'(pixel);
    end else begin
      partial_near <= partial_head;
      partial_far <= 11'd0;
    end
    partial[1] <= partial_near + 14'({partial_far, 2'd0});
    for (int k = 2; k < WIDTH; k++)
      partial[k] <= partial[k-1];
    column_sum <= vertical_sum + vertical_carry;
  end

  // column sums 1 4 6 4 1, the last row replicated downwards
  assign below = last_row ? pixel : above;

  pyr_carry_save #(.WIDTH(14)) u_vertical (
    .a     (partial_head),
    .b     ({2'd0, below, 2'd0}),
    .c     (14'(pixel)),
    .sum   (vertical_sum),
    .carry (vertical_carry)
  );

  // horizontal window; the first column is replicated to the left when the
  // window takes the third sum, the last one to the right by a step without a
  // new sum
  always_ff @(posedge clk)
    if (build_en && window_step) begin
      window[0] <= column_sum;
      window[1] <= window[0];
      window[2] <= clamp ? window[0] : window[1];
      window[3] <= clamp ? window[0] : window[2];
    end

  pyr_carry_save #(.WIDTH(16)) u_outer (
    .a     (16'(window[3])),
    .b     (16'(column_sum)),
    .c     ({1'b0, window[1], 1'b0}),
    .sum   (outer_sum),
    .carry (outer_carry)
  );

  pyr_carry_save #(.WIDTH(16)) u_inner (
    .a     (16'(window[2])),
    .b     (16'(window[0])),
    .c     (16'(window[1])),
    .sum   (inner_sum),
    .carry (inner_carry)
  );

  always_ff @(posedge clk)
    if (build_en) begin
      outer <= outer_sum + outer_carry;
      inner <= inner_sum + inner_carry;
    end

  // taps 1 4 6 4 1 as (1 2 1) + 4 (1 1 1), rounded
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
