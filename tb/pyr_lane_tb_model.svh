  typedef struct {
    logic [19:0] data;
    bit first;
    bit last;
    int tag;
    int tile;
    int gap;
  } pair_t;

  typedef struct {
    int level;
    int x;
    int y;
  } request_t;

  typedef struct {
    logic [9:0] select;
    logic [1:0] op [3];
    int address [3];
    bit data [3];
  } bist_command_t;

  // stimulus
  pair_t pairs [$];
  int gap_left = 0;
  request_t requests [$];
  bit polling = 1'b0;
  int request_idle_percent = 0;
  bist_command_t bist_commands [$];
  bit reset_request = 1'b1;
  bit bist_request = 1'b0;

  // what each edge sampled, indexed by edge
  bit reset_low [int];
  bit bist_sampled [int];
  pair_t pair_taken [int];
  request_t request_taken [int];
  logic [9:0] fail_event [int];

  // expected lane, after each edge
  pyramid_words pyramids [$];
  logic [1:0] model_state = EMPTY;
  int model_tag = 0;
  int model_count = 0;
  int ready_edge = -1;
  int building_tile = -1;
  int resident_tile = -1;
  bit bist_active = 1'b0;
  int fail_clear_edge = -1;
  logic [9:0] fail_expected = '0;
  logic [1:0] state_after [int];
  int tag_after [int];
  int resident_after [int];

  // macro contents as written by bist commands, -1 where unknown
  int content [MACROS][256];

  // counts
  int ok_answers [int];
  int answers = 0;
  int pairs_taken = 0;
  int bist_reads = 0;

  function automatic int group_first(int group);
    return group == 0 ? 0 : group == 1 ? 4 : 8;
  endfunction

  function automatic int group_count(int group);
    return group == 2 ? 2 : 4;
  endfunction

  function automatic int group_words(int group);
    return group == 0 ? 256 : group == 1 ? 128 : 32;
  endfunction

  function automatic int bank_of(int level, int x, int y);
    if (level == 0)
      return 2 * (y & 1) + (x & 1);
    return 2 * (y & 1) + ((x & 1) ^ (~level & 1));
  endfunction

  function automatic bit reset_between(int first_edge, int last_edge);
    for (int edge_index = first_edge; edge_index <= last_edge; edge_index++)
      if (reset_low.exists(edge_index) && reset_low[edge_index])
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void forget_contents();
    for (int macro = 0; macro < MACROS; macro++)
      for (int address = 0; address < 256; address++)
        content[macro][address] = -1;
  endfunction

  // effects of edge `cycle`
  function automatic void model_step();
    int now;

    now = cycle;
    if (reset_low.exists(now - 1) && reset_low[now - 1]) begin
      model_state = EMPTY;
      model_tag = 0;
      model_count = 0;
      ready_edge = -1;
      resident_tile = -1;
      bist_active = 1'b0;
      fail_clear_edge = -1;
      fail_expected = '0;
      fail_event.delete();
      if (pair_taken.exists(now))
        fail("a pixel pair was taken on the edge that resets the lane");
    end else begin
      if (bist_sampled.exists(now) && bist_sampled[now] && !bist_active) begin
        bist_active = 1'b1;
        model_state = BIST;
        model_count = 0;
        ready_edge = -1;
        resident_tile = -1;
        fail_clear_edge = now + 2;
      end else if (bist_sampled.exists(now) && !bist_sampled[now] && bist_active) begin
        bist_active = 1'b0;
        model_state = EMPTY;
      end

      if (pair_taken.exists(now)) begin
        pairs_taken++;
        if (bist_active)
          fail("a pixel pair was taken in BIST");
        else if (pair_taken[now].first) begin
          model_state = BUILDING;
          model_tag = pair_taken[now].tag;
          model_count = 1;
          building_tile = pair_taken[now].tile;
          resident_tile = -1;
          ready_edge = -1;
          forget_contents();
        end else if (model_state == BUILDING && model_count < PAIRS)
          model_count++;
        else
          fail("a pixel pair was taken while the lane waited for a first pair");
        if (model_state == BUILDING && model_count == PAIRS)
          ready_edge = now + READY_DELAY;
      end

      if (model_state == BUILDING && ready_edge == now) begin
        model_state = READY;
        resident_tile = building_tile;
        ready_edge = -1;
      end

      if (fail_clear_edge == now)
        fail_expected = '0;
      if (fail_event.exists(now))
        fail_expected |= fail_event[now];
    end

    state_after[now] = model_state;
    tag_after[now] = model_tag;
    resident_after[now] = resident_tile;
  endfunction

  function automatic bit expected_ready();
    if (reset_low.exists(cycle) && reset_low[cycle])
      return 1'b0;
    if (bist_active)
      return 1'b0;
    if (model_state == BUILDING && model_count == PAIRS)
      return 1'b0;
    return 1'b1;
  endfunction

  function automatic void check_answer();
    int request_edge;
    request_t request;
    logic [1:0] status;
    int tile;
    logic [63:0] expected [4];
    logic [63:0] seen;
    int x;
    int y;
    int bank;

    request_edge = cycle - ANSWER_DELAY;
    if (!request_taken.exists(request_edge) || reset_between(request_edge - 1, cycle - 1)) begin
      if (rd_rsp_valid !== 1'b0 || rd_rsp_status !== 2'd0 || rd_rsp_tile !== 8'd0)
        fail($sformatf("answer without a request: valid %b status %0d tile %0d", rd_rsp_valid, rd_rsp_status, rd_rsp_tile));
      if (!reset_between(cycle - ANSWER_DELAY - 1, cycle) && rd_rsp_data !== '0)
        fail($sformatf("read data %h without an answer", rd_rsp_data));
      return;
    end

    request = request_taken[request_edge];
    answers++;
    case (state_after[request_edge])
      READY: status = 2'd0;
      EMPTY: status = 2'd3;
      default: status = 2'd2;
    endcase
    tile = status == 2'd3 ? 0 : tag_after[request_edge];
    if (rd_rsp_valid !== 1'b1 || rd_rsp_status !== status || rd_rsp_tile !== 8'(tile)) begin
      fail($sformatf("level %0d quad (%0d, %0d): valid %b status %0d tile %0d, expected status %0d tile %0d",
                     request.level, request.x, request.y, rd_rsp_valid, rd_rsp_status, rd_rsp_tile, status, tile));
      return;
    end

    for (int word = 0; word < 4; word++)
      expected[word] = '0;
    if (status == 2'd0) begin
      ok_answers[resident_after[request_edge]] = ok_answers.exists(resident_after[request_edge])
                                                 ? ok_answers[resident_after[request_edge]] + 1 : 1;
      for (int j = 0; j < 2; j++)
        for (int i = 0; i < 2; i++) begin
          x = request.x + i;
          y = request.y + j;
          bank = bank_of(request.level, x, y);
          expected[bank] = pyramids[resident_after[request_edge]].word[request.level][y][x];
        end
    end
    for (int word = 0; word < 4; word++) begin
      seen = rd_rsp_data[64 * word +: 64];
      if (seen !== expected[word])
        fail($sformatf("level %0d quad (%0d, %0d) status %0d bank %0d: %h, expected %h",
                       request.level, request.x, request.y, status, word, seen, expected[word]));
    end
  endfunction

  // outputs after edge `cycle`
  function automatic void check_step();
    if (cycle < 2)
      return;
    if (stat_state !== model_state)
      fail($sformatf("stat_state %0d, expected %0d", stat_state, model_state));
    if (model_state != EMPTY || model_tag == 0)
      if (stat_tile !== 8'(model_tag))
        fail($sformatf("stat_tile %0d, expected %0d", stat_tile, model_tag));
    if (pix_ready !== expected_ready())
      fail($sformatf("pix_ready %b, expected %b in state %0d after %0d pairs", pix_ready, expected_ready(),
                     model_state, model_count));
    if (bist_fail !== fail_expected)
      fail($sformatf("bist_fail %b, expected %b", bist_fail, fail_expected));
    check_answer();
  endfunction

  function automatic void apply_bist_command(bist_command_t command);
    int macro;

    for (int group = 0; group < 3; group++)
      for (int index = 0; index < group_count(group); index++) begin
        macro = group_first(group) + index;
        if (command.select[macro] && command.op[group] == 2'd1)
          content[macro][command.address[group]] = int'(command.data[group]);
        if (command.select[macro] && command.op[group] == 2'd2) begin
          bist_reads++;
          if (content[macro][command.address[group]] < 0)
            fail($sformatf("bench reads unknown word %0d of macro %0d", command.address[group], macro));
          else if (content[macro][command.address[group]] != int'(command.data[group]))
            fail_event[cycle + 5] = (fail_event.exists(cycle + 5) ? fail_event[cycle + 5] : 10'd0) | (10'd1 << macro);
        end
      end
  endfunction

  // inputs for edge `cycle + 1`
  function automatic void drive_step();
    int next;
    bist_command_t command;
    request_t request;
    int size;

    next = cycle + 1;

    rst_core_n = !reset_request;
    reset_low[next] = reset_request;

    // pixel pairs, with noise on the fields while no pair is offered
    if (gap_left > 0 || pairs.size() == 0) begin
      if (gap_left > 0)
        gap_left--;
      pix_valid = 1'b0;
      pix_data = 20'($urandom);
      pix_first = 1'($urandom);
      pix_last = 1'($urandom);
      pix_tag = 8'($urandom);
    end else begin
      pix_valid = 1'b1;
      pix_data = pairs[0].data;
      pix_first = pairs[0].first;
      pix_last = pairs[0].last;
      pix_tag = 8'(pairs[0].tag);
      if (pix_ready === 1'b1) begin
        pair_taken[next] = pairs[0];
        gap_left = pairs[0].gap;
        void'(pairs.pop_front());
      end
    end

    // read requests
    rd_req_valid = 1'b0;
    rd_req_level = 2'($urandom);
    rd_req_x = 5'($urandom);
    rd_req_y = 5'($urandom);
    if ($urandom_range(0, 99) >= request_idle_percent) begin
      if (requests.size() > 0) begin
        request = requests.pop_front();
        rd_req_valid = 1'b1;
      end else if (polling) begin
        request.level = $urandom_range(0, 3);
        size = level_size(request.level);
        request.x = $urandom_range(0, size - 2);
        request.y = $urandom_range(0, size - 2);
        rd_req_valid = 1'b1;
      end
      if (rd_req_valid) begin
        rd_req_level = 2'(request.level);
        rd_req_x = 5'(request.x);
        rd_req_y = 5'(request.y);
        request_taken[next] = request;
      end
    end

    // bist
    bist_mode = bist_request;
    bist_sampled[next] = bist_request;
    bist_select = 10'($urandom);
    for (int group = 0; group < 3; group++) begin
      bist_op[group] = 2'd0;
      bist_addr[group] = 8'($urandom);
      bist_data[group] = 1'($urandom);
    end
    if (bist_active && bist_request && bist_commands.size() > 0) begin
      command = bist_commands.pop_front();
      bist_select = command.select;
      for (int group = 0; group < 3; group++) begin
        bist_op[group] = command.op[group];
        bist_addr[group] = 8'(command.address[group]);
        bist_data[group] = command.data[group];
      end
      apply_bist_command(command);
    end
  endfunction
