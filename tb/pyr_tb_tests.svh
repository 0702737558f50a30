  // helpers shared by the tests

  function automatic int test_watchdog(string name);
    case (name)
      "workload": return 20000;
      "bist": return 40000;
      "bist_fault": return 20000;
      "resets": return 60000;
      "reset_sweep": return 90000;
      default: return 30000;
    endcase
  endfunction

  task automatic drain();
    stop_requests();
    while (!warp_idle())
      @(core_step_done);
    wait_core(4);
  endtask

  task automatic wait_stream(int timeout);
    int deadline;

    deadline = cycle + timeout;
    while (!stream_idle() && cycle < deadline)
      @(core_step_done);
    if (!stream_idle())
      fail("the tile stream did not drain");
  endtask

  // polls the lanes of the given tiles until each has answered from its tile
  task automatic wait_tiles(int tags [$], int timeout);
    int deadline;
    int waiting [$];
    int turn;

    deadline = cycle + timeout;
    turn = 0;
    forever begin
      @(core_step_done);
      waiting.delete();
      foreach (tags[index])
        if (tiles[tags[index]].first_ok_accept < 0)
          waiting.push_back(tiles[tags[index]].lane);
      if (waiting.size() == 0 || cycle > deadline)
        break;
      for (int port = 0; port < 2; port++)
        poll_lane[port] = waiting[(turn + port) % waiting.size()];
      turn++;
    end
    for (int port = 0; port < 2; port++)
      poll_lane[port] = -1;
    foreach (tags[index])
      if (tiles[tags[index]].first_ok_accept < 0)
        fail($sformatf("tile %0d of lane %0d never answered OK", tags[index], tiles[tags[index]].lane));
  endtask

  // reads every pixel of every level through the interpolator
  function automatic void scan_tile(int port, int lane, int gap);
    point_list points;

    points = pyramid_reference::scan_points();
    foreach (points[index])
      push_request(port, lane, points[index].level, points[index].x, points[index].y, gap);
  endfunction

  task automatic scan_tiles(int lanes [$]);
    foreach (lanes[index])
      scan_tile(index % 2, lanes[index], 0);
    drain();
  endtask

  function automatic void print_summary();
    $display("responses %0d: ok %0d range %0d busy %0d empty %0d, contended %0d, most cycles lost %0d",
             responses_checked, status_count[0], status_count[1], status_count[2], status_count[3],
             contended_count, max_lost);
  endfunction

  task automatic finish_checks();
    drain();
    wait_stream(2000);
    audit_lanes();
    print_summary();
  endtask

  task automatic run_test(string name);
    real core_ns;

    // the clock toggles on whole picoseconds
    core_ns = 2.0 * $floor(core_period_ns * 500.0 + 0.5) / 1000.0;
    status_lag_cycles = int'($ceil(14.0 * ring_period_ns / core_ns));
    core_reset_min = int'($ceil((4.0 * ring_period_ns + 6.0 * core_ns) / core_ns));
    ring_reset_min = int'($ceil((5.0 * ring_period_ns + 5.0 * core_ns) / ring_period_ns));
    initial_reset();
    case (name)
      "workload": test_workload();
      "contention": test_contention();
      "seams": test_seams();
      "tiles": test_tiles();
      "stalls": test_stalls();
      "bist": test_bist();
      "bist_fault": test_bist_fault();
      "resets": test_resets();
      "reset_sweep": test_reset_sweep();
      default: fail($sformatf("unknown test %s", name));
    endcase
    finish_checks();
  endtask

  // sustained traffic on all cameras and both ports

  task automatic test_workload();
    localparam int ROUNDS = 4;
    localparam int PERIOD = 700;
    localparam int STATED_CYCLES = 700;
    localparam int READY_AFTER_ANSWER = 4;
    int tags [$];
    int lane_tags [4][$];
    int last_tag [4];
    int waiting [$];
    int start_edge;
    int finish_edge;
    int tile_cycles;
    int tile_interval;
    int deadline;
    realtime window_from;
    realtime window_to;
    logic [9:0] selected [4];
    logic [9:0] failing [4];

    // each lane a tile every PERIOD cycles, the lanes a quarter period apart and each beat four
    // cycles after the last of its camera, so the stream carries a beat in 648 of every 700 cycles
    start_edge = cycle + 10;
    for (int round = 0; round < ROUNDS; round++)
      for (int lane = 0; lane < 4; lane++) begin
        last_tag[lane] = queue_tile(lane, pyramid_reference::any_tile(), 4, start_edge + lane * PERIOD / 4 + round * PERIOD);
        tags.push_back(last_tag[lane]);
        lane_tags[lane].push_back(last_tag[lane]);
      end

    for (int port = 0; port < 2; port++) begin
      random_on[port] = 1'b1;
      random_valid_pct[port] = 95;
      random_lanes[port] = 15;
    end
    random_range_pct = 10;

    // the power window: every lane busy, from the last lane's first tile to its last
    window_from = -1.0;
    window_to = -1.0;
    deadline = cycle + ROUNDS * PERIOD + 1500;
    forever begin
      @(core_step_done);
      if (window_from < 0.0 && tiles[lane_tags[3][0]].first_edge >= 0)
        window_from = $realtime;
      if (window_to < 0.0 && tiles[lane_tags[3][ROUNDS - 1]].first_edge >= 0)
        window_to = $realtime;
      waiting.delete();
      foreach (tags[index])
        if (tiles[tags[index]].streamed && tiles[tags[index]].first_ok_accept < 0)
          waiting.push_back(tiles[tags[index]].lane);
      for (int port = 0; port < 2; port++)
        poll_lane[port] = (port < waiting.size()) ? waiting[port] : -1;
      if (stream_idle() && waiting.size() == 0)
        break;
      if (cycle > deadline) begin
        fail("workload tiles did not finish");
        break;
      end
    end
    wait_core(200);
    drain();

    tile_cycles = 0;
    foreach (tags[index])
      if (tiles[tags[index]].first_ok_accept < 0)
        fail($sformatf("workload tile %0d never answered OK", tags[index]));
      else if (tiles[tags[index]].first_ok_accept - tiles[tags[index]].first_edge > tile_cycles)
        tile_cycles = tiles[tags[index]].first_ok_accept - tiles[tags[index]].first_edge;
    if (tile_cycles + READY_AFTER_ANSWER > STATED_CYCLES)
      fail($sformatf("a workload tile took %0d cycles to READY", tile_cycles + READY_AFTER_ANSWER));

    // cycles per tile that each lane sustains, between the edges that take consecutive first beats
    tile_interval = 0;
    for (int lane = 0; lane < 4; lane++)
      for (int round = 1; round < ROUNDS; round++)
        if (tiles[lane_tags[lane][round]].first_edge - tiles[lane_tags[lane][round - 1]].first_edge > tile_interval)
          tile_interval = tiles[lane_tags[lane][round]].first_edge - tiles[lane_tags[lane][round - 1]].first_edge;
    if (tile_interval > STATED_CYCLES)
      fail($sformatf("a lane took a tile only every %0d cycles", tile_interval));
    if (window_from < 0.0 || window_to <= window_from)
      fail("the workload's power window did not open and close");

    expect_register(REG_LANE_STATE, 32'hff, 32'haa, "LANE_STATE");
    expect_register(REG_TILE_TAG, 32'hffffffff,
                    {8'(last_tag[3]), 8'(last_tag[2]), 8'(last_tag[1]), 8'(last_tag[0])}, "TILE_TAG");
    check_error_register();

    // BIST of every macro while reads go on
    for (int port = 0; port < 2; port++)
      random_on[port] = 1'b1;
    for (int lane = 0; lane < 4; lane++) begin
      selected[lane] = 10'h3ff;
      failing[lane] = 10'h0;
    end
    bist_start(4'hf, start_edge);
    bist_wait(4'hf, selected, failing, start_edge, finish_edge);
    wait_core(40);
    drain();
    expect_register(REG_LANE_STATE, 32'hff, 32'h00, "LANE_STATE");

    $display("FIGURE tile_cycles %0d", tile_cycles);
    $display("FIGURE tile_interval %0d", tile_interval);
    $display("FIGURE sustained_from_ns %0d", $rtoi(window_from));
    $display("FIGURE sustained_to_ns %0d", $rtoi(window_to) + 1);
    $display("FIGURE gather_latency %0d", uncontended_latency);
    $display("FIGURE bist_cycles %0d", finish_edge - start_edge);
  endtask

  // both ports on one lane, and out-of-range requests in between

  task automatic test_contention();
    int tags [$];
    int lanes [$];
    int contended_before;

    // first conflict after reset goes to port 0
    for (int index = 0; index < 8; index++) begin
      push_request(0, 1, 1, $urandom_range(0, 4095), $urandom_range(0, 4095), 0);
      push_request(1, 1, 2, $urandom_range(0, 2047), $urandom_range(0, 2047), 0);
    end
    drain();

    for (int lane = 0; lane < 4; lane++)
      tags.push_back(queue_tile(lane, pyramid_reference::any_tile(), 4, 0));
    wait_tiles(tags, 1200);

    // every cycle on one lane
    contended_before = contended_count;
    for (int port = 0; port < 2; port++) begin
      random_on[port] = 1'b1;
      random_valid_pct[port] = 100;
      random_lanes[port] = 4'b0100;
    end
    random_range_pct = 0;
    wait_core(300);

    // two lanes shared, with out-of-range requests
    random_lanes[0] = 4'b0011;
    random_lanes[1] = 4'b0011;
    random_range_pct = 40;
    wait_core(300);

    // sparse traffic over all lanes
    for (int port = 0; port < 2; port++) begin
      random_lanes[port] = 15;
      random_valid_pct[port] = 50;
    end
    random_range_pct = 20;
    wait_core(300);
    drain();

    // directed order: a waiting request holds back the out-of-range one behind it
    for (int index = 0; index < 20; index++) begin
      push_request(0, 3, 0, $urandom_range(0, 30) << 8, $urandom_range(0, 30) << 8, 0);
      push_request(0, 3, 0, 31 << 8, 0, 0);
      push_request(1, 3, 1, $urandom_range(0, 15) << 8, $urandom_range(0, 15) << 8, 0);
      push_request(1, 0, 3, 4 << 8, 1 << 8, 0);
    end
    drain();
    if (contended_count - contended_before < 100)
      fail($sformatf("only %0d contended requests", contended_count - contended_before));

    // and again after a core reset
    core_reset(core_reset_min);
    wait_core(core_reset_exit);
    for (int index = 0; index < 6; index++) begin
      push_request(0, 2, 0, $urandom_range(0, 7935), $urandom_range(0, 7935), 0);
      push_request(1, 2, 0, $urandom_range(0, 7935), $urandom_range(0, 7935), 0);
    end
    drain();
  endtask

  // seams between neighbouring tiles, and a linear ramp

  task automatic test_seams();
    image_plane image;
    tile_image tile;
    int tags [$];
    int step;
    int offset;
    int along;
    int ramp_tag;
    int size;

    // an image of two by two tiles, one to each lane
    image = pyramid_reference::sloped_image();
    for (int lane = 0; lane < 4; lane++)
      tags.push_back(queue_tile(lane, pyramid_reference::cut_tile(image, lane % 2, lane / 2), 4, 0));
    wait_tiles(tags, 1200);

    // a point x of lane 0 lies at x - 7936 >> level in lane 1; the same holds for y with lane 2
    for (int level = 0; level < LEVELS; level++) begin
      step = 256 >> level;
      offset = 7936 >> level;
      for (int a = offset - 3 * 256; a < 8192 && a < offset + 512; a += 37) begin
        along = $urandom_range(0, (level == 0) ? 7935 : (level_size(level) << 8) - 1);
        if (!in_range(level, a, along) && !in_range(level, a - offset, along))
          fail($sformatf("level %0d: seam point %0d is in neither tile", level, a));
        push_request(0, 0, level, a, along, 0);
        push_request(1, 2, level, along, a, 0);
        if (a - offset >= 0) begin
          push_request(0, 1, level, a - offset, along, 0);
          push_request(1, 3, level, along, a - offset, 0);
        end
      end
      for (int fraction_index = 0; fraction_index < 256; fraction_index += step / 2 + 1) begin
        size = level_size(level);
        push_request(0, 0, level, ((size - 1) << 8) | fraction_index, (size - 2) << 8 | fraction_index, 0);
        push_request(1, 3, level, fraction_index, ((size - 1) << 8) | (255 - fraction_index), 0);
      end
    end
    drain();

    // the gradient of a ramp is the same at every pixel where the blur reads no replicated edge
    tile = pyramid_reference::ramp_tile(3, 5, 100);
    ramp_tag = queue_tile(1, tile, 4, 0);
    tags.delete();
    tags.push_back(ramp_tag);
    wait_tiles(tags, 1200);
    scan_tile(0, 1, 0);
    drain();
    if (pyramid_reference::ramp_mismatches(pyramids[ramp_tag], 3, 5) != 0)
      fail("the ramp tile has an uneven gradient");

    check_case_file("tests/cases/random_tile.case");
  endtask

  // The case file holds the reference model's view of one tile, made by
  //   python3 model/pyramid.py --case tests/cases/random_tile.case --kind random --seed 11 --cam 1 --tag 200
  //     --requests 600
  // Its words and answers must equal this bench's reference before the tile is read back from the unit.
  task automatic check_case_file(string path);
    int file;
    string line;
    string kind;
    int camera;
    int tag;
    int index;
    int level;
    int x;
    int y;
    int bank;
    int address;
    int fields [11];
    logic [95:0] data;
    logic [63:0] word;
    logic [95:0] beats [TILE_BEATS];
    logic [63:0] words [int];
    int requests [$][11];
    tile_image tile;
    pyramid_words pyramid;
    sample_t sample;
    int mismatches;
    int tags [$];

    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot read %s", path));
      return;
    end
    camera = -1;
    while ($fgets(line, file) > 0) begin
      if ($sscanf(line, "%s", kind) != 1)
        continue;
      if (kind == "tile")
        void'($sscanf(line, "%s %d %d", kind, camera, tag));
      else if (kind == "beat" && $sscanf(line, "%s %d %h", kind, index, data) == 3)
        beats[index] = data;
      else if (kind == "word" && $sscanf(line, "%s %d %d %d %d %d %h", kind, level, x, y, bank, address, word) == 7)
        words[(level << 10) | (y << 5) | x] = word;
      else if (kind == "request"
               && $sscanf(line, "%s %d %d %d %d %d %d %d %d %d %d %d", kind, fields[0], fields[1], fields[2],
                          fields[3], fields[4], fields[5], fields[6], fields[7], fields[8], fields[9], fields[10]) == 12)
        requests.push_back(fields);
    end
    $fclose(file);
    if (camera < 0 || words.size() != 1360 || requests.size() == 0) begin
      fail($sformatf("%s is incomplete", path));
      return;
    end

    tile = new();
    for (int pixel = 0; pixel < TILE_SIDE * TILE_SIDE; pixel++)
      tile.pixel[pixel / TILE_SIDE][pixel % TILE_SIDE] = int'(beats[pixel / 8][10 * (pixel % 8) +: 10]);
    pyramid = pyramid_reference::build(tile);
    mismatches = 0;
    foreach (words[key])
      if (pyramid.word[key >> 10][(key >> 5) & 31][key & 31] !== words[key])
        mismatches++;
    foreach (requests[index]) begin
      if (!in_range(requests[index][2], requests[index][0], requests[index][1]))
        mismatches += (requests[index][5] != 1);
      else begin
        sample = pyramid_reference::interpolate(pyramid, requests[index][2], requests[index][0], requests[index][1]);
        if (requests[index][5] != 0 || sample.intensity != requests[index][6] || sample.gx != requests[index][7]
            || sample.gy != requests[index][8] || sample.mag != requests[index][9])
          mismatches++;
      end
    end
    if (mismatches != 0)
      fail($sformatf("%0d words or answers of %s differ from the bench reference", mismatches, path));

    // the same tile through the unit
    add_tile(camera, tag, tile);
    for (int beat_index = 0; beat_index < TILE_BEATS; beat_index++)
      push_beat(camera, beats[beat_index], 4, 0);
    tags.push_back(tag);
    wait_tiles(tags, 1500);
    foreach (requests[index])
      push_request(index % 2, camera, requests[index][2], requests[index][0], requests[index][1], 0);
    drain();
  endtask

  // replacing tiles under a request stream

  task automatic test_tiles();
    int tags [$];
    int lanes [$];
    int old_tag;
    int new_tag;
    int inverse_tag;
    int flag_tag;
    int extra_tag;
    int cut_tag;
    int after_cut_tag;
    tile_image tile;

    // a first tile, then a second one while both ports read the lane every cycle
    old_tag = queue_tile(2, pyramid_reference::random_tile(), 4, 0);
    tags.push_back(old_tag);
    wait_tiles(tags, 1200);
    for (int port = 0; port < 2; port++) begin
      random_on[port] = 1'b1;
      random_valid_pct[port] = 100;
      random_lanes[port] = 4'b0100;
    end
    random_range_pct = 5;
    wait_core(50);
    new_tag = queue_tile(2, pyramid_reference::stripe_tile(1'b0), 4, cycle + 20);
    wait_core(600);

    // the rows written last, across the end of the build
    poll_lane[0] = 2;
    poll_lane[1] = 2;
    poll_late_rows = 1'b1;
    while (!tiles[new_tag].streamed)
      @(core_step_done);
    wait_core(120);
    poll_late_rows = 1'b0;
    drain();
    if (tiles[new_tag].first_ok_accept < 0)
      fail("the second tile never answered OK");
    if (tiles[old_tag].first_ok_accept < 0)
      fail("the first tile never answered OK");

    // the inverse pattern must overwrite every word
    inverse_tag = queue_tile(2, pyramid_reference::stripe_tile(1'b1), 4, 0);
    tags.delete();
    tags.push_back(inverse_tag);
    wait_tiles(tags, 1200);
    lanes.push_back(2);
    scan_tiles(lanes);
    check_error_register();

    // the last flag neither ends a tile early nor is needed at its end
    tile = pyramid_reference::random_tile();
    flag_tag = new_tag_for(0, tile);
    for (int index = 0; index < TILE_BEATS; index++) begin
      logic [95:0] data;
      data = pyramid_reference::beat(tile, 0, flag_tag, index);
      data[83] = (index == 100);
      push_beat(0, data, 4, 0);
    end
    tags.delete();
    tags.push_back(flag_tag);

    // two beats after a whole tile are discarded
    extra_tag = queue_tile(1, pyramid_reference::smooth_tile(), 4, 0);
    push_beat(1, pyramid_reference::beat(tile, 1, extra_tag, 7), 4, 0);
    push_beat(1, pyramid_reference::beat(tile, 1, extra_tag, 8), 4, 0);
    tags.push_back(extra_tag);

    // a cut tile is abandoned at the next first beat
    tile = pyramid_reference::random_tile();
    cut_tag = new_tag_for(3, tile);
    for (int index = 0; index < 50; index++)
      push_beat(3, pyramid_reference::beat(tile, 3, cut_tag, index), 4, 0);
    after_cut_tag = queue_tile(3, pyramid_reference::random_tile(), 4, 0);
    tags.push_back(after_cut_tag);
    wait_tiles(tags, 2000);
    drain();
    lanes.delete();
    lanes.push_back(0);
    lanes.push_back(1);
    scan_tiles(lanes);
    lanes.delete();
    lanes.push_back(3);
    scan_tiles(lanes);
    if (tiles[cut_tag].first_ok_accept >= 0)
      fail("the cut tile answered OK");

    wait_core(200);
    expect_register(REG_LANE_STATE, 32'hff, 32'haa, "LANE_STATE");
    expect_register(REG_TILE_TAG, 32'hffffffff,
                    {8'(after_cut_tag), 8'(inverse_tag), 8'(extra_tag), 8'(flag_tag)}, "TILE_TAG");
    check_error_register();

    // full contrast at the coarse levels
    tags.delete();
    tags.push_back(queue_tile(0, pyramid_reference::block_tile(), 4, 0));
    wait_tiles(tags, 1200);
    lanes.delete();
    lanes.push_back(0);
    scan_tiles(lanes);

    // The lane takes the next first pair only after the tile before is READY, so with a request
    // checked in every cycle both tiles of a back-to-back pair must answer OK.
    tags.delete();
    for (int index = 0; index < 2; index++)
      tags.push_back(queue_tile(0, pyramid_reference::block_tile(), 4, 0));
    for (int port = 0; port < 2; port++)
      random_valid_pct[port] = 100;
    wait_tiles(tags, 2000);
    scan_tiles(lanes);
    expect_register(REG_TILE_TAG, 32'hff, 32'(tags[1]), "TILE_TAG");

    // The same on the other lanes, one at a time so that both ports poll it. Each pixel feed then
    // holds the next first pair until the lane is READY.
    for (int lane = 1; lane < 4; lane++) begin
      tags.delete();
      for (int index = 0; index < 2; index++)
        tags.push_back(queue_tile(lane, pyramid_reference::random_tile(), 4, 0));
      wait_tiles(tags, 2000);
    end
    drain();
  endtask

  // gaps in the pixel stream between beats

  task automatic test_stalls();
    tile_image tile;
    int tags [$];
    int lanes [$];
    int stall;
    int tag;

    // lane 0 stalls 1, 2 or 3 cycles after every beat, in turn every two rows
    tile = pyramid_reference::random_tile();
    tag = new_tag_for(0, tile);
    for (int index = 0; index < TILE_BEATS; index++) begin
      stall = 1 + (index / 9) % 3;
      push_beat(0, pyramid_reference::beat(tile, 0, tag, index), (index == 0) ? 0 : 4 + stall, 0);
    end
    tags.push_back(tag);

    // lane 3 stalls at random, sometimes long
    tile = pyramid_reference::smooth_tile();
    tag = new_tag_for(3, tile);
    for (int index = 0; index < TILE_BEATS; index++) begin
      case ($urandom_range(0, 7))
        0: stall = 0;
        1: stall = 1;
        2: stall = 2;
        3: stall = 5;
        4: stall = 17;
        default: stall = $urandom_range(1, 4);
      endcase
      push_beat(3, pyramid_reference::beat(tile, 3, tag, index), (index == 0) ? 0 : 4 + stall, 0);
    end
    tags.push_back(tag);

    // lanes 1 and 2 at full rate beside them
    tags.push_back(queue_tile(1, pyramid_reference::random_tile(), 4, 0));
    tags.push_back(queue_tile(2, pyramid_reference::random_tile(), 4, 0));
    wait_tiles(tags, 3000);
    lanes.push_back(0);
    lanes.push_back(3);
    scan_tiles(lanes);

    // a long stall at the first and at the last beat, and a burst that fills the FIFO
    tile = pyramid_reference::random_tile();
    tag = new_tag_for(0, tile);
    for (int index = 0; index < TILE_BEATS; index++)
      push_beat(0, pyramid_reference::beat(tile, 0, tag, index), (index == 1 || index == TILE_BEATS - 1) ? 60 : 1, 0);
    tags.delete();
    tags.push_back(tag);
    wait_tiles(tags, 2000);
    lanes.delete();
    lanes.push_back(0);
    scan_tiles(lanes);
    check_error_register();
  endtask

  // BIST started per lane and per macro over the ring

  task automatic test_bist();
    int tags [$];
    int lanes [$];
    int bist_tag;
    int start_edge;
    int finish_edge;
    int second_start;
    tile_image tile;
    logic [9:0] selected [4];
    logic [9:0] failing [4];
    logic [9:0] chosen [4];
    logic [31:0] value;
    bit lost;
    int id;
    int unused [4] = '{8'h0c, 8'h20, 8'h80, 8'hff};

    for (int lane = 0; lane < 4; lane++) begin
      selected[lane] = 10'h0;
      failing[lane] = 10'h0;
    end

    // register map after reset, and frames that are not the unit's
    expect_register(REG_BIST_START, 32'hffffffff, 32'h0, "BIST_START");
    expect_register(REG_ERROR, 32'hffffffff, 32'h0, "ERROR");
    expect_register(REG_LANE_STATE, 32'hffffffff, 32'h0, "LANE_STATE");
    expect_register(REG_TILE_TAG, 32'hffffffff, 32'h0, "TILE_TAG");
    for (int lane = 0; lane < 4; lane++) begin
      expect_register(REG_BIST_SELECT + lane, 32'hffffffff, 32'h3ff, "BIST_SELECT");
      expect_register(REG_BIST_STATUS + lane, 32'hffffffff, 32'h0, "BIST_STATUS");
    end
    ring_write(8'h20, 32'hdead_beef);
    ring_write(REG_LANE_STATE, 32'hffff_ffff);
    ring_write(REG_TILE_TAG, 32'hffff_ffff);
    foreach (unused[index])
      expect_register(unused[index], 32'hffffffff, 32'h0, "an unused address");
    expect_register(REG_LANE_STATE, 32'hffffffff, 32'h0, "LANE_STATE");
    expect_register(REG_TILE_TAG, 32'hffffffff, 32'h0, "TILE_TAG");
    for (int kind = 0; kind < 4; kind++)
      for (int node = 9; node <= 11; node++)
        ring_frame(kind, node, $urandom_range(0, 15), $urandom, 0, value, lost, id);

    // a start in the middle of lane 1's tile while the other lanes stream
    for (int lane = 0; lane < 4; lane++)
      if (lane != 1)
        tags.push_back(queue_tile(lane, pyramid_reference::any_tile(), 4, 0));
    tile = pyramid_reference::random_tile();
    bist_tag = queue_tile(1, tile, 4, 0);
    for (int port = 0; port < 2; port++) begin
      random_on[port] = 1'b1;
      random_valid_pct[port] = 80;
    end
    while (beat_queue[1].size() > 100)
      @(core_step_done);
    selected[1] = 10'h3ff;
    bist_start(4'b0010, start_edge);
    wait_ring(16);
    expect_register(REG_LANE_STATE, 32'h0c, 32'h0c, "LANE_STATE");
    expect_register(REG_BIST_STATUS + 1, 32'h8000_0000, 32'h8000_0000, "BIST_STATUS_1");
    wait_tiles(tags, 1500);

    // a whole tile sent during BIST is discarded, first beat included
    wait_stream(1000);
    bist_tag = queue_tile(1, tile, 4, 0);
    wait_stream(1000);
    lanes.push_back(0);
    lanes.push_back(2);
    lanes.push_back(3);
    scan_tiles(lanes);
    lanes.delete();
    bist_wait(4'b0010, selected, failing, start_edge, finish_edge);
    drain();

    // after BIST the lane waits for a first beat
    for (int index = 20; index < 40; index++)
      push_beat(1, pyramid_reference::beat(tile, 1, bist_tag, index), 4, 0);
    wait_stream(1000);
    for (int index = 0; index < 8; index++)
      push_request(index % 2, 1, index % 4, 0, 0, 3);
    drain();
    check_error_register();
    if (tiles[bist_tag].first_ok_accept >= 0)
      fail("a tile sent during BIST answered OK");
    tags.delete();
    tags.push_back(queue_tile(1, pyramid_reference::random_tile(), 4, 0));
    wait_tiles(tags, 1200);
    lanes.push_back(1);
    scan_tiles(lanes);

    // one macro size or a mix per lane
    chosen[0] = 10'h001;
    chosen[1] = 10'h300;
    chosen[2] = 10'h0f0;
    chosen[3] = 10'h2a5;
    for (int lane = 0; lane < 4; lane++) begin
      ring_write(REG_BIST_SELECT + lane, {22'h0, chosen[lane]});
      expect_register(REG_BIST_SELECT + lane, 32'hffffffff, {22'h0, chosen[lane]}, "BIST_SELECT");
    end
    bist_start(4'hf, start_edge);

    // a new select waits for the next start, and a second start is ignored
    wait_core(400);
    ring_write(REG_BIST_SELECT + 2, 32'h00f);
    bist_start(4'b1000, second_start);
    bist_wait(4'hf, chosen, failing, start_edge, finish_edge);
    if (finish_edge - start_edge > 3300)
      fail($sformatf("BIST took %0d cycles, as if the second start had restarted it", finish_edge - start_edge));
    expect_register(REG_BIST_SELECT + 2, 32'hffffffff, 32'h00f, "BIST_SELECT_2");
    chosen[2] = 10'h00f;
    bist_start(4'b0100, start_edge);
    bist_wait(4'b0100, chosen, failing, start_edge, finish_edge);

    // nothing selected
    ring_write(REG_BIST_SELECT + 0, 32'h0);
    chosen[0] = 10'h0;
    bist_start(4'b0001, start_edge);
    bist_wait(4'b0001, chosen, failing, start_edge, finish_edge);

    // every macro, then a tile in every lane
    for (int lane = 0; lane < 4; lane++) begin
      ring_write(REG_BIST_SELECT + lane, 32'hffff_ffff);
      expect_register(REG_BIST_SELECT + lane, 32'hffffffff, 32'h3ff, "BIST_SELECT");
      chosen[lane] = 10'h3ff;
    end
    bist_start(4'hf, start_edge);
    wait_core(1000);
    expect_register(REG_LANE_STATE, 32'hff, 32'hff, "LANE_STATE");
    bist_wait(4'hf, chosen, failing, start_edge, finish_edge);
    tags.delete();
    for (int lane = 0; lane < 4; lane++)
      tags.push_back(queue_tile(lane, pyramid_reference::random_tile(), 4, 0));
    wait_tiles(tags, 1200);
    check_error_register();
  endtask

  function automatic string macro_wrapper(int macro);
    if (macro < 4)
      return $sformatf("u_l0_bank%0d", macro);
    if (macro < 8)
      return $sformatf("u_up_bank%0d", macro - 4);
    return $sformatf("u_lb%0d", macro - 8);
  endfunction

  // the macros whose instance paths end with the fault suffix, as the macro models match it
  function automatic int faulty_macros(string suffix, output logic [9:0] failing [4]);
    string path;
    int count;

    count = 0;
    for (int lane = 0; lane < 4; lane++) begin
      failing[lane] = 10'h0;
      for (int macro = 0; macro < 10; macro++) begin
        path = $sformatf("pyr_tb.dut.g_lane[%0d].u_lane.%s.u_macro", lane, macro_wrapper(macro));
        if (suffix.len() > 0 && suffix.len() <= path.len()
            && path.substr(path.len() - suffix.len(), path.len() - 1) == suffix) begin
          failing[lane][macro] = 1'b1;
          count++;
        end
      end
    end
    return count;
  endfunction

  // macro models that invert bit 0 of their read data must fail, and only they

  task automatic test_bist_fault();
    string suffix;
    int start_edge;
    int finish_edge;
    logic [9:0] selected [4];
    logic [9:0] failing [4];
    logic [9:0] passing [4];

    suffix = "";
    void'($value$plusargs("macro_fault=%s", suffix));
    if (faulty_macros(suffix, failing) == 0) begin
      fail($sformatf("+macro_fault=%s names no macro", suffix));
      return;
    end

    for (int lane = 0; lane < 4; lane++) begin
      selected[lane] = 10'h3ff;
      $display("lane %0d: faults on macros %b", lane, failing[lane]);
    end
    bist_start(4'hf, start_edge);
    bist_wait(4'hf, selected, failing, start_edge, finish_edge);

    // a new start clears the fail bits, here with the failing macros left out
    for (int lane = 0; lane < 4; lane++) begin
      selected[lane] = ~failing[lane];
      passing[lane] = 10'h0;
      ring_write(REG_BIST_SELECT + lane, {22'h0, selected[lane]});
      select_model[lane] = selected[lane];
    end
    bist_start(4'hf, start_edge);
    bist_wait(4'hf, selected, passing, start_edge, finish_edge);
  endtask

  // resets

  bit chatter_on = 1'b0;
  bit chatter_running = 1'b0;

  // register traffic that tolerates frames cut by a ring reset
  task automatic ring_chatter();
    logic [31:0] value;
    logic [9:0] written;
    bit lost;
    int id;
    int lane;
    int resets_before;

    chatter_running = 1'b1;
    while (chatter_on) begin
      lane = $urandom_range(0, 1);
      case ($urandom_range(0, 3))
        0: begin
          written = 10'($urandom);
          resets_before = ring_resets;
          ring_frame(2, UNIT_NODE, REG_BIST_SELECT + lane, {$urandom_range(0, 3), 22'h0, written}, 0, value, lost, id);
          if (!lost && resets_before == ring_resets)
            select_model[lane] = written;
        end
        1: begin
          resets_before = ring_resets;
          ring_frame(1, UNIT_NODE, REG_BIST_SELECT + lane, 32'h0, $urandom_range(0, 2), value, lost, id);
          if (!lost && resets_before == ring_resets && value !== {22'h0, select_model[lane]})
            fail($sformatf("BIST_SELECT_%0d reads %h, expected %h", lane, value, select_model[lane]));
        end
        2: ring_frame(1, UNIT_NODE, REG_LANE_STATE + $urandom_range(0, 1), 32'h0, 0, value, lost, id);
        default: ring_frame($urandom_range(0, 3), $urandom_range(0, 63), $urandom, $urandom, 1, value, lost, id);
      endcase
    end
    chatter_running = 1'b0;
  endtask

  task automatic chatter_start();
    chatter_on = 1'b1;
    fork
      ring_chatter();
    join_none
  endtask

  task automatic chatter_stop();
    chatter_on = 1'b0;
    while (chatter_running)
      @(ring_step_done);
  endtask

  // tiles in progress on every lane and requests on both ports
  task automatic random_traffic();
    for (int lane = 0; lane < 4; lane++)
      void'(queue_tile(lane, pyramid_reference::any_tile(), $urandom_range(4, 6), cycle + $urandom_range(0, 400)));
    for (int port = 0; port < 2; port++) begin
      random_on[port] = 1'b1;
      random_valid_pct[port] = $urandom_range(50, 100);
      random_lanes[port] = 15;
    end
    random_range_pct = 15;
  endtask

  task automatic check_first_access();
    if (first_beat_after_reset != core_high_edge + core_reset_exit)
      fail($sformatf("first beat after the core reset taken on edge %0d, expected %0d", first_beat_after_reset,
                     core_high_edge + core_reset_exit));
    for (int port = 0; port < 2; port++)
      if (first_request_after_reset[port] != core_high_edge + core_reset_exit)
        fail($sformatf("first warp%0d request after the core reset taken on edge %0d, expected %0d", port,
                       first_request_after_reset[port], core_high_edge + core_reset_exit));
  endtask

  // a first beat and requests wait at the ports through the reset
  task automatic offer_through_reset(int lane, output int tag);
    stream_flush();
    tag = queue_tile(lane, pyramid_reference::random_tile(), 1, 0);
    for (int port = 0; port < 2; port++) begin
      random_on[port] = 1'b1;
      random_valid_pct[port] = 100;
    end
  endtask

  // a core reset alone in random traffic, with a first beat and requests waiting through it
  task automatic core_reset_in_traffic(bit during_bist);
    int tags [$];
    int tag;
    int lane;
    int start_edge;

    random_traffic();
    chatter_start();
    if (during_bist) begin
      wait_core($urandom_range(100, 300));
      ring_write(REG_BIST_SELECT + 3, 32'h3ff);
      select_model[3] = 10'h3ff;
      bist_start(4'b1000, start_edge);
    end
    wait_core($urandom_range(100, 1200));
    lane = $urandom_range(0, 3);
    fork
      core_reset(core_reset_min);
      begin
        wait (rst_core_n == 1'b0);
        wait_core(6);
        offer_through_reset(lane, tag);
        push_request(0, lane, 1, 0, 0, 0);
        push_request(1, $urandom_range(0, 3), 0, 31 << 8, 0, 0);
      end
    join
    wait_core(core_reset_exit + 1);
    check_first_access();

    // the cut tiles are dropped whole, their remains discarded
    for (int other = 0; other < 4; other++)
      if (other != lane)
        for (int index = 30; index < 40; index++)
          push_beat(other, pyramid_reference::beat(pyramid_reference::random_tile(), other, 200, index), 4, 0);
    wait_core(2 * status_lag_cycles);
    expect_register(REG_BIST_STATUS + 3, 32'hffffffff, 32'h0, "BIST_STATUS_3");
    expect_register(REG_LANE_STATE, 32'hff & ~(32'h3 << (2 * lane)), 32'h0, "LANE_STATE");
    chatter_stop();
    for (int index = 0; index < 2; index++)
      expect_register(REG_BIST_SELECT + index, 32'hffffffff, {22'h0, select_model[index]}, "BIST_SELECT");
    tags.delete();
    tags.push_back(tag);
    for (int other = 0; other < 4; other++)
      if (other != lane)
        tags.push_back(queue_tile(other, pyramid_reference::any_tile(), 4, 0));
    stop_requests();
    wait_tiles(tags, 2000);
    drain();
    check_error_register();
  endtask

  // a ring reset alone while the core streams and lane 2 runs BIST
  task automatic ring_reset_in_traffic();
    int tags [$];
    logic [31:0] value;
    bit lost;
    int id;
    int start_edge;
    int finish_edge;
    logic [9:0] selected [4];
    logic [9:0] failing [4];

    for (int index = 0; index < 4; index++) begin
      selected[index] = 10'h0;
      failing[index] = 10'h0;
    end
    random_traffic();
    wait_stream(3000);
    for (int other = 0; other < 4; other++)
      if (other != 2)
        tags.push_back(queue_tile(other, pyramid_reference::any_tile(), 4, 0));
    selected[2] = 10'h3ff;
    ring_write(REG_BIST_SELECT + 2, 32'h3ff);
    bist_start(4'b0100, start_edge);
    chatter_start();
    wait_core($urandom_range(200, 600));

    // the first frame after the reset is taken on the first edge after the window
    fork
      ring_reset_pulse(ring_reset_min);
      begin
        wait (rst_ring_n == 1'b0);
        wait_ring(2);
        ring_frame(1, UNIT_NODE, REG_BIST_SELECT + 1, 32'h0, 0, value, lost, id, 1'b1);
      end
    join
    chatter_stop();
    if (lost || value !== 32'h3ff)
      fail($sformatf("first read after the ring reset gave %h", value));
    if (ring_header_edge[id] != ring_high_edge + ring_reset_exit)
      fail($sformatf("first frame after the ring reset sampled on ring edge %0d, expected %0d", ring_header_edge[id],
                     ring_high_edge + ring_reset_exit));
    wait_ring(6);
    check_error_register();
    bist_wait(4'b0100, selected, failing, start_edge, finish_edge);
    wait_tiles(tags, 3000);
    drain();
  endtask

  task automatic test_resets();
    int tags [$];
    int tag;
    int lane;

    // core reset alone, three times from random traffic, once during BIST of lane 3
    for (int round = 0; round < 3; round++)
      core_reset_in_traffic(round == 1);

    ring_reset_in_traffic();

    // both resets at once, then with the ring reset first and last
    for (int round = 0; round < 3; round++) begin
      random_traffic();
      chatter_start();
      wait_core($urandom_range(100, 800));
      lane = $urandom_range(0, 3);
      fork
        if (round != 2)
          core_reset(core_reset_min);
        begin
          if (round == 1)
            wait_core(20);
          ring_reset_pulse(ring_reset_min);
        end
        begin
          if (round == 2) begin
            wait_ring(3);
            core_reset(core_reset_min);
          end
        end
        begin
          wait (rst_core_n == 1'b0);
          wait_core(6);
          offer_through_reset(lane, tag);
        end
      join
      wait_core(core_reset_exit + 1);
      check_first_access();
      chatter_stop();
      wait_ring(6);
      for (int index = 0; index < 4; index++)
        expect_register(REG_BIST_SELECT + index, 32'hffffffff, {22'h0, select_model[index]}, "BIST_SELECT");
      check_error_register();
      tags.delete();
      tags.push_back(tag);
      stop_requests();
      wait_tiles(tags, 2000);
      drain();
    end

    // each reset alone again in test mode, where the synchronizers are bypassed
    set_test_mode(1'b1);
    core_reset_in_traffic(1'b1);
    ring_reset_in_traffic();
    set_test_mode(1'b0);
  endtask

  // Done bits outlive a ring reset, so a start counts as run only by running or by the done bits it sets,
  // which differ from those of the test before it.
  task automatic bist_ran(input int lane, input logic [9:0] done, input int cycles, output bit ran);
    logic [31:0] value;
    int deadline;

    ran = 1'b0;
    deadline = cycle + cycles;
    while (cycle < deadline) begin
      ring_read(REG_BIST_STATUS + lane, value);
      if (value[31] || value[9:0] == done)
        ran = 1'b1;
    end
  endtask

  task automatic test_reset_sweep();
    logic [31:0] value;
    bit lost;
    bit ran;
    int id;
    int frame_id;
    int header_edge;
    int start_edge;
    int finish_edge;
    int ring_start;
    int reference_edge;
    int fall_edge;
    int core_edge;
    bit late;
    logic [9:0] swept;
    logic [9:0] selected [4];
    logic [9:0] failing [4];

    for (int index = 0; index < 4; index++) begin
      selected[index] = 10'h100;
      failing[index] = 10'h0;
      ring_write(REG_BIST_SELECT + index, 32'h100);
    end

    // a core reset in every cycle of a BIST start crossing to the core
    for (int offset = 0; offset < 72; offset += 3) begin
      frame_id = ring_next_id;
      fork
        ring_frame(2, UNIT_NODE, REG_BIST_START, 32'h2, 0, value, lost, id);
        begin
          while (!ring_header_edge.exists(frame_id) || !ring_core_at.exists(ring_header_edge[frame_id]))
            @(core_step_done);
          header_edge = ring_core_at[ring_header_edge[frame_id]];
          while (cycle + 2 < header_edge + offset)
            @(core_step_done);
          core_reset(core_reset_min);
        end
      join
      wait_core(2 * status_lag_cycles);
      expect_register(REG_BIST_STATUS + 1, 32'hffffffff, 32'h0, "BIST_STATUS_1");
      expect_register(REG_LANE_STATE, 32'hff, 32'h0, "LANE_STATE");
      bist_start(4'b0010, start_edge);
      bist_wait(4'b0010, selected, failing, start_edge, finish_edge);
    end

    // A ring reset on every beat of a BIST start frame and of its crossing. A start whose last beat is
    // sampled on the edge before the fall or on edge 1 may go either way, as in silicon.
    selected[2] = 10'h300;
    for (int offset = 0; offset < 11; offset++) begin
      swept = (offset % 2 == 0) ? 10'h100 : 10'h200;
      ring_write(REG_BIST_SELECT + 2, {22'h0, swept});
      @(ring_step_done);
      ring_start = ring_cycle;
      ring_reset_assert_at = ring_start + 1 + offset;
      ring_reset_release_at = ring_start + 1 + offset + ring_reset_min;
      ring_frame(2, UNIT_NODE, REG_BIST_START, 32'h4, 0, value, lost, id);
      if (ring_header_edge[id] != ring_start + 2)
        fail($sformatf("BIST start frame sampled on ring edge %0d, expected %0d", ring_header_edge[id],
                       ring_start + 2));
      wait (ring_cycle > ring_reset_release_at + 8);
      bist_ran(2, swept, 600, ran);
      if (ran && offset < 2)
        fail($sformatf("ring reset %0d edges after the BIST start header: the start ran", offset));
      if (!ran && offset >= 4)
        fail($sformatf("ring reset %0d edges after the BIST start header: the start was lost", offset));
      if (ran)
        wait_core(600);
      ring_write(REG_BIST_SELECT + 2, 32'h300);
      bist_start(4'b0100, start_edge);
      bist_wait(4'b0100, selected, failing, start_edge, finish_edge);
    end

    // a core reset in every cycle of a status read
    ring_write(REG_BIST_SELECT + 3, 32'h100);
    for (int offset = 0; offset < 44; offset += 4) begin
      bist_start(4'b1000, start_edge);
      bist_wait(4'b1000, selected, failing, start_edge, finish_edge);
      frame_id = ring_next_id;
      fork
        ring_frame(1, UNIT_NODE, REG_BIST_STATUS + 3, 32'h0, 0, value, lost, id);
        begin
          while (!ring_header_edge.exists(frame_id) || !ring_core_at.exists(ring_header_edge[frame_id]))
            @(core_step_done);
          header_edge = ring_core_at[ring_header_edge[frame_id]];
          while (cycle + 2 < header_edge - 24 + offset)
            @(core_step_done);
          core_reset(core_reset_min);
        end
      join
      if (lost || (value !== 32'h100 && value !== 32'h0))
        fail($sformatf("BIST_STATUS_3 read across a core reset gave %h", value));
      wait_core(2 * status_lag_cycles);
      expect_register(REG_BIST_STATUS + 3, 32'hffffffff, 32'h0, "BIST_STATUS_3");
    end

    // a ring reset in every cycle of the status transfer
    bist_start(4'b1000, start_edge);
    bist_wait(4'b1000, selected, failing, start_edge, finish_edge);
    for (int offset = 0; offset < 14; offset++) begin
      wait_ring(offset);
      ring_reset_pulse(ring_reset_min);
      wait (ring_cycle >= ring_high_edge + 4);
      ring_frame(1, UNIT_NODE, REG_BIST_STATUS + 3, 32'h0, 0, value, lost, id, 1'b1);
      if (ring_header_edge[id] < ring_high_edge + 5)
        fail("status read too early");
      if (lost || value !== 32'h100)
        fail($sformatf("BIST_STATUS_3 read on ring edge %0d after the ring reset gave %h",
                       ring_header_edge[id] - ring_high_edge + 1, value));
    end

    // In test mode rst_ring_n resets the core side of the bridges on every clk_core edge that samples it low
    // (Pyramid and gradient unit: architecture, section "Test"; Plan of the pyramid and gradient unit,
    // sections "Clocks, resets and modes" and "Clock-domain bridges"). The command request of a start rises
    // on the second ring edge after its last beat and is loaded two clk_core cycles later at the earliest,
    // so a pin sampled low on the second or third core edge after that ring edge loses the start. A fall
    // one ring cycle later does not.
    set_test_mode(1'b1);
    ring_write(REG_BIST_SELECT + 2, 32'h300);
    bist_start(4'b0100, start_edge);
    bist_wait(4'b0100, selected, failing, start_edge, finish_edge);
    for (int trial = 0; trial < 9; trial++) begin
      late = trial == 8;
      core_edge = 2 + trial % 2;
      ring_write(REG_BIST_SELECT + 2, 32'h100);
      frame_id = ring_next_id;
      fork
        ring_frame(2, UNIT_NODE, REG_BIST_START, 32'h4, 0, value, lost, id);
        begin
          while (!ring_end_edge.exists(frame_id))
            @(ring_step_done);
          reference_edge = ring_end_edge[frame_id] + 2 + int'(late);
          wait (ring_cycle >= reference_edge);
          fall_edge = ring_core_at[reference_edge] + core_edge;
          do
            @(core_step_done);
          while (cycle < fall_edge - 1);
          ring_reset_fall();
          ring_reset_release_at = ring_cycle + 1 + ring_reset_min;
        end
      join
      if (lost)
        fail("ring: BIST start frame before the test-mode ring reset was lost");
      wait (ring_cycle > ring_reset_release_at + 8);
      bist_ran(2, 10'h100, 600, ran);
      if (ran && !late)
        fail($sformatf("test-mode ring reset sampled on core edge %0d after the command request: the start ran",
                       core_edge));
      if (!ran && late)
        fail("test-mode ring reset a ring cycle after the command request: the start was lost");
      if (ran) begin
        wait_core(600);
        ring_write(REG_BIST_SELECT + 2, 32'h300);
        bist_start(4'b0100, start_edge);
        bist_wait(4'b0100, selected, failing, start_edge, finish_edge);
      end
    end
    set_test_mode(1'b0);
  endtask
