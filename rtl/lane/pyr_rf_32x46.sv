module pyr_rf_32x46 (
  input  logic        clk,
  input  logic        reset,
  input  logic        read_enable,
  input  logic [4:0]  read_address,
  input  logic        write_enable,
  input  logic [4:0]  write_address,
  input  logic [45:0] write_data,
  output logic [45:0] read_data,
  input  logic        bist_mode,
  input  logic        bist_select,
  input  logic [1:0]  bist_op,
  input  logic [4:0]  bist_address,
  input  logic        bist_data,
  output logic        bist_fail
);

  logic        bist_own;
  logic        bist_clear;
  logic        bist_write;
  logic        bist_read;
  logic        macro_read;
  logic [4:0]  macro_read_address;
  logic        macro_write;
  logic [4:0]  macro_write_address;
  logic [45:0] macro_write_data;
  logic [45:0] macro_read_data;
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
  assign macro_read = bist_own ? bist_read : read_enable;
  assign macro_read_address = bist_own ? bist_address : read_address;
  assign macro_write = bist_own ? bist_write : write_enable;
  assign macro_write_address = bist_own ? bist_address : write_address;
  assign macro_write_data = bist_own ? {46{bist_data}} : write_data;

  fakeregfile_32x46 u_macro (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (macro_read),
    .raddr_in  (macro_read_address),
    .wen_in    (macro_write),
    .waddr_in  (macro_write_address),
    .wdata_in  (macro_write_data),
    .wmask_in  ({46{1'b1}}),
    .rdata_out (macro_read_data)
  );

  // line-buffer register, loaded only in the cycle after a read because the
  // macro output is undefined in a cycle without one
  always_ff @(posedge clk)
    if (reset)
      read_pending <= 1'b0;
    else
      read_pending <= macro_read;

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
    else if (check && read_data != {46{expected}})
      bist_fail <= 1'b1;

endmodule
