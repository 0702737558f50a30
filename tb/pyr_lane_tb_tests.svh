  // helpers shared by the tests

  function automatic int test_watchdog(string name);
    case (name)
      "stalls": return 30000;
      "states": return 30000;
      "bist": return 30000;
      default: return 1000;
    endcase
  endfunction

  task automatic wait_steps(int count);
    repeat (count)
      @(step_done);
  endtask

  // holds the pin low for `length` edges and drops what the source had not sent
  task automatic reset_lane(int length);
    pairs.delete();
    gap_left = 0;
    requests.delete();
    reset_request = 1'b1;
    wait_steps(length);
    reset_request = 1'b0;
  endtask

  function automatic int gap_after(string pattern, int pair);
    int row_gaps [4] = '{1, 2, 3, 5};

    case (pattern)
      "even": return pair % 2 == 0 ? 1 : 0;
      "odd": return pair % 2 == 1 ? 1 : 0;
      "rows": return row_gaps[(pair / 18) % 4];
      "random": return $urandom_range(0, 9) < 3 ? $urandom_range(1, 6) : 0;
      "long": return (pair == 0 || pair == 324 || pair == 646) ? 40 : 0;
      default: return 0;
    endcase
  endfunction

  // queues the pairs of one tile and returns its index in `pyramids`
  function automatic int send_tile(tile_image tile, int tag, string pattern, int pair_count = PAIRS);
    pair_t pair;
    int row;
    int column;

    pyramids.push_back(pyramid_reference::build(tile));
    for (int index = 0; index < pair_count; index++) begin
      row = index / 18;
      column = 2 * (index % 18);
      pair.data = {10'(tile.pixel[row][column + 1]), 10'(tile.pixel[row][column])};
      pair.first = index == 0;
      pair.last = index == PAIRS - 1;
      pair.tag = tag;
      pair.tile = pyramids.size() - 1;
      pair.gap = gap_after(pattern, index);
      pairs.push_back(pair);
    end
    return pyramids.size() - 1;
  endfunction

  task automatic wait_sent();
    while (pairs.size() > 0 || gap_left > 0)
      @(step_done);
  endtask

  task automatic wait_state(logic [1:0] state, int timeout);
    int deadline;

    deadline = cycle + timeout;
    while (model_state != state && cycle < deadline)
      @(step_done);
    if (model_state != state)
      fail($sformatf("the lane did not reach state %0d", state));
  endtask

  // every quad of every level in random order
  task automatic read_back();
    request_t all [$];
    request_t request;

    for (int level = 0; level < LEVELS; level++)
      for (int y = 0; y <= level_size(level) - 2; y++)
        for (int x = 0; x <= level_size(level) - 2; x++) begin
          request.level = level;
          request.x = x;
          request.y = y;
          all.push_back(request);
        end
    all.shuffle();
    foreach (all[index])
      requests.push_back(all[index]);
    while (requests.size() > 0)
      @(step_done);
    wait_steps(ANSWER_DELAY + 2);
  endtask

  task automatic build_and_read(tile_image tile, int tag, string pattern);
    int index;

    polling = 1'b1;
    index = send_tile(tile, tag, pattern);
    wait_sent();
    wait_state(READY, 200);
    polling = 1'b0;
    request_idle_percent = 10;
    read_back();
    request_idle_percent = 0;
    if (!ok_answers.exists(index))
      fail($sformatf("tile %0d never answered OK", tag));
  endtask

  function automatic bist_command_t idle_command();
    bist_command_t command;

    command.select = '0;
    for (int group = 0; group < 3; group++) begin
      command.op[group] = 2'd0;
      command.address[group] = 0;
      command.data[group] = 1'b0;
    end
    return command;
  endfunction

  // one pass over every word of each size at once, the smaller sizes repeating their words
  function automatic void bist_pass(logic [9:0] select, logic [1:0] op, bit data, bit descending = 1'b0);
    bist_command_t command;

    for (int step = 0; step < 256; step++) begin
      command = idle_command();
      command.select = select;
      for (int group = 0; group < 3; group++) begin
        command.op[group] = op;
        command.address[group] = descending ? group_words(group) - 1 - step % group_words(group)
                                            : step % group_words(group);
        command.data[group] = data;
      end
      bist_commands.push_back(command);
    end
  endfunction

  task automatic bist_enter();
    bist_request = 1'b1;
    while (!bist_active)
      @(step_done);
  endtask

  // leaves time for the compare of the last read before bist_mode falls
  task automatic bist_leave();
    while (bist_commands.size() > 0)
      @(step_done);
    wait_steps(8);
    bist_request = 1'b0;
    while (bist_active)
      @(step_done);
    wait_steps(2);
  endtask

  task automatic print_summary();
    $display("pairs taken %0d, answers checked %0d, bist reads %0d", pairs_taken, answers, bist_reads);
  endtask

  task automatic run_test(string name);
    forget_contents();
    case (name)
      "stalls": test_stalls();
      "states": test_states();
      "bist": test_bist();
      default: fail($sformatf("unknown test %s", name));
    endcase
    print_summary();
  endtask

  // gaps after every pair position of a row, even ones included
  task automatic test_stalls();
    string patterns [5] = '{"none", "even", "rows", "random", "long"};
    int first;
    int second;

    reset_lane(3);
    polling = 1'b1;
    wait_steps(20);

    foreach (patterns[index])
      build_and_read(pyramid_reference::any_tile(), 16 + index, patterns[index]);
    build_and_read(pyramid_reference::block_tile(), 31, "even");

    // two tiles back to back under a request every cycle
    polling = 1'b1;
    first = send_tile(pyramid_reference::random_tile(), 40, "odd");
    second = send_tile(pyramid_reference::stripe_tile(1'b0), 41, "even");
    wait_sent();
    wait_state(READY, 200);
    polling = 1'b0;
    read_back();
    if (!ok_answers.exists(first))
      fail("the first of two tiles back to back never answered OK");
  endtask

  // reset, restarts and the end of a build
  task automatic test_states();
    int base;

    reset_lane(1);
    polling = 1'b1;
    wait_steps(16);

    build_and_read(pyramid_reference::smooth_tile(), 1, "random");

    // a first pair in the middle of a tile, and one while READY
    polling = 1'b1;
    void'(send_tile(pyramid_reference::random_tile(), 2, "even", 301));
    build_and_read(pyramid_reference::random_tile(), 3, "odd");
    build_and_read(pyramid_reference::stripe_tile(1'b1), 4, "none");

    // one reset edge in the middle of a build, a pair and a request in the first cycle after it
    polling = 1'b1;
    base = pairs_taken;
    void'(send_tile(pyramid_reference::random_tile(), 5, "rows"));
    while (pairs_taken < base + 200)
      @(step_done);
    reset_lane(1);
    build_and_read(pyramid_reference::random_tile(), 6, "even");

    // a longer reset under a read sweep
    polling = 1'b0;
    fork
      read_back();
      begin
        wait_steps(200);
        reset_lane(3);
      end
    join
    polling = 1'b1;
    wait_steps(20);
    build_and_read(pyramid_reference::block_tile(), 7, "random");
  endtask

  // bist commands at the lane's ports, with the build and the read port around them
  task automatic test_bist();
    bist_command_t command;
    logic [9:0] subset;
    int group;

    reset_lane(2);
    build_and_read(pyramid_reference::random_tile(), 9, "even");

    // solid backgrounds from READY under a request every cycle, without a fail
    polling = 1'b1;
    bist_enter();
    bist_pass(10'h3ff, 2'd1, 1'b0);
    bist_pass(10'h3ff, 2'd2, 1'b0);
    bist_pass(10'h3ff, 2'd1, 1'b1, 1'b1);
    bist_pass(10'h3ff, 2'd2, 1'b1, 1'b1);
    bist_leave();

    // a write under part of the select, then a read of all, which fails the rest
    subset = 10'b10_0110_1001;
    bist_enter();
    bist_pass(subset, 2'd1, 1'b0);
    bist_pass(10'h3ff, 2'd2, 1'b0);
    bist_leave();

    // nothing selected writes nothing, and a wrong expectation fails only the selected macro, here the
    // even ones
    bist_enter();
    bist_pass(10'h000, 2'd1, 1'b1);
    bist_pass(10'h000, 2'd2, 1'b1);
    for (int macro = 0; macro < MACROS; macro++) begin
      group = macro < 4 ? 0 : macro < 8 ? 1 : 2;
      command = idle_command();
      command.select = 10'd1 << macro;
      command.op[group] = 2'd2;
      command.address[group] = 3 + macro;
      command.data[group] = macro % 2 == 0 ? subset[macro] : !subset[macro];
      bist_commands.push_back(command);
    end
    bist_leave();

    // random selects, operations and backgrounds
    bist_enter();
    bist_pass(10'h3ff, 2'd1, 1'b1);
    for (int step = 0; step < 400; step++) begin
      command = idle_command();
      command.select = 10'($urandom);
      for (int group_index = 0; group_index < 3; group_index++) begin
        command.op[group_index] = 2'($urandom_range(0, 2));
        command.address[group_index] = $urandom_range(0, group_words(group_index) - 1);
        command.data[group_index] = 1'($urandom);
      end
      bist_commands.push_back(command);
    end
    bist_leave();

    // an aborted build, then the next tile held at the pixel port during BIST
    polling = 1'b1;
    void'(send_tile(pyramid_reference::random_tile(), 10, "rows", 200));
    wait_sent();
    wait_steps(5);
    bist_enter();
    void'(send_tile(pyramid_reference::smooth_tile(), 11, "none"));
    bist_pass(10'h3ff, 2'd1, 1'b1);
    bist_pass(10'h3ff, 2'd2, 1'b1);
    bist_leave();
    wait_state(BUILDING, 10);
    wait_sent();
    wait_state(READY, 200);
    polling = 1'b0;
    read_back();
  endtask
