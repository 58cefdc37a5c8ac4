// Clock gate wrapper around the library's integrated gating cell
module slv_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clock
);

  ICGx1_ASAP7_75t_R gate (
    .GCLK(gated_clock),
    .ENA(enable),
    .SE(test_enable),
    .CLK(clk)
  );

endmodule
