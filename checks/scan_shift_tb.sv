`timescale 1ns/1ps

module scan_shift_tb;

  parameter int CHAINS = 8;
  parameter int CYCLES = 1200;
  parameter int WINDOW = 200;
  parameter real PERIOD = 5.0;

  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] sent [CYCLES];
  logic [CHAINS-1:0] seen [CYCLES];
  int seed = 32'h5ca9_0001;
  string sense [2] = '{"true", "inverted"};
  event probe;
`ifdef RING_CLOCK
  string clocks [2] = '{"clk_core", "clk_ring"};
`else
  string clocks [1] = '{"clk_core"};
`endif

  // every other input floats, since the muxes of the scan flops pass SI alone
  `LEVEL dut (
    .clk_core(clk_core),
`ifdef RING_CLOCK
    .clk_ring(clk_ring),
    .rst_ring_n(1'b0),
`endif
    .rst_core_n(1'b0),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // scan_out is sampled ahead of each edge, so a chain of n flops returns each bit n samples later
  task automatic shift(string clock);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = $random(seed) >>> 11;
      end
      sent[cycle] = scan_in;
      #(PERIOD / 2);
      seen[cycle] = scan_out;
      if (clock == "clk_ring") begin
        clk_ring = 1'b1;
      end else begin
        clk_core = 1'b1;
      end
      #(PERIOD / 2);
      clk_core = 1'b0;
      clk_ring = 1'b0;
    end
  endtask

  function automatic bit aligned(int chain, int delay, int polarity);
    for (int cycle = delay; cycle < CYCLES; cycle++) begin
      if (seen[cycle][chain] !== (sent[cycle - delay][chain] ^ polarity[0])) begin
        return 0;
      end
    end
    return 1;
  endfunction

  function automatic void measure(string clock);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length = -1;
      int inverted = 0;
      for (int delay = 0; delay <= CYCLES - WINDOW && length < 0; delay++) begin
        for (int polarity = 0; polarity < 2 && length < 0; polarity++) begin
          if (aligned(chain, delay, polarity)) begin
            length = delay;
            inverted = polarity;
          end
        end
      end
      if (length < 0) begin
        $display("shift %s %0d none", clock, chain);
      end else begin
        $display("shift %s %0d %0d %s", clock, chain, length, sense[inverted]);
      end
    end
  endfunction

  initial begin
    // each clock alone, so that a chain that mixes clocks shifts on neither
    foreach (clocks[index]) begin
      shift(clocks[index]);
      measure(clocks[index]);
    end

    // a walking one names the partition pin, if any, that each scan input reaches
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in = '0;
      scan_in[chain] = 1'b1;
      #1;
      $display("probe %0d", chain);
      ->probe;
      #1;
    end

    $display("done");
    $finish;
  end

endmodule
