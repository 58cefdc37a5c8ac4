// Two-flop level synchronizer
module slv_sync #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] in_async,
  output logic [WIDTH-1:0] out_sync
);

  logic [WIDTH-1:0] first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first <= RESET_VALUE;
      out_sync <= RESET_VALUE;
    end else begin
      first <= in_async;
      out_sync <= first;
    end
  end

endmodule
