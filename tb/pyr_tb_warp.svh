  // warp-engine requests, arbitration model and scoreboard

  typedef struct {
    int x;
    int y;
    int level;
    int camera;
    int tag;
    int gap;
    int accept;
    int issue;
    int due;
    int lost;
  } request_t;

  typedef struct {
    int state;
    int tag;
    int low;
    int high;
  } lane_event_t;

  typedef struct {
    int check;
    int status;
    int tile;
    int port;
    int accept;
  } lane_seen_t;

  localparam int STATE_EMPTY = 0;
  localparam int STATE_BUILDING = 1;
  localparam int STATE_READY = 2;
  localparam int STATE_BIST = 3;
  localparam int NEVER = 32'h3fffffff;

  request_t directed_queue [2][$];
  request_t pending_queue [2][$];
  request_t flight_queue [2][$];
  request_t request_offer [2];
  bit request_active [2] = '{1'b0, 1'b0};
  bit request_taken [2] = '{1'b0, 1'b0};
  int request_wait [2] = '{0, 0};
  int request_tag [2] = '{0, 0};
  int previous_loser = 0;
  int first_request_after_reset [2] = '{-1, -1};

  // random request source
  bit random_on [2] = '{1'b0, 1'b0};
  int random_valid_pct [2] = '{100, 100};
  int random_lanes [2] = '{15, 15};
  int random_range_pct = 10;
  int poll_lane [2] = '{-1, -1};
  bit poll_late_rows = 1'b0;

  // scoreboard
  lane_event_t lane_events [4][$];
  lane_seen_t lane_seen [4][$];
  int responses_checked = 0;
  int status_count [4] = '{0, 0, 0, 0};
  int contended_count = 0;
  int uncontended_latency = 0;
  int max_lost = 0;

  function automatic void add_lane_event(int lane, int state, int tag, int low, int high);
    lane_event_t event_entry;

    event_entry.state = state;
    event_entry.tag = tag;
    event_entry.low = low;
    event_entry.high = high;
    lane_events[lane].push_back(event_entry);
  endfunction

  function automatic void coordinate_pair(int level, bit in_bounds, output int x, output int y);
    int limit;
    int size;
    int pick;

    size = level_size(level);
    limit = (level == 0) ? 30 : size - 1;
    pick = $urandom_range(0, 9);
    x = $urandom_range(0, limit);
    y = $urandom_range(0, limit);
    if (pick == 0)
      x = limit;
    else if (pick == 1)
      y = limit;
    else if (pick == 2) begin
      x = limit;
      y = limit;
    end else if (pick == 3)
      x = 0;
    if (!in_bounds) begin
      if ($urandom_range(0, 1) == 0)
        x = $urandom_range(limit + 1, 31);
      else
        y = $urandom_range(limit + 1, 31);
    end
    x = (x << 8) | fraction();
    y = (y << 8) | fraction();
  endfunction

  function automatic int fraction();
    case ($urandom_range(0, 7))
      0: return 0;
      1: return 127;
      2: return 128;
      3: return 255;
      default: return $urandom_range(0, 255);
    endcase
  endfunction

  // the rows that a build writes last
  function automatic void late_coordinates(output int level, output int x, output int y);
    level = $urandom_range(1, 3);
    x = ($urandom_range(0, level_size(level) - 1) << 8) | fraction();
    y = ((level_size(level) - 1 - $urandom_range(0, 1)) << 8) | fraction();
  endfunction

  function automatic request_t random_request(int port);
    request_t request;
    int lanes [$];

    request.gap = 0;
    if (poll_lane[port] >= 0) begin
      request.camera = poll_lane[port];
      if (poll_late_rows)
        late_coordinates(request.level, request.x, request.y);
      else begin
        request.level = $urandom_range(0, 3);
        coordinate_pair(request.level, 1'b1, request.x, request.y);
      end
      return request;
    end
    for (int lane = 0; lane < 4; lane++)
      if (random_lanes[port][lane])
        lanes.push_back(lane);
    request.camera = lanes[$urandom_range(0, lanes.size() - 1)];
    request.level = $urandom_range(0, 3);
    coordinate_pair(request.level, $urandom_range(0, 99) >= random_range_pct, request.x, request.y);
    return request;
  endfunction

  function automatic void push_request(int port, int camera, int level, int x, int y, int gap);
    request_t request;

    request.camera = camera;
    request.level = level;
    request.x = x;
    request.y = y;
    request.gap = gap;
    directed_queue[port].push_back(request);
  endfunction

  function automatic void warp_request_step(int port);
    if (request_active[port] && request_taken[port]) begin
      request_active[port] = 1'b0;
      request_taken[port] = 1'b0;
    end

    if (!request_active[port]) begin
      if (directed_queue[port].size() > 0) begin
        if (request_wait[port] < directed_queue[port][0].gap)
          request_wait[port]++;
        else begin
          request_offer[port] = directed_queue[port].pop_front();
          request_active[port] = 1'b1;
          request_wait[port] = 0;
        end
      end else if ((random_on[port] || poll_lane[port] >= 0) && $urandom_range(0, 99) < random_valid_pct[port]) begin
        request_offer[port] = random_request(port);
        request_active[port] = 1'b1;
      end
      if (request_active[port]) begin
        request_offer[port].tag = request_tag[port];
        request_tag[port] = (request_tag[port] + 1) % 256;
      end
    end

    warp_req_valid[port] = request_active[port];
    if (request_active[port]) begin
      warp_req_x[port] = 13'(request_offer[port].x);
      warp_req_y[port] = 13'(request_offer[port].y);
      warp_req_level[port] = 2'(request_offer[port].level);
      warp_req_cam[port] = 2'(request_offer[port].camera);
      warp_req_tag[port] = 8'(request_offer[port].tag);
    end else begin
      warp_req_x[port] = 13'($urandom);
      warp_req_y[port] = 13'($urandom);
      warp_req_level[port] = 2'($urandom);
      warp_req_cam[port] = 2'($urandom);
      warp_req_tag[port] = 8'($urandom);
    end

    if (checking && warp_req_ready[port] !== 1'b0 && warp_req_ready[port] !== 1'b1)
      fail($sformatf("warp%0d_req_ready is unknown", port));
    if (warp_req_ready[port] === 1'b1 && core_blocked(cycle + 1))
      fail($sformatf("warp%0d_req_ready is high for edge %0d inside the core reset", port, cycle + 1));
    if (request_active[port] && warp_req_ready[port] === 1'b1) begin
      request_taken[port] = 1'b1;
      if (first_request_after_reset[port] < 0 && cycle + 1 >= core_high_edge)
        first_request_after_reset[port] = cycle + 1;
      request_offer[port].accept = cycle + 1;
      if (!core_lost(cycle + 1))
        pending_queue[port].push_back(request_offer[port]);
    end
  endfunction

  // a request leaves its port one edge after acceptance unless it loses the lane
  function automatic void arbitration_step();
    int issue_edge;
    bit candidate [2];
    bit uses_lane [2];
    bit blocked [2];
    request_t request;

    issue_edge = cycle + 1;
    for (int port = 0; port < 2; port++) begin
      candidate[port] = pending_queue[port].size() > 0 && pending_queue[port][0].accept + 1 <= issue_edge;
      uses_lane[port] = candidate[port] && in_range(pending_queue[port][0].level, pending_queue[port][0].x,
                                                    pending_queue[port][0].y);
      blocked[port] = 1'b0;
    end

    if (uses_lane[0] && uses_lane[1] && pending_queue[0][0].camera == pending_queue[1][0].camera) begin
      blocked[1 - previous_loser] = 1'b1;
      previous_loser = 1 - previous_loser;
    end

    for (int port = 0; port < 2; port++)
      if (candidate[port] && !blocked[port]) begin
        request = pending_queue[port].pop_front();
        request.issue = issue_edge;
        request.lost = issue_edge - request.accept - 1;
        request.due = issue_edge + 15;
        flight_queue[port].push_back(request);
      end
  endfunction

  function automatic void warp_response_step();
    request_t request;

    for (int port = 0; port < 2; port++) begin
      while (flight_queue[port].size() > 0 && flight_queue[port][0].due < cycle) begin
        request = flight_queue[port].pop_front();
        fail($sformatf("warp%0d: no response for tag %0d accepted on edge %0d, due on edge %0d",
                       port, request.tag, request.accept, request.due));
      end

      if (checking && warp_rsp_valid[port] !== 1'b0 && warp_rsp_valid[port] !== 1'b1)
        fail($sformatf("warp%0d_rsp_valid is unknown", port));

      if (warp_rsp_valid[port] === 1'b1) begin
        if (flight_queue[port].size() > 0 && flight_queue[port][0].due == cycle)
          check_response(port, flight_queue[port].pop_front());
        else if (checking)
          fail($sformatf("warp%0d: unexpected response with tag %0d", port, warp_rsp_tag[port]));
      end else if (flight_queue[port].size() > 0 && flight_queue[port][0].due == cycle) begin
        request = flight_queue[port].pop_front();
        fail($sformatf("warp%0d: no response for tag %0d accepted on edge %0d (lost %0d) on edge %0d",
                       port, request.tag, request.accept, request.lost, cycle));
      end
    end
  endfunction

  function automatic string request_text(request_t request);
    return $sformatf("cam %0d level %0d x %0d.%0d y %0d.%0d tag %0d accepted on edge %0d",
                     request.camera, request.level, request.x >> 8, request.x & 255,
                     request.y >> 8, request.y & 255, request.tag, request.accept);
  endfunction

  function automatic void check_response(int port, request_t request);
    int status;
    int tile;
    int intensity;
    int gx;
    int gy;
    int mag;
    sample_t expected;
    lane_seen_t seen;

    status = int'(warp_rsp_status[port]);
    tile = int'(warp_rsp_tile[port]);
    intensity = int'(warp_rsp_int[port]);
    gx = int'(signed'(warp_rsp_gx[port]));
    gy = int'(signed'(warp_rsp_gy[port]));
    mag = int'(warp_rsp_mag[port]);
    responses_checked++;
    status_count[status]++;
    if (request.lost == 0)
      uncontended_latency = (cycle - request.accept > uncontended_latency) ? cycle - request.accept
                                                                            : uncontended_latency;
    else
      contended_count++;
    if (request.lost > max_lost)
      max_lost = request.lost;

    if (int'(warp_rsp_tag[port]) != request.tag)
      fail($sformatf("warp%0d: response tag %0d for %s", port, warp_rsp_tag[port], request_text(request)));

    if (!in_range(request.level, request.x, request.y)) begin
      if (status != 1 || tile != 0 || intensity != 0 || gx != 0 || gy != 0 || mag != 0)
        fail($sformatf("warp%0d: status %0d tile %0d for the out-of-range %s", port, status, tile,
                       request_text(request)));
      return;
    end

    case (status)
      0: begin
        if (!pyramids.exists(tile) || tiles[tile].lane != request.camera)
          fail($sformatf("warp%0d: status OK from unknown tile %0d for %s", port, tile, request_text(request)));
        else begin
          expected = pyramid_reference::interpolate(pyramids[tile], request.level, request.x, request.y);
          if (intensity != expected.intensity || gx != expected.gx || gy != expected.gy || mag != expected.mag)
            fail($sformatf("warp%0d: tile %0d %s gave int %0d gx %0d gy %0d mag %0d, expected %0d %0d %0d %0d",
                           port, tile, request_text(request), intensity, gx, gy, mag,
                           expected.intensity, expected.gx, expected.gy, expected.mag));
          if (tiles[tile].first_ok_accept < 0 || request.accept < tiles[tile].first_ok_accept)
            tiles[tile].first_ok_accept = request.accept;
        end
      end
      1:
        fail($sformatf("warp%0d: status RANGE for the in-range %s", port, request_text(request)));
      default: begin
        if (intensity != 0 || gx != 0 || gy != 0 || mag != 0)
          fail($sformatf("warp%0d: status %0d with nonzero data for %s", port, status, request_text(request)));
        if (status == 3 && tile != 0)
          fail($sformatf("warp%0d: status EMPTY with tile %0d for %s", port, tile, request_text(request)));
      end
    endcase

    seen.check = request.issue + 3;
    seen.status = status;
    seen.tile = tile;
    seen.port = port;
    seen.accept = request.accept;
    lane_seen[request.camera].push_back(seen);
  endfunction

  // a response due by edge 4 after the reset pin falls is still given, later ones are lost
  function automatic void warp_reset(int edge_number);
    for (int port = 0; port < 2; port++) begin
      first_request_after_reset[port] = -1;
      pending_queue[port].delete();
      for (int index = flight_queue[port].size() - 1; index >= 0; index--)
        if (flight_queue[port][index].due > edge_number + core_reset_entry)
          flight_queue[port].delete(index);
      directed_queue[port].delete();
      request_active[port] = 1'b0;
      request_taken[port] = 1'b0;
      request_wait[port] = 0;
    end
    previous_loser = 0;
  endfunction

  function automatic bit warp_idle();
    for (int port = 0; port < 2; port++)
      if (directed_queue[port].size() > 0 || pending_queue[port].size() > 0 || flight_queue[port].size() > 0
          || (request_active[port] && !request_taken[port]))
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit seen_matches(lane_event_t state, lane_seen_t seen);
    case (state.state)
      STATE_EMPTY: return seen.status == 3 && seen.tile == 0;
      STATE_BUILDING: return seen.status == 2 && seen.tile == state.tag;
      STATE_READY: return seen.status == 0 && seen.tile == state.tag;
      default: return seen.status == 2 && (seen.tile == state.tag || seen.tile == 0);
    endcase
  endfunction

  function automatic string state_text(lane_event_t state);
    string names [4] = '{"EMPTY", "BUILDING", "READY", "BIST"};
    return $sformatf("%s tile %0d from edge %0d to %0d", names[state.state], state.tag, state.low, state.high);
  endfunction

  // every answer must come from a lane state that was possible when the lane checked it, in order
  function automatic void audit_lanes();
    int current;
    int found;
    int count;

    for (int lane = 0; lane < 4; lane++) begin
      current = 0;
      count = lane_events[lane].size();
      foreach (lane_seen[lane][index]) begin
        found = -1;
        for (int state = current; state < count; state++)
          if (lane_events[lane][state].low <= lane_seen[lane][index].check
              && (state == count - 1 || lane_events[lane][state + 1].high >= lane_seen[lane][index].check)
              && seen_matches(lane_events[lane][state], lane_seen[lane][index])) begin
            found = state;
            break;
          end
        if (found < 0) begin
          fail($sformatf("lane %0d: status %0d tile %0d of a request accepted on edge %0d (warp%0d) fits no state after %s",
                         lane, lane_seen[lane][index].status, lane_seen[lane][index].tile,
                         lane_seen[lane][index].accept, lane_seen[lane][index].port,
                         state_text(lane_events[lane][current])));
          return;
        end
        current = found;
      end
    end
  endfunction

  function automatic void stop_requests();
    for (int port = 0; port < 2; port++) begin
      random_on[port] = 1'b0;
      poll_lane[port] = -1;
    end
    poll_late_rows = 1'b0;
  endfunction
