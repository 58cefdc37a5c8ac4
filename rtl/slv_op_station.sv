// Spine register stage for the operation broadcast, the load bus and the tile reset
module slv_op_station
  import slv_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_in_n,
  output logic                       rst_out_n,

  input  logic [LANES*LANE_OP_W-1:0] op_lane_in,
  input  logic                       op_host_in,
  input  logic                       op_step_in,
  input  logic                       op_run_in,
  input  logic [SUBSTEP_W-1:0]       op_substep_in,
  output logic [LANES*LANE_OP_W-1:0] op_lane_out,
  output logic                       op_host_out,
  output logic                       op_step_out,
  output logic                       op_run_out,
  output logic [SUBSTEP_W-1:0]       op_substep_out,

  input  logic                       ld_valid_in,
  input  logic [3:0]                 ld_tile_in,
  input  logic [2:0]                 ld_kind_in,
  input  logic [4:0]                 ld_addr_in,
  input  logic [63:0]                ld_data_in,
  output logic                       ld_valid_out,
  output logic [3:0]                 ld_tile_out,
  output logic [2:0]                 ld_kind_out,
  output logic [4:0]                 ld_addr_out,
  output logic [63:0]                ld_data_out
);

  // reset travels with the bundle
  always_ff @(posedge clk) begin
    rst_out_n <= rst_in_n;
  end

  // control bits
  always_ff @(posedge clk) begin
    if (!rst_in_n) begin
      op_host_out <= 1'b0;
      op_step_out <= 1'b0;
      op_run_out <= 1'b0;
      ld_valid_out <= 1'b0;
    end else begin
      op_host_out <= op_host_in;
      op_step_out <= op_step_in;
      op_run_out <= op_run_in;
      ld_valid_out <= ld_valid_in;
    end
  end

  // fields
  always_ff @(posedge clk) begin
    op_lane_out <= op_lane_in;
    op_substep_out <= op_substep_in;
    ld_tile_out <= ld_tile_in;
    ld_kind_out <= ld_kind_in;
    ld_addr_out <= ld_addr_in;
    ld_data_out <= ld_data_in;
  end

endmodule
