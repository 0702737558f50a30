module pyr_lane_position #(
  parameter int OFFSET = 0
) (
  input  logic       clk,
  input  logic       reset,
  input  logic       start,
  input  logic       step,
  output logic [5:0] row,
  output logic [4:0] column
);

  // position of build cycle n - OFFSET in tile rows of 18 pairs, negative rows wrap
  localparam int ROWS_BACK = (OFFSET + 17) / 18;
  localparam logic [5:0] ROW_START = 6'(64 - ROWS_BACK);
  localparam logic [4:0] COLUMN_START = 5'(ROWS_BACK * 18 - OFFSET);

  always_ff @(posedge clk)
    if (reset || start) begin
      row <= ROW_START;
      column <= COLUMN_START;
    end else if (step) begin
      if (column == 5'd17) begin
        row <= row + 6'd1;
        column <= 5'd0;
      end else begin
        column <= column + 5'd1;
      end
    end

endmodule
