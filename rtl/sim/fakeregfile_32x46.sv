module fakeregfile_32x46 (
  output logic [45:0] rdata_out,
  input  logic [4:0]  raddr_in,
  input  logic        ren_in,
  input  logic [45:0] wdata_in,
  input  logic [4:0]  waddr_in,
  input  logic        wen_in,
  input  logic [45:0] wmask_in,
  input  logic        rclk,
  input  logic        wclk
);

  logic [45:0] memory [32];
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
    for (int word = 0; word < 32; word++)
      memory[word] = 'x;
    rdata_out = 'x;
  end

  // a set mask bit writes its data bit; unknown controls corrupt the array
  always @(posedge wclk)
    if (wen_in === 1'b1 && ^waddr_in === 1'bx) begin
      for (int word = 0; word < 32; word++)
        memory[word] <= 'x;
    end else if (wen_in === 1'b1) begin
      memory[waddr_in] <= (wdata_in & wmask_in) | (memory[waddr_in] & ~wmask_in);
    end else if (wen_in !== 1'b0) begin
      for (int word = 0; word < 32; word++)
        memory[word] <= 'x;
    end

  // the word before a write of the same edge is read
  always @(posedge rclk)
    if (ren_in === 1'b1)
      rdata_out <= memory[raddr_in] ^ {45'd0, fault};
    else
      rdata_out <= 'x;

endmodule
