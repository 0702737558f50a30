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
  input  logic        late,
  output logic [9:0]  above,
  output logic [9:0]  above2,
  output logic [63:0] word
);

  logic             line_clk;
  logic [9:0]       line [2*WIDTH];
  logic [9:0]       center;
  logic [9:0]       east;
  logic [9:0]       west;
  logic [9:0]       south;
  logic [9:0]       north;
  logic [10:0]      dx;
  logic [10:0]      dy;
  logic [33:0]      gradient [DELAY+2];
  logic [33:0]      selected;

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

  // central differences of the row above, doubled one-sided at the edges
  assign center = line[WIDTH-1];
  assign east = right ? center : line[WIDTH-2];
  assign west = left ? center : line[WIDTH];
  assign south = bottom ? center : pixel;
  assign north = top ? center : line[2*WIDTH-1];
  assign dx = {1'b0, east} - {1'b0, west};
  assign dy = {1'b0, south} - {1'b0, north};

  always_ff @(posedge clk)
    if (build_en)
      gradient[0] <= {
        (top || bottom) ? {dy, 1'b0} : {dy[10], dy},
        (left || right) ? {dx, 1'b0} : {dx[10], dx},
        center
      };

  // hold to the write slot
  always_ff @(posedge clk)
    if (build_en)
      for (int k = 1; k < DELAY + 2; k++)
        gradient[k] <= gradient[k-1];

  assign selected = late ? gradient[DELAY+1] : gradient[DELAY];

  pyr_magnitude u_magnitude (
    .clk       (clk),
    .step      (build_en),
    .intensity (selected[9:0]),
    .gx        (selected[21:10]),
    .gy        (selected[33:22]),
    .word      (word)
  );

endmodule
