module pyr_sram_256x64 (
  input  logic        clk,
  input  logic        reset,
  input  logic        enable,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data,
  input  logic        bist_mode,
  input  logic        bist_select,
  input  logic [1:0]  bist_op,
  input  logic [7:0]  bist_address,
  input  logic        bist_data,
  output logic        bist_fail
);

  logic        bist_own;
  logic        bist_clear;
  logic        bist_write;
  logic        bist_read;
  logic        macro_enable;
  logic        macro_write;
  logic [7:0]  macro_address;
  logic [63:0] macro_write_data;
  logic [63:0] macro_read_data;
  logic        read_pending;
  logic        check_pending;
  logic        check;
  logic        expected_pending;
  logic        expected;

  // the collar takes the macro one cycle after the lane enters BIST, so that a
  // read granted in the last cycle before still reaches the macro
  always_ff @(posedge clk)
    if (reset)
      bist_own <= 1'b0;
    else
      bist_own <= bist_mode;

  assign bist_clear = bist_mode && !bist_own;

  // collar multiplexers on the macro pins
  assign bist_write = bist_select && bist_op == 2'd1;
  assign bist_read = bist_select && bist_op == 2'd2;
  assign macro_enable = bist_own ? bist_write || bist_read : enable;
  assign macro_write = bist_own ? bist_write : write_enable;
  assign macro_address = bist_own ? bist_address : address;
  assign macro_write_data = bist_own ? {64{bist_data}} : write_data;

  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (macro_enable),
    .we_in   (macro_write),
    .addr_in (macro_address),
    .wd_in   (macro_write_data),
    .rd_out  (macro_read_data)
  );

  // read data register, loaded only in the cycle after a read
  always_ff @(posedge clk)
    if (reset)
      read_pending <= 1'b0;
    else
      read_pending <= macro_enable && !macro_write;

  always_ff @(posedge clk)
    if (read_pending)
      read_data <= macro_read_data;

  // compare with the background one cycle later
  always_ff @(posedge clk)
    if (reset) begin
      check_pending <= 1'b0;
      check <= 1'b0;
    end else begin
      check_pending <= bist_own && bist_read;
      check <= check_pending;
    end

  always_ff @(posedge clk) begin
    expected_pending <= bist_data;
    expected <= expected_pending;
  end

  always_ff @(posedge clk)
    if (reset || bist_clear)
      bist_fail <= 1'b0;
    else if (check && read_data != {64{expected}})
      bist_fail <= 1'b1;

endmodule
