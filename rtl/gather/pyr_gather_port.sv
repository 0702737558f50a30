module pyr_gather_port (
  input  logic        clk_core,
  input  logic        reset,
  input  logic        rst_core_n,

  input  logic        req_valid,
  output logic        req_ready,
  input  logic [12:0] req_x,
  input  logic [12:0] req_y,
  input  logic [1:0]  req_level,
  input  logic [1:0]  req_cam,
  input  logic [7:0]  req_tag,

  output logic        want,
  output logic [1:0]  want_lane,
  input  logic        grant,

  output logic        issue_valid,
  output logic        issue_in_range,
  output logic [1:0]  issue_lane,
  output logic [1:0]  issue_level,
  output logic [4:0]  issue_x,
  output logic [4:0]  issue_y,
  output logic [1:0]  issue_swap,
  output logic [1:0]  issue_nearest,
  output logic [8:0]  issue_weight_x,
  output logic [8:0]  issue_weight_y,
  output logic [7:0]  issue_tag
);

  logic [1:0]        slot_full;
  logic [1:0][12:0]  slot_x;
  logic [1:0][12:0]  slot_y;
  logic [1:0][1:0]   slot_level;
  logic [1:0][1:0]   slot_cam;
  logic [1:0][7:0]   slot_tag;
  logic              read_slot;
  logic              write_slot;

  logic              head_valid;
  logic [12:0]       head_x;
  logic [12:0]       head_y;
  logic [1:0]        head_level;
  logic [1:0]        head_cam;
  logic [7:0]        head_tag;

  logic              accept;
  logic              pop;
  logic [1:0]        slot_full_next;

  logic [4:0]  last_index;
  logic        in_range;
  logic        edge_x;
  logic        edge_y;
  logic [4:0]  quad_x;
  logic [4:0]  quad_y;
  logic [8:0]  weight_x;
  logic [8:0]  weight_y;
  logic        swap_x;
  logic        nearest_x;
  logic        nearest_y;

  // skid buffer head
  assign head_valid = slot_full[read_slot];
  assign head_x = slot_x[read_slot];
  assign head_y = slot_y[read_slot];
  assign head_level = slot_level[read_slot];
  assign head_cam = slot_cam[read_slot];
  assign head_tag = slot_tag[read_slot];

  // range check and edge rule
  assign last_index = 5'd31 >> head_level;

  always_comb begin
    if (head_level == 2'd0) begin
      in_range = (head_x[12:8] != 5'd31) && (head_y[12:8] != 5'd31);
    end else begin
      in_range = (head_x[12:8] <= last_index) && (head_y[12:8] <= last_index);
    end
  end

  assign edge_x = (head_level != 2'd0) && (head_x[12:8] == last_index);
  assign edge_y = (head_level != 2'd0) && (head_y[12:8] == last_index);
  assign quad_x = edge_x ? head_x[12:8] - 5'd1 : head_x[12:8];
  assign quad_y = edge_y ? head_y[12:8] - 5'd1 : head_y[12:8];
  assign weight_x = edge_x ? 9'd256 : {1'b0, head_x[7:0]};
  assign weight_y = edge_y ? 9'd256 : {1'b0, head_y[7:0]};

  // bank order of the quad
  assign swap_x = quad_x[0] ^ (head_level == 2'd2);
  assign nearest_x = weight_x[8] | weight_x[7];
  assign nearest_y = weight_y[8] | weight_y[7];

  // arbitration request
  assign want = head_valid && in_range;
  assign want_lane = head_cam;
  assign pop = head_valid && (!in_range || grant);

  // skid buffer
  assign accept = req_valid && req_ready;

  always_comb begin
    slot_full_next = slot_full;
    if (pop) begin
      slot_full_next[read_slot] = 1'b0;
    end
    if (accept) begin
      slot_full_next[write_slot] = 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (reset) begin
      slot_full <= '0;
      read_slot <= 1'b0;
      write_slot <= 1'b0;
    end else begin
      slot_full <= slot_full_next;
      read_slot <= read_slot ^ pop;
      write_slot <= write_slot ^ accept;
    end
  end

  // an empty slot follows the request pins, so that the pop decision never
  // reaches the data enables
  always_ff @(posedge clk_core) begin
    for (int slot = 0; slot < 2; slot++) begin
      if (!slot_full[slot]) begin
        slot_x[slot] <= req_x;
        slot_y[slot] <= req_y;
        slot_level[slot] <= req_level;
        slot_cam[slot] <= req_cam;
        slot_tag[slot] <= req_tag;
      end
    end
  end

  // ready falls with the reset pin one cycle ahead, so that no request is taken
  // while the registered reset holds the buffer empty
  always_ff @(posedge clk_core) begin
    req_ready <= rst_core_n && (reset || !(&slot_full_next));
  end

  // decode register
  always_ff @(posedge clk_core) begin
    if (reset) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= pop;
    end
  end

  always_ff @(posedge clk_core) begin
    issue_in_range <= in_range;
    issue_lane <= head_cam;
    issue_level <= head_level;
    issue_x <= quad_x;
    issue_y <= quad_y;
    issue_swap <= {quad_y[0], swap_x};
    issue_nearest <= {quad_y[0] ^ nearest_y, swap_x ^ nearest_x};
    issue_weight_x <= weight_x;
    issue_weight_y <= weight_y;
    issue_tag <= head_tag;
  end

  assert property (@(posedge clk_core) disable iff (reset) !accept || !slot_full[write_slot]);

endmodule
