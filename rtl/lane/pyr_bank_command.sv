module pyr_bank_command (
  input  logic             clk,
  input  logic             reset,
  input  logic [1:0]       state,
  input  logic             level0_write,
  input  logic [4:0]       level0_y,
  input  logic [3:0]       level0_x_half,
  input  logic             level1_write,
  input  logic [3:0]       level1_y,
  input  logic [3:0]       level1_x,
  input  logic             level2_write,
  input  logic [2:0]       level2_y,
  input  logic [2:0]       level2_x,
  input  logic             level3_write,
  input  logic [1:0]       level3_y,
  input  logic [1:0]       level3_x,
  input  logic [3:0]       level0_read,
  input  logic [3:0][7:0]  level0_read_address,
  input  logic [3:0]       upper_read,
  input  logic [3:0][6:0]  upper_read_address,
  input  logic [63:0]      level0_word_even,
  input  logic [63:0]      level0_word_odd,
  input  logic [63:0]      level1_word,
  input  logic [63:0]      level2_word,
  input  logic [63:0]      level3_word,
  output logic [3:0]       level0_enable,
  output logic [3:0]       level0_write_enable,
  output logic [3:0][7:0]  level0_address,
  output logic [3:0][63:0] level0_data,
  output logic [3:0]       upper_enable,
  output logic [3:0]       upper_write_enable,
  output logic [3:0][6:0]  upper_address,
  output logic [3:0][63:0] upper_data
);

  localparam logic [1:0] EMPTY = 2'd0;
  localparam logic [1:0] READY = 2'd2;

  logic [3:0]      level0_hit;
  logic [3:0]      level1_hit;
  logic [3:0]      level2_hit;
  logic [3:0]      level3_hit;
  logic [3:0]      upper_hit;
  logic [7:0]      level0_write_address;
  logic [6:0]      level1_address;
  logic [6:0]      level2_address;
  logic [6:0]      level3_address;
  logic [3:0][1:0] upper_source;

  // bank and word of each write
  for (genvar bank = 0; bank < 4; bank++) begin : g_hit
    assign level0_hit[bank] = level0_write && level0_y[0] == bank[1];
    assign level1_hit[bank] = level1_write && {level1_y[0], level1_x[0]} == 2'(bank);
    assign level2_hit[bank] = level2_write && {level2_y[0], !level2_x[0]} == 2'(bank);
    assign level3_hit[bank] = level3_write && {level3_y[0], level3_x[0]} == 2'(bank);
  end

  assign upper_hit = level1_hit | level2_hit | level3_hit;
  assign level0_write_address = {level0_y[4:1], level0_x_half};
  assign level1_address = {1'b0, level1_y[3:1], level1_x[3:1]};
  assign level2_address = {3'b100, level2_y[2:1], level2_x[2:1]};
  assign level3_address = {5'b10100, level3_y[1], level3_x[1]};

  // bank address register, read or write
  always_ff @(posedge clk)
    if (reset) begin
      level0_enable <= 4'd0;
      level0_write_enable <= 4'd0;
      upper_enable <= 4'd0;
      upper_write_enable <= 4'd0;
    end else begin
      level0_enable <= level0_hit | level0_read;
      level0_write_enable <= level0_hit;
      upper_enable <= upper_hit | upper_read;
      upper_write_enable <= upper_hit;
    end

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    always_ff @(posedge clk) begin
      level0_address[bank] <= level0_hit[bank] ? level0_write_address : level0_read_address[bank];
      if (level1_hit[bank]) begin
        upper_address[bank] <= level1_address;
        upper_source[bank] <= 2'd1;
      end else if (level2_hit[bank]) begin
        upper_address[bank] <= level2_address;
        upper_source[bank] <= 2'd2;
      end else if (level3_hit[bank]) begin
        upper_address[bank] <= level3_address;
        upper_source[bank] <= 2'd3;
      end else begin
        upper_address[bank] <= upper_read_address[bank];
      end
    end

    // write data by bank
    assign level0_data[bank] = bank[0] ? level0_word_odd : level0_word_even;
    assign upper_data[bank] = upper_source[bank] == 2'd1 ? level1_word
                            : upper_source[bank] == 2'd2 ? level2_word
                            : level3_word;
  end

  // bank access rules
  // in a gate-level run the reset register starts at random and can read high on the first
  // edge alone, before the real reset, so the rules are checked only after reset has been
  // high on two edges in a row. the edges that pace them are raised in the action of an
  // assertion that always holds, which synthesis skips. a flag register would be removed as
  // unused, but its declaration alone would still change the synthesized netlist
  event check_edge;

  initial
    assert (1'b1) begin
      do begin
        do
          @(posedge clk);
        while (!reset);
        @(posedge clk);
      end while (!reset);

      forever @(posedge clk)
        -> check_edge;
    end

  always @(check_edge)
    if (!reset) begin
      assert ((level1_hit & level2_hit) == 4'd0);
      assert ((level1_hit & level3_hit) == 4'd0);
      assert (!(level2_write && level3_write));
      assert ((level0_hit & level0_read) == 4'd0);
      assert ((upper_hit & upper_read) == 4'd0);
      assert (!((level0_hit != 4'd0 || upper_hit != 4'd0) && (level0_read != 4'd0 || upper_read != 4'd0)));
      assert (!((state == READY || state == EMPTY) && (level0_write_enable != 4'd0 || upper_write_enable != 4'd0)));
    end

endmodule
