// Probe words of the two slots at each counted W boundary, slot 0 first
module slv_probe_port
  import slv_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset_n,
  input  logic                         boundary,
  input  logic [3:0]                   tile,
  input  logic [SUBSTEP_W-1:0]         substep,
  input  logic [1:0]                   slot_enable,
  input  logic [1:0][STATE_W-1:0]      slot_value,
  output logic                         probe_valid,
  output logic [PROBE_W-1:0]           probe_data
);

  logic [1:0][PROBE_W-1:0] word;
  logic                    second_pending;
  logic [PROBE_W-1:0]      second_word;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      word[s] = {tile, 1'(s), 15'b0, substep, slot_value[s]};
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      probe_valid <= 1'b0;
      probe_data <= '0;
      second_pending <= 1'b0;
      second_word <= '0;
    end else if (boundary && slot_enable != 2'b00) begin
      probe_valid <= 1'b1;
      probe_data <= slot_enable[0] ? word[0] : word[1];
      second_pending <= &slot_enable;
      second_word <= word[1];
    end else if (second_pending) begin
      probe_valid <= 1'b1;
      probe_data <= second_word;
      second_pending <= 1'b0;
    end else begin
      probe_valid <= 1'b0;
    end
  end

endmodule
