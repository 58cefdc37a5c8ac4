// The probe FIFO holds 32 words, the output register and a 31-word array
// behind it, so pr_data and pr_valid leave flops and pr_ready only steers the
// refill.
// A word that finds all 32 places taken is dropped and counted with the drops
// of the capture buffers. The count and its clear cross the spine in two
// register stages each.
module slv_probe_fifo
  import slv_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              core_live_n,

  input  logic              in_valid,
  input  logic [63:0]       in_data,
  input  logic [3:0]        in_drops,

  output logic              pr_valid,
  input  logic              pr_ready,
  output logic [63:0]       pr_data,

  input  logic              drop_clear,
  output logic [DROP_W-1:0] drop_count
);

  localparam int ARRAY_DEPTH = PROBE_FIFO_DEPTH - 1;

  logic [63:0]         array [ARRAY_DEPTH];
  logic [4:0]          write_pointer;
  logic [4:0]          read_pointer;
  logic [4:0]          array_count;
  logic                out_valid;
  logic                out_free;
  logic                full;
  logic                push;
  logic                to_array;
  logic                from_array;
  logic [63:0]         array_head;
  logic                refill_valid;
  logic [4:0]          count_if_free;
  logic [4:0]          count_if_held;
  logic [63:0]         refill_data;
  logic [63:0]         word_if_taken;
  logic [63:0]         word_if_held;
  logic [4:0]          drops;
  logic [DROP_W:0]     drop_sum;
  logic [DROP_W-1:0]   local_count;
  logic [1:0]          clear_pipe;
  logic [DROP_W-1:0]   count_pipe;

  // occupancy
  assign full = out_valid && array_count == 5'(ARRAY_DEPTH);
  assign push = in_valid && !full;
  assign out_free = !out_valid || pr_ready;
  assign from_array = out_free && array_count != '0;
  assign to_array = push && !(out_free && array_count == '0);
  assign array_head = array[read_pointer];

  // occupancy after this cycle, chosen late by pr_ready
  assign count_if_free = array_count == '0 ? '0 : array_count + 5'(push) - 1'b1;
  assign count_if_held = array_count + 5'(push);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      write_pointer <= '0;
      read_pointer <= '0;
      array_count <= '0;
    end else begin
      if (out_free) begin
        out_valid <= from_array || push;
      end
      if (to_array) begin
        write_pointer <= write_pointer == 5'(ARRAY_DEPTH - 1) ? '0 : write_pointer + 1'b1;
      end
      if (from_array) begin
        read_pointer <= read_pointer == 5'(ARRAY_DEPTH - 1) ? '0 : read_pointer + 1'b1;
      end
      array_count <= out_free ? count_if_free : count_if_held;
    end
  end

  // The free place at the write pointer takes every accepted word, so that
  // pr_ready steers only the pointers and never the 31-word write enables.
  always_ff @(posedge clk) begin
    if (push) begin
      array[write_pointer] <= in_data;
    end
  end

  // Both next words are formed ahead, so pr_ready is only the last select.
  assign refill_valid = array_count != '0 || push;
  assign refill_data = array_count != '0 ? array_head : in_data;
  assign word_if_taken = refill_valid ? refill_data : pr_data;
  assign word_if_held = out_valid || !refill_valid ? pr_data : refill_data;

  always_ff @(posedge clk) begin
    pr_data <= pr_ready ? word_if_taken : word_if_held;
  end

  // pr_valid falls with the local reset synchronizer, ahead of the pipelined reset
  assign pr_valid = out_valid && core_live_n;

  // drop counter, saturating, one cycle behind the drops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drops <= '0;
    end else begin
      drops <= {1'b0, in_drops} + 5'(in_valid && full);
    end
  end

  assign drop_sum = {1'b0, local_count} + {{(DROP_W-4){1'b0}}, drops};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_pipe <= '0;
      local_count <= '0;
      count_pipe <= '0;
      drop_count <= '0;
    end else begin
      clear_pipe <= {clear_pipe[0], drop_clear};
      if (clear_pipe[1]) begin
        local_count <= {{(DROP_W-5){1'b0}}, drops};
      end else if (drop_sum[DROP_W]) begin
        local_count <= '1;
      end else begin
        local_count <= drop_sum[DROP_W-1:0];
      end
      count_pipe <= local_count;
      drop_count <= count_pipe;
    end
  end

endmodule
