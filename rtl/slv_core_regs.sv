// A request from the pclk side is acted on only after it has been seen low
// since the last reset of either domain. The address and data are then copied,
// the access is performed, and the acknowledge is held until the request falls.
// Accesses that need the SRAMs, the tiles or the loader wait here for their
// result, so busy covers every access in progress, including one whose APB
// side was reset. SRAM windows and loads are refused from a start word on.
module slv_core_regs
  import slv_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 apb_live_n,

  input  logic                 request,
  input  logic [11:0]          hold_address,
  input  logic                 hold_write,
  input  logic [31:0]          hold_write_data,
  output logic                 acknowledge,
  output logic                 busy,
  output logic [31:0]          response_data,
  output logic                 response_error,

  output logic [7:0]           prog_last,
  output logic                 stop_write,
  input  logic                 seq_running,
  input  logic                 seq_start_pending,
  input  logic [SUBSTEP_W-1:0] seq_substep,
  input  logic                 start_seen,
  input  logic                 issue_host,
  input  logic                 issue_run,
  input  logic [SUBSTEP_W-1:0] issue_substep,

  output logic                 microcode_enable,
  output logic                 microcode_write,
  output logic [7:0]           microcode_address,
  output logic [63:0]          microcode_write_data,
  input  logic [63:0]          microcode_read_data,

  output logic                 curve_enable,
  output logic                 curve_write,
  output logic                 curve_select,
  output logic [7:0]           curve_address,
  output logic [63:0]          curve_write_data,
  input  logic [63:0]          curve_read_data,

  output logic                 load_start,
  output logic [3:0]           load_tile,
  output logic [4:0]           load_magnetizing,
  output logic [4:0]           load_inductor,
  input  logic                 load_busy,
  input  logic                 loader_valid,
  input  logic [3:0]           loader_tile,
  input  logic [2:0]           loader_kind,
  input  logic [4:0]           loader_addr,
  input  logic [63:0]          loader_data,

  input  logic [DROP_W-1:0]    ev_drop_count,
  output logic                 ev_drop_clear,
  input  logic [DROP_W-1:0]    pr_drop_count,
  output logic                 pr_drop_clear,

  output logic                 ld_valid,
  output logic [3:0]           ld_tile,
  output logic [2:0]           ld_kind,
  output logic [4:0]           ld_addr,
  output logic [63:0]          ld_data,

  input  logic                 rb_valid,
  input  logic [31:0]          rb_data
);

  typedef enum logic [2:0] {
    IDLE,
    EXECUTE,
    WAIT_SRAM,
    WAIT_TILE,
    WAIT_LOAD,
    DONE
  } state_t;

  state_t         state;
  logic           request_sync;
  logic           armed;
  logic [11:0]    access_address;
  logic           access_write;
  logic [31:0]    access_data;
  logic           refuse_busy;
  logic           sram_bad;
  logic [1:0]     sram_target;
  logic           tile_bad;
  logic           tile_register_bad;
  logic           read_kind_bad;
  logic           item_bad;
  logic [1:0]     sram_wait;
  logic           sram_reading;
  logic           tile_reading;
  logic           tile_in_run;
  logic           core_ld_valid;
  logic [2:0]     core_ld_kind;
  logic [63:0]    core_ld_data;

  logic [9:0]     sram_row;
  logic [31:0]    sram_low;
  logic [31:0]    sram_read_low;
  logic [31:0]    sram_read_high;
  logic [3:0]     tile_number;
  logic [4:0]     tile_item;
  logic [31:0]    tile_read_data;
  logic [SUBSTEP_W-1:0] host_step;
  logic [SUBSTEP_W-1:0] last_host_substep;

  // request crossing, reset high so a request is seen low before it counts
  slv_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b1)
  ) u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .in_async(request),
    .out_sync(request_sync)
  );

  always_ff @(posedge clk) begin
    if (!rst_n || !apb_live_n) begin
      armed <= 1'b0;
    end else if (!request_sync) begin
      armed <= 1'b1;
    end
  end

  // access checks
  assign refuse_busy = seq_running || seq_start_pending || start_seen;
  assign sram_target = sram_row[9:8];
  assign sram_bad = refuse_busy || sram_target == 2'd3;
  assign tile_register_bad = tile_number >= 4'(TILES);
  assign tile_bad = tile_number >= 4'(TILES) && tile_number != LD_ALL_TILES;
  assign read_kind_bad = access_data != 32'd1 && access_data != 32'd2;
  assign item_bad = tile_item > 5'd2;

  // access state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      busy <= 1'b0;
      acknowledge <= 1'b0;
      response_error <= 1'b0;
      response_data <= '0;
      prog_last <= PROG_LAST_RESET;
      stop_write <= 1'b0;
      ev_drop_clear <= 1'b0;
      pr_drop_clear <= 1'b0;
      microcode_enable <= 1'b0;
      curve_enable <= 1'b0;
      load_start <= 1'b0;
      core_ld_valid <= 1'b0;
      sram_wait <= '0;
      sram_reading <= 1'b0;
      tile_reading <= 1'b0;
      tile_in_run <= 1'b0;
      sram_row <= '0;
      sram_low <= '0;
      sram_read_low <= '0;
      sram_read_high <= '0;
      tile_number <= '0;
      tile_item <= '0;
      tile_read_data <= '0;
      host_step <= '0;
    end else begin
      stop_write <= 1'b0;
      ev_drop_clear <= 1'b0;
      pr_drop_clear <= 1'b0;
      microcode_enable <= 1'b0;
      curve_enable <= 1'b0;
      load_start <= 1'b0;
      core_ld_valid <= 1'b0;

      case (state)
        IDLE: begin
          if (armed && request_sync && apb_live_n) begin
            state <= EXECUTE;
            busy <= 1'b1;
          end
        end

        EXECUTE: begin
          state <= DONE;
          acknowledge <= 1'b1;
          response_error <= 1'b0;
          response_data <= '0;

          if (!access_write) begin
            case (access_address)
              ADDR_STATUS: response_data <= {29'd0, load_busy, seq_start_pending, seq_running};
              ADDR_PROG_LEN: response_data <= {24'd0, prog_last};
              ADDR_SUBSTEP: response_data <= {16'd0, seq_substep};
              ADDR_HOST_STEP: response_data <= {16'd0, host_step};
              ADDR_EV_DROP: response_data <= {16'd0, ev_drop_count};
              ADDR_PR_DROP: response_data <= {16'd0, pr_drop_count};
              ADDR_SRAM_ADDR: response_data <= {22'd0, sram_row};
              ADDR_SRAM_WLO: response_data <= sram_low;
              ADDR_SRAM_RLO: response_data <= sram_read_low;
              ADDR_SRAM_RHI: response_data <= sram_read_high;
              ADDR_TILE_ADDR: response_data <= {19'd0, tile_item, 4'd0, tile_number};
              ADDR_TILE_RDATA: response_data <= tile_read_data;
              default: response_error <= 1'b1;
            endcase
          end else begin
            case (access_address)
              ADDR_CTRL: begin
                stop_write <= access_data[0];
              end

              ADDR_PROG_LEN: begin
                if (refuse_busy) begin
                  response_error <= 1'b1;
                end else begin
                  prog_last <= access_data[7:0];
                end
              end

              ADDR_EV_DROP: ev_drop_clear <= 1'b1;

              ADDR_PR_DROP: pr_drop_clear <= 1'b1;

              ADDR_SRAM_ADDR: sram_row <= access_data[9:0];

              ADDR_SRAM_WLO: sram_low <= access_data;

              ADDR_SRAM_WHI, ADDR_SRAM_READ: begin
                if (sram_bad) begin
                  response_error <= 1'b1;
                end else begin
                  microcode_enable <= sram_target == 2'd0;
                  curve_enable <= sram_target != 2'd0;
                  sram_reading <= access_address == ADDR_SRAM_READ;
                  sram_wait <= '0;
                  acknowledge <= 1'b0;
                  state <= WAIT_SRAM;
                end
              end

              ADDR_TILE_ADDR: begin
                tile_number <= access_data[3:0];
                tile_item <= access_data[12:8];
              end

              ADDR_TILE_WDATA: begin
                if (tile_register_bad) begin
                  response_error <= 1'b1;
                end else begin
                  core_ld_valid <= 1'b1;
                  tile_reading <= 1'b0;
                  tile_in_run <= seq_running;
                  acknowledge <= 1'b0;
                  state <= WAIT_TILE;
                end
              end

              ADDR_TILE_READ: begin
                if (tile_register_bad || read_kind_bad) begin
                  response_error <= 1'b1;
                end else begin
                  core_ld_valid <= 1'b1;
                  tile_reading <= 1'b1;
                  tile_in_run <= seq_running;
                  acknowledge <= 1'b0;
                  state <= WAIT_TILE;
                end
              end

              ADDR_TILE_CONFIG: begin
                if (refuse_busy || tile_bad || item_bad) begin
                  response_error <= 1'b1;
                end else begin
                  core_ld_valid <= 1'b1;
                end
              end

              ADDR_TABLE_LOAD: begin
                if (refuse_busy || (access_data[3:0] >= 4'(TILES) && access_data[3:0] != LD_ALL_TILES)) begin
                  response_error <= 1'b1;
                end else begin
                  load_start <= 1'b1;
                  acknowledge <= 1'b0;
                  state <= WAIT_LOAD;
                end
              end

              default: response_error <= 1'b1;
            endcase
          end
        end

        WAIT_SRAM: begin
          sram_wait <= sram_wait + 1'b1;
          if (sram_wait == 2'd1) begin
            state <= DONE;
            acknowledge <= 1'b1;
            if (sram_reading) begin
              sram_read_low <= sram_target == 2'd0 ? microcode_read_data[31:0] : curve_read_data[31:0];
              sram_read_high <= sram_target == 2'd0 ? microcode_read_data[63:32] : curve_read_data[63:32];
            end
          end
        end

        WAIT_TILE: begin
          if (rb_valid) begin
            state <= DONE;
            acknowledge <= 1'b1;
            if (tile_reading) begin
              tile_read_data <= rb_data;
            end
            if (!tile_reading || access_data[1:0] == 2'd1) begin
              host_step <= tile_in_run ? last_host_substep : seq_substep;
            end
          end
        end

        WAIT_LOAD: begin
          if (!load_busy) begin
            state <= DONE;
            acknowledge <= 1'b1;
          end
        end

        DONE: begin
          if (!request_sync) begin
            state <= IDLE;
            busy <= 1'b0;
            acknowledge <= 1'b0;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  // copy of the request, taken once
  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      access_address <= hold_address;
      access_write <= hold_write;
      access_data <= hold_write_data;
    end
  end

  // sub-step of the last host slot issued
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_host_substep <= '0;
    end else if (issue_host && issue_run) begin
      last_host_substep <= issue_substep;
    end
  end

  // SRAM ports
  always_ff @(posedge clk) begin
    microcode_write <= access_address == ADDR_SRAM_WHI;
    microcode_address <= sram_row[7:0];
    microcode_write_data <= {access_data, sram_low};
    curve_write <= access_address == ADDR_SRAM_WHI;
    curve_select <= sram_target == 2'd2;
    curve_address <= sram_row[7:0];
    curve_write_data <= {access_data, sram_low};
    load_tile <= access_data[3:0];
    load_magnetizing <= access_data[12:8];
    load_inductor <= access_data[20:16];
  end

  // load-bus word of a tile access
  always_comb begin
    if (access_address == ADDR_TILE_WDATA) begin
      core_ld_kind = LD_RF_WRITE;
    end else if (access_address == ADDR_TILE_CONFIG) begin
      core_ld_kind = LD_CONFIG;
    end else if (access_data[1:0] == 2'd2) begin
      core_ld_kind = LD_STATUS_READ;
    end else begin
      core_ld_kind = LD_RF_READ;
    end
  end

  assign core_ld_data = access_address == ADDR_TILE_WDATA ? {36'd0, access_data[27:0]} : {32'd0, access_data};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ld_valid <= 1'b0;
    end else begin
      ld_valid <= core_ld_valid || loader_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (loader_valid) begin
      ld_tile <= loader_tile;
      ld_kind <= loader_kind;
      ld_addr <= loader_addr;
      ld_data <= loader_data;
    end else begin
      ld_tile <= tile_number;
      ld_kind <= core_ld_kind;
      ld_addr <= tile_item;
      ld_data <= core_ld_data;
    end
  end

endmodule
