// Each tile's probe words enter a two-word capture buffer, so a tile is never
// stalled. A register in every tile column carries one word a cycle eastward,
// and a column puts a word of its south tile, else of its north tile, into every
// empty slot. Words that find their buffer full are counted, and the counts
// ride east with the words.
module slv_probe_merge
  import slv_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [TILES-1:0]       prb_valid,
  input  logic [TILES-1:0][63:0] prb_data,
  output logic                   out_valid,
  output logic [63:0]            out_data,
  output logic [3:0]             out_drops
);

  localparam int COLUMNS = TILES / 2;

  logic [TILES-1:0]        head_valid;
  logic [TILES-1:0]        tail_valid;
  logic [TILES-1:0][63:0]  head;
  logic [TILES-1:0][63:0]  tail;
  logic [TILES-1:0]        take;
  logic [TILES-1:0]        push;
  logic [TILES-1:0]        drop;

  logic [COLUMNS-1:0]        bus_valid;
  logic [COLUMNS-1:0][63:0]  bus_data;
  logic [COLUMNS-1:0][3:0]   bus_drops;
  logic [COLUMNS-1:0]        pass_valid;
  logic [COLUMNS-1:0][63:0]  pass_data;
  logic [COLUMNS-1:0][3:0]   pass_drops;

  // slot choice per column, south tile first
  always_comb begin
    for (int column = 0; column < COLUMNS; column++) begin
      if (column == 0) begin
        pass_valid[column] = 1'b0;
        pass_data[column] = '0;
        pass_drops[column] = '0;
      end else begin
        pass_valid[column] = bus_valid[column - 1];
        pass_data[column] = bus_data[column - 1];
        pass_drops[column] = bus_drops[column - 1];
      end
      take[column] = !pass_valid[column] && head_valid[column];
      take[column + COLUMNS] = !pass_valid[column] && !head_valid[column] && head_valid[column + COLUMNS];
    end
  end

  // capture buffers
  always_comb begin
    for (int tile = 0; tile < TILES; tile++) begin
      push[tile] = prb_valid[tile] && (!tail_valid[tile] || take[tile]);
      drop[tile] = prb_valid[tile] && tail_valid[tile] && !take[tile];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= '0;
      tail_valid <= '0;
    end else begin
      for (int tile = 0; tile < TILES; tile++) begin
        head_valid[tile] <= push[tile] || tail_valid[tile] || (head_valid[tile] && !take[tile]);
        tail_valid[tile] <= tail_valid[tile] ? !take[tile] || push[tile] : push[tile] && head_valid[tile] && !take[tile];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int tile = 0; tile < TILES; tile++) begin
      if (take[tile] || !head_valid[tile]) begin
        head[tile] <= tail_valid[tile] ? tail[tile] : prb_data[tile];
      end
      if (push[tile]) begin
        tail[tile] <= prb_data[tile];
      end
    end
  end

  // eastward bus
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_valid <= '0;
      bus_drops <= '0;
    end else begin
      for (int column = 0; column < COLUMNS; column++) begin
        bus_valid[column] <= pass_valid[column] || take[column] || take[column + COLUMNS];
        bus_drops[column] <= pass_drops[column] + 4'(drop[column]) + 4'(drop[column + COLUMNS]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int column = 0; column < COLUMNS; column++) begin
      if (pass_valid[column]) begin
        bus_data[column] <= pass_data[column];
      end else if (take[column]) begin
        bus_data[column] <= head[column];
      end else begin
        bus_data[column] <= head[column + COLUMNS];
      end
    end
  end

  assign out_valid = bus_valid[COLUMNS - 1];
  assign out_data = bus_data[COLUMNS - 1];
  assign out_drops = bus_drops[COLUMNS - 1];

endmodule
