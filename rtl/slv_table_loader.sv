// The two curve SRAMs hold 32 models of eight PWL rows each. A load reads the
// eight rows of the chosen magnetizing model and then the eight of the chosen
// inductor model, one a cycle, and sends each as a table-row word on the load
// bus. Busy stays high until the last word has had time to reach every tile.
// Between loads the SRAMs are lent to the APB window.
module slv_table_loader
  import slv_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,

  input  logic          host_enable,
  input  logic          host_write,
  input  logic          host_select,
  input  logic [7:0]    host_address,
  input  logic [63:0]   host_write_data,
  output logic [63:0]   host_read_data,

  input  logic          load_start,
  input  logic [3:0]    load_tile,
  input  logic [4:0]    load_magnetizing,
  input  logic [4:0]    load_inductor,
  output logic          load_busy,

  output logic          ld_valid,
  output logic [3:0]    ld_tile,
  output logic [2:0]    ld_kind,
  output logic [4:0]    ld_addr,
  output logic [63:0]   ld_data
);

  // 16 reads, SRAM and output register, core load register, two stations
  localparam int LOAD_ROWS = 16;
  localparam int LOAD_CYCLES = LOAD_ROWS + 6;

  logic [4:0]  count;
  logic        counting;
  logic        reading;
  logic [3:0]  target;
  logic [4:0]  model_magnetizing;
  logic [4:0]  model_inductor;
  logic        read_valid;
  logic [3:0]  read_row;
  logic        select_q;
  logic        magnetizing_enable;
  logic        inductor_enable;
  logic [7:0]  magnetizing_address;
  logic [7:0]  inductor_address;
  logic [63:0] magnetizing_data;
  logic [63:0] inductor_data;

  // sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counting <= 1'b0;
      count <= '0;
    end else if (load_start && !counting) begin
      counting <= 1'b1;
      count <= '0;
    end else if (counting) begin
      counting <= count != 5'(LOAD_CYCLES - 1);
      count <= count + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (load_start && !counting) begin
      target <= load_tile;
      model_magnetizing <= load_magnetizing;
      model_inductor <= load_inductor;
    end
  end

  assign load_busy = counting || load_start;
  assign reading = counting && count < 5'(LOAD_ROWS);

  // SRAM ports
  assign magnetizing_enable = (reading && !count[3]) || (host_enable && !host_select);
  assign inductor_enable = (reading && count[3]) || (host_enable && host_select);
  assign magnetizing_address = reading ? {model_magnetizing, count[2:0]} : host_address;
  assign inductor_address = reading ? {model_inductor, count[2:0]} : host_address;

  slv_sram_256x64 u_magnetizing (
    .clk(clk),
    .enable(magnetizing_enable),
    .write(host_write && !reading && !host_select),
    .address(magnetizing_address),
    .write_data(host_write_data),
    .read_data(magnetizing_data)
  );

  slv_sram_256x64 u_inductor (
    .clk(clk),
    .enable(inductor_enable),
    .write(host_write && !reading && host_select),
    .address(inductor_address),
    .write_data(host_write_data),
    .read_data(inductor_data)
  );

  always_ff @(posedge clk) begin
    select_q <= host_select;
  end

  assign host_read_data = select_q ? inductor_data : magnetizing_data;

  // load-bus word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      ld_valid <= 1'b0;
    end else begin
      read_valid <= reading;
      ld_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_row <= count[3:0];
    ld_tile <= target;
    ld_kind <= LD_TABLE_ROW;
    ld_addr <= {1'b0, read_row};
    ld_data <= read_row[3] ? inductor_data : magnetizing_data;
  end

endmodule
