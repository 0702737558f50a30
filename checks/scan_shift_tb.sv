`timescale 1ns/1ps

module scan_shift_tb;

  parameter int CHAINS = 8;
  parameter int FLOPS = 0;
  parameter int LIMIT = 800;
  parameter int CYCLES = 1200;
  parameter int WINDOW = 200;
  parameter real PERIOD = 5.0;

  logic clk_core = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] sent [CYCLES];
  logic [CHAINS-1:0] seen [CYCLES];
  int seed = 32'h5ca9_0001;
  int length [CHAINS];
  int inverted [CHAINS];
  string sense [2] = '{"true", "inverted"};
  int total = 0;
  int passed = 0;
  int failed = 0;

  // every other input floats, since the muxes of the scan flops pass SI alone
  `LEVEL dut (
    .clk_core(clk_core),
    .rst_core_n(1'b0),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  function automatic bit aligned(int chain, int delay, int polarity);
    for (int cycle = delay; cycle < CYCLES; cycle++) begin
      if (seen[cycle][chain] !== (sent[cycle - delay][chain] ^ polarity[0])) begin
        return 0;
      end
    end
    return 1;
  endfunction

  initial begin
    // shift a pseudo-random stream into every chain at once
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = $random(seed) >>> 11;
      end
      sent[cycle] = scan_in;
      #(PERIOD / 2) clk_core = 1'b1;
      #(PERIOD / 2) clk_core = 1'b0;
      seen[cycle] = scan_out;
    end

    // a chain of n flops returns each bit n - 1 samples later
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = 0;
      for (int delay = 0; delay <= CYCLES - WINDOW && length[chain] == 0; delay++) begin
        for (int polarity = 0; polarity < 2 && length[chain] == 0; polarity++) begin
          if (aligned(chain, delay, polarity)) begin
            length[chain] = delay + 1;
            inverted[chain] = polarity;
          end
        end
      end

      if (length[chain] == 0) begin
        $display("FAIL chain %0d: scan_out[%0d] never returns the scan_in[%0d] stream within %0d flops", chain, chain, chain, CYCLES - WINDOW + 1);
        failed++;
      end else if (length[chain] > LIMIT) begin
        $display("FAIL chain %0d: %0d flops, over the limit of %0d", chain, length[chain], LIMIT);
        failed++;
      end else if (inverted[chain] != length[chain] % 2) begin
        $display("FAIL chain %0d: %0d flops but the stream returns %s", chain, length[chain], sense[inverted[chain]]);
        failed++;
      end else begin
        $display("PASS chain %0d: %0d flops, %s", chain, length[chain], sense[inverted[chain]]);
        passed++;
      end
      total += length[chain];
    end

    // the chains together hold every flop of the level
    if (total == FLOPS) begin
      $display("PASS total: %0d flops on %0d chains, %0d in the netlist", total, CHAINS, FLOPS);
      passed++;
    end else begin
      $display("FAIL total: %0d flops on %0d chains, %0d in the netlist", total, CHAINS, FLOPS);
      failed++;
    end

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
