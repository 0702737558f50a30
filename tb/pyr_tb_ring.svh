  // register ring master

  typedef struct {
    logic [15:0] header;
    logic [15:0] low;
    logic [15:0] high;
    int id;
    int gap;
  } ring_frame_t;

  typedef struct {
    int out_edge;
    logic [15:0] beat;
    bit known;
    int id;
    int position;
  } ring_expect_t;

  localparam int UNIT_NODE = 10;
  localparam int REG_BIST_START = 8'h00;
  localparam int REG_ERROR = 8'h01;
  localparam int REG_LANE_STATE = 8'h02;
  localparam int REG_TILE_TAG = 8'h03;
  localparam int REG_BIST_SELECT = 8'h04;
  localparam int REG_BIST_STATUS = 8'h08;
  localparam int BIST_ENTRY_WINDOW = 64;

  ring_frame_t ring_queue [$];
  ring_frame_t ring_current;
  bit ring_sending = 1'b0;
  int ring_position = 0;
  int ring_wait = 0;
  int ring_next_id = 0;
  ring_expect_t ring_expect [$];
  int ring_core_at [int];
  int ring_header_edge [int];
  int ring_end_edge [int];
  logic [15:0] ring_low_half [int];
  logic [31:0] ring_answer [int];
  bit ring_done [int];
  bit ring_lost [int];
  int ring_answer_edge [int];
  int ring_resets = 0;
  logic [9:0] select_model [4] = '{10'h3ff, 10'h3ff, 10'h3ff, 10'h3ff};
  int status_lag_cycles = 0;

  always @(posedge clk_ring)
    ring_core_at[ring_cycle + 1] = cycle;

  function automatic bit register_known(int address);
    return address <= 8'h0b;
  endfunction

  function automatic logic [15:0] ring_expected(ring_frame_t frame, int position, output bit known);
    int kind;
    bit taken;
    logic [31:0] value;

    kind = int'(frame.header[15:14]);
    taken = frame.header[13:8] == 6'(UNIT_NODE) && (kind == 1 || kind == 2);
    known = 1'b1;
    if (position == 0)
      return taken ? {2'b11, frame.header[13:0]} : frame.header;
    if (!taken)
      return (position == 1) ? frame.low : frame.high;
    if (kind == 2) begin
      value = register_known(int'(frame.header[7:0])) ? {frame.high, frame.low} : 32'h0;
      return (position == 1) ? value[15:0] : value[31:16];
    end
    known = 1'b0;
    return 16'h0;
  endfunction

  function automatic void ring_driver_step();
    ring_expect_t expect_entry;
    logic [15:0] beat;
    bit known;

    if (!ring_sending && ring_queue.size() > 0 && !ring_blocked(ring_cycle + 1)) begin
      if (ring_wait < ring_queue[0].gap)
        ring_wait++;
      else begin
        ring_current = ring_queue.pop_front();
        ring_sending = 1'b1;
        ring_position = 0;
        ring_wait = 0;
      end
    end

    if (ring_sending) begin
      case (ring_position)
        0: beat = ring_current.header;
        1: beat = ring_current.low;
        default: beat = ring_current.high;
      endcase
      ring_in_valid = 1'b1;
      ring_in_data = beat;
      expect_entry.out_edge = ring_cycle + 2;
      expect_entry.beat = ring_expected(ring_current, ring_position, known);
      expect_entry.known = known;
      expect_entry.id = ring_current.id;
      expect_entry.position = ring_position;

      // a beat that the reset window swallows cuts its frame
      if (ring_blocked(ring_cycle + 1))
        ring_frame_lost(ring_current.id);
      else
        ring_expect.push_back(expect_entry);
      if (ring_position == 0)
        ring_header_edge[ring_current.id] = ring_cycle + 1;
      if (ring_position == 2) begin
        ring_end_edge[ring_current.id] = ring_cycle + 1;
        ring_sending = 1'b0;
      end
      ring_position++;
    end else begin
      ring_in_valid = 1'b0;
      ring_in_data = 16'($urandom);
    end
  endfunction

  function automatic void ring_frame_lost(int id);
    if (!ring_done.exists(id)) begin
      ring_done[id] = 1'b1;
      ring_lost[id] = 1'b1;
    end
  endfunction

  function automatic void ring_monitor_step();
    ring_expect_t expect_entry;

    while (ring_expect.size() > 0 && ring_expect[0].out_edge < ring_cycle) begin
      expect_entry = ring_expect.pop_front();
      fail($sformatf("ring: beat %0d of frame %0d never left", expect_entry.position, expect_entry.id));
      ring_frame_lost(expect_entry.id);
    end

    if (checking && ring_out_valid !== 1'b0 && ring_out_valid !== 1'b1)
      fail("ring_out_valid is unknown");

    if (ring_out_valid === 1'b1) begin
      if (ring_expect.size() > 0 && ring_expect[0].out_edge == ring_cycle) begin
        expect_entry = ring_expect.pop_front();
        if (expect_entry.known && ring_out_data !== expect_entry.beat)
          fail($sformatf("ring: beat %0d of frame %0d left as %h, expected %h", expect_entry.position,
                         expect_entry.id, ring_out_data, expect_entry.beat));
        if (expect_entry.position == 1)
          ring_low_half[expect_entry.id] = ring_out_data;
        if (expect_entry.position == 2 && !ring_lost.exists(expect_entry.id)) begin
          ring_answer[expect_entry.id] = {ring_out_data, ring_low_half[expect_entry.id]};
          ring_answer_edge[expect_entry.id] = ring_core_at[ring_cycle];
          ring_done[expect_entry.id] = 1'b1;
        end
      end else if (checking)
        fail($sformatf("ring: unexpected beat %h on ring edge %0d", ring_out_data, ring_cycle));
    end else if (ring_expect.size() > 0 && ring_expect[0].out_edge == ring_cycle) begin
      expect_entry = ring_expect.pop_front();
      fail($sformatf("ring: beat %0d of frame %0d missing on ring edge %0d", expect_entry.position,
                     expect_entry.id, ring_cycle));
      ring_frame_lost(expect_entry.id);
    end
  endfunction

  // a ring reset loses the beats sampled from edge 2 on (edge 0 in test mode), and their frames
  function automatic void ring_reset(int edge_number);
    for (int index = ring_expect.size() - 1; index >= 0; index--)
      if (ring_expect[index].out_edge > edge_number + ring_reset_entry + 1) begin
        ring_frame_lost(ring_expect[index].id);
        ring_expect.delete(index);
      end
    for (int lane = 0; lane < 4; lane++) begin
      error_must[lane] = 1'b0;
      error_may[lane] = 1'b0;
      select_model[lane] = 10'h3ff;
    end
    error_blind_until = NEVER;
    ring_resets++;
  endfunction

  task automatic ring_frame(input int kind, input int node, input int address, input logic [31:0] value,
                            input int gap, output logic [31:0] answer, output bit lost, output int id,
                            input bit urgent = 1'b0);
    ring_frame_t frame;

    frame.header = {2'(kind), 6'(node), 8'(address)};
    frame.low = value[15:0];
    frame.high = value[31:16];
    frame.gap = gap;
    frame.id = ring_next_id;
    id = ring_next_id;
    ring_next_id++;
    if (urgent)
      ring_queue.push_front(frame);
    else
      ring_queue.push_back(frame);
    while (!ring_done.exists(id))
      @(ring_step_done);
    lost = ring_lost.exists(id);
    answer = lost ? 32'h0 : ring_answer[id];
  endtask

  task automatic ring_read(input int address, output logic [31:0] value);
    bit lost;
    int id;

    ring_frame(1, UNIT_NODE, address, {$urandom}, 0, value, lost, id);
    if (lost)
      fail($sformatf("ring: read of register %h was lost", address));
  endtask

  task automatic ring_write(input int address, input logic [31:0] value);
    logic [31:0] answer;
    bit lost;
    int id;

    ring_frame(2, UNIT_NODE, address, value, 0, answer, lost, id);
    if (lost)
      fail($sformatf("ring: write of register %h was lost", address));
  endtask

  task automatic expect_register(input int address, input logic [31:0] mask, input logic [31:0] expected,
                                 input string name);
    logic [31:0] value;

    ring_read(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("register %s reads %h, expected %h under mask %h", name, value, expected, mask));
  endtask

  // the sticky flags must hold every certain discard and nothing impossible
  task automatic check_error_register();
    logic [31:0] value;

    wait_ring(16);
    ring_read(REG_ERROR, value);
    for (int lane = 0; lane < 4; lane++) begin
      if (error_must[lane] && !value[lane])
        fail($sformatf("ERROR bit %0d is clear after a discarded beat", lane));
      if (!error_must[lane] && !error_may[lane] && value[lane])
        fail($sformatf("ERROR bit %0d is set without a discarded beat", lane));
    end
    if (value[31:4] != 0)
      fail($sformatf("ERROR reads %h", value));
    ring_write(REG_ERROR, 32'hf);
    for (int lane = 0; lane < 4; lane++) begin
      error_must[lane] = 1'b0;
      error_may[lane] = 1'b0;
    end
  endtask

  // BIST

  function automatic void lane_bist_begin(int lane, int start_edge);
    if (lane_in_bist[lane])
      return;
    add_lane_event(lane, STATE_BIST, lane_resident[lane], start_edge, start_edge + BIST_ENTRY_WINDOW);
    lane_in_bist[lane] = 1'b1;
    lane_bist_settled[lane] = start_edge + BIST_ENTRY_WINDOW;
    lane_tile[lane] = -1;
  endfunction

  function automatic void lane_bist_end(int lane, int low, int high);
    add_lane_event(lane, STATE_EMPTY, 0, low, high);
    lane_in_bist[lane] = 1'b0;
    lane_resident[lane] = 0;
    lane_tile[lane] = -1;
  endfunction

  task automatic bist_start(input logic [3:0] lanes, output int start_edge);
    logic [31:0] answer;
    bit lost;
    int id;

    ring_frame(2, UNIT_NODE, REG_BIST_START, {28'h0, lanes}, 0, answer, lost, id);
    if (lost)
      fail("ring: BIST start was lost");
    start_edge = ring_core_at[ring_end_edge[id]];
    for (int lane = 0; lane < 4; lane++)
      if (lanes[lane])
        lane_bist_begin(lane, start_edge);
  endtask

  // polls the lanes until each shows its selected macros done, then checks the fail bits
  task automatic bist_wait(input logic [3:0] lanes, input logic [9:0] selected [4], input logic [9:0] failing [4],
                           input int start_edge, output int finish_edge);
    logic [31:0] value;
    bit lost;
    int id;
    bit running_seen [4];
    int last_running [4];
    int deadline;

    for (int lane = 0; lane < 4; lane++) begin
      running_seen[lane] = 1'b0;
      last_running[lane] = start_edge;
    end
    deadline = cycle + 9000;
    finish_edge = start_edge;
    while (lanes != 0) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (!lanes[lane])
          continue;
        ring_frame(1, UNIT_NODE, REG_BIST_STATUS + lane, 32'h0, 0, value, lost, id);
        if (lost)
          fail("ring: BIST status read was lost");
        if (value[31]) begin
          running_seen[lane] = 1'b1;
          last_running[lane] = ring_core_at[ring_header_edge[id]];
        end else if (running_seen[lane]
                     || ring_core_at[ring_header_edge[id]] > start_edge + status_lag_cycles + BIST_ENTRY_WINDOW) begin
          if (value[9:0] !== selected[lane] || value[25:16] !== failing[lane] || value[15:10] != 0
              || value[30:26] != 0)
            fail($sformatf("BIST_STATUS_%0d reads %h, expected done %h fail %h", lane, value, selected[lane],
                           failing[lane]));
          lane_bist_end(lane, last_running[lane] - status_lag_cycles, ring_answer_edge[id]);
          lanes[lane] = 1'b0;
          finish_edge = ring_answer_edge[id];
        end
      end
      if (cycle > deadline) begin
        fail($sformatf("BIST of lanes %b did not finish", lanes));
        break;
      end
    end
  endtask
