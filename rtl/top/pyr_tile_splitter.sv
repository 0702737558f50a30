module pyr_tile_splitter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_early_n,

  input  logic         tile_valid,
  output logic         tile_ready,
  input  logic [91:0]  tile_data,

  input  logic [3:0]   bist_mode,
  output logic [3:0]   discard,

  output logic [3:0]   pix_valid,
  input  logic [3:0]   pix_ready,
  output logic [79:0]  pix_data,
  output logic [3:0]   pix_first,
  output logic [3:0]   pix_last,
  output logic [31:0]  pix_tag
);

  logic [91:0] slot_data [2];
  logic [1:0]  slot_held;
  logic [1:0]  slot_valid;
  logic        offer_valid;
  logic        offer_ready;
  logic        landed;
  logic        landed_slot;
  logic        head;
  logic [1:0]  held;
  logic [1:0]  held_after;
  logic        landing;
  logic        beat_valid;
  logic [91:0] beat;
  logic [3:0]  lane_taken;
  logic        beat_taken;

  // port registers
  // the offered beat is written into a free slot and tile_valid is only
  // registered, so that no port pin drives logic ahead of a register; the
  // beat is counted in its slot one cycle later, when landed is known
  always_ff @(posedge clk) begin
    offer_valid <= tile_valid;
    offer_ready <= tile_ready;
    landed_slot <= landing;
  end

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    always_ff @(posedge clk) begin
      if (!slot_valid[slot])
        slot_data[slot] <= tile_data;
    end

    assign slot_valid[slot] = slot_held[slot] || (landed && (landed_slot == 1'(slot)));
  end

  // skid buffer
  assign landed = offer_valid && offer_ready;
  assign held = {1'b0, slot_valid[0]} + {1'b0, slot_valid[1]};
  assign landing = head ^ held[0];
  assign beat_valid = slot_valid[head];
  assign beat = slot_data[head];
  assign beat_taken = |lane_taken;
  assign held_after = held - {1'b0, beat_taken};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_held <= 2'b00;
      head      <= 1'b0;
    end else begin
      slot_held[0] <= slot_valid[0] && !(beat_taken && !head);
      slot_held[1] <= slot_valid[1] && !(beat_taken && head);
      head         <= head ^ beat_taken;
    end
  end

  // ready from registered state
  // a beat may still land at the next edge whenever tile_ready is 1 now, so
  // the next cycle is ready only if the slots keep room for that beat and one
  // more; tile_ready takes the reset one cycle early so that it is 0
  // throughout the splitter's reset and 1 in the first cycle after it
  always_ff @(posedge clk) begin
    tile_ready <= rst_early_n && (!rst_n || held_after == 2'd0 || (held_after == 2'd1 && !tile_ready));
  end

  // lane feeds
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    pyr_pixel_feed u_feed (
      .clk            (clk),
      .rst_n          (rst_n),
      .bist_mode      (bist_mode[lane]),
      .beat_valid     (beat_valid && (beat[81:80] == 2'(lane))),
      .beat_pixels    (beat[79:0]),
      .beat_first     (beat[82]),
      .beat_last      (beat[83]),
      .beat_tag       (beat[91:84]),
      .beat_taken     (lane_taken[lane]),
      .beat_discarded (discard[lane]),
      .pix_valid      (pix_valid[lane]),
      .pix_ready      (pix_ready[lane]),
      .pix_data       (pix_data[20*lane +: 20]),
      .pix_first      (pix_first[lane]),
      .pix_last       (pix_last[lane]),
      .pix_tag        (pix_tag[8*lane +: 8])
    );
  end

endmodule
