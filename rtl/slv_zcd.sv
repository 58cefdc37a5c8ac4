// Rectifier zero-crossing detector. At each counted W boundary the watched
// current and diode voltage are compared with their values at the last
// boundary to switch the conduction mode. A mode change starts a six-step
// restoring division that gives the crossing fraction in 1/64 six cycles later.
module slv_zcd
  import slv_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset_n,
  input  logic                          enable,
  input  logic                          boundary,
  input  logic                          clear_mode,
  input  logic signed [STATE_W-1:0]     current,
  input  logic signed [STATE_W-1:0]     voltage,
  output logic [1:0]                    mode,
  output logic [FRACTION_W-1:0]         fraction
);

  localparam int MAGNITUDE_W = STATE_W + 1;

  logic signed [STATE_W-1:0] current_last;
  logic signed [STATE_W-1:0] voltage_last;

  // mode decision
  logic                    decide;
  logic [1:0]              mode_next;
  logic                    change;

  assign decide = boundary && enable;

  always_comb begin
    mode_next = mode;
    change = 1'b0;
    case (mode)
      MODE_POSITIVE: begin
        if (current <= 0) begin
          mode_next = MODE_BLOCKING;
          change = 1'b1;
        end
      end
      MODE_NEGATIVE: begin
        if (current >= 0) begin
          mode_next = MODE_BLOCKING;
          change = 1'b1;
        end
      end
      default: begin
        if (voltage > 0) begin
          mode_next = MODE_POSITIVE;
          change = 1'b1;
        end else if (voltage < 0) begin
          mode_next = MODE_NEGATIVE;
          change = 1'b1;
        end
      end
    endcase
  end

  // Both magnitudes and their sum are formed in one carry-save add, with the
  // ones of the two negations as plain addends.
  logic [STATE_W-1:0]      last_value;
  logic [STATE_W-1:0]      now_value;
  logic                    last_sign;
  logic                    now_sign;
  logic [MAGNITUDE_W-1:0]  last_inverted;
  logic [MAGNITUDE_W-1:0]  now_inverted;
  logic [MAGNITUDE_W-1:0]  numerator;
  logic [MAGNITUDE_W-1:0]  denominator;

  always_comb begin
    last_value = mode == MODE_BLOCKING ? voltage_last : current_last;
    now_value = mode == MODE_BLOCKING ? voltage : current;
    last_sign = last_value[STATE_W-1];
    now_sign = now_value[STATE_W-1];
    last_inverted = {1'b0, last_value ^ {STATE_W{last_sign}}};
    now_inverted = {1'b0, now_value ^ {STATE_W{now_sign}}};
    numerator = last_inverted + MAGNITUDE_W'(last_sign);
    denominator = last_inverted + now_inverted + MAGNITUDE_W'(last_sign) + MAGNITUDE_W'(now_sign);
  end

  always_ff @(posedge clk) begin
    if (!reset_n || clear_mode) begin
      mode <= MODE_BLOCKING;
      current_last <= '0;
      voltage_last <= '0;
    end else if (boundary) begin
      current_last <= current;
      voltage_last <= voltage;
      if (enable) begin
        mode <= mode_next;
      end
    end
  end

  // restoring division
  logic                         dividing;
  logic [2:0]                   step;
  logic [MAGNITUDE_W-1:0]       remainder;
  logic [MAGNITUDE_W-1:0]       divisor;
  logic [FRACTION_W-2:0]        quotient;
  logic [MAGNITUDE_W+1:0]       trial;
  logic [MAGNITUDE_W:0]         doubled;
  logic [FRACTION_W-1:0]        quotient_next;

  assign doubled = {remainder, 1'b0};
  assign trial = {1'b0, doubled} - {2'b0, divisor};
  assign quotient_next = {quotient, ~trial[MAGNITUDE_W+1]};

  always_ff @(posedge clk) begin
    if (!reset_n || clear_mode) begin
      dividing <= 1'b0;
      step <= '0;
    end else if (decide && change) begin
      dividing <= 1'b1;
      step <= '0;
    end else if (dividing) begin
      step <= step + 1'b1;
      if (step == 3'(DIVIDE_STEPS - 1)) begin
        dividing <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (decide && change) begin
      remainder <= numerator;
      divisor <= denominator;
      quotient <= '0;
    end else if (dividing) begin
      remainder <= trial[MAGNITUDE_W+1] ? doubled[MAGNITUDE_W-1:0] : trial[MAGNITUDE_W-1:0];
      quotient <= quotient_next[FRACTION_W-2:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fraction <= '0;
    end else if (dividing && step == 3'(DIVIDE_STEPS - 1)) begin
      fraction <= divisor == '0 ? '0 : quotient_next;
    end
  end

endmodule
