module pyr_read_port (
  input  logic                clk,
  input  logic                reset,
  input  logic                rd_req_valid,
  input  logic [1:0]          rd_req_level,
  input  logic [4:0]          rd_req_x,
  input  logic [4:0]          rd_req_y,
  output logic                rd_rsp_valid,
  output logic [1:0]          rd_rsp_status,
  output logic [255:0]        rd_rsp_data,
  output logic [7:0]          rd_rsp_tile,
  input  logic [1:0]          state,
  input  logic [7:0]          tile_tag,
  output logic [3:0]          level0_read,
  output logic [3:0][7:0]     level0_address,
  output logic [3:0]          upper_read,
  output logic [3:0][6:0]     upper_address,
  input  logic [3:0][63:0]    level0_data,
  input  logic [3:0][63:0]    upper_data
);

  localparam logic [1:0] EMPTY = 2'd0;
  localparam logic [1:0] READY = 2'd2;

  logic       request_valid;
  logic [1:0] request_level;
  logic [4:0] request_x;
  logic [4:0] request_y;
  logic       granted;
  logic [1:0] status;
  logic [7:0] tile;
  logic       valid_5;
  logic       valid_6;
  logic       valid_7;
  logic       data_5;
  logic       data_6;
  logic       data_7;
  logic       level0_5;
  logic       level0_6;
  logic       level0_7;
  logic [1:0] status_5;
  logic [1:0] status_6;
  logic [1:0] status_7;
  logic [7:0] tile_5;
  logic [7:0] tile_6;
  logic [7:0] tile_7;

  // request input register
  always_ff @(posedge clk)
    if (reset)
      request_valid <= 1'b0;
    else
      request_valid <= rd_req_valid;

  always_ff @(posedge clk) begin
    request_level <= rd_req_level;
    request_x <= rd_req_x;
    request_y <= rd_req_y;
  end

  // state check, once per request
  assign granted = request_valid && state == READY;
  assign status = state == READY ? 2'd0 : state == EMPTY ? 2'd3 : 2'd2;
  assign tile = state == EMPTY ? 8'd0 : tile_tag;

  // bank addresses of the quad, pixel (qx+i, qy+j) in the bank of its parities
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic       x_parity;
    logic [3:0] x_half;
    logic [3:0] y_half;

    assign x_parity = request_level == 2'd0 ? bank[0] : bank[0] ^ !request_level[0];
    assign x_half = request_x[4:1] + 4'(request_x[0] && !x_parity);
    assign y_half = request_y[4:1] + 4'(request_y[0] && !bank[1]);
    assign level0_address[bank] = {y_half, x_half};
    assign upper_address[bank] = request_level == 2'd1 ? {1'b0, y_half[2:0], x_half[2:0]}
                               : request_level == 2'd2 ? {3'b100, y_half[1:0], x_half[1:0]}
                               : {5'b10100, y_half[0], x_half[0]};
  end

  assign level0_read = {4{granted && request_level == 2'd0}};
  assign upper_read = {4{granted && request_level != 2'd0}};

  // bank address, macro and read data stages
  always_ff @(posedge clk)
    if (reset) begin
      valid_5 <= 1'b0;
      valid_6 <= 1'b0;
      valid_7 <= 1'b0;
      data_5 <= 1'b0;
      data_6 <= 1'b0;
      data_7 <= 1'b0;
    end else begin
      valid_5 <= request_valid;
      valid_6 <= valid_5;
      valid_7 <= valid_6;
      data_5 <= granted;
      data_6 <= data_5;
      data_7 <= data_6;
    end

  always_ff @(posedge clk) begin
    level0_5 <= request_level == 2'd0;
    level0_6 <= level0_5;
    level0_7 <= level0_6;
    status_5 <= status;
    status_6 <= status_5;
    status_7 <= status_6;
    tile_5 <= tile;
    tile_6 <= tile_5;
    tile_7 <= tile_6;
  end

  // level select and output register
  always_ff @(posedge clk)
    if (reset) begin
      rd_rsp_valid <= 1'b0;
      rd_rsp_status <= 2'd0;
      rd_rsp_tile <= 8'd0;
    end else begin
      rd_rsp_valid <= valid_7;
      rd_rsp_status <= valid_7 ? status_7 : 2'd0;
      rd_rsp_tile <= valid_7 ? tile_7 : 8'd0;
    end

  for (genvar bank = 0; bank < 4; bank++) begin : g_data
    always_ff @(posedge clk)
      rd_rsp_data[64*bank +: 64] <= !data_7 ? 64'd0 : level0_7 ? level0_data[bank] : upper_data[bank];
  end

endmodule
