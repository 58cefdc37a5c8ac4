// Mapusar-SLV cluster top with twelve solver tiles along a spine, the sequencer,
// curve library, APB bank, event distribution, probe collection and trace stages
module slv_cluster
  import slv_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  input  logic         ev_valid,
  output logic         ev_ready,
  input  logic [31:0]  ev_data,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  output logic         pr_valid,
  input  logic         pr_ready,
  output logic [63:0]  pr_data,

  input  logic         tr_in_valid,
  input  logic [255:0] tr_in_data,
  output logic         tr_out_valid,
  output logic [255:0] tr_out_data,

  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TOP_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [TOP_CHAINS-1:0] scan_out
);

  localparam int OP_W = LANES * LANE_OP_W;

  // resets
  logic core_rst_n;
  logic core_event_n;
  logic core_east_n;
  logic core_live_pclk_n;
  logic presetn_sync_n;
  logic apb_live_core_n;
  logic spine_rst_n;
  logic [1:0] half_rst_n;

  slv_reset_sync u_core_reset (
    .clk(clk),
    .reset_in_n(rst_n),
    .reset_out_n(core_rst_n)
  );

  // Lightly loaded copies beside the event port and at the east end let
  // ev_ready and pr_valid fall at once without a path through the reset tree.
  slv_reset_sync u_core_reset_event (
    .clk(clk),
    .reset_in_n(rst_n),
    .reset_out_n(core_event_n)
  );

  slv_reset_sync u_core_reset_east (
    .clk(clk),
    .reset_in_n(rst_n),
    .reset_out_n(core_east_n)
  );

  slv_reset_sync u_core_reset_pclk (
    .clk(pclk),
    .reset_in_n(rst_n),
    .reset_out_n(core_live_pclk_n)
  );

  slv_reset_sync u_apb_reset (
    .clk(pclk),
    .reset_in_n(presetn),
    .reset_out_n(presetn_sync_n)
  );

  slv_reset_sync u_apb_reset_core (
    .clk(clk),
    .reset_in_n(presetn),
    .reset_out_n(apb_live_core_n)
  );

  // APB crossing
  logic        request;
  logic [11:0] hold_address;
  logic        hold_write;
  logic [31:0] hold_write_data;
  logic        acknowledge;
  logic        core_busy;
  logic [31:0] response_data;
  logic        response_error;

  slv_apb_bank u_apb_bank (
    .pclk(pclk),
    .presetn_sync_n(presetn_sync_n),
    .core_live_n(core_live_pclk_n),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .request(request),
    .hold_address(hold_address),
    .hold_write(hold_write),
    .hold_write_data(hold_write_data),
    .acknowledge(acknowledge),
    .busy(core_busy),
    .response_data(response_data),
    .response_error(response_error)
  );

  // events
  logic                 start_pulse;
  logic                 realign_pulse;
  logic                 stop_event;
  logic                 start_seen;
  logic                 command_ignored;
  logic                 ev_drop_clear;
  logic [DROP_W-1:0]    ev_drop_count;
  logic [TILES-1:0]     evt_valid;
  logic [1:0][31:0]     evt_data_half;

  slv_event_dist u_event_dist (
    .clk(clk),
    .rst_n(core_rst_n),
    .rst_spine_n(spine_rst_n),
    .port_live_n(core_event_n),
    .ev_valid(ev_valid),
    .ev_ready(ev_ready),
    .ev_data(ev_data),
    .start_pulse(start_pulse),
    .realign_pulse(realign_pulse),
    .stop_pulse(stop_event),
    .start_seen(start_seen),
    .command_ignored(command_ignored),
    .drop_clear(ev_drop_clear),
    .drop_count(ev_drop_count),
    .evt_valid(evt_valid),
    .evt_data_half(evt_data_half)
  );

  // sequencer
  logic [7:0]           prog_last;
  logic                 stop_write;
  logic                 seq_running;
  logic                 seq_start_pending;
  logic [SUBSTEP_W-1:0] seq_substep;
  logic                 microcode_enable;
  logic                 microcode_write;
  logic [7:0]           microcode_address;
  logic [63:0]          microcode_write_data;
  logic [63:0]          microcode_read_data;
  logic [OP_W-1:0]      issue_lane;
  logic                 issue_host;
  logic                 issue_step;
  logic                 issue_run;
  logic [SUBSTEP_W-1:0] issue_substep;

  slv_sequencer u_sequencer (
    .clk(clk),
    .rst_n(core_rst_n),
    .start_pulse(start_pulse),
    .realign_pulse(realign_pulse),
    .stop_event(stop_event),
    .stop_write(stop_write),
    .command_ignored(command_ignored),
    .prog_last(prog_last),
    .running(seq_running),
    .start_pending(seq_start_pending),
    .substep(seq_substep),
    .host_enable(microcode_enable),
    .host_write(microcode_write),
    .host_address(microcode_address),
    .host_write_data(microcode_write_data),
    .read_data(microcode_read_data),
    .op_lane(issue_lane),
    .op_host(issue_host),
    .op_step(issue_step),
    .op_run(issue_run),
    .op_substep(issue_substep)
  );

  // curve library
  logic        curve_enable;
  logic        curve_write;
  logic        curve_select;
  logic [7:0]  curve_address;
  logic [63:0] curve_write_data;
  logic [63:0] curve_read_data;
  logic        load_start;
  logic [3:0]  load_tile;
  logic [4:0]  load_magnetizing;
  logic [4:0]  load_inductor;
  logic        load_busy;
  logic        loader_valid;
  logic [3:0]  loader_tile;
  logic [2:0]  loader_kind;
  logic [4:0]  loader_addr;
  logic [63:0] loader_data;

  slv_table_loader u_table_loader (
    .clk(clk),
    .rst_n(core_rst_n),
    .host_enable(curve_enable),
    .host_write(curve_write),
    .host_select(curve_select),
    .host_address(curve_address),
    .host_write_data(curve_write_data),
    .host_read_data(curve_read_data),
    .load_start(load_start),
    .load_tile(load_tile),
    .load_magnetizing(load_magnetizing),
    .load_inductor(load_inductor),
    .load_busy(load_busy),
    .ld_valid(loader_valid),
    .ld_tile(loader_tile),
    .ld_kind(loader_kind),
    .ld_addr(loader_addr),
    .ld_data(loader_data)
  );

  // core registers
  logic              pr_drop_clear;
  logic [DROP_W-1:0] pr_drop_count;
  logic              west_ld_valid;
  logic [3:0]        west_ld_tile;
  logic [2:0]        west_ld_kind;
  logic [4:0]        west_ld_addr;
  logic [63:0]       west_ld_data;
  logic              rb_merged_valid;
  logic [31:0]       rb_merged_data;

  slv_core_regs u_core_regs (
    .clk(clk),
    .rst_n(core_rst_n),
    .apb_live_n(apb_live_core_n),
    .request(request),
    .hold_address(hold_address),
    .hold_write(hold_write),
    .hold_write_data(hold_write_data),
    .acknowledge(acknowledge),
    .busy(core_busy),
    .response_data(response_data),
    .response_error(response_error),
    .prog_last(prog_last),
    .stop_write(stop_write),
    .seq_running(seq_running),
    .seq_start_pending(seq_start_pending),
    .seq_substep(seq_substep),
    .start_seen(start_seen),
    .issue_host(issue_host),
    .issue_run(issue_run),
    .issue_substep(issue_substep),
    .microcode_enable(microcode_enable),
    .microcode_write(microcode_write),
    .microcode_address(microcode_address),
    .microcode_write_data(microcode_write_data),
    .microcode_read_data(microcode_read_data),
    .curve_enable(curve_enable),
    .curve_write(curve_write),
    .curve_select(curve_select),
    .curve_address(curve_address),
    .curve_write_data(curve_write_data),
    .curve_read_data(curve_read_data),
    .load_start(load_start),
    .load_tile(load_tile),
    .load_magnetizing(load_magnetizing),
    .load_inductor(load_inductor),
    .load_busy(load_busy),
    .loader_valid(loader_valid),
    .loader_tile(loader_tile),
    .loader_kind(loader_kind),
    .loader_addr(loader_addr),
    .loader_data(loader_data),
    .ev_drop_count(ev_drop_count),
    .ev_drop_clear(ev_drop_clear),
    .pr_drop_count(pr_drop_count),
    .pr_drop_clear(pr_drop_clear),
    .ld_valid(west_ld_valid),
    .ld_tile(west_ld_tile),
    .ld_kind(west_ld_kind),
    .ld_addr(west_ld_addr),
    .ld_data(west_ld_data),
    .rb_valid(rb_merged_valid),
    .rb_data(rb_merged_data)
  );

  // operation broadcast, west station then one station in each spine half
  logic [OP_W-1:0]      spine_lane;
  logic                 spine_host;
  logic                 spine_step;
  logic                 spine_run;
  logic [SUBSTEP_W-1:0] spine_substep;
  logic                 spine_ld_valid;
  logic [3:0]           spine_ld_tile;
  logic [2:0]           spine_ld_kind;
  logic [4:0]           spine_ld_addr;
  logic [63:0]          spine_ld_data;

  slv_op_station u_station_west (
    .clk(clk),
    .rst_in_n(core_rst_n),
    .rst_out_n(spine_rst_n),
    .op_lane_in(issue_lane),
    .op_host_in(issue_host),
    .op_step_in(issue_step),
    .op_run_in(issue_run),
    .op_substep_in(issue_substep),
    .op_lane_out(spine_lane),
    .op_host_out(spine_host),
    .op_step_out(spine_step),
    .op_run_out(spine_run),
    .op_substep_out(spine_substep),
    .ld_valid_in(west_ld_valid),
    .ld_tile_in(west_ld_tile),
    .ld_kind_in(west_ld_kind),
    .ld_addr_in(west_ld_addr),
    .ld_data_in(west_ld_data),
    .ld_valid_out(spine_ld_valid),
    .ld_tile_out(spine_ld_tile),
    .ld_kind_out(spine_ld_kind),
    .ld_addr_out(spine_ld_addr),
    .ld_data_out(spine_ld_data)
  );

  logic [1:0][OP_W-1:0]      half_lane;
  logic [1:0]                half_host;
  logic [1:0]                half_step;
  logic [1:0]                half_run;
  logic [1:0][SUBSTEP_W-1:0] half_substep;
  logic [1:0]                half_ld_valid;
  logic [1:0][3:0]           half_ld_tile;
  logic [1:0][2:0]           half_ld_kind;
  logic [1:0][4:0]           half_ld_addr;
  logic [1:0][63:0]          half_ld_data;

  for (genvar half = 0; half < 2; half++) begin : g_half
    slv_op_station u_station (
      .clk(clk),
      .rst_in_n(spine_rst_n),
      .rst_out_n(half_rst_n[half]),
      .op_lane_in(spine_lane),
      .op_host_in(spine_host),
      .op_step_in(spine_step),
      .op_run_in(spine_run),
      .op_substep_in(spine_substep),
      .op_lane_out(half_lane[half]),
      .op_host_out(half_host[half]),
      .op_step_out(half_step[half]),
      .op_run_out(half_run[half]),
      .op_substep_out(half_substep[half]),
      .ld_valid_in(spine_ld_valid),
      .ld_tile_in(spine_ld_tile),
      .ld_kind_in(spine_ld_kind),
      .ld_addr_in(spine_ld_addr),
      .ld_data_in(spine_ld_data),
      .ld_valid_out(half_ld_valid[half]),
      .ld_tile_out(half_ld_tile[half]),
      .ld_kind_out(half_ld_kind[half]),
      .ld_addr_out(half_ld_addr[half]),
      .ld_data_out(half_ld_data[half])
    );
  end

  // tiles, 0-5 south row west to east, 6-11 north row
  logic [TILES-1:0]        prb_valid;
  logic [TILES-1:0][63:0]  prb_data;
  logic [TILES-1:0]        rb_valid;
  logic [TILES-1:0][31:0]  rb_data;
  logic [TILE_CHAINS-1:0]  tile_scan_in;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [TILES-1:0][TILE_CHAINS-1:0] tile_scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  assign tile_scan_in = '0;

  slv_tile u_tile_0 (
    .clk(clk),
    .rst_n(half_rst_n[0]),
    .op_lane(half_lane[0]),
    .op_host(half_host[0]),
    .op_step(half_step[0]),
    .op_run(half_run[0]),
    .op_substep(half_substep[0]),
    .evt_valid(evt_valid[0]),
    .evt_data(evt_data_half[0]),
    .prb_valid(prb_valid[0]),
    .prb_data(prb_data[0]),
    .ld_valid(half_ld_valid[0]),
    .ld_tile(half_ld_tile[0]),
    .ld_kind(half_ld_kind[0]),
    .ld_addr(half_ld_addr[0]),
    .ld_data(half_ld_data[0]),
    .ld_id(4'd0),
    .rb_valid(rb_valid[0]),
    .rb_data(rb_data[0]),
    .scan_en(scan_en),
    .scan_in(tile_scan_in),
    .scan_out(tile_scan_out[0])
  );

  slv_tile u_tile_1 (
    .clk(clk),
    .rst_n(half_rst_n[0]),
    .op_lane(half_lane[0]),
    .op_host(half_host[0]),
    .op_step(half_step[0]),
    .op_run(half_run[0]),
    .op_substep(half_substep[0]),
    .evt_valid(evt_valid[1]),
    .evt_data(evt_data_half[0]),
    .prb_valid(prb_valid[1]),
    .prb_data(prb_data[1]),
    .ld_valid(half_ld_valid[0]),
    .ld_tile(half_ld_tile[0]),
    .ld_kind(half_ld_kind[0]),
    .ld_addr(half_ld_addr[0]),
    .ld_data(half_ld_data[0]),
    .ld_id(4'd1),
    .rb_valid(rb_valid[1]),
    .rb_data(rb_data[1]),
    .scan_en(scan_en),
    .scan_in(tile_scan_in),
    .scan_out(tile_scan_out[1])
  );

  slv_tile u_tile_2 (
    .clk(clk),
    .rst_n(half_rst_n[0]),
    .op_lane(half_lane[0]),
    .op_host(half_host[0]),
    .op_step(half_step[0]),
    .op_run(half_run[0]),
    .op_substep(half_substep[0]),
    .evt_valid(evt_valid[2]),
    .evt_data(evt_data_half[0]),
    .prb_valid(prb_valid[2]),
    .prb_data(prb_data[2]),
    .ld_valid(half_ld_valid[0]),
    .ld_tile(half_ld_tile[0]),
    .ld_kind(half_ld_kind[0]),
    .ld_addr(half_ld_addr[0]),
    .ld_data(half_ld_data[0]),
    .ld_id(4'd2),
    .rb_valid(rb_valid[2]),
    .rb_data(rb_data[2]),
    .scan_en(scan_en),
    .scan_in(tile_scan_in),
    .scan_out(tile_scan_out[2])
  );

  slv_tile u_tile_3 (
    .clk(clk),
    .rst_n(half_rst_n[1]),
    .op_lane(half_lane[1]),
    .op_host(half_host[1]),
    .op_step(half_step[1]),
    .op_run(half_run[1]),
    .op_substep(half_substep[1]),
    .evt_valid(evt_valid[3]),
    .evt_data(evt_data_half[1]),
    .prb_valid(prb_valid[3]),
    .prb_data(prb_data[3]),
    .ld_valid(half_ld_valid[1]),
    .ld_tile(half_ld_tile[1]),
    .ld_kind(half_ld_kind[1]),
    .ld_addr(half_ld_addr[1]),
    .ld_data(half_ld_data[1]),
    .ld_id(4'd3),
    .rb_valid(rb_valid[3]),
    .rb_data(rb_data[3]),
    .scan_en(scan_en),
    .scan_in(tile_scan_in),
    .scan_out(tile_scan_out[3])
  );

  slv_tile u_tile_4 (
    .clk(clk),
    .rst_n(half_rst_n[1]),
    .op_lane(half_lane[1]),
    .op_host(half_host[1]),
    .op_step(half_step[1]),
    .op_run(half_run[1]),
    .op_substep(half_substep[1]),
    .evt_valid(evt_valid[4]),
    .evt_data(evt_data_half[1]),
    .prb_valid(prb_valid[4]),
    .prb_data(prb_data[4]),
    .ld_valid(half_ld_valid[1]),
    .ld_tile(half_ld_tile[1]),
    .ld_kind(half_ld_kind[1]),
    .ld_addr(half_ld_addr[1]),
    .ld_data(half_ld_data[1]),
    .ld_id(4'd4),
    .rb_valid(rb_valid[4]),
    .rb_data(rb_data[4]),
    .scan_en(scan_en),
    .scan_in(tile_scan_in),
    .scan_out(tile_scan_out[4])
  );

  slv_tile u_tile_5 (
    .clk(clk),
    .rst_n(half_rst_n[1]),
    .op_lane(half_lane[1]),
    .op_host(half_host[1]),
    .op_step(half_step[1]),
    .op_run(half_run[1]),
    .op_substep(half_substep[1]),
    .evt_valid(evt_valid[5]),
    .evt_data(evt_data_half[1]),
    .prb_valid(prb_valid[5]),
    .prb_data(prb_data[5]),
    .ld_valid(half_ld_valid[1]),
    .ld_tile(half_ld_tile[1]),
    .ld_kind(half_ld_kind[1]),
    .ld_addr(half_ld_addr[1]),
    .ld_data(half_ld_data[1]),
    .ld_id(4'd5),
    .rb_valid(rb_valid[5]),
    .rb_data(rb_data[5]),
    .scan_en(scan_en),
    .scan_in(tile_scan_in),
    .scan_out(tile_scan_out[5])
  );

  slv_tile u_tile_6 (
    .clk(clk),
    .rst_n(half_rst_n[0]),
    .op_lane(half_lane[0]),
    .op_host(half_host[0]),
    .op_step(half_step[0]),
    .op_run(half_run[0]),
    .op_substep(half_substep[0]),
    .evt_valid(evt_valid[6]),
    .evt_data(evt_data_half[0]),
    .prb_valid(prb_valid[6]),
    .prb_data(prb_data[6]),
    .ld_valid(half_ld_valid[0]),
    .ld_tile(half_ld_tile[0]),
    .ld_kind(half_ld_kind[0]),
    .ld_addr(half_ld_addr[0]),
    .ld_data(half_ld_data[0]),
    .ld_id(4'd6),
    .rb_valid(rb_valid[6]),
    .rb_data(rb_data[6]),
    .scan_en(scan_en),
    .scan_in(tile_scan_in),
    .scan_out(tile_scan_out[6])
  );

  slv_tile u_tile_7 (
    .clk(clk),
    .rst_n(half_rst_n[0]),
    .op_lane(half_lane[0]),
    .op_host(half_host[0]),
    .op_step(half_step[0]),
    .op_run(half_run[0]),
    .op_substep(half_substep[0]),
    .evt_valid(evt_valid[7]),
    .evt_data(evt_data_half[0]),
    .prb_valid(prb_valid[7]),
    .prb_data(prb_data[7]),
    .ld_valid(half_ld_valid[0]),
    .ld_tile(half_ld_tile[0]),
    .ld_kind(half_ld_kind[0]),
    .ld_addr(half_ld_addr[0]),
    .ld_data(half_ld_data[0]),
    .ld_id(4'd7),
    .rb_valid(rb_valid[7]),
    .rb_data(rb_data[7]),
    .scan_en(scan_en),
    .scan_in(tile_scan_in),
    .scan_out(tile_scan_out[7])
  );

  slv_tile u_tile_8 (
    .clk(clk),
    .rst_n(half_rst_n[0]),
    .op_lane(half_lane[0]),
    .op_host(half_host[0]),
    .op_step(half_step[0]),
    .op_run(half_run[0]),
    .op_substep(half_substep[0]),
    .evt_valid(evt_valid[8]),
    .evt_data(evt_data_half[0]),
    .prb_valid(prb_valid[8]),
    .prb_data(prb_data[8]),
    .ld_valid(half_ld_valid[0]),
    .ld_tile(half_ld_tile[0]),
    .ld_kind(half_ld_kind[0]),
    .ld_addr(half_ld_addr[0]),
    .ld_data(half_ld_data[0]),
    .ld_id(4'd8),
    .rb_valid(rb_valid[8]),
    .rb_data(rb_data[8]),
    .scan_en(scan_en),
    .scan_in(tile_scan_in),
    .scan_out(tile_scan_out[8])
  );

  slv_tile u_tile_9 (
    .clk(clk),
    .rst_n(half_rst_n[1]),
    .op_lane(half_lane[1]),
    .op_host(half_host[1]),
    .op_step(half_step[1]),
    .op_run(half_run[1]),
    .op_substep(half_substep[1]),
    .evt_valid(evt_valid[9]),
    .evt_data(evt_data_half[1]),
    .prb_valid(prb_valid[9]),
    .prb_data(prb_data[9]),
    .ld_valid(half_ld_valid[1]),
    .ld_tile(half_ld_tile[1]),
    .ld_kind(half_ld_kind[1]),
    .ld_addr(half_ld_addr[1]),
    .ld_data(half_ld_data[1]),
    .ld_id(4'd9),
    .rb_valid(rb_valid[9]),
    .rb_data(rb_data[9]),
    .scan_en(scan_en),
    .scan_in(tile_scan_in),
    .scan_out(tile_scan_out[9])
  );

  slv_tile u_tile_10 (
    .clk(clk),
    .rst_n(half_rst_n[1]),
    .op_lane(half_lane[1]),
    .op_host(half_host[1]),
    .op_step(half_step[1]),
    .op_run(half_run[1]),
    .op_substep(half_substep[1]),
    .evt_valid(evt_valid[10]),
    .evt_data(evt_data_half[1]),
    .prb_valid(prb_valid[10]),
    .prb_data(prb_data[10]),
    .ld_valid(half_ld_valid[1]),
    .ld_tile(half_ld_tile[1]),
    .ld_kind(half_ld_kind[1]),
    .ld_addr(half_ld_addr[1]),
    .ld_data(half_ld_data[1]),
    .ld_id(4'd10),
    .rb_valid(rb_valid[10]),
    .rb_data(rb_data[10]),
    .scan_en(scan_en),
    .scan_in(tile_scan_in),
    .scan_out(tile_scan_out[10])
  );

  slv_tile u_tile_11 (
    .clk(clk),
    .rst_n(half_rst_n[1]),
    .op_lane(half_lane[1]),
    .op_host(half_host[1]),
    .op_step(half_step[1]),
    .op_run(half_run[1]),
    .op_substep(half_substep[1]),
    .evt_valid(evt_valid[11]),
    .evt_data(evt_data_half[1]),
    .prb_valid(prb_valid[11]),
    .prb_data(prb_data[11]),
    .ld_valid(half_ld_valid[1]),
    .ld_tile(half_ld_tile[1]),
    .ld_kind(half_ld_kind[1]),
    .ld_addr(half_ld_addr[1]),
    .ld_data(half_ld_data[1]),
    .ld_id(4'd11),
    .rb_valid(rb_valid[11]),
    .rb_data(rb_data[11]),
    .scan_en(scan_en),
    .scan_in(tile_scan_in),
    .scan_out(tile_scan_out[11])
  );

  // read-back
  slv_readback_merge u_readback_merge (
    .clk(clk),
    .rst_n(core_rst_n),
    .rst_spine_n(spine_rst_n),
    .rb_valid(rb_valid),
    .rb_data(rb_data),
    .out_valid(rb_merged_valid),
    .out_data(rb_merged_data)
  );

  // probes
  logic        probe_valid;
  logic [63:0] probe_data;
  logic [3:0]  probe_drops;

  slv_probe_merge u_probe_merge (
    .clk(clk),
    .rst_n(half_rst_n[1]),
    .prb_valid(prb_valid),
    .prb_data(prb_data),
    .out_valid(probe_valid),
    .out_data(probe_data),
    .out_drops(probe_drops)
  );

  slv_probe_fifo u_probe_fifo (
    .clk(clk),
    .rst_n(half_rst_n[1]),
    .core_live_n(core_east_n),
    .in_valid(probe_valid),
    .in_data(probe_data),
    .in_drops(probe_drops),
    .pr_valid(pr_valid),
    .pr_ready(pr_ready),
    .pr_data(pr_data),
    .drop_clear(pr_drop_clear),
    .drop_count(pr_drop_count)
  );

  // trace stages, south half then north half
  logic [256:0] trace_south;

  slv_trace_stage u_trace_south (
    .clk(clk),
    .in_word({tr_in_valid, tr_in_data}),
    .out_word(trace_south)
  );

  slv_trace_stage u_trace_north (
    .clk(clk),
    .in_word(trace_south),
    .out_word({tr_out_valid, tr_out_data})
  );

  // chains are stitched after placement
  assign scan_out = '0;

endmodule
