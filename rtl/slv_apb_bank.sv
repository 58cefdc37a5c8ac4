// Every APB transfer takes at least one wait state. ID and refused addresses
// are answered here, and a core register is requested only when both ends of
// the handshake are idle. A transfer fails at once while the core reset is
// seen. The logic runs one pclk cycle behind its reset synchronizer, so a
// transfer whose setup phase came before that is refused for lack of one.
module slv_apb_bank
  import slv_pkg::*;
(
  input  logic        pclk,
  input  logic        presetn_sync_n,
  input  logic        core_live_n,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        request,
  output logic [11:0] hold_address,
  output logic        hold_write,
  output logic [31:0] hold_write_data,
  input  logic        acknowledge,
  input  logic        busy,
  input  logic [31:0] response_data,
  input  logic        response_error
);

  typedef enum logic [1:0] {
    IDLE,
    ACCESS,
    WAIT_CORE,
    RESPOND
  } state_t;

  typedef enum logic [1:0] {
    TARGET_NONE,
    TARGET_ID,
    TARGET_CORE
  } target_t;

  state_t  state;
  target_t target;
  logic    live_n;
  logic    acknowledge_sync;
  logic    busy_sync;
  logic    handshake_idle;

  // one more stage behind the synchronizer
  always_ff @(posedge pclk) begin
    live_n <= presetn_sync_n;
  end

  // returns from the core, busy reset high until it has been sampled
  slv_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b0)
  ) u_acknowledge_sync (
    .clk(pclk),
    .rst_n(live_n),
    .in_async(acknowledge),
    .out_sync(acknowledge_sync)
  );

  slv_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b1)
  ) u_busy_sync (
    .clk(pclk),
    .rst_n(live_n),
    .in_async(busy),
    .out_sync(busy_sync)
  );

  assign handshake_idle = !request && !acknowledge_sync && !busy_sync;

  // address map
  always_comb begin
    target = TARGET_NONE;
    if (hold_write) begin
      case (hold_address)
        ADDR_CTRL, ADDR_PROG_LEN, ADDR_EV_DROP, ADDR_PR_DROP, ADDR_SRAM_ADDR, ADDR_SRAM_WLO,
        ADDR_SRAM_WHI, ADDR_SRAM_READ, ADDR_TILE_ADDR, ADDR_TILE_WDATA, ADDR_TILE_READ,
        ADDR_TILE_CONFIG, ADDR_TABLE_LOAD: target = TARGET_CORE;
        default: target = TARGET_NONE;
      endcase
    end else begin
      case (hold_address)
        ADDR_ID: target = TARGET_ID;
        ADDR_STATUS, ADDR_PROG_LEN, ADDR_SUBSTEP, ADDR_HOST_STEP, ADDR_EV_DROP, ADDR_PR_DROP,
        ADDR_SRAM_ADDR, ADDR_SRAM_WLO, ADDR_SRAM_RLO, ADDR_SRAM_RHI, ADDR_TILE_ADDR,
        ADDR_TILE_RDATA: target = TARGET_CORE;
        default: target = TARGET_NONE;
      endcase
    end
  end

  // transfer
  always_ff @(posedge pclk) begin
    if (!live_n) begin
      state <= IDLE;
      request <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      case (state)
        IDLE: begin
          apb_pready <= 1'b0;
          apb_pslverr <= 1'b0;
          apb_prdata <= '0;
          if (apb_psel && !apb_penable) begin
            state <= ACCESS;
          end else if (apb_psel && apb_penable) begin
            state <= RESPOND;
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
          end
        end

        ACCESS: begin
          if (target == TARGET_ID) begin
            state <= RESPOND;
            apb_pready <= 1'b1;
            apb_prdata <= CLUSTER_ID;
          end else if (target == TARGET_NONE || !core_live_n) begin
            state <= RESPOND;
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
          end else if (handshake_idle) begin
            state <= WAIT_CORE;
            request <= 1'b1;
          end
        end

        WAIT_CORE: begin
          if (!core_live_n) begin
            state <= RESPOND;
            request <= 1'b0;
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
          end else if (acknowledge_sync) begin
            state <= RESPOND;
            request <= 1'b0;
            apb_pready <= 1'b1;
            apb_pslverr <= response_error;
            apb_prdata <= hold_write ? 32'd0 : response_data;
          end
        end

        RESPOND: begin
          state <= IDLE;
          apb_pready <= 1'b0;
          apb_pslverr <= 1'b0;
          apb_prdata <= '0;
        end

        default: state <= IDLE;
      endcase
    end
  end

  // holding registers, stable while the request is high
  always_ff @(posedge pclk) begin
    if (state == IDLE && apb_psel && !apb_penable) begin
      hold_address <= apb_paddr;
      hold_write <= apb_pwrite;
      hold_write_data <= apb_pwdata;
    end
  end

endmodule
