  // tile source and lane input model

  typedef struct {
    logic [95:0] data;
    int interval;
    int not_before;
  } beat_t;

  typedef struct {
    int lane;
    int first_edge;
    int last_edge;
    int first_ok_accept;
    bit streamed;
  } tile_info_t;

  localparam int BUILD_WINDOW = 40;
  localparam int READY_WINDOW = 64;

  beat_t beat_queue [4][$];
  beat_t offer;
  bit offer_active = 1'b0;
  bit offer_taken = 1'b0;
  int stream_next = 0;
  int camera_last_accept [4] = '{-1000, -1000, -1000, -1000};
  int first_beat_after_reset = -1;

  tile_info_t tiles [int];
  pyramid_words pyramids [int];
  int next_tag = 1;

  int lane_tile [4] = '{-1, -1, -1, -1};
  int lane_beats [4] = '{0, 0, 0, 0};
  int lane_resident [4] = '{0, 0, 0, 0};
  bit lane_in_bist [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  int lane_bist_settled [4] = '{0, 0, 0, 0};
  bit error_must [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  int error_first [4] = '{0, 0, 0, 0};
  int error_blind_until = 0;
  bit error_may [4] = '{1'b0, 1'b0, 1'b0, 1'b0};

  function automatic void stream_step();
    int camera;
    logic [95:0] filler;

    if (offer_active && offer_taken) begin
      offer_active = 1'b0;
      offer_taken = 1'b0;
    end

    if (!offer_active) begin
      for (int i = 0; i < 4; i++) begin
        camera = (stream_next + i) % 4;
        if (beat_queue[camera].size() > 0
            && cycle + 1 >= beat_queue[camera][0].not_before
            && cycle + 1 >= camera_last_accept[camera] + beat_queue[camera][0].interval) begin
          offer = beat_queue[camera].pop_front();
          offer_active = 1'b1;
          stream_next = (camera + 1) % 4;
          break;
        end
      end
    end

    filler = {$urandom, $urandom, $urandom};
    tile_valid = offer_active;
    tile_data = offer_active ? offer.data : filler;

    if (checking && tile_ready !== 1'b0 && tile_ready !== 1'b1)
      fail("tile_ready is unknown");
    if (tile_ready === 1'b1 && core_blocked(cycle + 1))
      fail($sformatf("tile_ready is high for edge %0d inside the core reset", cycle + 1));
    if (offer_active && tile_ready === 1'b1) begin
      offer_taken = 1'b1;
      if (first_beat_after_reset < 0 && cycle + 1 >= core_high_edge)
        first_beat_after_reset = cycle + 1;
      if (!core_lost(cycle + 1))
        beat_accepted(offer.data, cycle + 1);
    end
  endfunction

  function automatic void add_tile(int lane, int tag, tile_image tile);
    tile_info_t info;

    info.lane = lane;
    info.first_edge = -1;
    info.last_edge = -1;
    info.first_ok_accept = -1;
    info.streamed = 1'b0;
    tiles[tag] = info;
    pyramids[tag] = pyramid_reference::build(tile);
  endfunction

  function automatic void push_beat(int camera, logic [95:0] data, int interval, int not_before);
    beat_t beat;

    beat.data = data;
    beat.interval = interval;
    beat.not_before = not_before;
    beat_queue[camera].push_back(beat);
  endfunction

  function automatic int new_tag_for(int camera, tile_image tile);
    int tag;

    tag = next_tag;
    next_tag = next_tag % 255 + 1;
    add_tile(camera, tag, tile);
    return tag;
  endfunction

  // queues a whole tile and returns its tag
  function automatic int queue_tile(int camera, tile_image tile, int interval, int not_before);
    int tag;

    tag = new_tag_for(camera, tile);
    for (int index = 0; index < TILE_BEATS; index++)
      push_beat(camera, pyramid_reference::beat(tile, camera, tag, index), interval, index == 0 ? not_before : 0);
    return tag;
  endfunction

  function automatic bit stream_idle();
    for (int camera = 0; camera < 4; camera++)
      if (beat_queue[camera].size() > 0)
        return 1'b0;
    return !offer_active || offer_taken;
  endfunction

  function automatic void stream_flush();
    for (int camera = 0; camera < 4; camera++)
      beat_queue[camera].delete();
    offer_active = 1'b0;
    offer_taken = 1'b0;
  endfunction

  // lane input model, from beats accepted at the pins
  function automatic void beat_accepted(logic [95:0] data, int edge_number);
    int lane;
    int tag;

    lane = int'(data[81:80]);
    tag = int'(data[91:84]);
    camera_last_accept[lane] = edge_number;

    if (lane_in_bist[lane]) begin
      discarded(lane, edge_number, edge_number > lane_bist_settled[lane]);
      return;
    end

    if (data[82]) begin
      lane_tile[lane] = tag;
      lane_beats[lane] = 1;
      lane_resident[lane] = tag;
      if (tiles.exists(tag) && tiles[tag].lane == lane)
        tiles[tag].first_edge = edge_number;
      add_lane_event(lane, STATE_BUILDING, tag, edge_number + 1, edge_number + BUILD_WINDOW);
    end else if (lane_tile[lane] >= 0) begin
      lane_beats[lane]++;
      if (lane_beats[lane] == TILE_BEATS) begin
        tag = lane_tile[lane];
        if (tiles.exists(tag)) begin
          tiles[tag].last_edge = edge_number;
          tiles[tag].streamed = 1'b1;
        end
        add_lane_event(lane, STATE_READY, tag, edge_number + 2, edge_number + READY_WINDOW);
        lane_tile[lane] = -1;
      end
    end else
      discarded(lane, edge_number, 1'b1);
  endfunction

  function automatic void discarded(int lane, int edge_number, bit certain);
    if (certain && edge_number > error_blind_until) begin
      if (!error_must[lane])
        error_first[lane] = edge_number;
      error_must[lane] = 1'b1;
    end else
      error_may[lane] = 1'b1;
  endfunction

  // every lane waits for a first beat after a core reset, and recent discards may be lost
  function automatic void stream_reset(int edge_number);
    int window;

    first_beat_after_reset = -1;
    window = int'(14.0 * ring_period_ns / core_period_ns) + 2;
    for (int lane = 0; lane < 4; lane++) begin
      if (error_must[lane] && error_first[lane] > edge_number + core_reset_entry - window) begin
        error_must[lane] = 1'b0;
        error_may[lane] = 1'b1;
      end
      lane_tile[lane] = -1;
      lane_beats[lane] = 0;
      lane_resident[lane] = 0;
      lane_in_bist[lane] = 1'b0;
      add_lane_event(lane, STATE_EMPTY, 0, edge_number + core_reset_entry, edge_number + core_reset_entry + 1);
    end
  endfunction
