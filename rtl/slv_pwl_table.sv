// Magnetizing and inductor PWL tables, one clock gate a row
module slv_pwl_table
  import slv_pkg::*;
(
  input  logic                                                   clk,
  input  logic                                                   scan_en,
  input  logic                                                   write_enable,
  input  logic                                                   write_table,
  input  logic [2:0]                                             write_row,
  input  logic [PWL_ROW_W-1:0]                                   write_data,
  output logic [PWL_TABLES-1:0][PWL_ROWS-1:0][PWL_ROW_W-1:0]     rows
);

  for (genvar t = 0; t < PWL_TABLES; t++) begin : g_table
    for (genvar r = 0; r < PWL_ROWS; r++) begin : g_row
      logic row_enable;
      logic row_clock;
      logic [PWL_ROW_W-1:0] value;

      assign row_enable = write_enable && write_table == 1'(t) && write_row == 3'(r);

      slv_clock_gate gate (
        .clk(clk),
        .enable(row_enable),
        .test_enable(scan_en),
        .gated_clock(row_clock)
      );

      always_ff @(posedge row_clock) begin
        value <= write_data;
      end

      assign rows[t][r] = value;
    end
  end

endmodule
