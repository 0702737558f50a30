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
  logic [13:0] partial [WIDTH];
  logic [13:0] partial_head;
  logic [13:0] partial_next;
  logic [9:0]  below;
  logic [13:0] vertical;
  logic [13:0] column_sum;
  logic [13:0] window [4];
  logic [14:0] outer;
  logic [14:0] inner;
  logic [13:0] middle;

  // running sums of the upper three rows of each output row, edge rows replicated
  assign partial_head = partial[WIDTH-1];
  assign partial_next = first_row ? 14'd11 * 14'(pixel) : 14'(above2) + 14'd4 * 14'(above) + 14'd6 * 14'(pixel);
  assign below = last_row ? pixel : above;
  assign vertical = partial_head + 14'd4 * 14'(below) + 14'(pixel);

  pyr_clock_gate u_partial_gate (
    .clk       (clk),
    .enable    (build_en && strobe),
    .scan_en   (scan_en),
    .clk_gated (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    partial[0] <= partial_row ? partial_next : partial_head;
    for (int k = 1; k < WIDTH; k++)
      partial[k] <= partial[k-1];
    column_sum <= vertical;
  end

  // horizontal window, the last column repeated by one step without a new sum
  always_ff @(posedge clk)
    if (build_en && window_step) begin
      window[0] <= column_sum;
      window[1] <= window[0];
      window[2] <= window[1];
      window[3] <= window[2];
    end

  always_ff @(posedge clk)
    if (build_en) begin
      outer <= 15'(clamp ? window[1] : window[3]) + 15'(column_sum);
      inner <= 15'(clamp ? window[1] : window[2]) + 15'(window[0]);
      middle <= window[1];
    end

  always_ff @(posedge clk)
    if (build_en)
      result <= 10'((18'(outer) + 18'd4 * 18'(inner) + 18'd6 * 18'(middle) + 18'd128) >> 8);

endmodule
