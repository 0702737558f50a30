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
