  // reset pins

  // Edge 1 is the first edge that samples a pin change. Ports take nothing from core edge 5 after the
  // fall to edge 4 after the rise, and ring beats sampled from ring edge 2 after the fall to edge 2
  // after the rise are lost.
  int core_reset_entry = 3;
  int core_reset_exit = 4;
  int ring_reset_entry = 0;
  int ring_reset_exit = 2;

  // Test mode bypasses the synchronizers, so every event of either reset comes two edges earlier. The
  // pin changes only while both resets are high, when both paths agree.
  function automatic void set_test_mode(bit value);
    test_mode = value;
    core_reset_entry = value ? 1 : 3;
    core_reset_exit = value ? 2 : 4;
    ring_reset_entry = value ? -2 : 0;
    ring_reset_exit = value ? 0 : 2;
  endfunction

  // minimum lengths, 4 ring + 6 core periods and 5 ring + 5 core periods
  int core_reset_min = 52;
  int ring_reset_min = 6;

  int core_reset_assert_at = -1;
  int core_reset_release_at = -1;
  int core_low_edge = 1;
  int core_high_edge = 32'h3fffffff;
  int core_resets = 0;

  int ring_reset_assert_at = -1;
  int ring_reset_release_at = -1;
  int ring_low_edge = 1;
  int ring_high_edge = 32'h3fffffff;

  // no port may take a transfer on these edges
  function automatic bit core_blocked(int edge_number);
    return edge_number > core_low_edge + core_reset_entry && edge_number < core_high_edge + core_reset_exit;
  endfunction

  // a transfer taken on these edges is cleared by the reset
  function automatic bit core_lost(int edge_number);
    return edge_number >= core_low_edge && edge_number < core_high_edge + core_reset_exit;
  endfunction

  function automatic void core_reset_step();
    if (cycle == core_reset_assert_at) begin
      rst_core_n = 1'b0;
      core_low_edge = cycle + 1;
      core_high_edge = 32'h3fffffff;
      core_resets++;
      stream_reset(cycle + 1);
      warp_reset(cycle + 1);
    end
    if (cycle == core_reset_release_at) begin
      rst_core_n = 1'b1;
      core_high_edge = cycle + 1;
    end
  endfunction

  function automatic bit ring_blocked(int edge_number);
    return edge_number > ring_low_edge + ring_reset_entry && edge_number < ring_high_edge + ring_reset_exit;
  endfunction

  // also called on a clk_core falling edge, from where the next ring edge still samples the pin first
  function automatic void ring_reset_fall();
    rst_ring_n = 1'b0;
    ring_low_edge = ring_cycle + 1;
    ring_high_edge = 32'h3fffffff;
    ring_reset(ring_cycle + 1);
  endfunction

  function automatic void ring_reset_step();
    if (ring_cycle == ring_reset_assert_at)
      ring_reset_fall();
    if (ring_cycle == ring_reset_release_at) begin
      rst_ring_n = 1'b1;
      ring_high_edge = ring_cycle + 1;
    end
    if (ring_cycle == ring_high_edge + 1 && error_blind_until == NEVER)
      error_blind_until = ring_core_at[ring_cycle] + 4;
  endfunction

  // holds the core reset pin low for length edges, from the next falling edge
  task automatic core_reset(int length);
    @(core_step_done);
    core_reset_assert_at = cycle + 1;
    core_reset_release_at = cycle + 1 + length;
    wait (cycle > core_reset_release_at);
  endtask

  task automatic ring_reset_pulse(int length);
    @(ring_step_done);
    ring_reset_assert_at = ring_cycle + 1;
    ring_reset_release_at = ring_cycle + 1 + length;
    wait (ring_cycle > ring_reset_release_at);
  endtask

  task automatic wait_core(int count);
    repeat (count) @(core_step_done);
  endtask

  task automatic wait_ring(int count);
    repeat (count) @(ring_step_done);
  endtask

  // both pins start low, long enough for either reset
  task automatic initial_reset();
    core_reset_assert_at = -1;
    ring_reset_assert_at = -1;
    stream_reset(1);
    fork
      begin
        wait (ring_cycle >= ring_reset_min + 2);
        @(negedge clk_ring);
        rst_ring_n = 1'b1;
        ring_high_edge = ring_cycle + 1;
      end
      begin
        wait (cycle >= core_reset_min + 4);
        @(negedge clk_core);
        rst_core_n = 1'b1;
        core_high_edge = cycle + 1;
      end
    join
    wait (cycle >= core_high_edge + core_reset_exit);
    wait (ring_cycle >= ring_high_edge + ring_reset_exit);
    @(core_step_done);
    checking = 1'b1;
  endtask
