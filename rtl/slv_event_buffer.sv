// Four-entry event FIFO between the event port and the averager
module slv_event_buffer #(
  parameter int WIDTH = 10
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             flush,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic             full
);

  localparam int DEPTH = slv_pkg::EV_BUFFER_DEPTH;
  localparam int POINTER_W = $clog2(DEPTH);

  logic [DEPTH-1:0][WIDTH-1:0] slot;
  logic [POINTER_W-1:0]        read_pointer;
  logic [POINTER_W-1:0]        write_pointer;
  logic [POINTER_W:0]          count;
  logic                        push_accepted;
  logic                        pop_accepted;

  assign head_valid = count != '0;
  assign head_data = slot[read_pointer];
  assign full = count == (POINTER_W + 1)'(DEPTH);
  assign push_accepted = push && !full;
  assign pop_accepted = pop && head_valid;

  always_ff @(posedge clk) begin
    if (push_accepted) begin
      slot[write_pointer] <= push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || flush) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
    end else begin
      if (push_accepted) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop_accepted) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + (POINTER_W + 1)'(push_accepted) - (POINTER_W + 1)'(pop_accepted);
    end
  end

endmodule
