// Westward merge of the tiles' read-back ports, one register in each spine half
// and one at the west end
module slv_readback_merge
  import slv_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  rst_spine_n,
  input  logic [TILES-1:0]      rb_valid,
  input  logic [TILES-1:0][31:0] rb_data,
  output logic                  out_valid,
  output logic [31:0]           out_data
);

  logic [1:0]       half_valid_next;
  logic [1:0][31:0] half_data_next;
  logic [1:0]       half_valid;
  logic [1:0][31:0] half_data;

  // tiles 0-2 and 6-8 in the west half, 3-5 and 9-11 in the east half
  always_comb begin
    half_valid_next = '0;
    half_data_next = '0;
    for (int tile = 0; tile < TILES; tile++) begin
      half_valid_next[(tile % 6) / 3] = half_valid_next[(tile % 6) / 3] | rb_valid[tile];
      half_data_next[(tile % 6) / 3] = half_data_next[(tile % 6) / 3] | (rb_data[tile] & {32{rb_valid[tile]}});
    end
  end

  // half stations
  always_ff @(posedge clk) begin
    if (!rst_spine_n) begin
      half_valid <= '0;
    end else begin
      half_valid <= half_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    half_data <= half_data_next;
  end

  // west end
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= |half_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_data <= (half_data[0] & {32{half_valid[0]}}) | (half_data[1] & {32{half_valid[1]}});
  end

endmodule
