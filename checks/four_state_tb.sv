module four_state_tb;

  timeunit 1ns;
  timeprecision 1fs;

  localparam realtime CORE_PERIOD = 0.8889;
  localparam realtime RING_PERIOD = 10.0;
  localparam realtime RING_PHASE = 3.1;
  localparam int CORE_RESET_CYCLES = 60;
  localparam int RING_RESET_CYCLES = 8;
  localparam int RUN_CYCLES = 2000;
  localparam int TILE_BEATS = 162;
  localparam int OUTPUTS = 9;

  logic        clk_core;
  logic        clk_ring;
  logic        rst_core_n;
  logic        rst_ring_n;

  logic        tile_valid;
  logic        tile_ready;
  logic [95:0] tile_data;

  logic        warp0_req_valid;
  logic        warp0_req_ready;
  logic [12:0] warp0_req_x;
  logic [12:0] warp0_req_y;
  logic [1:0]  warp0_req_level;
  logic [1:0]  warp0_req_cam;
  logic [7:0]  warp0_req_tag;
  logic        warp0_rsp_valid;
  logic [13:0] warp0_rsp_int;
  logic [15:0] warp0_rsp_gx;
  logic [15:0] warp0_rsp_gy;
  logic [22:0] warp0_rsp_mag;
  logic [7:0]  warp0_rsp_tag;
  logic [7:0]  warp0_rsp_tile;
  logic [1:0]  warp0_rsp_status;

  logic        warp1_req_valid;
  logic        warp1_req_ready;
  logic [12:0] warp1_req_x;
  logic [12:0] warp1_req_y;
  logic [1:0]  warp1_req_level;
  logic [1:0]  warp1_req_cam;
  logic [7:0]  warp1_req_tag;
  logic        warp1_rsp_valid;
  logic [13:0] warp1_rsp_int;
  logic [15:0] warp1_rsp_gx;
  logic [15:0] warp1_rsp_gy;
  logic [22:0] warp1_rsp_mag;
  logic [7:0]  warp1_rsp_tag;
  logic [7:0]  warp1_rsp_tile;
  logic [1:0]  warp1_rsp_status;

  logic        ring_in_valid;
  logic [15:0] ring_in_data;
  logic        ring_out_valid;
  logic [15:0] ring_out_data;

  logic        test_mode;
  logic        scan_en;
  logic [42:0] scan_in;
  logic [42:0] scan_out;

  pyr_top u_top (.*);

  // clocks
  initial begin
    clk_core = 1'b0;
    forever #(CORE_PERIOD / 2) clk_core = !clk_core;
  end

  initial begin
    clk_ring = 1'b0;
    #(RING_PHASE);
    forever #(RING_PERIOD / 2) clk_ring = !clk_ring;
  end

  int core_edge = 0;
  int ring_edge = 0;

  always @(posedge clk_core)
    core_edge++;

  always @(posedge clk_ring)
    ring_edge++;

  // resets
  // both pins are low from time 0, which counts as their fall, so edge 1 of
  // each reset table is the first rising edge of its clock
  bit skip_core_reset;
  bit skip_ring_reset;
  bit core_released = 1'b0;
  bit ring_released = 1'b0;
  int core_release_edge;
  int ring_release_edge;

  initial begin
    skip_core_reset = $test$plusargs("skip_core_reset");
    skip_ring_reset = $test$plusargs("skip_ring_reset");
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    rst_core_n = skip_core_reset;
    rst_ring_n = skip_ring_reset;
  end

  initial begin
    repeat (CORE_RESET_CYCLES) @(negedge clk_core);
    rst_core_n = 1'b1;
    core_release_edge = core_edge + 1;
    core_released = 1'b1;
  end

  initial begin
    repeat (RING_RESET_CYCLES) @(negedge clk_ring);
    rst_ring_n = 1'b1;
    ring_release_edge = ring_edge + 1;
    ring_released = 1'b1;
  end

  // tile stream
  // cameras 0 and 1 alternate beat by beat, and each sends one tile
  int beats_taken = 0;
  int beat_number = 0;

  function automatic logic [95:0] beat(int number);
    logic [1:0] camera;
    int index;

    camera = number % 2;
    index = number / 2;
    beat[79:0] = {$urandom, $urandom, $urandom};
    beat[81:80] = camera;
    beat[82] = index == 0;
    beat[83] = index == TILE_BEATS - 1;
    beat[91:84] = 8'h40 + camera;
    beat[95:92] = 4'd0;
  endfunction

  initial begin
    tile_valid = 1'b0;
    tile_data = '0;
    wait (core_released);
    wait (core_edge >= core_release_edge + 3);
    @(negedge clk_core);
    tile_valid = 1'b1;
    tile_data = beat(0);
    while (beat_number < 2 * TILE_BEATS) begin
      @(posedge clk_core);
      if (tile_ready !== 1'b1)
        continue;
      beats_taken++;
      beat_number++;
      @(negedge clk_core);
      tile_valid = beat_number < 2 * TILE_BEATS;
      tile_data = tile_valid ? beat(beat_number) : '0;
    end
  end

  // warp requests
  // port 0 asks in every cycle and port 1 in every third, over all cameras,
  // levels and some positions out of range
  int requests_taken = 0;
  int responses = 0;
  int status_count [4] = '{0, 0, 0, 0};

  initial begin
    warp0_req_valid = 1'b0;
    warp0_req_x = '0;
    warp0_req_y = '0;
    warp0_req_level = '0;
    warp0_req_cam = '0;
    warp0_req_tag = '0;
    warp1_req_valid = 1'b0;
    warp1_req_x = '0;
    warp1_req_y = '0;
    warp1_req_level = '0;
    warp1_req_cam = '0;
    warp1_req_tag = '0;
    wait (core_released);
    wait (core_edge >= core_release_edge + 3);
    forever begin
      @(negedge clk_core);
      if (!warp0_req_valid || warp0_req_ready === 1'b1) begin
        warp0_req_valid = 1'b1;
        warp0_req_x = $urandom % (33 * 256);
        warp0_req_y = $urandom % (33 * 256);
        warp0_req_level = $urandom;
        warp0_req_cam = $urandom;
        warp0_req_tag = warp0_req_tag + 8'd1;
      end
      if (!warp1_req_valid || warp1_req_ready === 1'b1) begin
        warp1_req_valid = core_edge % 3 == 0;
        warp1_req_x = $urandom % (9 * 256);
        warp1_req_y = $urandom % (9 * 256);
        warp1_req_level = $urandom;
        warp1_req_cam = $urandom;
        warp1_req_tag = warp1_req_tag + 8'd1;
      end
    end
  end

  always @(posedge clk_core) begin
    if (core_released) begin
      requests_taken += (warp0_req_valid && warp0_req_ready === 1'b1);
      requests_taken += (warp1_req_valid && warp1_req_ready === 1'b1);
    end
    if (warp0_rsp_valid === 1'b1) begin
      responses++;
      if (!$isunknown(warp0_rsp_status))
        status_count[warp0_rsp_status]++;
    end
    if (warp1_rsp_valid === 1'b1) begin
      responses++;
      if (!$isunknown(warp1_rsp_status))
        status_count[warp1_rsp_status]++;
    end
  end

  // ring frames
  // reads of LANE_STATE and TILE_TAG alternate with a frame for another node
  int ring_beats_out = 0;
  int frame_number = 0;

  initial begin
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    wait (ring_released);
    wait (ring_edge >= ring_release_edge + 3);
    forever begin
      @(negedge clk_ring);
      ring_in_valid = 1'b1;
      case (frame_number % 3)
        0: ring_in_data = {2'd1, 6'h0a, 8'h02};
        1: ring_in_data = {2'd1, 6'h0a, 8'h03};
        default: ring_in_data = {2'd2, 6'h05, 8'h01};
      endcase
      repeat (2) begin
        @(negedge clk_ring);
        ring_in_data = 16'h1234;
      end
      @(negedge clk_ring);
      ring_in_valid = 1'b0;
      ring_in_data = '0;
      repeat (3) @(negedge clk_ring);
      frame_number++;
    end
  end

  always @(posedge clk_ring)
    if (ring_out_valid === 1'b1)
      ring_beats_out++;

  // unknown bits on control outputs
  // each output is checked from the edge after which the reset table defines
  // it, at the falling edge of its clock
  string output_name [OUTPUTS] = '{"tile_ready", "warp0_req_ready", "warp1_req_ready",
                                   "warp0_rsp_valid", "warp1_rsp_valid", "warp0_rsp_status",
                                   "warp1_rsp_status", "scan_out", "ring_out_valid"};
  int output_width [OUTPUTS] = '{1, 1, 1, 1, 1, 2, 2, 42, 1};
  int first_edge [OUTPUTS] = '{4, 4, 4, 5, 5, 5, 5, 5, 3};
  int checked [OUTPUTS];
  int unknown [OUTPUTS];
  int first_unknown [OUTPUTS];
  logic [41:0] first_value [OUTPUTS];

  initial begin
    for (int index = 0; index < OUTPUTS; index++) begin
      checked[index] = 0;
      unknown[index] = 0;
      first_unknown[index] = -1;
    end
  end

  task automatic sample(int index, logic [41:0] value, int edge_number);
    if (edge_number < first_edge[index])
      return;
    checked[index]++;
    if ($isunknown(value)) begin
      if (unknown[index] == 0) begin
        first_unknown[index] = edge_number;
        first_value[index] = value;
      end
      unknown[index]++;
    end
  endtask

  always @(negedge clk_core) begin
    sample(0, 42'(tile_ready), core_edge);
    sample(1, 42'(warp0_req_ready), core_edge);
    sample(2, 42'(warp1_req_ready), core_edge);
    sample(3, 42'(warp0_rsp_valid), core_edge);
    sample(4, 42'(warp1_rsp_valid), core_edge);
    sample(5, 42'(warp0_rsp_status), core_edge);
    sample(6, 42'(warp1_rsp_status), core_edge);
    sample(7, scan_out, core_edge);
  end

  always @(negedge clk_ring)
    sample(8, 42'(ring_out_valid), ring_edge);

  // report
  int passed = 0;
  int failed = 0;
  string bits;

  initial begin
    wait (core_released);
    wait (core_edge >= core_release_edge + RUN_CYCLES);
    @(negedge clk_core);
    #(CORE_PERIOD / 4);
    if (skip_core_reset)
      $display("note: rst_core_n never asserted");
    if (skip_ring_reset)
      $display("note: rst_ring_n never asserted");
    $display("traffic: %0d beats and %0d requests taken, %0d responses (status 0/1/2/3: %0d/%0d/%0d/%0d), %0d ring beats out",
             beats_taken, requests_taken, responses, status_count[0], status_count[1], status_count[2],
             status_count[3], ring_beats_out);

    for (int index = 0; index < OUTPUTS; index++) begin
      if (checked[index] == 0) begin
        $display("FAIL %s: never sampled", output_name[index]);
        failed++;
      end else if (unknown[index] > 0) begin
        bits = $sformatf("%b", first_value[index]);
        bits = bits.substr(42 - output_width[index], 41);
        $display("FAIL %s: X or Z in %0d of %0d cycles, first after %s edge %0d (value %s)",
                 output_name[index], unknown[index], checked[index], index == 8 ? "clk_ring" : "clk_core",
                 first_unknown[index], bits);
        failed++;
      end else begin
        $display("PASS %s: no X or Z in %0d cycles from %s edge %0d", output_name[index], checked[index],
                 index == 8 ? "clk_ring" : "clk_core", first_edge[index]);
        passed++;
      end
    end

    // an idle run would prove nothing about the outputs under traffic
    if (beats_taken > 0 && requests_taken > 0 && responses > 0 && ring_beats_out > 0) begin
      $display("PASS traffic: beats, requests, responses and ring beats all seen");
      passed++;
    end else begin
      $display("FAIL traffic: a port carried nothing");
      failed++;
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0)
      $fatal(1, "four-state check failed");
    $finish;
  end

endmodule
