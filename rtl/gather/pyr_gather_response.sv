module pyr_gather_response (
  input  logic              clk_core,
  input  logic              reset,
  input  logic              scan_en,

  input  logic              issue_valid,
  input  logic              issue_in_range,
  input  logic [1:0]        issue_lane,
  input  logic [1:0]        issue_swap,
  input  logic [1:0]        issue_nearest,
  input  logic [8:0]        issue_weight_x,
  input  logic [8:0]        issue_weight_y,
  input  logic [7:0]        issue_tag,

  output logic [3:0]        lane_expected,
  input  logic [3:0][1:0]   lane_status,
  input  logic [3:0][7:0]   lane_tile,
  input  logic [3:0][227:0] lane_data,

  output logic              rsp_valid,
  output logic [13:0]       rsp_int,
  output logic [15:0]       rsp_gx,
  output logic [15:0]       rsp_gy,
  output logic [22:0]       rsp_mag,
  output logic [7:0]        rsp_tag,
  output logic [7:0]        rsp_tile,
  output logic [1:0]        rsp_status
);

  localparam int FIRST = 2;
  localparam int LAST = 10;

  logic [LAST:FIRST]      delay_valid;
  logic [LAST:FIRST]      delay_in_range;
  logic [LAST-1:FIRST][1:0] delay_lane;
  logic [LAST-1:FIRST][1:0] delay_swap;
  logic [LAST-1:FIRST][1:0] delay_nearest;
  logic [3:0]             lane_select;
  logic [4:0][3:0]        bank_select;
  logic [LAST:FIRST][8:0] delay_weight_x;
  logic [LAST:FIRST][8:0] delay_weight_y;
  logic [LAST:FIRST][7:0] delay_tag;

  logic [15:11]           valid;
  logic [15:11]           clock;

  logic [4:0][56:0]       picked;
  logic [1:0]             status_read;
  logic [7:0]             tile_read;

  logic [1:0][1:0][9:0]   quad_int;
  logic [1:0][1:0][11:0]  quad_gx;
  logic [1:0][1:0][11:0]  quad_gy;
  logic [4:0][2:0]        digits_x_11;
  logic [4:0][2:0]        digits_y_11;
  logic [22:0]            mag_11;
  logic [1:0]             status_11;
  logic [7:0]             tile_11;
  logic [7:0]             tag_11;

  logic [4:0][2:0]        digits_x_12;
  logic [4:0][2:0]        digits_y_12;
  logic [22:0]            mag_12;
  logic [1:0]             status_12;
  logic [7:0]             tile_12;
  logic [7:0]             tag_12;

  logic [4:0][2:0]        digits_y_13;
  logic [22:0]            mag_13;
  logic [1:0]             status_13;
  logic [7:0]             tile_13;
  logic [7:0]             tag_13;

  logic [4:0][2:0]        digits_y_14;
  logic [22:0]            mag_14;
  logic [1:0]             status_14;
  logic [7:0]             tile_14;
  logic [7:0]             tag_14;

  logic [22:0]            mag_15;
  logic [1:0]             status_15;
  logic [7:0]             tile_15;
  logic [7:0]             tag_15;

  logic [13:0]            value_int;
  logic [15:0]            value_gx;
  logic [15:0]            value_gy;
  logic                   respond;
  logic                   data_ok;

  // radix-4 booth digits {negative, two, one} of a weight from 0 to 256
  function automatic logic [4:0][2:0] recode(input logic [8:0] weight);
    logic [10:0] padded;
    logic [2:0]  triplet;

    padded = {1'b0, weight, 1'b0};
    for (int k = 0; k < 5; k++) begin
      triplet = padded[2*k +: 3];
      recode[k][0] = triplet[1] ^ triplet[0];
      recode[k][1] = (triplet == 3'b011) || (triplet == 3'b100);
      recode[k][2] = triplet[2] && !(triplet[1] && triplet[0]);
    end
  endfunction

  // request delay line
  always_ff @(posedge clk_core) begin
    if (reset) begin
      delay_valid <= '0;
    end else begin
      delay_valid <= {delay_valid[LAST-1:FIRST], issue_valid};
    end
  end

  always_ff @(posedge clk_core) begin
    delay_in_range <= {delay_in_range[LAST-1:FIRST], issue_in_range};
    delay_lane <= {delay_lane[LAST-2:FIRST], issue_lane};
    delay_swap <= {delay_swap[LAST-2:FIRST], issue_swap};
    delay_nearest <= {delay_nearest[LAST-2:FIRST], issue_nearest};
    delay_weight_x <= {delay_weight_x[LAST-1:FIRST], issue_weight_x};
    delay_weight_y <= {delay_weight_y[LAST-1:FIRST], issue_weight_y};
    delay_tag <= {delay_tag[LAST-1:FIRST], issue_tag};
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_expected[lane] = delay_valid[LAST-1] && delay_in_range[LAST-1] && (delay_lane[LAST-1] == 2'(lane));
    end
  end

  // interpolation pipeline valids and clocks
  always_ff @(posedge clk_core) begin
    if (reset) begin
      valid <= '0;
    end else begin
      valid <= {valid[14:11], delay_valid[LAST]};
    end
  end

  pyr_clock_gate u_gate_11 (.clk(clk_core), .enable(delay_valid[LAST]), .scan_en(scan_en), .clk_gated(clock[11]));
  pyr_clock_gate u_gate_12 (.clk(clk_core), .enable(valid[11]), .scan_en(scan_en), .clk_gated(clock[12]));
  pyr_clock_gate u_gate_13 (.clk(clk_core), .enable(valid[12]), .scan_en(scan_en), .clk_gated(clock[13]));
  pyr_clock_gate u_gate_14 (.clk(clk_core), .enable(valid[13]), .scan_en(scan_en), .clk_gated(clock[14]));
  pyr_clock_gate u_gate_15 (.clk(clk_core), .enable(valid[14]), .scan_en(scan_en), .clk_gated(clock[15]));

  // one-hot selects for the lane and for the bank of each quad pixel, so that
  // no encoded select has to fan out over the whole lane word
  always_ff @(posedge clk_core) begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_select[lane] <= delay_lane[LAST-1] == 2'(lane);
    end
    for (int pixel = 0; pixel < 4; pixel++) begin
      for (int bank = 0; bank < 4; bank++) begin
        bank_select[pixel][bank] <= (delay_swap[LAST-1] ^ 2'(pixel)) == 2'(bank);
      end
    end
    for (int bank = 0; bank < 4; bank++) begin
      bank_select[4][bank] <= delay_nearest[LAST-1] == 2'(bank);
    end
  end

  // lane select and realignment to quad order
  always_comb begin
    picked = '0;
    status_read = '0;
    tile_read = '0;
    for (int lane = 0; lane < 4; lane++) begin
      for (int pixel = 0; pixel < 5; pixel++) begin
        for (int bank = 0; bank < 4; bank++) begin
          picked[pixel] = picked[pixel] | ({57{lane_select[lane] && bank_select[pixel][bank]}} & lane_data[lane][57*bank +: 57]);
        end
      end
      status_read = status_read | ({2{lane_select[lane]}} & lane_status[lane]);
      tile_read = tile_read | ({8{lane_select[lane]}} & lane_tile[lane]);
    end
  end

  always_ff @(posedge clock[11]) begin
    for (int j = 0; j < 2; j++) begin
      for (int i = 0; i < 2; i++) begin
        quad_int[j][i] <= picked[2*j+i][9:0];
        quad_gx[j][i] <= picked[2*j+i][21:10];
        quad_gy[j][i] <= picked[2*j+i][33:22];
      end
    end
    mag_11 <= picked[4][56:34];
    if (!delay_in_range[LAST]) begin
      status_11 <= 2'd1;
      tile_11 <= 8'd0;
    end else begin
      status_11 <= status_read;
      tile_11 <= (status_read == 2'd0 || status_read == 2'd2) ? tile_read : 8'd0;
    end
    tag_11 <= delay_tag[LAST];
    digits_x_11 <= recode(delay_weight_x[LAST]);
    digits_y_11 <= recode(delay_weight_y[LAST]);
  end

  // interpolation
  pyr_gather_channel #(.WIDTH(10), .SIGNED(1'b0)) u_int (
    .clk_12(clock[12]), .clk_13(clock[13]), .clk_14(clock[14]), .clk_15(clock[15]),
    .quad(quad_int), .digits_x(digits_x_12), .digits_y(digits_y_14), .value(value_int)
  );

  pyr_gather_channel #(.WIDTH(12), .SIGNED(1'b1)) u_gx (
    .clk_12(clock[12]), .clk_13(clock[13]), .clk_14(clock[14]), .clk_15(clock[15]),
    .quad(quad_gx), .digits_x(digits_x_12), .digits_y(digits_y_14), .value(value_gx)
  );

  pyr_gather_channel #(.WIDTH(12), .SIGNED(1'b1)) u_gy (
    .clk_12(clock[12]), .clk_13(clock[13]), .clk_14(clock[14]), .clk_15(clock[15]),
    .quad(quad_gy), .digits_x(digits_x_12), .digits_y(digits_y_14), .value(value_gy)
  );

  // fields that travel beside the interpolation
  always_ff @(posedge clock[12]) begin
    mag_12 <= mag_11;
    status_12 <= status_11;
    tile_12 <= tile_11;
    tag_12 <= tag_11;
    digits_x_12 <= digits_x_11;
    digits_y_12 <= digits_y_11;
  end

  always_ff @(posedge clock[13]) begin
    mag_13 <= mag_12;
    status_13 <= status_12;
    tile_13 <= tile_12;
    tag_13 <= tag_12;
    digits_y_13 <= digits_y_12;
  end

  always_ff @(posedge clock[14]) begin
    mag_14 <= mag_13;
    status_14 <= status_13;
    tile_14 <= tile_13;
    tag_14 <= tag_13;
    digits_y_14 <= digits_y_13;
  end

  always_ff @(posedge clock[15]) begin
    mag_15 <= mag_14;
    status_15 <= status_14;
    tile_15 <= tile_14;
    tag_15 <= tag_14;
  end

  // response register
  assign respond = valid[15] && !reset;
  assign data_ok = respond && (status_15 == 2'd0);

  always_ff @(posedge clk_core) begin
    rsp_valid <= respond;
  end

  // outputs read 0 between responses, so that a held value is never mistaken
  // for an answer
  always_ff @(posedge clk_core) begin
    rsp_int <= data_ok ? value_int : 14'd0;
    rsp_gx <= data_ok ? value_gx : 16'd0;
    rsp_gy <= data_ok ? value_gy : 16'd0;
    rsp_mag <= data_ok ? mag_15 : 23'd0;
    rsp_tag <= respond ? tag_15 : 8'd0;
    rsp_tile <= respond ? tile_15 : 8'd0;
    rsp_status <= respond ? status_15 : 2'd0;
  end

endmodule
