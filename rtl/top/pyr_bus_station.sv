module pyr_bus_station #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data
);

  logic clk_data;

  pyr_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (in_valid),
    .scan_en   (scan_en),
    .clk_gated (clk_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      out_valid <= 1'b0;
    else
      out_valid <= in_valid;
  end

  always_ff @(posedge clk_data) begin
    out_data <= in_data;
  end

endmodule
