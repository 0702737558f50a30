`timescale 1ns/1ps

module pyr_tb;
  import pyr_ref_pkg::*;

  // clocks and resets
  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_ring_n = 1'b0;

  // tile stream
  logic tile_valid = 1'b0;
  logic tile_ready;
  logic [95:0] tile_data = '0;

  // warp ports, indexed by port
  logic warp_req_valid [2] = '{1'b0, 1'b0};
  logic warp_req_ready [2];
  logic [12:0] warp_req_x [2] = '{13'd0, 13'd0};
  logic [12:0] warp_req_y [2] = '{13'd0, 13'd0};
  logic [1:0] warp_req_level [2] = '{2'd0, 2'd0};
  logic [1:0] warp_req_cam [2] = '{2'd0, 2'd0};
  logic [7:0] warp_req_tag [2] = '{8'd0, 8'd0};
  logic warp_rsp_valid [2];
  logic [13:0] warp_rsp_int [2];
  logic [15:0] warp_rsp_gx [2];
  logic [15:0] warp_rsp_gy [2];
  logic [22:0] warp_rsp_mag [2];
  logic [7:0] warp_rsp_tag [2];
  logic [7:0] warp_rsp_tile [2];
  logic [1:0] warp_rsp_status [2];

  // register ring
  logic ring_in_valid = 1'b0;
  logic [15:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [15:0] ring_out_data;

  // test pins
  logic test_mode = 1'b0;

  pyr_top dut (
    .clk_core         (clk_core),
    .clk_ring         (clk_ring),
    .rst_core_n       (rst_core_n),
    .rst_ring_n       (rst_ring_n),
    .tile_valid       (tile_valid),
    .tile_ready       (tile_ready),
    .tile_data        (tile_data),
    .warp0_req_valid  (warp_req_valid[0]),
    .warp0_req_ready  (warp_req_ready[0]),
    .warp0_req_x      (warp_req_x[0]),
    .warp0_req_y      (warp_req_y[0]),
    .warp0_req_level  (warp_req_level[0]),
    .warp0_req_cam    (warp_req_cam[0]),
    .warp0_req_tag    (warp_req_tag[0]),
    .warp0_rsp_valid  (warp_rsp_valid[0]),
    .warp0_rsp_int    (warp_rsp_int[0]),
    .warp0_rsp_gx     (warp_rsp_gx[0]),
    .warp0_rsp_gy     (warp_rsp_gy[0]),
    .warp0_rsp_mag    (warp_rsp_mag[0]),
    .warp0_rsp_tag    (warp_rsp_tag[0]),
    .warp0_rsp_tile   (warp_rsp_tile[0]),
    .warp0_rsp_status (warp_rsp_status[0]),
    .warp1_req_valid  (warp_req_valid[1]),
    .warp1_req_ready  (warp_req_ready[1]),
    .warp1_req_x      (warp_req_x[1]),
    .warp1_req_y      (warp_req_y[1]),
    .warp1_req_level  (warp_req_level[1]),
    .warp1_req_cam    (warp_req_cam[1]),
    .warp1_req_tag    (warp_req_tag[1]),
    .warp1_rsp_valid  (warp_rsp_valid[1]),
    .warp1_rsp_int    (warp_rsp_int[1]),
    .warp1_rsp_gx     (warp_rsp_gx[1]),
    .warp1_rsp_gy     (warp_rsp_gy[1]),
    .warp1_rsp_mag    (warp_rsp_mag[1]),
    .warp1_rsp_tag    (warp_rsp_tag[1]),
    .warp1_rsp_tile   (warp_rsp_tile[1]),
    .warp1_rsp_status (warp_rsp_status[1]),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data),
    .test_mode        (test_mode),
    .scan_en          (1'b0),
    .scan_in          ('0),
    .scan_out         ()
  );

  // run settings
  string test_name = "workload";
  int seed = 1;
  real core_period_ns = 0.8889;
  real ring_period_ns = 10.0;
  int error_count = 0;
  bit checking = 1'b0;

  function automatic void fail(string message);
    error_count++;
    $display("ERROR %0t core edge %0d: %s", $realtime, cycle, message);
    if (error_count >= 20)
      finish_run();
  endfunction

  function automatic void finish_run();
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", error_count);
    $finish;
  endfunction

  // edge counters
  int cycle = 0;
  int ring_cycle = 0;

  always @(posedge clk_core)
    cycle <= cycle + 1;

  always @(posedge clk_ring)
    ring_cycle <= ring_cycle + 1;

  `include "pyr_tb_reset.svh"
  `include "pyr_tb_stream.svh"
  `include "pyr_tb_warp.svh"
  `include "pyr_tb_ring.svh"
  `include "pyr_tb_tests.svh"

  // Tests wait for these events and change the stimulus after a step, so that the next step takes it.
  event core_step_done;
  event ring_step_done;

  // core step, between edges
  always @(negedge clk_core) begin
    core_reset_step();
    warp_response_step();
    stream_step();
    for (int port = 0; port < 2; port++)
      warp_request_step(port);
    arbitration_step();
    -> core_step_done;
  end

  // ring step, between edges
  always @(negedge clk_ring) begin
    ring_reset_step();
    ring_monitor_step();
    ring_driver_step();
    -> ring_step_done;
  end

  initial begin
    int watchdog_cycles;
    real ring_phase_ns;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period_ns));
    void'($urandom(seed));
    watchdog_cycles = test_watchdog(test_name);
    ring_phase_ns = real'($urandom_range(0, 999)) / 100.0;
    $display("test %s seed %0d clk_core %0.4f ns clk_ring %0.1f ns", test_name, seed, core_period_ns, ring_period_ns);

    fork
      forever #(core_period_ns / 2.0) clk_core = ~clk_core;
      begin
        #(ring_phase_ns);
        forever #(ring_period_ns / 2.0) clk_ring = ~clk_ring;
      end
      begin
        #(core_period_ns * watchdog_cycles);
        fail($sformatf("watchdog after %0d core cycles", watchdog_cycles));
        finish_run();
      end
    join_none

    run_test(test_name);
    finish_run();
  end

endmodule
