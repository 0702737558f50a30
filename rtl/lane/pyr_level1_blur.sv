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

  logic [10:0] outer_even;
  logic [10:0] outer_odd;
  logic [10:0] inner_even;
  logic [10:0] inner_odd;
  logic [9:0]  middle_even;
  logic [9:0]  middle_odd;
  logic [13:0] column_even;
  logic [13:0] column_odd;
  logic [13:0] column_even_1;
  logic [13:0] column_odd_1;
  logic [13:0] column_even_2;
  logic [13:0] column_odd_2;
  logic [14:0] outer;
  logic [14:0] inner;
  logic [13:0] middle;

  // vertical taps 1 4 6 4 1 over tile rows r-4 to r
  always_ff @(posedge clk)
    if (build_en) begin
      outer_even <= 11'(row_4[9:0]) + 11'(current[9:0]);
      outer_odd <= 11'(row_4[19:10]) + 11'(current[19:10]);
      inner_even <= 11'(row_3[9:0]) + 11'(row_1[9:0]);
      inner_odd <= 11'(row_3[19:10]) + 11'(row_1[19:10]);
      middle_even <= row_2[9:0];
      middle_odd <= row_2[19:10];
    end

  always_ff @(posedge clk)
    if (build_en) begin
      column_even <= 14'(outer_even) + 14'd4 * 14'(inner_even) + 14'd6 * 14'(middle_even);
      column_odd <= 14'(outer_odd) + 14'd4 * 14'(inner_odd) + 14'd6 * 14'(middle_odd);
      column_even_1 <= column_even;
      column_odd_1 <= column_odd;
      column_even_2 <= column_even_1;
      column_odd_2 <= column_odd_1;
    end

  // horizontal taps over tile columns 2q-4 to 2q, centred on an even column
  always_ff @(posedge clk)
    if (build_en) begin
      outer <= 15'(column_even_2) + 15'(column_even);
      inner <= 15'(column_odd_2) + 15'(column_odd_1);
      middle <= column_even_1;
    end

  always_ff @(posedge clk)
    if (build_en)
      result <= 10'((18'(outer) + 18'd4 * 18'(inner) + 18'd6 * 18'(middle) + 18'd128) >> 8);

endmodule
