// Trace bus register stage, deliberately without reset
module slv_trace_stage #(
  parameter int WIDTH = 257
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] in_word,
  output logic [WIDTH-1:0] out_word
);

  always_ff @(posedge clk) begin
    out_word <= in_word;
  end

endmodule
