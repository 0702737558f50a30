`timescale 1ns/1ps

module pyr_lane_tb;
  import pyr_ref_pkg::*;

  localparam int PAIRS = 648;
  localparam int READY_DELAY = 22;
  localparam int ANSWER_DELAY = 4;
  localparam int MACROS = 10;

  localparam logic [1:0] EMPTY = 2'd0;
  localparam logic [1:0] BUILDING = 2'd1;
  localparam logic [1:0] READY = 2'd2;
  localparam logic [1:0] BIST = 2'd3;

  logic clk_core = 1'b0;
  logic rst_core_n = 1'b0;

  // pixel port
  logic pix_valid = 1'b0;
  logic pix_ready;
  logic [19:0] pix_data = '0;
  logic pix_first = 1'b0;
  logic pix_last = 1'b0;
  logic [7:0] pix_tag = '0;

  // read port
  logic rd_req_valid = 1'b0;
  logic [1:0] rd_req_level = '0;
  logic [4:0] rd_req_x = '0;
  logic [4:0] rd_req_y = '0;
  logic rd_rsp_valid;
  logic [1:0] rd_rsp_status;
  logic [255:0] rd_rsp_data;
  logic [7:0] rd_rsp_tile;

  // bist port
  logic bist_mode = 1'b0;
  logic [9:0] bist_select = '0;
  logic [1:0] bist_op [3] = '{2'd0, 2'd0, 2'd0};
  logic [7:0] bist_addr [3] = '{8'd0, 8'd0, 8'd0};
  logic bist_data [3] = '{1'b0, 1'b0, 1'b0};
  logic [9:0] bist_fail;

  // status
  logic [1:0] stat_state;
  logic [7:0] stat_tile;

  pyr_lane dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .pix_valid     (pix_valid),
    .pix_ready     (pix_ready),
    .pix_data      (pix_data),
    .pix_first     (pix_first),
    .pix_last      (pix_last),
    .pix_tag       (pix_tag),
    .rd_req_valid  (rd_req_valid),
    .rd_req_level  (rd_req_level),
    .rd_req_x      (rd_req_x),
    .rd_req_y      (rd_req_y),
    .rd_rsp_valid  (rd_rsp_valid),
    .rd_rsp_status (rd_rsp_status),
    .rd_rsp_data   (rd_rsp_data),
    .rd_rsp_tile   (rd_rsp_tile),
    .bist_mode     (bist_mode),
    .bist_select   (bist_select),
    .bist_l0_op    (bist_op[0]),
    .bist_l0_addr  (bist_addr[0]),
    .bist_l0_data  (bist_data[0]),
    .bist_up_op    (bist_op[1]),
    .bist_up_addr  (bist_addr[1][6:0]),
    .bist_up_data  (bist_data[1]),
    .bist_lb_op    (bist_op[2]),
    .bist_lb_addr  (bist_addr[2][4:0]),
    .bist_lb_data  (bist_data[2]),
    .bist_fail     (bist_fail),
    .stat_state    (stat_state),
    .stat_tile     (stat_tile),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      ()
  );

  // run settings
  string test_name = "stalls";
  int seed = 1;
  real core_period_ns = 0.8889;
  int error_count = 0;
  int cycle = 0;

  always @(posedge clk_core)
    cycle <= cycle + 1;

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

  `include "pyr_lane_tb_model.svh"
  `include "pyr_lane_tb_tests.svh"

  event step_done;

  // Outputs are read and inputs changed at the falling edge, so every transfer is known before the
  // rising edge that takes it. The edge that follows this step is cycle + 1.
  always @(negedge clk_core) begin
    model_step();
    check_step();
    drive_step();
    -> step_done;
  end

  initial begin
    int watchdog_cycles;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period_ns));
    void'($urandom(seed));
    watchdog_cycles = test_watchdog(test_name);
    $display("test %s seed %0d clk_core %0.4f ns", test_name, seed, core_period_ns);

    fork
      forever #(core_period_ns / 2.0) clk_core = ~clk_core;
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
