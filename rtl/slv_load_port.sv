// Load-bus port for register accesses, table rows, configuration and
// read-back. A register access waits in one pending slot until the next host
// microword, or until the next cycle while the sequencer is stopped, and then
// reads through lane 0's b port in R or writes through lane 0's write port in
// W. A configuration change of a watched entry reloads its monitor through the
// same read port once the sequencer is stopped.
module slv_load_port
  import slv_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset_n,
  input  logic                          run,
  input  logic                          host_slot,

  // load bus, registered
  input  logic                          load_valid,
  input  logic [3:0]                    load_tile,
  input  logic [2:0]                    load_kind,
  input  logic [4:0]                    load_address,
  input  logic [LOAD_DATA_W-1:0]        load_data,
  input  logic [3:0]                    tile_id,

  // tables
  output logic                          table_write,
  output logic                          table_write_table,
  output logic [2:0]                    table_write_row,
  output logic [PWL_ROW_W-1:0]          table_write_data,

  // configuration
  output logic [1:0][RF_ADDR_W-1:0]     probe_entry,
  output logic [1:0]                    probe_enable,
  output logic [RF_ADDR_W-1:0]          zcd_current_entry,
  output logic [RF_ADDR_W-1:0]          zcd_voltage_entry,
  output logic                          zcd_enable,
  output logic                          clear_collision,
  output logic                          clear_drops,
  output logic                          clear_mode,

  // lane 0 b read port in R
  output logic                          read_override,
  output logic [RF_ADDR_W-1:0]          read_override_address,
  input  logic [STATE_W-1:0]            read_data,
  output logic [MONITORS-1:0]           refresh,

  // lane 0 write port in W
  output logic                          inject_valid,
  output logic [RF_ADDR_W-1:0]          inject_address,
  output logic [STATE_W-1:0]            inject_data,

  // read-back
  input  logic [READBACK_W-1:0]         status,
  output logic                          readback_valid,
  output logic [READBACK_W-1:0]         readback_data
);

  // address decode
  logic own_tile;
  logic any_tile;
  logic register_access;
  logic status_read;
  logic config_write;

  assign own_tile = load_valid && load_tile == tile_id;
  assign any_tile = load_valid && (load_tile == tile_id || load_tile == LD_ALL_TILES);
  assign register_access = own_tile && (load_kind == LD_RF_WRITE || load_kind == LD_RF_READ);
  assign status_read = own_tile && load_kind == LD_STATUS_READ;
  assign config_write = any_tile && load_kind == LD_CONFIG;

  assign table_write = any_tile && load_kind == LD_TABLE_ROW;
  assign table_write_table = load_address[3];
  assign table_write_row = load_address[2:0];
  assign table_write_data = load_data[PWL_ROW_W-1:0];

  // configuration items
  logic [MONITORS-1:0] refresh_pending;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      probe_entry <= '0;
      probe_enable <= '0;
      zcd_current_entry <= '0;
      zcd_voltage_entry <= '0;
      zcd_enable <= 1'b0;
    end else if (config_write) begin
      case (load_address[1:0])
        2'd0: begin
          probe_entry[0] <= load_data[4:0];
          probe_enable[0] <= load_data[5];
          probe_entry[1] <= load_data[12:8];
          probe_enable[1] <= load_data[13];
        end
        2'd1: begin
          zcd_current_entry <= load_data[4:0];
          zcd_voltage_entry <= load_data[12:8];
          zcd_enable <= load_data[16];
        end
        default: begin
        end
      endcase
    end
  end

  assign clear_collision = config_write && load_address[1:0] == 2'd2 && load_data[0];
  assign clear_drops = config_write && load_address[1:0] == 2'd2 && load_data[1];
  assign clear_mode = config_write && load_address[1:0] == 2'd2 && load_data[2];

  // An access while stopped waits four cycles after the run ends, until the
  // last microword has reached W. It then neither overrides nor misses a write
  // of the draining pipeline.
  localparam int DRAIN_CYCLES = 4;

  logic [2:0] stopped_cycles;
  logic       drained;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stopped_cycles <= 3'(DRAIN_CYCLES);
    end else if (run) begin
      stopped_cycles <= '0;
    end else if (!drained) begin
      stopped_cycles <= stopped_cycles + 1'b1;
    end
  end

  assign drained = !run && stopped_cycles == 3'(DRAIN_CYCLES);

  // monitor reload
  logic [MONITORS-1:0] refresh_select;
  logic                refresh_now;

  always_comb begin
    refresh_select = '0;
    for (int m = MONITORS - 1; m >= 0; m--) begin
      if (refresh_pending[m]) begin
        refresh_select = '0;
        refresh_select[m] = 1'b1;
      end
    end
  end

  assign refresh_now = drained && refresh_pending != '0;
  assign refresh = refresh_now ? refresh_select : '0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      refresh_pending <= '0;
    end else begin
      refresh_pending <= refresh_pending & ~refresh;
      if (config_write && load_address[1:0] == 2'd0) begin
        refresh_pending[1:0] <= 2'b11;
      end
      if (config_write && load_address[1:0] == 2'd1) begin
        refresh_pending[3:2] <= 2'b11;
      end
    end
  end

  // pending register access
  logic                   pending_valid;
  logic                   pending_write;
  logic [RF_ADDR_W-1:0]   pending_address;
  logic [STATE_W-1:0]     pending_data;
  logic                   perform;
  logic                   host_read;

  assign perform = pending_valid && (run ? host_slot : drained && !(refresh_now && !pending_write));
  assign host_read = perform && !pending_write;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pending_valid <= 1'b0;
    end else if (register_access) begin
      pending_valid <= 1'b1;
    end else if (perform) begin
      pending_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (register_access) begin
      pending_write <= load_kind == LD_RF_WRITE;
      pending_address <= load_address;
      pending_data <= load_data[STATE_W-1:0];
    end
  end

  // read port select
  logic [RF_ADDR_W-1:0] refresh_address;

  always_comb begin
    refresh_address = probe_entry[0];
    if (refresh_select[1]) begin
      refresh_address = probe_entry[1];
    end
    if (refresh_select[2]) begin
      refresh_address = zcd_current_entry;
    end
    if (refresh_select[3]) begin
      refresh_address = zcd_voltage_entry;
    end
  end

  assign read_override = host_read || refresh_now;
  assign read_override_address = host_read ? pending_address : refresh_address;

  // host write, in W of the host microword or at once while stopped
  logic [HOST_WRITE_DELAY-1:0] write_delay;
  logic                        write_now;
  logic [RF_ADDR_W-1:0]        write_address;
  logic [STATE_W-1:0]          write_data;
  logic                        write_done;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_delay <= '0;
      write_now <= 1'b0;
      write_done <= 1'b0;
    end else begin
      write_delay <= {write_delay[HOST_WRITE_DELAY-2:0], perform && pending_write && run};
      write_now <= perform && pending_write && !run;
      write_done <= inject_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (perform && pending_write) begin
      write_address <= pending_address;
      write_data <= pending_data;
    end
  end

  assign inject_valid = write_delay[HOST_WRITE_DELAY-1] || write_now;
  assign inject_address = write_address;
  assign inject_data = write_data;

  // read-back
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      readback_valid <= 1'b0;
      readback_data <= '0;
    end else if (host_read) begin
      readback_valid <= 1'b1;
      readback_data <= READBACK_W'(read_data);
    end else if (write_done) begin
      readback_valid <= 1'b1;
      readback_data <= '0;
    end else if (status_read) begin
      readback_valid <= 1'b1;
      readback_data <= status;
    end else begin
      readback_valid <= 1'b0;
    end
  end

endmodule
