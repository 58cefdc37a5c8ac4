// Solver tile with its register file, lanes, PWL tables, averager, detector
// and ports. Every input is registered on arrival and every output leaves a
// flop. The registered microword is the R stage of the lanes, and the first
// microword of a sub-step times the window close, the W boundary and the
// division.
module slv_tile
  import slv_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // microword
  input  logic [LANE_OP_W*LANES-1:0] op_lane,
  input  logic                     op_host,
  input  logic                     op_step,
  input  logic                     op_run,
  input  logic [SUBSTEP_W-1:0]     op_substep,

  // gate events
  input  logic                     evt_valid,
  input  logic [EVENT_W-1:0]       evt_data,

  // probes
  output logic                     prb_valid,
  output logic [PROBE_W-1:0]       prb_data,

  // load bus
  input  logic                     ld_valid,
  input  logic [3:0]               ld_tile,
  input  logic [2:0]               ld_kind,
  input  logic [4:0]               ld_addr,
  input  logic [LOAD_DATA_W-1:0]   ld_data,
  input  logic [3:0]               ld_id,

  // read-back
  output logic                     rb_valid,
  output logic [READBACK_W-1:0]    rb_data,

  // scan
  input  logic                     scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TILE_CHAINS-1:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [TILE_CHAINS-1:0]   scan_out
);

  assign scan_out = '0;

  // input registers
  logic                            reset_n;
  logic [LANES-1:0][LANE_OP_W-1:0] operation;
  logic                            host;
  logic                            step;
  logic                            run;
  logic [SUBSTEP_W-1:0]            substep;
  logic                            event_valid;
  logic [EVENT_W-1:0]              event_data;
  logic                            load_valid;
  logic [3:0]                      load_tile;
  logic [2:0]                      load_kind;
  logic [4:0]                      load_address;
  logic [LOAD_DATA_W-1:0]          load_data;
  logic [3:0]                      tile_id;

  // The input registers have no reset, so a word in the first cycle after
  // rst_n rises is taken. Everything behind them is held in reset instead.
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
    operation <= op_lane;
    host <= op_host;
    step <= op_step;
    run <= op_run;
    substep <= op_substep;
    event_valid <= evt_valid;
    event_data <= evt_data;
    load_valid <= ld_valid;
    load_tile <= ld_tile;
    load_kind <= ld_kind;
    load_address <= ld_addr;
    load_data <= ld_data;
    tile_id <= ld_id;
  end

  // sub-step boundaries
  logic                      window_close;
  logic                      armed;
  logic [BOUNDARY_DELAY-1:0] boundary_delay;
  logic                      boundary;
  logic [SUBSTEP_W-1:0]      finished_substep;

  assign window_close = run && step;
  assign boundary = boundary_delay[BOUNDARY_DELAY-1];

  // The first W boundary after the run starts closes no sub-step, so the
  // window close that leads to it carries no boundary.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      armed <= 1'b0;
      boundary_delay <= '0;
    end else begin
      boundary_delay <= {boundary_delay[BOUNDARY_DELAY-2:0], window_close && armed};
      if (!run) begin
        armed <= 1'b0;
      end else if (window_close) begin
        armed <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (window_close) begin
      finished_substep <= substep - 1'b1;
    end
  end

  // lane fields and decode
  logic [2*LANES-1:0][RF_ADDR_W-1:0] read_address;
  logic [2*LANES-1:0][STATE_W-1:0]   read_data;
  logic                              read_host_written;
  logic [LANES-1:0]                  write_enable;
  logic [LANES-1:0][RF_ADDR_W-1:0]   write_address;
  logic [LANES-1:0][STATE_W-1:0]     write_data;
  logic                              read_override;
  logic [RF_ADDR_W-1:0]              read_override_address;
  logic                              inject_valid;
  logic [RF_ADDR_W-1:0]              inject_address;
  logic [STATE_W-1:0]                inject_data;

  logic signed [STATE_W-1:0]                               bridge_voltage;
  logic [FRACTION_W-1:0]                                   fraction;
  logic [1:0]                                              mode;
  logic [PWL_TABLES-1:0][PWL_ROWS-1:0][PWL_ROW_W-1:0]      table_rows;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [1:0] multiplicand_select;
    logic [1:0] coefficient_select;
    logic [2:0] direct_select;
    logic       use_accumulator;
    logic       use_product;
    logic       only_blocking;
    logic       table_select;

    assign read_address[2*l] = operation[l][SRCA_LSB +: RF_ADDR_W];
    if (l == 0) begin : g_host
      assign read_address[1] = read_override ? read_override_address : operation[0][SRCB_LSB +: RF_ADDR_W];
    end else begin : g_plain
      assign read_address[2*l+1] = operation[l][SRCB_LSB +: RF_ADDR_W];
    end

    slv_op_decode decode (
      .opcode(operation[l][OPC_LSB +: 4]),
      .multiplicand_select(multiplicand_select),
      .coefficient_select(coefficient_select),
      .direct_select(direct_select),
      .use_accumulator(use_accumulator),
      .use_product(use_product),
      .only_blocking(only_blocking),
      .table_select(table_select)
    );

    slv_lane lane (
      .clk(clk),
      .reset_n(reset_n),
      .read_a(read_data[2*l]),
      .read_b(read_data[2*l+1]),
      .multiplicand_select(multiplicand_select),
      .coefficient_select(coefficient_select),
      .direct_select(direct_select),
      .use_accumulator(use_accumulator),
      .use_product(use_product),
      .only_blocking(only_blocking),
      .table_select(table_select),
      .destination(operation[l][DST_LSB +: RF_ADDR_W]),
      .write_request(operation[l][WE_BIT]),
      .bridge_voltage(bridge_voltage),
      .fraction(fraction),
      .mode(mode),
      .table_rows(table_rows),
      .inject_valid(l == 0 ? inject_valid : 1'b0),
      .inject_address(inject_address),
      .inject_data(inject_data),
      .write_enable(write_enable[l]),
      .write_address(write_address[l]),
      .write_data(write_data[l])
    );
  end

  // register file
  logic clear_collision;
  logic collision;

  slv_regfile regfile (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .read_address(read_address),
    .read_data(read_data),
    .read_host_written(read_host_written),
    .write_enable(write_enable),
    .write_address(write_address),
    .write_data(write_data),
    .clear_collision(clear_collision),
    .collision(collision)
  );

  // PWL tables
  logic                  table_write;
  logic                  table_write_table;
  logic [2:0]            table_write_row;
  logic [PWL_ROW_W-1:0]  table_write_data;

  slv_pwl_table tables (
    .clk(clk),
    .scan_en(scan_en),
    .write_enable(table_write),
    .write_table(table_write_table),
    .write_row(table_write_row),
    .write_data(table_write_data),
    .rows(table_rows)
  );

  // gate-event averager
  logic                      clear_drops;
  logic [DROP_COUNT_W-1:0]   drop_count;

  slv_averager averager (
    .clk(clk),
    .reset_n(reset_n),
    .run(run),
    .window_close(window_close),
    .substep(substep),
    .event_valid(event_valid),
    .event_data(event_data),
    .clear_drops(clear_drops),
    .bridge_voltage(bridge_voltage),
    .drop_count(drop_count)
  );

  // watched entries of the probe slots and the detector
  logic [MONITORS-1:0][RF_ADDR_W-1:0] monitor_entry;
  logic [MONITORS-1:0][STATE_W-1:0]   monitor_value;
  logic [MONITORS-1:0]                refresh;
  logic [1:0][RF_ADDR_W-1:0]          probe_entry;
  logic [1:0]                         probe_enable;
  logic [RF_ADDR_W-1:0]               zcd_current_entry;
  logic [RF_ADDR_W-1:0]               zcd_voltage_entry;
  logic                               zcd_enable;

  assign monitor_entry = {zcd_voltage_entry, zcd_current_entry, probe_entry[1], probe_entry[0]};

  for (genvar m = 0; m < MONITORS; m++) begin : g_monitor
    slv_entry_monitor monitor (
      .clk(clk),
      .reset_n(reset_n),
      .entry(monitor_entry[m]),
      .write_enable(write_enable),
      .write_address(write_address),
      .write_data(write_data),
      .refresh(refresh[m]),
      .refresh_written(read_host_written),
      .refresh_data(read_data[1]),
      .value(monitor_value[m])
    );
  end

  // zero-crossing detector
  logic clear_mode;

  slv_zcd zcd (
    .clk(clk),
    .reset_n(reset_n),
    .enable(zcd_enable),
    .boundary(boundary),
    .clear_mode(clear_mode),
    .current(monitor_value[2]),
    .voltage(monitor_value[3]),
    .mode(mode),
    .fraction(fraction)
  );

  // probe port
  slv_probe_port probe (
    .clk(clk),
    .reset_n(reset_n),
    .boundary(boundary),
    .tile(tile_id),
    .substep(finished_substep),
    .slot_enable(probe_enable),
    .slot_value(monitor_value[1:0]),
    .probe_valid(prb_valid),
    .probe_data(prb_data)
  );

  // load port and read-back
  logic [READBACK_W-1:0] status;

  assign status = {10'b0, fraction, drop_count, 5'b0, mode, collision};

  slv_load_port load (
    .clk(clk),
    .reset_n(reset_n),
    .run(run),
    .host_slot(host),
    .load_valid(load_valid),
    .load_tile(load_tile),
    .load_kind(load_kind),
    .load_address(load_address),
    .load_data(load_data),
    .tile_id(tile_id),
    .table_write(table_write),
    .table_write_table(table_write_table),
    .table_write_row(table_write_row),
    .table_write_data(table_write_data),
    .probe_entry(probe_entry),
    .probe_enable(probe_enable),
    .zcd_current_entry(zcd_current_entry),
    .zcd_voltage_entry(zcd_voltage_entry),
    .zcd_enable(zcd_enable),
    .clear_collision(clear_collision),
    .clear_drops(clear_drops),
    .clear_mode(clear_mode),
    .read_override(read_override),
    .read_override_address(read_override_address),
    .read_data(read_data[1]),
    .refresh(refresh),
    .inject_valid(inject_valid),
    .inject_address(inject_address),
    .inject_data(inject_data),
    .status(status),
    .readback_valid(rb_valid),
    .readback_data(rb_data)
  );

endmodule
