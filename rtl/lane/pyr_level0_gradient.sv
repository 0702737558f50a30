module pyr_level0_gradient (
  input  logic        clk,
  input  logic        build_en,
  input  logic [19:0] current,
  input  logic [19:0] row_1,
  input  logic [19:0] row_2,
  output logic [63:0] word_even,
  output logic [63:0] word_odd
);

  logic [9:0]  center_even_1;
  logic [9:0]  center_odd_1;
  logic [10:0] dy_even_1;
  logic [10:0] dy_odd_1;
  logic [9:0]  center_even_2;
  logic [9:0]  center_odd_2;
  logic [10:0] dy_even_2;
  logic [10:0] dy_odd_2;
  logic [9:0]  center_odd_3;
  logic [10:0] dx_even;
  logic [10:0] dx_odd;
  logic [9:0]  intensity_even;
  logic [9:0]  intensity_odd;
  logic [10:0] folded_dx_even;
  logic [10:0] folded_dx_odd;
  logic [10:0] folded_dy_even;
  logic [10:0] folded_dy_odd;

  // centre row r-1 and vertical differences of the current pair
  always_ff @(posedge clk)
    if (build_en) begin
      center_even_1 <= row_1[9:0];
      center_odd_1 <= row_1[19:10];
      dy_even_1 <= {1'b0, current[9:0]} - {1'b0, row_2[9:0]};
      dy_odd_1 <= {1'b0, current[19:10]} - {1'b0, row_2[19:10]};
      center_even_2 <= center_even_1;
      center_odd_2 <= center_odd_1;
      dy_even_2 <= dy_even_1;
      dy_odd_2 <= dy_odd_1;
      center_odd_3 <= center_odd_2;
    end

  // horizontal differences of the pair before
  assign dx_even = {1'b0, center_odd_2} - {1'b0, center_odd_3};
  assign dx_odd = {1'b0, center_even_1} - {1'b0, center_even_2};

  always_ff @(posedge clk)
    if (build_en) begin
      intensity_even <= center_even_2;
      intensity_odd <= center_odd_2;
      folded_dx_even <= {dx_even[10], dx_even[9:0] ^ {10{dx_even[10]}}};
      folded_dx_odd <= {dx_odd[10], dx_odd[9:0] ^ {10{dx_odd[10]}}};
      folded_dy_even <= {dy_even_2[10], dy_even_2[9:0] ^ {10{dy_even_2[10]}}};
      folded_dy_odd <= {dy_odd_2[10], dy_odd_2[9:0] ^ {10{dy_odd_2[10]}}};
    end

  pyr_magnitude u_magnitude_even (
    .clk       (clk),
    .step      (build_en),
    .intensity (intensity_even),
    .dx_folded (folded_dx_even),
    .dy_folded (folded_dy_even),
    .double_x  (1'b0),
    .double_y  (1'b0),
    .word      (word_even)
  );

  pyr_magnitude u_magnitude_odd (
    .clk       (clk),
    .step      (build_en),
    .intensity (intensity_odd),
    .dx_folded (folded_dx_odd),
    .dy_folded (folded_dy_odd),
    .double_x  (1'b0),
    .double_y  (1'b0),
    .word      (word_odd)
  );

endmodule
