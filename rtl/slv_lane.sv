// One solver lane from the P stage to the write-port flops of W. In P the PWL
// segment is found with eight subtractors, whose signs give the compares and
// whose selected difference feeds the multiplier. A adds the product to the
// accumulator or to the direct value with saturation, and W holds the write
// port, which lane 0 shares with the host register writes.
module slv_lane
  import slv_pkg::*;
(
  input  logic                                                 clk,
  input  logic                                                 reset_n,

  // R stage
  input  logic signed [STATE_W-1:0]                            read_a,
  input  logic signed [STATE_W-1:0]                            read_b,
  input  logic [1:0]                                           multiplicand_select,
  input  logic [1:0]                                           coefficient_select,
  input  logic [2:0]                                           direct_select,
  input  logic                                                 use_accumulator,
  input  logic                                                 use_product,
  input  logic                                                 only_blocking,
  input  logic                                                 table_select,
  input  logic [RF_ADDR_W-1:0]                                 destination,
  input  logic                                                 write_request,

  // P stage sources
  input  logic signed [STATE_W-1:0]                            bridge_voltage,
  input  logic [FRACTION_W-1:0]                                fraction,
  input  logic [1:0]                                           mode,
  input  logic [PWL_TABLES-1:0][PWL_ROWS-1:0][PWL_ROW_W-1:0]   table_rows,

  // host write into W
  input  logic                                                 inject_valid,
  input  logic [RF_ADDR_W-1:0]                                 inject_address,
  input  logic [STATE_W-1:0]                                   inject_data,

  // write port
  output logic                                                 write_enable,
  output logic [RF_ADDR_W-1:0]                                 write_address,
  output logic [STATE_W-1:0]                                   write_data
);

  localparam logic signed [STATE_W-1:0] STATE_MAX = {1'b0, {(STATE_W-1){1'b1}}};
  localparam logic signed [STATE_W-1:0] STATE_MIN = {1'b1, {(STATE_W-1){1'b0}}};

  function automatic logic signed [STATE_W-1:0] saturate(input logic signed [STATE_W:0] value);
    if (value[STATE_W] == value[STATE_W-1]) begin
      return value[STATE_W-1:0];
    end else if (value[STATE_W]) begin
      return STATE_MIN;
    end else begin
      return STATE_MAX;
    end
  endfunction

  // P stage registers
  logic signed [STATE_W-1:0] p_a;
  logic signed [STATE_W-1:0] p_b;
  logic [1:0]                p_multiplicand_select;
  logic [1:0]                p_coefficient_select;
  logic [2:0]                p_direct_select;
  logic                      p_use_accumulator;
  logic                      p_use_product;
  logic                      p_only_blocking;
  logic                      p_table_select;
  logic [RF_ADDR_W-1:0]      p_destination;
  logic                      p_write;

  always_ff @(posedge clk) begin
    p_a <= read_a;
    p_b <= read_b;
    p_multiplicand_select <= multiplicand_select;
    p_coefficient_select <= coefficient_select;
    p_direct_select <= direct_select;
    p_use_accumulator <= use_accumulator;
    p_use_product <= use_product;
    p_only_blocking <= only_blocking;
    p_table_select <= table_select;
    p_destination <= destination;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      p_write <= 1'b0;
    end else begin
      p_write <= write_request;
    end
  end

  // sum and difference
  logic signed [STATE_W:0] sum;
  logic signed [STATE_W:0] difference;
  logic signed [STATE_W-1:0] dead_zone;

  always_comb begin
    sum = {p_a[STATE_W-1], p_a} + {p_b[STATE_W-1], p_b};
    difference = {p_a[STATE_W-1], p_a} - {p_b[STATE_W-1], p_b};
    if (difference > 0) begin
      dead_zone = saturate(difference);
    end else if (sum < 0) begin
      dead_zone = saturate(sum);
    end else begin
      dead_zone = '0;
    end
  end

  // PWL segment select
  logic [PWL_ROWS-1:0][PWL_ROW_W-1:0]    segment_rows;
  logic [PWL_ROWS-1:0][STATE_W:0]        segment_difference;
  logic [PWL_ROWS-1:0]                   segment_above;
  logic signed [STATE_W:0]               pwl_difference;
  logic signed [COEF_W-1:0]              pwl_slope;
  logic signed [OFFSET_W-1:0]            pwl_offset;

  assign segment_rows = table_rows[p_table_select];

  always_comb begin
    for (int i = 0; i < PWL_ROWS; i++) begin
      logic [STATE_W-1:0] breakpoint;
      breakpoint = segment_rows[i][PWL_BP_LSB +: STATE_W];
      segment_difference[i] = {p_a[STATE_W-1], p_a} - {breakpoint[STATE_W-1], breakpoint};
      segment_above[i] = ~segment_difference[i][STATE_W];
    end

    pwl_difference = segment_difference[0];
    pwl_slope = segment_rows[0][PWL_SLOPE_LSB +: COEF_W];
    pwl_offset = segment_rows[0][PWL_OFFSET_LSB +: OFFSET_W];
    for (int i = 1; i < PWL_ROWS; i++) begin
      if (segment_above[i]) begin
        pwl_difference = segment_difference[i];
        pwl_slope = segment_rows[i][PWL_SLOPE_LSB +: COEF_W];
        pwl_offset = segment_rows[i][PWL_OFFSET_LSB +: OFFSET_W];
      end
    end
  end

  // operand select
  logic signed [STATE_W-1:0] multiplicand;
  logic signed [COEF_W-1:0]  coefficient;
  logic signed [STATE_W-1:0] direct;
  logic                      product_enable;
  logic [COEF_W-1:0]         mode_coefficient;

  always_comb begin
    case (mode)
      MODE_POSITIVE: mode_coefficient = COEFFICIENT_PLUS_ONE;
      MODE_NEGATIVE: mode_coefficient = COEFFICIENT_MINUS_ONE;
      default: mode_coefficient = '0;
    endcase

    case (p_multiplicand_select)
      MULTIPLICAND_V: multiplicand = bridge_voltage;
      MULTIPLICAND_PWL: multiplicand = saturate(pwl_difference);
      default: multiplicand = p_a;
    endcase

    case (p_coefficient_select)
      COEFFICIENT_MODE: coefficient = mode_coefficient;
      COEFFICIENT_SLOPE: coefficient = pwl_slope;
      default: coefficient = p_b[COEF_W-1:0];
    endcase

    case (p_direct_select)
      DIRECT_SUM: direct = saturate(sum);
      DIRECT_DIFFERENCE: direct = saturate(difference);
      DIRECT_A: direct = p_a;
      DIRECT_FRACTION: direct = STATE_W'({fraction, FRACTION_SHIFT'(0)});
      DIRECT_DEAD_ZONE: direct = dead_zone;
      DIRECT_OFFSET: direct = {pwl_offset, OFFSET_SHIFT'(0)};
      default: direct = '0;
    endcase

    product_enable = p_use_product && (!p_only_blocking || mode == MODE_BLOCKING);
  end

  // M1 stage registers
  logic signed [STATE_W-1:0] m1_direct;
  logic                      m1_use_accumulator;
  logic                      m1_use_product;
  logic [RF_ADDR_W-1:0]      m1_destination;
  logic                      m1_write;

  always_ff @(posedge clk) begin
    m1_direct <= direct;
    m1_use_accumulator <= p_use_accumulator;
    m1_use_product <= product_enable;
    m1_destination <= p_destination;
  end

  // multiplier from the end of P to the end of M2
  logic signed [STATE_W-1:0] product;

  slv_multiplier multiplier (
    .clk(clk),
    .multiplicand(multiplicand),
    .coefficient(coefficient),
    .product(product)
  );

  // M2 stage registers
  logic signed [STATE_W-1:0] m2_direct;
  logic                      m2_use_accumulator;
  logic                      m2_use_product;
  logic [RF_ADDR_W-1:0]      m2_destination;
  logic                      m2_write;

  always_ff @(posedge clk) begin
    m2_direct <= m1_direct;
    m2_use_accumulator <= m1_use_accumulator;
    m2_use_product <= m1_use_product;
    m2_destination <= m1_destination;
  end

  // A stage registers
  logic signed [STATE_W-1:0] a_product;
  logic signed [STATE_W-1:0] a_direct;
  logic                      a_use_accumulator;
  logic                      a_use_product;
  logic [RF_ADDR_W-1:0]      a_destination;
  logic                      a_write;

  always_ff @(posedge clk) begin
    a_product <= product;
    a_direct <= m2_direct;
    a_use_accumulator <= m2_use_accumulator;
    a_use_product <= m2_use_product;
    a_destination <= m2_destination;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      m1_write <= 1'b0;
      m2_write <= 1'b0;
      a_write <= 1'b0;
    end else begin
      m1_write <= p_write;
      m2_write <= m1_write;
      a_write <= m2_write;
    end
  end

  // accumulate
  logic signed [STATE_W-1:0] accumulator;
  logic signed [STATE_W-1:0] accumulate_base;
  logic signed [STATE_W-1:0] accumulate_addend;
  logic signed [STATE_W-1:0] accumulator_next;

  always_comb begin
    accumulate_base = a_use_accumulator ? accumulator : a_direct;
    accumulate_addend = a_use_product ? a_product : '0;
    accumulator_next = saturate({accumulate_base[STATE_W-1], accumulate_base} + {accumulate_addend[STATE_W-1], accumulate_addend});
  end

  always_ff @(posedge clk) begin
    accumulator <= accumulator_next;
  end

  // W stage
  always_ff @(posedge clk) begin
    if (inject_valid) begin
      write_address <= inject_address;
      write_data <= inject_data;
    end else begin
      write_address <= a_destination;
      write_data <= accumulator_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= a_write || inject_valid;
    end
  end

endmodule
