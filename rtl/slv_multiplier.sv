// Two-stage 28 x 18 signed multiplier with rounding to the state format.
// The radix-4 Booth digits of the coefficient are encoded at the end of P.
// M1 builds nine partial products and reduces them with carry-save adders to
// three rows, which are held in flops. M2 reduces the rows to two, adds them,
// divides by 2^16 with ties to even and saturates.
module slv_multiplier
  import slv_pkg::*;
(
  input  logic                       clk,
  input  logic signed [STATE_W-1:0]  multiplicand,
  input  logic signed [COEF_W-1:0]   coefficient,
  output logic signed [STATE_W-1:0]  product
);

  localparam int ROWS = BOOTH_DIGITS + 1;
  localparam int PP_W = STATE_W + 1;

  // Rows 1 to 8 carry an inverted sign bit in place of a sign extension, and
  // the constant that takes back their 2^(2j+28) is merged into the upper
  // bits of row 0, one pattern for each sign of that row.
  localparam logic [PRODUCT_W-PP_W:0] ROW0_UPPER_POSITIVE = 18'h2AAAC;
  localparam logic [PRODUCT_W-PP_W:0] ROW0_UPPER_NEGATIVE = 18'h2AAAB;

  function automatic logic [2*PRODUCT_W-1:0] compress(
    input logic [PRODUCT_W-1:0] x,
    input logic [PRODUCT_W-1:0] y,
    input logic [PRODUCT_W-1:0] z
  );
    logic [PRODUCT_W-1:0] sum;
    logic [PRODUCT_W-1:0] carry;
    sum = x ^ y ^ z;
    carry = ((x & y) | (x & z) | (y & z)) << 1;
    return {carry, sum};
  endfunction

  // Booth digits, encoded in P
  logic [COEF_W:0]              coefficient_extended;
  logic [BOOTH_DIGITS-1:0]      encode_one;
  logic [BOOTH_DIGITS-1:0]      encode_two;
  logic [BOOTH_DIGITS-1:0]      encode_negative;

  assign coefficient_extended = {coefficient, 1'b0};

  always_comb begin
    for (int j = 0; j < BOOTH_DIGITS; j++) begin
      logic [2:0] triplet;
      triplet = coefficient_extended[2*j +: 3];
      encode_one[j] = triplet[1] ^ triplet[0];
      encode_two[j] = (triplet == 3'b100) || (triplet == 3'b011);
      encode_negative[j] = triplet[2];
    end
  end

  // M1 registers
  logic signed [STATE_W-1:0]    m1_multiplicand;
  logic [BOOTH_DIGITS-1:0]      digit_one;
  logic [BOOTH_DIGITS-1:0]      digit_two;
  logic [BOOTH_DIGITS-1:0]      digit_negative;

  always_ff @(posedge clk) begin
    m1_multiplicand <= multiplicand;
    digit_one <= encode_one;
    digit_two <= encode_two;
    digit_negative <= encode_negative;
  end

  // partial products
  logic [BOOTH_DIGITS-1:0][PP_W-1:0]   partial;
  logic [ROWS-1:0][PRODUCT_W-1:0]      row;

  always_comb begin
    for (int j = 0; j < BOOTH_DIGITS; j++) begin
      logic [PP_W-1:0] magnitude;
      magnitude = '0;
      if (digit_one[j]) begin
        magnitude = {m1_multiplicand[STATE_W-1], m1_multiplicand};
      end else if (digit_two[j]) begin
        magnitude = {m1_multiplicand, 1'b0};
      end
      partial[j] = magnitude ^ {PP_W{digit_negative[j]}};
    end
  end

  // partial product rows
  always_comb begin
    row = '0;
    row[0][STATE_W-1:0] = partial[0][STATE_W-1:0];
    row[0][PRODUCT_W-1:STATE_W] = partial[0][PP_W-1] ? ROW0_UPPER_NEGATIVE : ROW0_UPPER_POSITIVE;
    for (int j = 1; j < BOOTH_DIGITS; j++) begin
      row[j][2*j +: STATE_W] = partial[j][STATE_W-1:0];
      row[j][2*j + STATE_W] = ~partial[j][PP_W-1];
      row[j][2*j - 2] = digit_negative[j-1];
    end
    row[ROWS-1][2*(BOOTH_DIGITS-1)] = digit_negative[BOOTH_DIGITS-1];
  end

  // M1 reduction, ten rows to three
  logic [6:0][PRODUCT_W-1:0] level_one;
  logic [4:0][PRODUCT_W-1:0] level_two;
  logic [3:0][PRODUCT_W-1:0] level_three;
  logic [2:0][PRODUCT_W-1:0] level_four;

  always_comb begin
    {level_one[1], level_one[0]} = compress(row[0], row[1], row[9]);
    {level_one[3], level_one[2]} = compress(row[2], row[3], row[4]);
    {level_one[5], level_one[4]} = compress(row[5], row[6], row[7]);
    level_one[6] = row[8];

    {level_two[1], level_two[0]} = compress(level_one[0], level_one[1], level_one[6]);
    {level_two[3], level_two[2]} = compress(level_one[2], level_one[3], level_one[4]);
    level_two[4] = level_one[5];

    {level_three[1], level_three[0]} = compress(level_two[0], level_two[1], level_two[4]);
    level_three[2] = level_two[2];
    level_three[3] = level_two[3];

    {level_four[1], level_four[0]} = compress(level_three[0], level_three[1], level_three[2]);
    level_four[2] = level_three[3];
  end

  logic [2:0][PRODUCT_W-1:0] stage_row;

  always_ff @(posedge clk) begin
    stage_row <= level_four;
  end

  // M2 final reduction
  localparam int QUOTIENT_W = PRODUCT_W - COEF_FRAC;

  function automatic logic [STATE_W-1:0] saturate(input logic [QUOTIENT_W-1:0] value);
    if (value[QUOTIENT_W-1:STATE_W-1] == '0 || value[QUOTIENT_W-1:STATE_W-1] == '1) begin
      return value[STATE_W-1:0];
    end else begin
      return {value[QUOTIENT_W-1], {(STATE_W-1){~value[QUOTIENT_W-1]}}};
    end
  endfunction

  logic [1:0][PRODUCT_W-1:0]     final_row;

  always_comb begin
    {final_row[1], final_row[0]} = compress(stage_row[0], stage_row[1], stage_row[2]);
  end

  // The upper part is added three times, for carries of 0, 1 and 2 from the
  // low sum and the rounding, so the rounding decision only picks a result.
  logic [COEF_FRAC:0]                 low_sum;
  logic                               low_carry;
  logic [COEF_FRAC-1:0]               remainder;
  logic                               quotient_odd;
  logic                               round_up;
  logic [2:0][QUOTIENT_W-1:0]         high_sum;
  logic [2:0][STATE_W-1:0]            candidate;
  logic [1:0]                         increment;

  always_comb begin
    low_sum = {1'b0, final_row[0][COEF_FRAC-1:0]} + {1'b0, final_row[1][COEF_FRAC-1:0]};
    low_carry = low_sum[COEF_FRAC];
    remainder = low_sum[COEF_FRAC-1:0];

    for (int k = 0; k < 3; k++) begin
      high_sum[k] = final_row[0][PRODUCT_W-1:COEF_FRAC] + final_row[1][PRODUCT_W-1:COEF_FRAC] + QUOTIENT_W'(k);
      candidate[k] = saturate(high_sum[k]);
    end

    // ties to even
    quotient_odd = final_row[0][COEF_FRAC] ^ final_row[1][COEF_FRAC] ^ low_carry;
    round_up = remainder[COEF_FRAC-1] && ((|remainder[COEF_FRAC-2:0]) || quotient_odd);
    increment = {1'b0, low_carry} + {1'b0, round_up};
    product = candidate[increment];
  end

endmodule
