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

  // The gate-level simulation flattens a netlist and names each kept instance u_ and its netlist
  // name, so u_lb1.u_macro becomes u_u_lb1.u_macro. A whole component of the suffix therefore
  // also matches that component with u_ in front.
  function automatic bit path_ends_with(string path, string suffix);
    int path_end;
    int suffix_end;
    int path_start;
    int suffix_start;
    string component;
    string named;

    if (suffix.len() == 0)
      return 1'b0;
    path_end = path.len();
    suffix_end = suffix.len();
    forever begin
      path_start = path_end;
      while (path_start > 0 && path[path_start - 1] != ".")
        path_start--;
      suffix_start = suffix_end;
      while (suffix_start > 0 && suffix[suffix_start - 1] != ".")
        suffix_start--;
      component = path.substr(path_start, path_end - 1);
      named = suffix.substr(suffix_start, suffix_end - 1);

      // first component of the suffix may be the tail of a name
      if (suffix_start == 0)
        return named.len() <= component.len()
               && component.substr(component.len() - named.len(), component.len() - 1) == named;

      if (component != named && component != {"u_", named})
        return 1'b0;
      if (path_start == 0)
        return 1'b0;
      path_end = path_start - 1;
      suffix_end = suffix_start - 1;
    end
  endfunction

  // +macro_fault=SUFFIX inverts read bit 0 of every instance whose path ends with SUFFIX
  initial begin
    fault = 1'b0;
    path = $sformatf("%m");
    if ($value$plusargs("macro_fault=%s", suffix))
      fault = path_ends_with(path, suffix);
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
