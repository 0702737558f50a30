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

  logic        beat_valid;
  logic [79:0] beat_pixels;
  logic [1:0]  beat_lane;
  logic        beat_first;
  logic        beat_last;
  logic [7:0]  beat_tag;
  logic        accept;
  logic [3:0]  lane_taken;
  logic [3:0]  lane_space_next;
  logic        beat_taken;
  logic        next_valid;
  logic [1:0]  next_lane;

  assign accept = tile_valid && tile_ready;
  assign beat_taken = |lane_taken;

  // stream register
  always_ff @(posedge clk) begin
    if (!rst_n)
      beat_valid <= 1'b0;
    else if (accept)
      beat_valid <= 1'b1;
    else if (beat_taken)
      beat_valid <= 1'b0;
  end

  // the data loads whenever tile_ready is 1, because the beat held then leaves
  // in the same cycle, and this keeps tile_valid off the wide enable
  always_ff @(posedge clk) begin
    if (tile_ready) begin
      beat_pixels <= tile_data[79:0];
      beat_lane   <= tile_data[81:80];
      beat_first  <= tile_data[82];
      beat_last   <= tile_data[83];
      beat_tag    <= tile_data[91:84];
    end
  end

  // ready for the next cycle
  // tile_ready is 1 only if the beat held in the next cycle can leave in that
  // cycle, and it takes the reset one cycle early so that it is 0 throughout
  // the splitter's reset and 1 in the first cycle after it
  assign next_valid = accept || (beat_valid && !beat_taken);
  assign next_lane = accept ? tile_data[81:80] : beat_lane;

  always_ff @(posedge clk) begin
    tile_ready <= rst_early_n && (!rst_n || !next_valid || lane_space_next[next_lane]);
  end

  // lane feeds
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    pyr_pixel_feed u_feed (
      .clk            (clk),
      .rst_n          (rst_n),
      .bist_mode      (bist_mode[lane]),
      .beat_valid     (beat_valid && (beat_lane == 2'(lane))),
      .beat_pixels    (beat_pixels),
      .beat_first     (beat_first),
      .beat_last      (beat_last),
      .beat_tag       (beat_tag),
      .beat_taken     (lane_taken[lane]),
      .beat_discarded (discard[lane]),
      .space_next     (lane_space_next[lane]),
      .pix_valid      (pix_valid[lane]),
      .pix_ready      (pix_ready[lane]),
      .pix_data       (pix_data[20*lane +: 20]),
      .pix_first      (pix_first[lane]),
      .pix_last       (pix_last[lane]),
      .pix_tag        (pix_tag[8*lane +: 8])
    );
  end

endmodule
