module fakeram7_128x64 (
  output logic [63:0] rd_out,
  input  logic [6:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] memory [128];
  logic        fault;
  string       suffix;
  string       path;

  // +macro_fault=SUFFIX inverts read bit 0 of every instance whose path ends with SUFFIX
  initial begin
    fault = 1'b0;
    path = $sformatf("%m");
    if ($value$plusargs("macro_fault=%s", suffix))
      fault = suffix.len() > 0 && suffix.len() <= path.len()
              && path.substr(path.len() - suffix.len(), path.len() - 1) == suffix;
    for (int word = 0; word < 128; word++)
      memory[word] = 'x;
    rd_out = 'x;
  end

  // unknown controls corrupt the array as a real macro may
  always @(posedge clk)
    if (ce_in === 1'b1 && (^{we_in, addr_in} === 1'bx)) begin
      for (int word = 0; word < 128; word++)
        memory[word] <= 'x;
      rd_out <= 'x;
    end else if (ce_in === 1'b1) begin
      if (we_in)
        memory[addr_in] <= wd_in;
      rd_out <= memory[addr_in] ^ {63'd0, fault};
    end else begin
      if (ce_in !== 1'b0)
        for (int word = 0; word < 128; word++)
          memory[word] <= 'x;
      rd_out <= 'x;
    end

endmodule
