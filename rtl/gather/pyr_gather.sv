module pyr_gather (
  input  logic          clk_core,
  input  logic          rst_core_n,

  input  logic          warp0_req_valid,
  output logic          warp0_req_ready,
  input  logic [12:0]   warp0_req_x,
  input  logic [12:0]   warp0_req_y,
  input  logic [1:0]    warp0_req_level,
  input  logic [1:0]    warp0_req_cam,
  input  logic [7:0]    warp0_req_tag,
  output logic          warp0_rsp_valid,
  output logic [13:0]   warp0_rsp_int,
  output logic [15:0]   warp0_rsp_gx,
  output logic [15:0]   warp0_rsp_gy,
  output logic [22:0]   warp0_rsp_mag,
  output logic [7:0]    warp0_rsp_tag,
  output logic [7:0]    warp0_rsp_tile,
  output logic [1:0]    warp0_rsp_status,

  input  logic          warp1_req_valid,
  output logic          warp1_req_ready,
  input  logic [12:0]   warp1_req_x,
  input  logic [12:0]   warp1_req_y,
  input  logic [1:0]    warp1_req_level,
  input  logic [1:0]    warp1_req_cam,
  input  logic [7:0]    warp1_req_tag,
  output logic          warp1_rsp_valid,
  output logic [13:0]   warp1_rsp_int,
  output logic [15:0]   warp1_rsp_gx,
  output logic [15:0]   warp1_rsp_gy,
  output logic [22:0]   warp1_rsp_mag,
  output logic [7:0]    warp1_rsp_tag,
  output logic [7:0]    warp1_rsp_tile,
  output logic [1:0]    warp1_rsp_status,

  output logic [3:0]    lane_req_valid,
  output logic [7:0]    lane_req_level,
  output logic [19:0]   lane_req_x,
  output logic [19:0]   lane_req_y,
  input  logic [3:0]    lane_rsp_valid,
  input  logic [7:0]    lane_rsp_status,
  input  logic [1023:0] lane_rsp_data,
  input  logic [31:0]   lane_rsp_tile,

  input  logic          test_mode,
  input  logic          scan_en,
  input  logic [5:0]    scan_in,
  output logic [5:0]    scan_out
);

  logic                 reset;

  logic [1:0]           want;
  logic [1:0][1:0]      want_lane;
  logic [1:0]           grant;
  logic                 conflict;
  logic                 favor_port1;

  logic [1:0]           issue_valid;
  logic [1:0]           issue_in_range;
  logic [1:0][1:0]      issue_lane;
  logic [1:0][1:0]      issue_level;
  logic [1:0][4:0]      issue_x;
  logic [1:0][4:0]      issue_y;
  logic [1:0][1:0]      issue_swap;
  logic [1:0][1:0]      issue_nearest;
  logic [1:0][8:0]      issue_weight_x;
  logic [1:0][8:0]      issue_weight_y;
  logic [1:0][7:0]      issue_tag;
  logic [1:0][3:0]      lane_expected;

  logic [3:0][1:0]      hit;
  logic [3:0][1:0]      lane_status;
  logic [3:0][7:0]      lane_tile;
  logic [3:0][227:0]    lane_data;

  // local reset
  always_ff @(posedge clk_core) begin
    reset <= !rst_core_n;
  end

  // port buffers and decode
  pyr_gather_port u_port0 (
    .clk_core(clk_core), .reset(reset), .rst_core_n(rst_core_n),
    .req_valid(warp0_req_valid), .req_ready(warp0_req_ready),
    .req_x(warp0_req_x), .req_y(warp0_req_y), .req_level(warp0_req_level),
    .req_cam(warp0_req_cam), .req_tag(warp0_req_tag),
    .want(want[0]), .want_lane(want_lane[0]), .grant(grant[0]),
    .issue_valid(issue_valid[0]), .issue_in_range(issue_in_range[0]), .issue_lane(issue_lane[0]),
    .issue_level(issue_level[0]), .issue_x(issue_x[0]), .issue_y(issue_y[0]),
    .issue_swap(issue_swap[0]), .issue_nearest(issue_nearest[0]),
    .issue_weight_x(issue_weight_x[0]), .issue_weight_y(issue_weight_y[0]), .issue_tag(issue_tag[0])
  );

  pyr_gather_port u_port1 (
    .clk_core(clk_core), .reset(reset), .rst_core_n(rst_core_n),
    .req_valid(warp1_req_valid), .req_ready(warp1_req_ready),
    .req_x(warp1_req_x), .req_y(warp1_req_y), .req_level(warp1_req_level),
    .req_cam(warp1_req_cam), .req_tag(warp1_req_tag),
    .want(want[1]), .want_lane(want_lane[1]), .grant(grant[1]),
    .issue_valid(issue_valid[1]), .issue_in_range(issue_in_range[1]), .issue_lane(issue_lane[1]),
    .issue_level(issue_level[1]), .issue_x(issue_x[1]), .issue_y(issue_y[1]),
    .issue_swap(issue_swap[1]), .issue_nearest(issue_nearest[1]),
    .issue_weight_x(issue_weight_x[1]), .issue_weight_y(issue_weight_y[1]), .issue_tag(issue_tag[1])
  );

  // lane arbitration
  assign conflict = want[0] && want[1] && (want_lane[0] == want_lane[1]);
  assign grant[0] = !conflict || !favor_port1;
  assign grant[1] = !conflict || favor_port1;

  always_ff @(posedge clk_core) begin
    if (reset) begin
      favor_port1 <= 1'b0;
    end else if (conflict) begin
      favor_port1 <= !favor_port1;
    end
  end

  // request output register
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      for (int port = 0; port < 2; port++) begin
        hit[lane][port] = issue_valid[port] && issue_in_range[port] && (issue_lane[port] == 2'(lane));
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (reset) begin
      lane_req_valid <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        lane_req_valid[lane] <= |hit[lane];
      end
    end
  end

  always_ff @(posedge clk_core) begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_req_level[2*lane +: 2] <= (hit[lane][0] ? issue_level[0] : 2'd0) | (hit[lane][1] ? issue_level[1] : 2'd0);
      lane_req_x[5*lane +: 5] <= (hit[lane][0] ? issue_x[0] : 5'd0) | (hit[lane][1] ? issue_x[1] : 5'd0);
      lane_req_y[5*lane +: 5] <= (hit[lane][0] ? issue_y[0] : 5'd0) | (hit[lane][1] ? issue_y[1] : 5'd0);
    end
  end

  // lane input register
  // it loads on every edge, since neither a clock gate nor a data enable can take
  // lane_rsp_valid from the pin in time; the response reads it only in the cycle after
  // a valid beat, which the assertion below holds
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [1:0]   status;
    logic [7:0]   tile;
    logic [227:0] data;

    always_ff @(posedge clk_core) begin
      status <= lane_rsp_status[2*lane +: 2];
      tile <= lane_rsp_tile[8*lane +: 8];
      for (int bank = 0; bank < 4; bank++) begin
        data[57*bank +: 57] <= lane_rsp_data[256*lane + 64*bank +: 57];
      end
    end

    assign lane_status[lane] = status;
    assign lane_tile[lane] = tile;
    assign lane_data[lane] = data;
  end

  // responses
  pyr_gather_response u_response0 (
    .clk_core(clk_core), .reset(reset), .scan_en(scan_en),
    .issue_valid(issue_valid[0]), .issue_in_range(issue_in_range[0]), .issue_lane(issue_lane[0]),
    .issue_swap(issue_swap[0]), .issue_nearest(issue_nearest[0]),
    .issue_weight_x(issue_weight_x[0]), .issue_weight_y(issue_weight_y[0]), .issue_tag(issue_tag[0]),
    .lane_expected(lane_expected[0]),
    .lane_status(lane_status), .lane_tile(lane_tile), .lane_data(lane_data),
    .rsp_valid(warp0_rsp_valid), .rsp_int(warp0_rsp_int), .rsp_gx(warp0_rsp_gx), .rsp_gy(warp0_rsp_gy),
    .rsp_mag(warp0_rsp_mag), .rsp_tag(warp0_rsp_tag), .rsp_tile(warp0_rsp_tile), .rsp_status(warp0_rsp_status)
  );

  pyr_gather_response u_response1 (
    .clk_core(clk_core), .reset(reset), .scan_en(scan_en),
    .issue_valid(issue_valid[1]), .issue_in_range(issue_in_range[1]), .issue_lane(issue_lane[1]),
    .issue_swap(issue_swap[1]), .issue_nearest(issue_nearest[1]),
    .issue_weight_x(issue_weight_x[1]), .issue_weight_y(issue_weight_y[1]), .issue_tag(issue_tag[1]),
    .lane_expected(lane_expected[1]),
    .lane_status(lane_status), .lane_tile(lane_tile), .lane_data(lane_data),
    .rsp_valid(warp1_rsp_valid), .rsp_int(warp1_rsp_int), .rsp_gx(warp1_rsp_gx), .rsp_gy(warp1_rsp_gy),
    .rsp_mag(warp1_rsp_mag), .rsp_tag(warp1_rsp_tag), .rsp_tile(warp1_rsp_tile), .rsp_status(warp1_rsp_status)
  );

  // chains are stitched after synthesis
  assign scan_out = '0;

  // checks
  // in a gate-level run the reset register starts at random and can read high on the first
  // edge alone, before the real reset and before the other levels, so the checks start after
  // reset has been high on two edges in a row. they run in the action of an assertion that
  // always holds, which synthesis skips, so that nothing of them reaches the netlist
  for (genvar lane = 0; lane < 4; lane++) begin : g_check
    initial
      assert (1'b1) begin
        do begin
          do
            @(posedge clk_core);
          while (!reset);
          @(posedge clk_core);
        end while (!reset);

        forever @(posedge clk_core)
          if (!reset) begin
            assert (!(hit[lane][0] && hit[lane][1]));
            assert (lane_rsp_valid[lane] == (lane_expected[0][lane] || lane_expected[1][lane]));
            assert (!lane_req_valid[lane] || {1'b0, lane_req_x[5*lane +: 5]} <= (6'd32 >> lane_req_level[2*lane +: 2]) - 6'd2);
            assert (!lane_req_valid[lane] || {1'b0, lane_req_y[5*lane +: 5]} <= (6'd32 >> lane_req_level[2*lane +: 2]) - 6'd2);
          end
      end
  end

endmodule
