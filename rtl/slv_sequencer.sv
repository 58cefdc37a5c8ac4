// A run fetches one microword a cycle from the microcode SRAM, PROG_LEN + 1
// words a sub-step, and places it with the sub-step number and the step, host
// and run flags in the issue register. Start and realign words load a countdown
// that fires the first fetch of the next sub-step so that its first microword
// reaches the tile pins exactly D - 1 cycles after its grid point. A realign or
// a stop lets the sub-step in progress finish, and the SRAM is lent to the APB
// windows whenever no sub-step is being fetched.
module slv_sequencer
  import slv_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic                       start_pulse,
  input  logic                       realign_pulse,
  input  logic                       stop_event,
  input  logic                       stop_write,
  output logic                       command_ignored,
  input  logic [7:0]                 prog_last,

  output logic                       running,
  output logic                       start_pending,
  output logic [SUBSTEP_W-1:0]       substep,

  input  logic                       host_enable,
  input  logic                       host_write,
  input  logic [7:0]                 host_address,
  input  logic [UWORD_W-1:0]         host_write_data,
  output logic [UWORD_W-1:0]         read_data,

  output logic [LANES*LANE_OP_W-1:0] op_lane,
  output logic                       op_host,
  output logic                       op_step,
  output logic                       op_run,
  output logic [SUBSTEP_W-1:0]       op_substep
);

  // The control pulse is seen CONTROL_LATENCY cycles after the port handshake
  // and the count starts one cycle later. From the fire cycle the word needs
  // one cycle into the SRAM input, FETCH_LATENCY to the issue register and
  // OP_STATIONS to the tile pins, which must be reached at grid point + D - 1.
  localparam int FIRE_OFFSET = CONTROL_LATENCY + 1 + 1 + FETCH_LATENCY + OP_STATIONS;
  localparam int START_COUNT = START_DELAY + EV_TO_TILE - 1 - FIRE_OFFSET;
  localparam int REALIGN_COUNT = REALIGN_DELAY + EV_TO_TILE - 1 - FIRE_OFFSET;

  logic                   fetching;
  logic                   waiting;
  logic                   stop_request;
  logic [COUNTDOWN_W-1:0] countdown;
  logic [7:0]             pc;
  logic                   stop_any;
  logic                   start_accept;
  logic                   realign_accept;
  logic                   fire;
  logic                   last_word;
  logic                   stop_now;
  logic                   end_of_run;
  logic                   idle_after;
  logic                   sram_enable;
  logic                   sram_write;
  logic [7:0]             sram_address;
  logic                   mem_valid;
  logic                   mem_step;
  logic                   mem_run;
  logic [SUBSTEP_W-1:0]   mem_substep;

  // commands
  assign stop_any = stop_event || stop_write;
  assign start_accept = start_pulse && !running && !waiting;
  assign realign_accept = realign_pulse && (running || waiting) && !stop_any;
  assign fire = waiting && countdown == '0 && !fetching && !realign_accept && !stop_any;
  assign last_word = fetching && pc == prog_last;
  assign stop_now = stop_any && !fetching;
  assign end_of_run = last_word && (stop_request || stop_any);
  assign idle_after = last_word && (waiting || realign_accept);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_ignored <= 1'b0;
    end else begin
      command_ignored <= (start_pulse && !start_accept) || (realign_pulse && !realign_accept && !stop_any);
    end
  end

  // countdown to the next grid point
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      countdown <= '0;
    end else if (start_accept) begin
      countdown <= COUNTDOWN_W'(START_COUNT);
    end else if (realign_accept) begin
      countdown <= COUNTDOWN_W'(REALIGN_COUNT);
    end else if (countdown != '0) begin
      countdown <= countdown - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= 1'b0;
    end else if (stop_now || end_of_run || fire) begin
      waiting <= 1'b0;
    end else if (start_accept || realign_accept) begin
      waiting <= 1'b1;
    end
  end

  // run state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else if (fire) begin
      running <= 1'b1;
    end else if (stop_now || end_of_run) begin
      running <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stop_request <= 1'b0;
    end else if (last_word || !fetching) begin
      stop_request <= 1'b0;
    end else if (stop_any) begin
      stop_request <= 1'b1;
    end
  end

  assign start_pending = waiting && !running;

  // program counter
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetching <= 1'b0;
      pc <= '0;
    end else if (fire) begin
      fetching <= 1'b1;
      pc <= '0;
    end else if (last_word) begin
      fetching <= !(end_of_run || idle_after);
      pc <= '0;
    end else if (fetching) begin
      pc <= pc + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      substep <= '0;
    end else if (start_accept) begin
      substep <= '0;
    end else if (last_word) begin
      substep <= substep + 1'b1;
    end
  end

  // microcode SRAM, lent to the host port between sub-steps
  assign sram_enable = fetching || host_enable;
  assign sram_write = host_write && !fetching;
  assign sram_address = fetching ? pc : host_address;

  slv_sram_256x64 u_microcode (
    .clk(clk),
    .enable(sram_enable),
    .write(sram_write),
    .address(sram_address),
    .write_data(host_write_data),
    .read_data(read_data)
  );

  // fetch pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_valid <= 1'b0;
      mem_step <= 1'b0;
      mem_run <= 1'b0;
    end else begin
      mem_valid <= fetching;
      mem_step <= fetching && pc == '0;
      mem_run <= running;
    end
  end

  always_ff @(posedge clk) begin
    mem_substep <= substep;
  end

  // issue register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_lane <= '0;
      op_host <= 1'b0;
      op_step <= 1'b0;
      op_run <= 1'b0;
      op_substep <= '0;
    end else begin
      op_lane <= read_data[LANES*LANE_OP_W-1:0] & {(LANES*LANE_OP_W){mem_valid}};
      op_host <= read_data[UWORD_HOST_BIT] && mem_valid;
      op_step <= mem_step;
      op_run <= mem_run;
      op_substep <= mem_substep;
    end
  end

endmodule
