// The lane register file holds 32 entries of flops, each behind its own clock
// gate, with a read port pair and a write port for every lane. A read sees the
// data in the write-port flops of the same cycle, so a result written at the
// end of W is already visible to a read in W. Where several ports name one
// entry the highest lane wins, in the entry and in the bypass alike.
module slv_regfile
  import slv_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   reset_n,
  input  logic                                   scan_en,

  // read ports, a and b of each lane
  input  logic [2*LANES-1:0][RF_ADDR_W-1:0]      read_address,
  output logic [2*LANES-1:0][STATE_W-1:0]        read_data,
  output logic                                   read_host_written,

  // write ports
  input  logic [LANES-1:0]                       write_enable,
  input  logic [LANES-1:0][RF_ADDR_W-1:0]        write_address,
  input  logic [LANES-1:0][STATE_W-1:0]          write_data,

  // collision status
  input  logic                                   clear_collision,
  output logic                                   collision
);

  logic [RF_ENTRIES-1:0][STATE_W-1:0] entry;
  logic [RF_ENTRIES-1:0]              entry_enable;
  logic [RF_ENTRIES-1:0][STATE_W-1:0] entry_data;
  logic [RF_ENTRIES-1:0]              entry_clock;
  logic [RF_ENTRIES-1:0]              written;
  logic                               collision_now;

  // write decode
  always_comb begin
    for (int e = 0; e < RF_ENTRIES; e++) begin
      entry_enable[e] = 1'b0;
      entry_data[e] = write_data[0];
      for (int l = 0; l < LANES; l++) begin
        if (write_enable[l] && write_address[l] == RF_ADDR_W'(e)) begin
          entry_enable[e] = 1'b1;
          entry_data[e] = write_data[l];
        end
      end
    end
  end

  // entries
  for (genvar e = 0; e < RF_ENTRIES; e++) begin : g_entry
    slv_clock_gate gate (
      .clk(clk),
      .enable(entry_enable[e]),
      .test_enable(scan_en),
      .gated_clock(entry_clock[e])
    );

    logic [STATE_W-1:0] value;

    always_ff @(posedge entry_clock[e]) begin
      value <= entry_data[e];
    end

    assign entry[e] = value;
  end

  // read with bypass
  always_comb begin
    for (int p = 0; p < 2 * LANES; p++) begin
      read_data[p] = entry[read_address[p]];
      for (int l = 0; l < LANES; l++) begin
        if (write_enable[l] && write_address[l] == read_address[p]) begin
          read_data[p] = write_data[l];
        end
      end
    end
  end

  // entries written since reset
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      written <= '0;
    end else begin
      written <= written | entry_enable;
    end
  end

  always_comb begin
    read_host_written = written[read_address[1]];
    for (int l = 0; l < LANES; l++) begin
      if (write_enable[l] && write_address[l] == read_address[1]) begin
        read_host_written = 1'b1;
      end
    end
  end

  // collision
  always_comb begin
    collision_now = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      for (int m = l + 1; m < LANES; m++) begin
        if (write_enable[l] && write_enable[m] && write_address[l] == write_address[m]) begin
          collision_now = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      collision <= 1'b0;
    end else if (collision_now) begin
      collision <= 1'b1;
    end else if (clear_collision) begin
      collision <= 1'b0;
    end
  end

endmodule
