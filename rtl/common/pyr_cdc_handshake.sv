module pyr_cdc_handshake #(
  parameter int WIDTH = 8
) (
  input  logic             src_clk,
  input  logic             src_rst_n,
  input  logic             src_valid,
  output logic             src_ready,
  input  logic [WIDTH-1:0] src_data,

  input  logic             dst_clk,
  input  logic             dst_rst_n,
  output logic             dst_valid,
  output logic [WIDTH-1:0] dst_data
);

  logic             request;
  logic [WIDTH-1:0] hold;
  logic             acknowledge;
  logic             request_seen;
  logic             acknowledge_seen;
  logic             launch;
  logic             capture;

  // source side
  pyr_sync u_acknowledge_sync (
    .clk (src_clk),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  assign src_ready = src_rst_n && !request && !acknowledge_seen;
  assign launch = src_valid && src_ready;

  always_ff @(posedge src_clk) begin
    if (!src_rst_n)
      request <= 1'b0;
    else if (launch)
      request <= 1'b1;
    else if (acknowledge_seen)
      request <= 1'b0;
  end

  // hold has no reset, because it may change only at a launch and must stay
  // stable while the destination can see the request
  always_ff @(posedge src_clk) begin
    if (launch)
      hold <= src_data;
  end

  // destination side
  pyr_sync u_request_sync (
    .clk (dst_clk),
    .d   (request),
    .q   (request_seen)
  );

  assign capture = request_seen && !acknowledge;

  always_ff @(posedge dst_clk) begin
    if (!dst_rst_n) begin
      acknowledge <= 1'b0;
      dst_valid   <= 1'b0;
      dst_data    <= '0;
    end else begin
      acknowledge <= request_seen;
      dst_valid   <= capture;
      if (capture)
        dst_data <= hold;
    end
  end

endmodule
