`timescale 1ns/1ps

module bist_results_tb;

  localparam int UNIT_NODE = 10;
  localparam int REG_BIST_START = 8'h00;
  localparam int REG_BIST_SELECT = 8'h04;
  localparam int REG_BIST_STATUS = 8'h08;
  localparam int DEADLINE = 9000;

  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_ring_n = 1'b0;
  logic ring_in_valid = 1'b0;
  logic [15:0] ring_in_data = '0;
  wire ring_out_valid;
  wire [15:0] ring_out_data;
  int cycle = 0;
  int errors = 0;
  logic [15:0] out_beats [$];
  string mode = "both";

  // tile stream and warp ports stay idle
  pyr_top dut (
    .clk_core         (clk_core),
    .clk_ring         (clk_ring),
    .rst_core_n       (rst_core_n),
    .rst_ring_n       (rst_ring_n),
    .tile_valid       (1'b0),
    .tile_ready       (),
    .tile_data        (96'd0),
    .warp0_req_valid  (1'b0),
    .warp0_req_ready  (),
    .warp0_req_x      (13'd0),
    .warp0_req_y      (13'd0),
    .warp0_req_level  (2'd0),
    .warp0_req_cam    (2'd0),
    .warp0_req_tag    (8'd0),
    .warp0_rsp_valid  (),
    .warp0_rsp_int    (),
    .warp0_rsp_gx     (),
    .warp0_rsp_gy     (),
    .warp0_rsp_mag    (),
    .warp0_rsp_tag    (),
    .warp0_rsp_tile   (),
    .warp0_rsp_status (),
    .warp1_req_valid  (1'b0),
    .warp1_req_ready  (),
    .warp1_req_x      (13'd0),
    .warp1_req_y      (13'd0),
    .warp1_req_level  (2'd0),
    .warp1_req_cam    (2'd0),
    .warp1_req_tag    (8'd0),
    .warp1_rsp_valid  (),
    .warp1_rsp_int    (),
    .warp1_rsp_gx     (),
    .warp1_rsp_gy     (),
    .warp1_rsp_mag    (),
    .warp1_rsp_tag    (),
    .warp1_rsp_tile   (),
    .warp1_rsp_status (),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data),
    .test_mode        (1'b0),
    .scan_en          (1'b0),
    .scan_in          ('0),
    .scan_out         ()
  );

  // 888 ps core clock, as the bench rounds it to whole picoseconds
  always #0.444 clk_core = ~clk_core;
  always #5.0 clk_ring = ~clk_ring;

  always @(posedge clk_core)
    cycle <= cycle + 1;

  always @(negedge clk_ring)
    if (ring_out_valid === 1'b1)
      out_beats.push_back(ring_out_data);

  function automatic void error(string message);
    errors++;
    $display("ERROR core edge %0d: %s", cycle, message);
  endfunction

  // one frame out and its answer back, with the core edges of its last beat in and out
  task automatic ring_frame(input int kind, input int address, input logic [31:0] value, output logic [31:0] answer,
                            output int sent_edge, output int answer_edge);
    logic [15:0] beats [3];

    out_beats.delete();
    beats[0] = {2'(kind), 6'(UNIT_NODE), 8'(address)};
    beats[1] = value[15:0];
    beats[2] = value[31:16];
    foreach (beats[index]) begin
      @(negedge clk_ring);
      ring_in_valid = 1'b1;
      ring_in_data = beats[index];
    end
    @(posedge clk_ring);
    sent_edge = cycle;
    @(negedge clk_ring);
    ring_in_valid = 1'b0;

    for (int wait_cycles = 0; wait_cycles < 8 && out_beats.size() < 3; wait_cycles++)
      @(negedge clk_ring);
    answer_edge = cycle;
    answer = '0;
    if (out_beats.size() != 3)
      error($sformatf("%0d beats answer the frame for register %h", out_beats.size(), address));
    else if (out_beats[0] !== {2'b11, 6'(UNIT_NODE), 8'(address)})
      error($sformatf("answer header %h to the frame for register %h", out_beats[0], address));
    else
      answer = {out_beats[2], out_beats[1]};
  endtask

  task automatic ring_write(input int address, input logic [31:0] value);
    logic [31:0] answer;
    int sent_edge;
    int answer_edge;

    ring_frame(2, address, value, answer, sent_edge, answer_edge);
    if (answer !== value)
      error($sformatf("write of %h to register %h answered %h", value, address, answer));
  endtask

  // starts the lanes and polls them until each shows running and then stops
  task automatic bist_run(input string label, input logic [3:0] lanes, input logic [9:0] selected [4]);
    logic [31:0] answer;
    logic [31:0] status [4];
    int start_edge;
    int answer_edge;
    int sent_edge;
    int done_edge [4][10];
    int finish_edge;
    bit running_seen [4];
    logic [3:0] waiting;

    for (int lane = 0; lane < 4; lane++) begin
      running_seen[lane] = 1'b0;
      status[lane] = '0;
      for (int macro = 0; macro < 10; macro++)
        done_edge[lane][macro] = -1;
      if (lanes[lane])
        ring_write(REG_BIST_SELECT + lane, {22'd0, selected[lane]});
    end
    ring_frame(2, REG_BIST_START, {28'd0, lanes}, answer, start_edge, answer_edge);

    waiting = lanes;
    finish_edge = start_edge;
    while (waiting != 0 && cycle < start_edge + DEADLINE) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (!waiting[lane])
          continue;
        ring_frame(1, REG_BIST_STATUS + lane, 32'd0, answer, sent_edge, answer_edge);
        if (answer[31] === 1'b1) begin
          running_seen[lane] = 1'b1;
        end else if (!running_seen[lane]) begin
          continue;
        end
        for (int macro = 0; macro < 10; macro++)
          if (answer[macro] === 1'b1 && done_edge[lane][macro] < 0)
            done_edge[lane][macro] = answer_edge;
        if (answer[31] === 1'b0) begin
          status[lane] = answer;
          waiting[lane] = 1'b0;
          finish_edge = answer_edge;
        end
      end
    end

    for (int lane = 0; lane < 4; lane++) begin
      if (!lanes[lane])
        continue;
      if (waiting[lane]) begin
        error($sformatf("%s: BIST of lane %0d did not finish within %0d cycles", label, lane, DEADLINE));
        continue;
      end
      if (status[lane][9:0] !== selected[lane] || status[lane][15:10] !== 6'd0 || status[lane][30:26] !== 5'd0)
        error($sformatf("%s: BIST_STATUS_%0d reads %h for select %h", label, lane, status[lane], selected[lane]));
      for (int macro = 0; macro < 10; macro++)
        if (selected[lane][macro])
          $display("RESULT %s lane %0d macro %0d done %b fail %b cycles %0d", label, lane, macro,
                   status[lane][macro], status[lane][16 + macro],
                   done_edge[lane][macro] < 0 ? -1 : done_edge[lane][macro] - start_edge);
    end
    $display("TOTAL %s lanes %b cycles %0d", label, lanes, finish_edge - start_edge);
  endtask

  initial begin
    logic [9:0] selected [4];

    void'($value$plusargs("mode=%s", mode));
    $display("mode %s", mode);

    // both resets together, well beyond their minimum lengths
    repeat (20) @(posedge clk_ring);
    @(negedge clk_ring);
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    repeat (10) @(posedge clk_ring);

    // every macro started alone
    if (mode == "both" || mode == "alone")
      for (int lane = 0; lane < 4; lane++)
        for (int macro = 0; macro < 10; macro++) begin
          for (int other = 0; other < 4; other++)
            selected[other] = 10'd0;
          selected[lane][macro] = 1'b1;
          bist_run("alone", 4'(1 << lane), selected);
        end

    // all 40 together
    if (mode == "both" || mode == "all") begin
      for (int lane = 0; lane < 4; lane++)
        selected[lane] = 10'h3ff;
      bist_run("all", 4'hf, selected);
    end

    if (errors == 0)
      $display("DRIVER DONE");
    else
      $display("DRIVER FAIL %0d errors", errors);
    $finish;
  end

endmodule
