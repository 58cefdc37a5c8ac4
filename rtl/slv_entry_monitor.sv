// Last value written to one register-file entry, 0 after reset
module slv_entry_monitor
  import slv_pkg::*;
(
  input  logic                                clk,
  input  logic                                reset_n,
  input  logic [RF_ADDR_W-1:0]                entry,

  // write ports
  input  logic [LANES-1:0]                    write_enable,
  input  logic [LANES-1:0][RF_ADDR_W-1:0]     write_address,
  input  logic [LANES-1:0][STATE_W-1:0]       write_data,

  // reload after the entry changes
  input  logic                                refresh,
  input  logic                                refresh_written,
  input  logic [STATE_W-1:0]                  refresh_data,

  output logic [STATE_W-1:0]                  value
);

  logic                 hit;
  logic [STATE_W-1:0]   hit_data;

  always_comb begin
    hit = 1'b0;
    hit_data = write_data[0];
    for (int l = 0; l < LANES; l++) begin
      if (write_enable[l] && write_address[l] == entry) begin
        hit = 1'b1;
        hit_data = write_data[l];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      value <= '0;
    end else if (refresh) begin
      value <= refresh_written ? refresh_data : '0;
    end else if (hit) begin
      value <= hit_data;
    end
  end

endmodule
