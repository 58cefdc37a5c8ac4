// Gate-event averager for the two bridge legs. Events are judged against the
// current window on arrival and queue in a four-entry buffer, whose head is
// applied, held for the next window or dropped, one a cycle. Each leg keeps
// its level and its high time in 1/64 of a window, and the window close turns
// the difference into the bridge voltage. While the sequencer is stopped an
// event only sets its leg's level.
module slv_averager
  import slv_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset_n,
  input  logic                       run,

  // window close at the first microword of a sub-step
  input  logic                       window_close,
  input  logic [SUBSTEP_W-1:0]       substep,

  // events
  input  logic                       event_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [EVENT_W-1:0]         event_data,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic                       clear_drops,
  output logic signed [STATE_W-1:0]  bridge_voltage,
  output logic [DROP_COUNT_W-1:0]    drop_count
);

  localparam int ENTRY_W = 1 + 1 + EDGE_W + WINDOW_W;
  localparam logic [HIGH_TIME_W-1:0] FULL_WINDOW = HIGH_TIME_W'(64);

  // event fields
  logic                  incoming_leg;
  logic                  incoming_level;
  logic [WINDOW_W-1:0]   incoming_window;
  logic [ENTRY_W-1:0]    incoming_entry;

  assign incoming_leg = event_data[27];
  assign incoming_level = event_data[26];
  assign incoming_window = event_data[19:18];
  assign incoming_entry = {event_data[27:26], event_data[25:20], event_data[19:18]};

  // window state
  logic [WINDOW_W-1:0]                      window;
  logic [1:0]                               level;
  logic [1:0][HIGH_TIME_W-1:0]              high_time;

  // judge on arrival
  logic incoming_in_range;
  logic buffer_full;
  logic accept;
  logic arrival_drop;

  assign incoming_in_range = incoming_window == window || incoming_window == window + 1'b1;
  assign accept = run && event_valid && incoming_in_range && !buffer_full;
  assign arrival_drop = run && event_valid && !(incoming_in_range && !buffer_full);

  // buffer
  logic                 head_valid;
  logic [ENTRY_W-1:0]   head;
  logic                 head_leg;
  logic                 head_level;
  logic [EDGE_W-1:0]    head_time;
  logic [WINDOW_W-1:0]  head_window;
  logic                 head_apply;
  logic                 head_drop;

  slv_event_buffer #(
    .WIDTH(ENTRY_W)
  ) buffer (
    .clk(clk),
    .reset_n(reset_n),
    .flush(!run),
    .push(accept),
    .push_data(incoming_entry),
    .pop(head_apply || head_drop),
    .head_valid(head_valid),
    .head_data(head),
    .full(buffer_full)
  );

  assign {head_leg, head_level, head_time, head_window} = head;
  assign head_apply = head_valid && head_window == window;
  assign head_drop = head_valid && head_window != window && head_window != window + 1'b1;

  // apply the head event
  logic [1:0]                  level_next;
  logic [1:0][HIGH_TIME_W-1:0] high_time_next;
  logic [HIGH_TIME_W-1:0]      remaining;

  always_comb begin
    level_next = level;
    high_time_next = high_time;
    remaining = FULL_WINDOW - HIGH_TIME_W'(head_time);
    if (head_apply && head_level != level[head_leg]) begin
      level_next[head_leg] = head_level;
      if (head_level) begin
        high_time_next[head_leg] = high_time[head_leg] + remaining;
      end else begin
        high_time_next[head_leg] = high_time[head_leg] - remaining;
      end
    end
  end

  // levels and high times
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      level <= '0;
      high_time <= '0;
    end else if (!run) begin
      if (event_valid) begin
        level[incoming_leg] <= incoming_level;
      end
    end else if (window_close) begin
      level <= level_next;
      high_time[0] <= level_next[0] ? FULL_WINDOW : '0;
      high_time[1] <= level_next[1] ? FULL_WINDOW : '0;
    end else begin
      level <= level_next;
      high_time <= high_time_next;
    end
  end

  // window close
  logic signed [HIGH_TIME_W:0] duty_difference;

  assign duty_difference = {1'b0, high_time_next[0]} - {1'b0, high_time_next[1]};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      window <= '0;
      bridge_voltage <= '0;
    end else if (run && window_close) begin
      window <= substep[WINDOW_W-1:0];
      if (substep == '0) begin
        bridge_voltage <= '0;
      end else begin
        bridge_voltage <= {{(STATE_W - HIGH_TIME_W - 1 - VOLTAGE_SHIFT){duty_difference[HIGH_TIME_W]}}, duty_difference, VOLTAGE_SHIFT'(0)};
      end
    end
  end

  // drop count, saturating
  logic [1:0]              drops_now;
  logic [DROP_COUNT_W:0]   drop_sum;

  assign drops_now = {1'b0, arrival_drop} + {1'b0, head_drop};
  assign drop_sum = {1'b0, drop_count} + (DROP_COUNT_W + 1)'(drops_now);

  always_ff @(posedge clk) begin
    if (!reset_n || clear_drops) begin
      drop_count <= '0;
    end else if (drop_sum[DROP_COUNT_W]) begin
      drop_count <= '1;
    end else begin
      drop_count <= drop_sum[DROP_COUNT_W-1:0];
    end
  end

endmodule
