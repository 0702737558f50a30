module pyr_gather_blend #(
  parameter int BASE_WIDTH = 12,
  parameter bit BASE_SIGNED = 1'b1,
  parameter int STEP_WIDTH = 13,
  parameter int OUT_WIDTH = 21,
  parameter int ROUND = 0
) (
  input  logic [BASE_WIDTH-1:0]       base,
  input  logic signed [STEP_WIDTH-1:0] step,
  input  logic [4:0][2:0]             digits,
  output logic [OUT_WIDTH-1:0]        sum,
  output logic [OUT_WIDTH-1:0]        carry
);

  typedef logic [OUT_WIDTH-1:0] row_t;

  logic signed [BASE_WIDTH:0] base_wide;
  row_t                       step_wide;
  row_t                       low_bits;
  row_t [4:0]                 partial;
  row_t                       base_row;
  row_t [2:0]                 stage_sum;
  row_t [2:0]                 stage_carry;

  // booth partial products, digit k is {negative, two, one}
  assign step_wide = row_t'(step);

  always_comb begin
    low_bits = row_t'(ROUND);
    for (int k = 0; k < 5; k++) begin
      partial[k] = ({OUT_WIDTH{digits[k][0]}} & step_wide) | ({OUT_WIDTH{digits[k][1]}} & (step_wide << 1));
      partial[k] = (partial[k] ^ {OUT_WIDTH{digits[k][2]}}) << (2 * k);
    end
    for (int k = 0; k < 4; k++) begin
      low_bits[2*k] = digits[k][2];
    end
  end

  // base times 256, with the negation carries and rounding in its free low byte
  // (the top digit is never negative, so it needs no carry)
  assign base_wide = {BASE_SIGNED & base[BASE_WIDTH-1], base};
  assign base_row = (row_t'(base_wide) << 8) | low_bits;

  // carry-save reduction, six rows to two
  always_comb begin
    stage_sum[0] = partial[0] ^ partial[1] ^ partial[2];
    stage_carry[0] = ((partial[0] & partial[1]) | (partial[0] & partial[2]) | (partial[1] & partial[2])) << 1;
    stage_sum[1] = partial[3] ^ partial[4] ^ base_row;
    stage_carry[1] = ((partial[3] & partial[4]) | (partial[3] & base_row) | (partial[4] & base_row)) << 1;
    stage_sum[2] = stage_sum[0] ^ stage_carry[0] ^ stage_sum[1];
    stage_carry[2] = ((stage_sum[0] & stage_carry[0]) | (stage_sum[0] & stage_sum[1]) | (stage_carry[0] & stage_sum[1])) << 1;
    sum = stage_sum[2] ^ stage_carry[2] ^ stage_carry[1];
    carry = ((stage_sum[2] & stage_carry[2]) | (stage_sum[2] & stage_carry[1]) | (stage_carry[2] & stage_carry[1])) << 1;
  end

endmodule
