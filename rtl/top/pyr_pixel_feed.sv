module pyr_pixel_feed (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bist_mode,

  input  logic        beat_valid,
  input  logic [79:0] beat_pixels,
  input  logic        beat_first,
  input  logic        beat_last,
  input  logic [7:0]  beat_tag,
  output logic        beat_taken,
  output logic        beat_discarded,

  output logic        pix_valid,
  input  logic        pix_ready,
  output logic [19:0] pix_data,
  output logic        pix_first,
  output logic        pix_last,
  output logic [7:0]  pix_tag
);

  localparam int TILE_BEATS = 162;

  logic [79:0] entry_pixels [2];
  logic        entry_first  [2];
  logic        entry_last   [2];
  logic [7:0]  entry_tag    [2];
  logic        write_pointer;
  logic        read_pointer;
  logic [1:0]  count;
  logic [1:0]  count_next;
  logic [1:0]  pair_index;
  logic        waiting;
  logic [7:0]  beat_count;
  logic        push;
  logic        pop;
  logic        pix_load;

  // beat admission
  assign beat_discarded = beat_valid && (bist_mode || (waiting && !beat_first));
  assign push = beat_valid && !beat_discarded && (count != 2'd2);
  assign beat_taken = beat_discarded || push;

  // pair output
  assign pix_load = (count != 2'd0) && !bist_mode && (!pix_valid || pix_ready);
  assign pop = pix_load && (pair_index == 2'd3);

  assign count_next = count + {1'b0, push} - {1'b0, pop};

  // fifo
  // the free entry takes the offered beat whether or not it is pushed, which
  // keeps the admission logic off the wide enable
  always_ff @(posedge clk) begin
    if (count != 2'd2) begin
      entry_pixels[write_pointer] <= beat_pixels;
      entry_first[write_pointer]  <= beat_first;
      entry_last[write_pointer]   <= beat_last;
      entry_tag[write_pointer]    <= beat_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || bist_mode) begin
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      count         <= 2'd0;
      pair_index    <= 2'd0;
    end else begin
      write_pointer <= write_pointer ^ push;
      read_pointer  <= read_pointer ^ pop;
      count         <= count_next;
      if (pix_load)
        pair_index <= pair_index + 2'd1;
    end
  end

  // serializer
  always_ff @(posedge clk) begin
    if (!rst_n || bist_mode)
      pix_valid <= 1'b0;
    else if (pix_load)
      pix_valid <= 1'b1;
    else if (pix_ready)
      pix_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!pix_valid || pix_ready) begin
      pix_data  <= entry_pixels[read_pointer][20*pair_index +: 20];
      pix_first <= entry_first[read_pointer] && (pair_index == 2'd0);
      pix_last  <= entry_last[read_pointer] && (pair_index == 2'd3);
      pix_tag   <= entry_tag[read_pointer];
    end
  end

  // build tracking
  always_ff @(posedge clk) begin
    if (!rst_n || bist_mode) begin
      waiting    <= 1'b1;
      beat_count <= 8'd0;
    end else if (push) begin
      if (beat_first) begin
        waiting    <= 1'b0;
        beat_count <= 8'd1;
      end else begin
        beat_count <= beat_count + 8'd1;
        if (beat_count == 8'(TILE_BEATS - 1))
          waiting <= 1'b1;
      end
    end
  end

endmodule
