module pyr_top (
  input  logic        clk_core,
  input  logic        clk_ring,
  input  logic        rst_core_n,
  input  logic        rst_ring_n,

  input  logic        tile_valid,
  output logic        tile_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [95:0] tile_data,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic        warp0_req_valid,
  output logic        warp0_req_ready,
  input  logic [12:0] warp0_req_x,
  input  logic [12:0] warp0_req_y,
  input  logic [1:0]  warp0_req_level,
  input  logic [1:0]  warp0_req_cam,
  input  logic [7:0]  warp0_req_tag,
  output logic        warp0_rsp_valid,
  output logic [13:0] warp0_rsp_int,
  output logic [15:0] warp0_rsp_gx,
  output logic [15:0] warp0_rsp_gy,
  output logic [22:0] warp0_rsp_mag,
  output logic [7:0]  warp0_rsp_tag,
  output logic [7:0]  warp0_rsp_tile,
  output logic [1:0]  warp0_rsp_status,

  input  logic        warp1_req_valid,
  output logic        warp1_req_ready,
  input  logic [12:0] warp1_req_x,
  input  logic [12:0] warp1_req_y,
  input  logic [1:0]  warp1_req_level,
  input  logic [1:0]  warp1_req_cam,
  input  logic [7:0]  warp1_req_tag,
  output logic        warp1_rsp_valid,
  output logic [13:0] warp1_rsp_int,
  output logic [15:0] warp1_rsp_gx,
  output logic [15:0] warp1_rsp_gy,
  output logic [22:0] warp1_rsp_mag,
  output logic [7:0]  warp1_rsp_tag,
  output logic [7:0]  warp1_rsp_tile,
  output logic [1:0]  warp1_rsp_status,

  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,

  input  logic        test_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [42:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [42:0] scan_out
);

  logic          core_reset_sync_n;
  logic          rst_partition_n;
  logic          rst_local_n;
  logic [3:0]    rst_lane_n;
  logic          ring_reset_n;
  logic          ring_reset_core_n;
  logic          core_reset_ring_n;
  logic          core_bridge_rst_n;
  logic          ring_bridge_rst_n;

  logic [3:0]    pix_valid;
  logic [3:0]    pix_ready;
  logic [79:0]   pix_data;
  logic [3:0]    pix_first;
  logic [3:0]    pix_last;
  logic [31:0]   pix_tag;
  logic [3:0]    discard;

  logic [3:0]    gather_req_valid;
  logic [7:0]    gather_req_level;
  logic [19:0]   gather_req_x;
  logic [19:0]   gather_req_y;
  logic [3:0]    gather_rsp_valid;
  logic [7:0]    gather_rsp_status;
  logic [1023:0] gather_rsp_data;
  logic [31:0]   gather_rsp_tile;

  logic [3:0]    rd_req_valid;
  logic [11:0]   rd_req_fields [4];
  logic [3:0]    rd_rsp_valid;
  logic [1:0]    rd_rsp_status [4];
  logic [255:0]  rd_rsp_data [4];
  logic [7:0]    rd_rsp_tile [4];

  logic [3:0]    bist_mode;
  logic [9:0]    bist_select [4];
  logic [1:0]    bist_l0_op [4];
  logic [7:0]    bist_l0_addr [4];
  logic [3:0]    bist_l0_data;
  logic [1:0]    bist_up_op [4];
  logic [6:0]    bist_up_addr [4];
  logic [3:0]    bist_up_data;
  logic [1:0]    bist_lb_op [4];
  logic [4:0]    bist_lb_addr [4];
  logic [3:0]    bist_lb_data;
  logic [9:0]    bist_fail [4];
  logic [3:0]    bist_running;
  logic [39:0]   bist_done;
  logic [39:0]   bist_failed;
  logic [7:0]    lane_state;
  logic [31:0]   lane_tile;

  logic          status_ready;
  logic [127:0]  status_send;
  logic          status_valid;
  logic [127:0]  status_copy;
  logic          command_valid;
  logic          command_ready;
  logic [43:0]   command_send;
  logic          command_arrived;
  logic [43:0]   command;

  // core reset
  // partitions register rst_partition_n once more, and the top's own logic
  // runs on the matching copies, so every level enters and leaves reset on
  // the same edge: rst_local_n for the splitter and the bridges, and
  // rst_lane_n for each lane's BIST controller and bus stations, which stand
  // beside their lane; keep holds the copies apart in synthesis, which would
  // merge registers of one input into one that spans the die
  pyr_reset_sync u_core_reset_sync (
    .clk          (clk_core),
    .test_mode    (test_mode),
    .reset_n      (rst_core_n),
    .test_reset_n (rst_core_n),
    .reset_sync_n (core_reset_sync_n)
  );

  always_ff @(posedge clk_core) begin
    rst_partition_n <= core_reset_sync_n;
  end

  (* keep *)
  always_ff @(posedge clk_core) begin
    rst_local_n <= rst_partition_n;
  end

  // ring reset
  pyr_reset_sync u_ring_reset_sync (
    .clk          (clk_ring),
    .test_mode    (test_mode),
    .reset_n      (rst_ring_n),
    .test_reset_n (rst_ring_n),
    .reset_sync_n (ring_reset_n)
  );

  // bridge resets
  // each side of a handshake is also held in reset while the other domain's
  // reset is asserted, so that neither side sees a stale request or ack
  pyr_reset_sync u_ring_reset_core_sync (
    .clk          (clk_core),
    .test_mode    (test_mode),
    .reset_n      (ring_reset_n),
    .test_reset_n (rst_ring_n),
    .reset_sync_n (ring_reset_core_n)
  );

  pyr_reset_sync u_core_reset_ring_sync (
    .clk          (clk_ring),
    .test_mode    (test_mode),
    .reset_n      (rst_local_n),
    .test_reset_n (rst_core_n),
    .reset_sync_n (core_reset_ring_n)
  );

  assign core_bridge_rst_n = rst_local_n && ring_reset_core_n;
  assign ring_bridge_rst_n = ring_reset_n && core_reset_ring_n;

  // tile splitter
  pyr_tile_splitter u_splitter (
    .clk         (clk_core),
    .rst_n       (rst_local_n),
    .rst_early_n (rst_partition_n),
    .tile_valid  (tile_valid),
    .tile_ready  (tile_ready),
    .tile_data   (tile_data[91:0]),
    .bist_mode   (bist_mode),
    .discard     (discard),
    .pix_valid   (pix_valid),
    .pix_ready   (pix_ready),
    .pix_data    (pix_data),
    .pix_first   (pix_first),
    .pix_last    (pix_last),
    .pix_tag     (pix_tag)
  );

  // lanes, stations and bist
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    (* keep *)
    always_ff @(posedge clk_core) begin
      rst_lane_n[lane] <= rst_partition_n;
    end

    pyr_bus_station #(
      .WIDTH (12)
    ) u_request_station (
      .clk       (clk_core),
      .rst_n     (rst_lane_n[lane]),
      .scan_en   (scan_en),
      .in_valid  (gather_req_valid[lane]),
      .in_data   ({gather_req_level[2*lane +: 2], gather_req_x[5*lane +: 5], gather_req_y[5*lane +: 5]}),
      .out_valid (rd_req_valid[lane]),
      .out_data  (rd_req_fields[lane])
    );

    pyr_bus_station #(
      .WIDTH (266)
    ) u_response_station (
      .clk       (clk_core),
      .rst_n     (rst_lane_n[lane]),
      .scan_en   (scan_en),
      .in_valid  (rd_rsp_valid[lane]),
      .in_data   ({rd_rsp_status[lane], rd_rsp_tile[lane], rd_rsp_data[lane]}),
      .out_valid (gather_rsp_valid[lane]),
      .out_data  ({gather_rsp_status[2*lane +: 2], gather_rsp_tile[8*lane +: 8],
                   gather_rsp_data[256*lane +: 256]})
    );

    pyr_bist_controller u_bist (
      .clk          (clk_core),
      .rst_n        (rst_lane_n[lane]),
      .start        (command_arrived && command[lane]),
      .start_select (command[4 + 10*lane +: 10]),
      .bist_mode    (bist_mode[lane]),
      .bist_select  (bist_select[lane]),
      .bist_l0_op   (bist_l0_op[lane]),
      .bist_l0_addr (bist_l0_addr[lane]),
      .bist_l0_data (bist_l0_data[lane]),
      .bist_up_op   (bist_up_op[lane]),
      .bist_up_addr (bist_up_addr[lane]),
      .bist_up_data (bist_up_data[lane]),
      .bist_lb_op   (bist_lb_op[lane]),
      .bist_lb_addr (bist_lb_addr[lane]),
      .bist_lb_data (bist_lb_data[lane]),
      .bist_fail    (bist_fail[lane]),
      .running      (bist_running[lane]),
      .done         (bist_done[10*lane +: 10]),
      .fail         (bist_failed[10*lane +: 10])
    );

    pyr_lane u_lane (
      .clk_core      (clk_core),
      .rst_core_n    (rst_partition_n),
      .pix_valid     (pix_valid[lane]),
      .pix_ready     (pix_ready[lane]),
      .pix_data      (pix_data[20*lane +: 20]),
      .pix_first     (pix_first[lane]),
      .pix_last      (pix_last[lane]),
      .pix_tag       (pix_tag[8*lane +: 8]),
      .rd_req_valid  (rd_req_valid[lane]),
      .rd_req_level  (rd_req_fields[lane][11:10]),
      .rd_req_x      (rd_req_fields[lane][9:5]),
      .rd_req_y      (rd_req_fields[lane][4:0]),
      .rd_rsp_valid  (rd_rsp_valid[lane]),
      .rd_rsp_status (rd_rsp_status[lane]),
      .rd_rsp_data   (rd_rsp_data[lane]),
      .rd_rsp_tile   (rd_rsp_tile[lane]),
      .bist_mode     (bist_mode[lane]),
      .bist_select   (bist_select[lane]),
      .bist_l0_op    (bist_l0_op[lane]),
      .bist_l0_addr  (bist_l0_addr[lane]),
      .bist_l0_data  (bist_l0_data[lane]),
      .bist_up_op    (bist_up_op[lane]),
      .bist_up_addr  (bist_up_addr[lane]),
      .bist_up_data  (bist_up_data[lane]),
      .bist_lb_op    (bist_lb_op[lane]),
      .bist_lb_addr  (bist_lb_addr[lane]),
      .bist_lb_data  (bist_lb_data[lane]),
      .bist_fail     (bist_fail[lane]),
      .stat_state    (lane_state[2*lane +: 2]),
      .stat_tile     (lane_tile[8*lane +: 8]),
      .test_mode     (test_mode),
      .scan_en       (scan_en),
      .scan_in       (scan_in[8*lane +: 8]),
      .scan_out      (scan_out[8*lane +: 8])
    );
  end

  // gather
  pyr_gather u_gather (
    .clk_core         (clk_core),
    .rst_core_n       (rst_partition_n),
    .warp0_req_valid  (warp0_req_valid),
    .warp0_req_ready  (warp0_req_ready),
    .warp0_req_x      (warp0_req_x),
    .warp0_req_y      (warp0_req_y),
    .warp0_req_level  (warp0_req_level),
    .warp0_req_cam    (warp0_req_cam),
    .warp0_req_tag    (warp0_req_tag),
    .warp0_rsp_valid  (warp0_rsp_valid),
    .warp0_rsp_int    (warp0_rsp_int),
    .warp0_rsp_gx     (warp0_rsp_gx),
    .warp0_rsp_gy     (warp0_rsp_gy),
    .warp0_rsp_mag    (warp0_rsp_mag),
    .warp0_rsp_tag    (warp0_rsp_tag),
    .warp0_rsp_tile   (warp0_rsp_tile),
    .warp0_rsp_status (warp0_rsp_status),
    .warp1_req_valid  (warp1_req_valid),
    .warp1_req_ready  (warp1_req_ready),
    .warp1_req_x      (warp1_req_x),
    .warp1_req_y      (warp1_req_y),
    .warp1_req_level  (warp1_req_level),
    .warp1_req_cam    (warp1_req_cam),
    .warp1_req_tag    (warp1_req_tag),
    .warp1_rsp_valid  (warp1_rsp_valid),
    .warp1_rsp_int    (warp1_rsp_int),
    .warp1_rsp_gx     (warp1_rsp_gx),
    .warp1_rsp_gy     (warp1_rsp_gy),
    .warp1_rsp_mag    (warp1_rsp_mag),
    .warp1_rsp_tag    (warp1_rsp_tag),
    .warp1_rsp_tile   (warp1_rsp_tile),
    .warp1_rsp_status (warp1_rsp_status),
    .lane_req_valid   (gather_req_valid),
    .lane_req_level   (gather_req_level),
    .lane_req_x       (gather_req_x),
    .lane_req_y       (gather_req_y),
    .lane_rsp_valid   (gather_rsp_valid),
    .lane_rsp_status  (gather_rsp_status),
    .lane_rsp_data    (gather_rsp_data),
    .lane_rsp_tile    (gather_rsp_tile),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[37:32]),
    .scan_out         (scan_out[37:32])
  );

  // the top's own chains are stitched after synthesis
  assign scan_out[42:38] = 5'd0;

  // status to the ring
  pyr_status_sampler u_status_sampler (
    .clk          (clk_core),
    .rst_n        (core_bridge_rst_n),
    .lane_state   (lane_state),
    .lane_tile    (lane_tile),
    .bist_done    (bist_done),
    .bist_fail    (bist_failed),
    .bist_running (bist_running),
    .discard      (discard),
    .send_ready   (status_ready),
    .send_data    (status_send)
  );

  pyr_cdc_handshake #(
    .WIDTH (128)
  ) u_status_bridge (
    .src_clk   (clk_core),
    .src_rst_n (core_bridge_rst_n),
    .src_valid (1'b1),
    .src_ready (status_ready),
    .src_data  (status_send),
    .dst_clk   (clk_ring),
    .dst_rst_n (ring_bridge_rst_n),
    .dst_valid (status_valid),
    .dst_data  (status_copy)
  );

  // commands from the ring
  pyr_cdc_handshake #(
    .WIDTH (44)
  ) u_command_bridge (
    .src_clk   (clk_ring),
    .src_rst_n (ring_bridge_rst_n),
    .src_valid (command_valid),
    .src_ready (command_ready),
    .src_data  (command_send),
    .dst_clk   (clk_core),
    .dst_rst_n (core_bridge_rst_n),
    .dst_valid (command_arrived),
    .dst_data  (command)
  );

  // ring node
  pyr_ring_node u_ring_node (
    .clk            (clk_ring),
    .rst_n          (ring_reset_n),
    .bridge_rst_n   (ring_bridge_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .status_valid   (status_valid),
    .status_data    (status_copy),
    .command_valid  (command_valid),
    .command_ready  (command_ready),
    .command_data   (command_send)
  );

endmodule
