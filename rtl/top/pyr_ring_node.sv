module pyr_ring_node (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         bridge_rst_n,

  input  logic         ring_in_valid,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [15:0]  ring_out_data,

  input  logic         status_valid,
  input  logic [127:0] status_data,

  output logic         command_valid,
  input  logic         command_ready,
  output logic [43:0]  command_data
);

  localparam logic [5:0] NODE_ADDRESS = 6'h0a;

  localparam logic [1:0] KIND_READ   = 2'd1;
  localparam logic [1:0] KIND_WRITE  = 2'd2;
  localparam logic [1:0] KIND_ANSWER = 2'd3;

  localparam logic [7:0] ADDRESS_BIST_START = 8'h00;
  localparam logic [7:0] ADDRESS_ERROR      = 8'h01;
  localparam logic [7:0] ADDRESS_LAST       = 8'h0b;

  logic        in_valid;
  logic [15:0] in_data;
  logic [1:0]  position;
  logic        header;
  logic        header_hit;
  logic        frame_hit;
  logic        frame_write;
  logic        frame_known;
  logic [7:0]  frame_address;
  logic [9:0]  write_low;
  logic [31:0] read_value;
  logic [31:0] register_value;
  logic        write_strobe;
  logic [15:0] answer_data;

  logic [9:0]  bist_select [4];
  logic [3:0]  error;
  logic [3:0]  start_pending;
  logic [9:0]  start_select [4];
  logic [3:0]  start_write;

  logic [7:0]  status_lane_state;
  logic [31:0] status_lane_tile;
  logic [39:0] status_done;
  logic [39:0] status_fail;
  logic [3:0]  status_running;
  logic [3:0]  status_discard;

  assign {status_discard, status_running, status_fail, status_done, status_lane_tile,
          status_lane_state} = status_data;

  // input register
  always_ff @(posedge clk) begin
    if (!rst_n)
      in_valid <= 1'b0;
    else
      in_valid <= ring_in_valid;
  end

  always_ff @(posedge clk) begin
    if (ring_in_valid)
      in_data <= ring_in_data;
  end

  // frame position
  // a cycle without a beat ends any frame, so the node finds the next header
  // after a short frame
  assign header = in_valid && (position == 2'd0);
  assign header_hit = (in_data[13:8] == NODE_ADDRESS)
                   && (in_data[15:14] == KIND_READ || in_data[15:14] == KIND_WRITE);

  always_ff @(posedge clk) begin
    if (!rst_n || !in_valid)
      position <= 2'd0;
    else if (position == 2'd2)
      position <= 2'd0;
    else
      position <= position + 2'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_hit     <= 1'b0;
      frame_write   <= 1'b0;
      frame_address <= 8'd0;
    end else if (header) begin
      frame_hit     <= header_hit;
      frame_write   <= in_data[15:14] == KIND_WRITE;
      frame_address <= in_data[7:0];
    end
  end

  assign frame_known = frame_address <= ADDRESS_LAST;

  // register read
  always_comb begin
    register_value = 32'd0;
    case (in_data[7:0])
      8'h01: register_value = {28'd0, error};
      8'h02: register_value = {24'd0, status_lane_state};
      8'h03: register_value = status_lane_tile;
      8'h04: register_value = {22'd0, bist_select[0]};
      8'h05: register_value = {22'd0, bist_select[1]};
      8'h06: register_value = {22'd0, bist_select[2]};
      8'h07: register_value = {22'd0, bist_select[3]};
      8'h08: register_value = {status_running[0], 5'd0, status_fail[9:0], 6'd0, status_done[9:0]};
      8'h09: register_value = {status_running[1], 5'd0, status_fail[19:10], 6'd0, status_done[19:10]};
      8'h0a: register_value = {status_running[2], 5'd0, status_fail[29:20], 6'd0, status_done[29:20]};
      8'h0b: register_value = {status_running[3], 5'd0, status_fail[39:30], 6'd0, status_done[39:30]};
      default: register_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (header)
      read_value <= register_value;
  end

  always_ff @(posedge clk) begin
    if (in_valid && position == 2'd1)
      write_low <= in_data[9:0];
  end

  // answer
  always_comb begin
    answer_data = in_data;
    if (header && header_hit)
      answer_data = {KIND_ANSWER, in_data[13:0]};
    else if (frame_hit && position == 2'd1)
      answer_data = !frame_write ? read_value[15:0] : frame_known ? in_data : 16'd0;
    else if (frame_hit && position == 2'd2)
      answer_data = !frame_write ? read_value[31:16] : frame_known ? in_data : 16'd0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      ring_out_valid <= 1'b0;
    else
      ring_out_valid <= in_valid;
  end

  always_ff @(posedge clk) begin
    if (in_valid)
      ring_out_data <= answer_data;
  end

  // register write
  assign write_strobe = in_valid && (position == 2'd2) && frame_hit && frame_write;
  assign start_write = (write_strobe && frame_address == ADDRESS_BIST_START) ? write_low[3:0] : 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int lane = 0; lane < 4; lane++)
        bist_select[lane] <= 10'h3ff;
    end else if (write_strobe && frame_address[7:2] == 6'd1) begin
      bist_select[frame_address[1:0]] <= write_low;
    end
  end

  // a new discard wins over a clear in the same cycle
  always_ff @(posedge clk) begin
    if (!rst_n)
      error <= 4'd0;
    else
      error <= (error & ~((write_strobe && frame_address == ADDRESS_ERROR) ? write_low[3:0] : 4'd0))
             | (status_valid ? status_discard : 4'd0);
  end

  // start commands to the core
  // a second start of a lane whose start is still pending merges with it
  always_ff @(posedge clk) begin
    if (!bridge_rst_n)
      start_pending <= 4'd0;
    else if (command_valid && command_ready)
      start_pending <= start_write;
    else
      start_pending <= start_pending | start_write;
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (start_write[lane] && (!start_pending[lane] || command_ready))
        start_select[lane] <= bist_select[lane];
    end
  end

  assign command_valid = |start_pending;
  assign command_data = {start_select[3], start_select[2], start_select[1], start_select[0], start_pending};

endmodule
