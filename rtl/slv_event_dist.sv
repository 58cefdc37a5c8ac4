// Every word accepted at the port is registered at the west edge, decoded by
// tile number and sent east through a west station and one station in each
// half of the spine, the same depth as the operation broadcast. The port never
// waits. Control words become pulses for the sequencer, and words for no tile,
// unknown commands and commands the sequencer ignores are counted in EV_DROP.
module slv_event_dist
  import slv_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  rst_spine_n,
  input  logic                  port_live_n,

  input  logic                  ev_valid,
  output logic                  ev_ready,
  input  logic [31:0]           ev_data,

  output logic                  start_pulse,
  output logic                  realign_pulse,
  output logic                  stop_pulse,
  output logic                  start_seen,
  input  logic                  command_ignored,

  input  logic                  drop_clear,
  output logic [DROP_W-1:0]     drop_count,

  output logic [TILES-1:0]      evt_valid,
  output logic [1:0][31:0]      evt_data_half
);


  logic              ready_q;
  logic              accept;
  logic              in_valid;
  logic [31:0]       in_data;
  logic [3:0]        in_tile;
  logic [3:0]        in_command;
  logic              in_control;
  logic              in_no_tile;
  logic              in_bad_command;
  logic [TILES-1:0]  in_hit;
  logic [TILES-1:0]  west_valid;
  logic [31:0]       west_data;
  logic              decode_drop;
  logic [1:0]        drop_increment;
  logic [DROP_W:0]   drop_sum;

  // input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= 1'b1;
    end
  end

  assign ev_ready = ready_q & port_live_n;
  assign accept = ev_valid & ev_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      in_data <= ev_data;
    end
  end

  // decode
  assign in_tile = in_data[31:28];
  assign in_command = in_data[27:24];
  assign in_control = in_valid && in_tile == EV_CONTROL_ID;
  assign in_no_tile = in_valid && in_tile >= 4'(TILES) && in_tile != EV_CONTROL_ID;
  assign in_bad_command = in_control && in_command != CMD_START && in_command != CMD_REALIGN && in_command != CMD_STOP;

  always_comb begin
    for (int tile = 0; tile < TILES; tile++) begin
      in_hit[tile] = in_valid && in_tile == 4'(tile);
    end
  end

  assign start_seen = (in_control && in_command == CMD_START) || start_pulse;

  // west station and control pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      west_valid <= '0;
      start_pulse <= 1'b0;
      realign_pulse <= 1'b0;
      stop_pulse <= 1'b0;
      decode_drop <= 1'b0;
    end else begin
      west_valid <= in_hit;
      start_pulse <= in_control && in_command == CMD_START;
      realign_pulse <= in_control && in_command == CMD_REALIGN;
      stop_pulse <= in_control && in_command == CMD_STOP;
      decode_drop <= in_no_tile || in_bad_command;
    end
  end

  always_ff @(posedge clk) begin
    west_data <= in_data;
  end

  // half stations, west half holds tiles 0-2 and 6-8
  always_ff @(posedge clk) begin
    if (!rst_spine_n) begin
      evt_valid <= '0;
    end else begin
      evt_valid <= west_valid;
    end
  end

  always_ff @(posedge clk) begin
    evt_data_half[0] <= west_data;
    evt_data_half[1] <= west_data;
  end

  // drop counter, saturating
  assign drop_increment = {1'b0, decode_drop} + {1'b0, command_ignored};
  assign drop_sum = {1'b0, drop_count} + {{(DROP_W-1){1'b0}}, drop_increment};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_count <= '0;
    end else if (drop_clear) begin
      drop_count <= {{(DROP_W-2){1'b0}}, drop_increment};
    end else if (drop_sum[DROP_W]) begin
      drop_count <= '1;
    end else begin
      drop_count <= drop_sum[DROP_W-1:0];
    end
  end

endmodule
