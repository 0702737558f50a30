module pyr_upper_level #(
  parameter int WIDTH = 16,
  parameter int DELAY = 0
) (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        build_en,
  input  logic        strobe,
  input  logic [9:0]  pixel,
  input  logic        left,
  input  logic        right,
  input  logic        top,
  input  logic        bottom,
  output logic [9:0]  above,
  output logic [9:0]  above2,
  output logic [63:0] word
);

  logic        line_clk;
  logic [9:0]  line [2*WIDTH];
  logic [9:0]  center;
  logic [9:0]  east;
  logic [9:0]  west;
  logic [9:0]  south;
  logic [9:0]  north;
  logic [10:0] dx;
  logic [10:0] dy;
  logic [33:0] gradient [DELAY+1];

  // two rows of the level, shifted once per pixel
  pyr_clock_gate u_line_gate (
    .clk       (clk),
    .enable    (build_en && strobe),
    .scan_en   (scan_en),
    .clk_gated (line_clk)
  );

  always_ff @(posedge line_clk) begin
    line[0] <= pixel;
    for (int k = 1; k < 2 * WIDTH; k++)
      line[k] <= line[k-1];
  end

  assign above = line[WIDTH-1];
  assign above2 = line[2*WIDTH-1];

  // central differences of the row above, one-sided at the edges
  assign center = line[WIDTH-1];
  assign east = right ? center : line[WIDTH-2];
  assign west = left ? center : line[WIDTH];
  assign south = bottom ? center : pixel;
  assign north = top ? center : line[2*WIDTH-1];

  assign dx = {1'b0, east} - {1'b0, west};
  assign dy = {1'b0, south} - {1'b0, north};

  // the difference is held from its pixel to the next one, two cycles or more
  // at levels 2 and 3, so that an odd pixel can be written one slot late
  always_ff @(posedge clk)
    if (build_en && strobe)
      gradient[0] <= {
        top || bottom,
        left || right,
        dy[10], dy[9:0] ^ {10{dy[10]}},
        dx[10], dx[9:0] ^ {10{dx[10]}},
        center
      };

  // hold to the write slot
  always_ff @(posedge clk)
    if (build_en)
      for (int k = 1; k <= DELAY; k++)
        gradient[k] <= gradient[k-1];

  pyr_magnitude u_magnitude (
    .clk       (clk),
    .step      (build_en),
    .intensity (gradient[DELAY][9:0]),
    .dx_folded (gradient[DELAY][20:10]),
    .dy_folded (gradient[DELAY][31:21]),
    .double_x  (gradient[DELAY][32]),
    .double_y  (gradient[DELAY][33]),
    .word      (word)
  );

endmodule
