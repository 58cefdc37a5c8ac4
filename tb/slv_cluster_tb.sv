// Self-checking testbench of slv_cluster
module slv_cluster_tb;
  import slv_pkg::*;

  localparam int MAX_PROBES = 8192;
  localparam int MAX_EVENTS = 8192;
  localparam int APB_WAIT_LIMIT = 4000;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_PROG_LEN = 12'h00C;
  localparam logic [11:0] REG_SUBSTEP = 12'h010;
  localparam logic [11:0] REG_HOST_STEP = 12'h014;
  localparam logic [11:0] REG_EV_DROP = 12'h018;
  localparam logic [11:0] REG_PR_DROP = 12'h01C;
  localparam logic [11:0] REG_SRAM_ADDR = 12'h020;
  localparam logic [11:0] REG_SRAM_WLO = 12'h024;
  localparam logic [11:0] REG_SRAM_WHI = 12'h028;
  localparam logic [11:0] REG_SRAM_READ = 12'h02C;
  localparam logic [11:0] REG_SRAM_RLO = 12'h030;
  localparam logic [11:0] REG_SRAM_RHI = 12'h034;
  localparam logic [11:0] REG_TILE_ADDR = 12'h040;
  localparam logic [11:0] REG_TILE_WDATA = 12'h044;
  localparam logic [11:0] REG_TILE_READ = 12'h048;
  localparam logic [11:0] REG_TILE_RDATA = 12'h04C;
  localparam logic [11:0] REG_TILE_CONFIG = 12'h050;
  localparam logic [11:0] REG_TABLE_LOAD = 12'h054;
  localparam logic [31:0] ID_VALUE = 32'h534C_5601;

  localparam int SRAM_MICROCODE = 0;
  localparam int SRAM_MAGNETIZING = 1;
  localparam int SRAM_INDUCTOR = 2;

  localparam logic [31:0] WORD_START = 32'hF000_0000;
  localparam logic [31:0] WORD_REALIGN = 32'hF100_0000;
  localparam logic [31:0] WORD_STOP = 32'hF200_0000;

  // clocks, pclk slightly off 10 ns so that the phase drifts
  real period_ns = 1.25;
  localparam real PCLK_PERIOD_NS = 9.973;
  logic clk = 1'b0;
  logic pclk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.25;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Bulk loads and read-backs run pclk faster to keep the runs short. Every
  // solver run, reset and handshake check uses the 10 ns clock. The power run
  // gives +apb_ns=10, so that no clock runs faster than its constraint.
  real fast_pclk_ns = 1.613;
  real pclk_ns = PCLK_PERIOD_NS;

  initial begin
    void'($value$plusargs("apb_ns=%f", fast_pclk_ns));
  end

  initial begin
    #3.31;
    forever #(pclk_ns / 2.0) pclk = ~pclk;
  end

  // ports
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic ev_valid = 1'b0;
  logic ev_ready;
  logic [31:0] ev_data = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic pr_valid;
  logic pr_ready = 1'b1;
  logic [63:0] pr_data;
  logic tr_in_valid = 1'b0;
  logic [255:0] tr_in_data = '0;
  logic tr_out_valid;
  logic [255:0] tr_out_data;
  logic scan_en = 1'b0;
  logic [TOP_CHAINS-1:0] scan_in = '0;
  logic [TOP_CHAINS-1:0] scan_out;

  slv_cluster dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .ev_valid(ev_valid),
    .ev_ready(ev_ready),
    .ev_data(ev_data),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .pr_valid(pr_valid),
    .pr_ready(pr_ready),
    .pr_data(pr_data),
    .tr_in_valid(tr_in_valid),
    .tr_in_data(tr_in_data),
    .tr_out_valid(tr_out_valid),
    .tr_out_data(tr_out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // result bookkeeping
  int errors = 0;
  bit verbose = 1'b0;
  string test_name = "workload";
  int cycle = 0;

  function automatic void fail(input string message);
    errors++;
    $display("ERROR at time %0t, cycle %0d: %s", $realtime, cycle, message);
    $display("BENCH FAIL");
    $error("%s", message);
  endfunction

  task automatic finish_run();
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  // watchdog, about twice the longest run
  initial begin
    string name;
    real limit_us;
    limit_us = 50.0;
    if ($value$plusargs("test=%s", name) && name inside {"workload", "ops", "events", "host", "dcm", "readback", "busy"})
      limit_us = 160.0;
    if ($test$plusargs("apb_ns="))
      limit_us = 1000.0;
    #(limit_us * 1000.0);
    fail($sformatf("watchdog expired after %0.0f us", limit_us));
    finish_run();
  end

  // core cycles and reset tracking
  always @(posedge clk) cycle <= cycle + 1;

  bit rst_low_before = 1'b1;
  bit offered_waiting = 1'b0;
  logic [63:0] offered_word;
  int core_up = 0;
  bit live = 1'b0;

  always @(negedge rst_n) begin
    core_up = 0;
    offered_waiting = 1'b0;
    reset_stimulus_state();
  end

  // event port: monitor first, then drive the next cycle
  logic [31:0] event_plan[int];
  bit event_hold = 1'b0;
  logic [31:0] event_hold_word = '0;
  int handover_cycle[$];
  logic [31:0] handover_word[$];

  always @(posedge clk) begin
    if (live) begin
      if (rst_low_before) begin
        if (ev_ready !== 1'b0) fail("ev_ready not low in reset");
      end else if (core_up >= 6) begin
        if (ev_ready !== 1'b1) fail("ev_ready low out of reset");
      end
      if (ev_valid && ev_ready === 1'b1) begin
        handover_cycle.push_back(cycle);
        handover_word.push_back(ev_data);
        check_event_word(ev_data);
        if (event_hold) event_hold = 1'b0;
        if (verbose) $display("event %h handed over in cycle %0d", ev_data, cycle);
      end
    end
    if (event_plan.exists(cycle + 1)) begin
      ev_valid <= 1'b1;
      ev_data <= event_plan[cycle + 1];
    end else if (event_hold) begin
      ev_valid <= 1'b1;
      ev_data <= event_hold_word;
    end else begin
      ev_valid <= 1'b0;
      ev_data <= $urandom();
    end
  end

  always @(posedge clk) begin
    rst_low_before <= !rst_n;
    if (rst_n) core_up <= core_up + 1;
    else core_up <= 0;
  end

  // Stimulus rules of the interface that the bench must keep itself: a leg's
  // edges for one window in time order, one APB transfer at a time, no tile
  // register access across the start of a run and no tile access across its
  // stop. A stop stays open from its word or CTRL write until STATUS reads
  // stopped.
  int program_length = 32;
  bit sent_level[TILES][2];
  bit edge_seen[TILES][2];
  int edge_cycle[TILES][2];
  logic [1:0] edge_window[TILES][2];
  logic [5:0] edge_time[TILES][2];
  int start_cycles[$];
  bit stop_open = 1'b0;
  int stop_count = 0;
  bit apb_in_flight = 1'b0;

  function automatic void reset_stimulus_state();
    program_length = 32;
    stop_open = 1'b0;
    foreach (sent_level[t, l]) begin
      sent_level[t][l] = 1'b0;
      edge_seen[t][l] = 1'b0;
    end
  endfunction

  // Edges for windows n and n+4 are handed over more than two program lengths
  // apart, so two edges with one window number that are closer share a window.
  function automatic void check_event_word(input logic [31:0] word);
    int tile;
    int leg;
    tile = int'(word[31:28]);
    leg = int'(word[27]);
    if (word[31:28] == EV_CONTROL_ID && word[27:24] == CMD_START) start_cycles.push_back(cycle);
    if (word[31:28] == EV_CONTROL_ID && word[27:24] == CMD_STOP) begin
      stop_open = 1'b1;
      stop_count++;
    end
    if (tile >= TILES || word[26] == sent_level[tile][leg]) return;
    if (edge_seen[tile][leg] && edge_window[tile][leg] == word[19:18] && cycle - edge_cycle[tile][leg] <= 2 * program_length
        && word[25:20] < edge_time[tile][leg])
      fail($sformatf("bench stimulus: edge %h of tile %0d leg %0d comes after one at time %0d of its window", word,
                     tile, leg, edge_time[tile][leg]));
    sent_level[tile][leg] = word[26];
    edge_seen[tile][leg] = 1'b1;
    edge_cycle[tile][leg] = cycle;
    edge_window[tile][leg] = word[19:18];
    edge_time[tile][leg] = word[25:20];
  endfunction

  // probe port
  int pr_mode = 1;
  bit probe_compare = 1'b0;
  bit probe_directed = 1'b0;
  int probe_limit = 0;
  logic [63:0] probe_sorted[$];
  logic [63:0] expected_words[MAX_PROBES];
  int expected_first[12];
  int expected_end[12];
  int expected_next[12];
  int last_key[12];
  int first_offer[int];
  int probe_taken = 0;
  logic [63:0] probe_log[$];
  logic [27:0] directed_base[12];
  logic [27:0] directed_increment[12];
  logic [27:0] directed_voltage[12];

  function automatic logic [27:0] directed_value(input int tile, input int sub, input int slot);
    if (slot == 0) return directed_base[tile] + 28'(sub + 1) * directed_increment[tile];
    return (sub == 0) ? 28'd0 : directed_voltage[tile];
  endfunction

  function automatic void reset_probe_order();
    foreach (last_key[t]) last_key[t] = -1;
    first_offer.delete();
  endfunction

  always @(posedge clk) begin
    if (live) begin
      if (rst_low_before) begin
        if (pr_valid !== 1'b0) fail("pr_valid not low in reset");
      end else if (pr_valid === 1'b1) begin
        int sub;
        sub = int'(pr_data[43:28]);
        if (offered_waiting && pr_data !== offered_word)
          fail($sformatf("probe word %h replaced by %h before it was taken", offered_word, pr_data));
        if (!first_offer.exists(sub)) first_offer[sub] = cycle;
        if (pr_ready) begin
          int tile;
          int slot;
          int key;
          tile = int'(pr_data[63:60]);
          slot = int'(pr_data[59]);
          key = sub * 2 + slot;
          probe_taken++;
          probe_log.push_back(pr_data);
          if (verbose) $display("probe %h in cycle %0d", pr_data, cycle);
          if (tile > 11 || pr_data[58:44] != '0) begin
            fail($sformatf("malformed probe word %h", pr_data));
          end else begin
            if (key <= last_key[tile])
              fail($sformatf("probe word %h out of order, tile %0d had sub-step %0d slot %0d", pr_data, tile,
                             last_key[tile] / 2, last_key[tile] % 2));
            last_key[tile] = key;
            if (probe_compare && sub < probe_limit) begin
              if (expected_next[tile] >= expected_end[tile]) begin
                fail($sformatf("probe word %h beyond the expected ones of tile %0d", pr_data, tile));
              end else begin
                logic [63:0] expected;
                expected = expected_words[expected_next[tile]];
                expected_next[tile]++;
                if (pr_data !== expected) fail($sformatf("probe word %h, expected %h", pr_data, expected));
              end
            end
            if (probe_directed) begin
              logic [27:0] expected_value;
              expected_value = directed_value(tile, sub, slot);
              if (pr_data[27:0] !== expected_value)
                fail($sformatf("probe word %h, expected value %h", pr_data, expected_value));
            end
          end
        end
      end else if (pr_valid !== 1'b0) begin
        fail("pr_valid unknown");
      end else if (offered_waiting) begin
        fail($sformatf("probe word %h withdrawn before it was taken", offered_word));
      end
      offered_waiting = !rst_low_before && pr_valid === 1'b1 && !pr_ready;
      offered_word = pr_data;
    end
    case (pr_mode)
      0: pr_ready <= 1'b1;
      1: pr_ready <= ($urandom() % 8) != 0;
      default: pr_ready <= 1'b0;
    endcase
  end

  // trace stages, checked in every cycle through any reset
  logic trace_valid_history[2];
  logic [255:0] trace_data_history[2];
  int trace_samples = 0;
  int trace_words = 0;
  bit trace_enable = 1'b1;

  always @(posedge clk) begin
    if (trace_samples >= 2) begin
      if (tr_out_valid !== trace_valid_history[1]) begin
        fail($sformatf("tr_out_valid %b, entered as %b two cycles before", tr_out_valid, trace_valid_history[1]));
      end else if (tr_out_valid && tr_out_data !== trace_data_history[1]) begin
        fail("trace word changed on its way");
      end else if (tr_out_valid) begin
        trace_words++;
      end
    end
    trace_valid_history[1] = trace_valid_history[0];
    trace_data_history[1] = trace_data_history[0];
    trace_valid_history[0] = tr_in_valid;
    trace_data_history[0] = tr_in_data;
    trace_samples++;
    if (trace_enable) begin
      tr_in_valid <= ($urandom() % 3) != 0;
      for (int i = 0; i < 8; i++) tr_in_data[32*i+:32] <= $urandom();
    end
  end

  // APB master
  realtime apb_done_time = -1.0;
  bit apb_reset_seen = 1'b0;

  always @(negedge presetn) apb_reset_seen = 1'b1;

  task automatic apb_align();
    apb_done_time = $realtime;
  endtask

  // Signals change at falling pclk edges and the slave is sampled there too, so
  // that no input races the rising edge at which the slave's flops act. The
  // transfer is abandoned when presetn falls during it.
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error, output bit abandoned);
    int waited;
    logic ready;
    bit tile_access;
    bit register_access;
    int first_cycle;
    int stops_before;
    tile_access = write && address inside {REG_TILE_WDATA, REG_TILE_READ, REG_TILE_CONFIG};
    register_access = write && (address == REG_TILE_WDATA || (address == REG_TILE_READ && data == 32'd1));
    if (apb_in_flight) fail($sformatf("bench stimulus: APB transfer to %h while another is under way", address));
    apb_in_flight = 1'b1;
    if ($realtime != apb_done_time) @(negedge pclk);
    first_cycle = cycle;
    stops_before = stop_count;
    if (tile_access && stop_open)
      fail($sformatf("bench stimulus: tile access to %h before STATUS showed the last stop", address));
    if (write && address == REG_CTRL && data[0]) begin
      stop_open = 1'b1;
      stop_count++;
    end
    apb_reset_seen = 1'b0;
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= data;
    @(negedge pclk);
    apb_penable <= 1'b1;
    waited = 0;
    abandoned = 1'b0;
    do begin
      @(negedge pclk);
      ready = apb_pready;
      read_data = apb_prdata;
      error = apb_pslverr;
      waited++;
      if (apb_reset_seen || !presetn) abandoned = 1'b1;
    end while (!abandoned && ready !== 1'b1 && waited < APB_WAIT_LIMIT);
    if (waited >= APB_WAIT_LIMIT) fail($sformatf("APB transfer to %h never completed", address));
    if (!abandoned && $isunknown(error)) fail($sformatf("apb_pslverr unknown at address %h", address));
    if (!abandoned && !write && !error && $isunknown(read_data))
      fail($sformatf("apb_prdata unknown at address %h", address));

    // the transfer ends at the next rising edge
    @(negedge pclk);
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_done_time = $realtime;
    apb_in_flight = 1'b0;

    // stimulus rules
    if (tile_access && stop_count != stops_before)
      fail($sformatf("bench stimulus: a stop during the tile access to %h", address));
    if (register_access) begin
      foreach (start_cycles[i]) begin
        if (start_cycles[i] <= cycle && start_cycles[i] + START_DELAY >= first_cycle)
          fail($sformatf("bench stimulus: register access to %h across the start word of cycle %0d", address,
                         start_cycles[i]));
      end
    end
    if (!write && address == REG_STATUS && !abandoned && !error && read_data[1:0] == 2'b00) stop_open = 1'b0;
    if (write && address == REG_PROG_LEN && !abandoned && !error) program_length = int'(data[7:0]) + 1;
    if (verbose)
      $display("APB %s %h data %h read %h error %b abandoned %b at cycle %0d", write ? "write" : "read", address,
               data, read_data, error, abandoned, cycle);
  endtask

  task automatic write_reg(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    bit error;
    bit abandoned;
    apb_access(1'b1, address, data, read_data, error, abandoned);
    if (error) fail($sformatf("write of %h to %h completed with apb_pslverr", data, address));
  endtask

  task automatic read_reg(input logic [11:0] address, output logic [31:0] data);
    bit error;
    bit abandoned;
    apb_access(1'b0, address, 32'd0, data, error, abandoned);
    if (error) fail($sformatf("read of %h completed with apb_pslverr", address));
  endtask

  task automatic expect_reg(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    read_reg(address, data);
    if (data !== expected) fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, expected));
  endtask

  task automatic write_refused(input logic [11:0] address, input logic [31:0] data, input string what);
    logic [31:0] read_data;
    bit error;
    bit abandoned;
    apb_access(1'b1, address, data, read_data, error, abandoned);
    if (error !== 1'b1) fail($sformatf("%s: write to %h completed without apb_pslverr", what, address));
  endtask

  task automatic read_refused(input logic [11:0] address, input string what);
    logic [31:0] read_data;
    bit error;
    bit abandoned;
    apb_access(1'b0, address, 32'd0, read_data, error, abandoned);
    if (error !== 1'b1) fail($sformatf("%s: read of %h completed without apb_pslverr", what, address));
  endtask

  // indirect windows
  task automatic sram_write(input int sram, input int row, input logic [63:0] data);
    write_reg(REG_SRAM_ADDR, {22'd0, sram[1:0], row[7:0]});
    write_reg(REG_SRAM_WLO, data[31:0]);
    write_reg(REG_SRAM_WHI, data[63:32]);
  endtask

  task automatic sram_read(input int sram, input int row, output logic [63:0] data);
    write_reg(REG_SRAM_ADDR, {22'd0, sram[1:0], row[7:0]});
    write_reg(REG_SRAM_READ, 32'd1);
    read_reg(REG_SRAM_RLO, data[31:0]);
    read_reg(REG_SRAM_RHI, data[63:32]);
  endtask

  task automatic expect_sram(input int sram, input int row, input logic [63:0] expected, input string what);
    logic [63:0] data;
    sram_read(sram, row, data);
    if (data !== expected) fail($sformatf("%s: SRAM %0d row %0d reads %h, expected %h", what, sram, row, data, expected));
  endtask

  task automatic tile_write(input int tile, input int entry, input logic [27:0] value);
    write_reg(REG_TILE_ADDR, {19'd0, entry[4:0], 4'd0, tile[3:0]});
    write_reg(REG_TILE_WDATA, {4'hC, value});
  endtask

  task automatic tile_read(input int tile, input int entry, output logic [27:0] value);
    logic [31:0] data;
    write_reg(REG_TILE_ADDR, {19'd0, entry[4:0], 4'd0, tile[3:0]});
    write_reg(REG_TILE_READ, 32'd1);
    read_reg(REG_TILE_RDATA, data);
    value = data[27:0];
  endtask

  task automatic expect_entry(input int tile, input int entry, input logic [27:0] expected, input string what);
    logic [27:0] value;
    tile_read(tile, entry, value);
    if (value !== expected)
      fail($sformatf("%s: tile %0d entry %0d reads %h, expected %h", what, tile, entry, value, expected));
  endtask

  task automatic tile_status(input int tile, output logic [31:0] status);
    write_reg(REG_TILE_ADDR, {28'd0, tile[3:0]});
    write_reg(REG_TILE_READ, 32'd2);
    read_reg(REG_TILE_RDATA, status);
  endtask

  task automatic expect_tile_status(input int tile, input logic [31:0] expected, input string what);
    logic [31:0] status;
    tile_status(tile, status);
    if (status !== expected) fail($sformatf("%s: tile %0d status %h, expected %h", what, tile, status, expected));
  endtask

  task automatic tile_config(input int tile, input int item, input logic [31:0] value);
    write_reg(REG_TILE_ADDR, {19'd0, item[4:0], 4'd0, tile[3:0]});
    write_reg(REG_TILE_CONFIG, value);
  endtask

  task automatic set_apb_clock(input bit fast);
    @(negedge pclk);
    pclk_ns = fast ? fast_pclk_ns : PCLK_PERIOD_NS;
    repeat (2) @(negedge pclk);
    apb_align();
  endtask

  task automatic wait_cycle(input int target);
    while (cycle < target) @(negedge clk);
  endtask

  task automatic wait_stopped(input string what);
    logic [31:0] status;
    int polls = 0;
    do begin
      read_reg(REG_STATUS, status);
      polls++;
    end while (status[1:0] != 2'b00 && polls < 400);
    if (status[1:0] != 2'b00) fail({what, ": the sequencer never stopped"});
  endtask

  // start word at an exact cycle; returns the grid origin
  task automatic start_at(input int target, output int origin);
    int index;
    event_plan[target] = WORD_START;
    index = handover_cycle.size();
    wait_cycle(target + 2);
    origin = -1;
    for (int i = index; i < handover_cycle.size(); i++) begin
      if (handover_word[i] == WORD_START && handover_cycle[i] == target) origin = target + START_DELAY;
    end
    if (origin < 0) fail($sformatf("start word of cycle %0d not handed over", target));
  endtask

  function automatic bit handed_over(input int target, input logic [31:0] word);
    for (int i = handover_cycle.size() - 1; i >= 0; i--) begin
      if (handover_cycle[i] == target && handover_word[i] == word) return 1'b1;
      if (handover_cycle[i] < target) break;
    end
    return 1'b0;
  endfunction

  // power-on reset of both domains
  task automatic bring_up();
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (12) @(posedge clk);
    live = 1'b1;
    #0.37;
    rst_n = 1'b1;
    @(posedge pclk);
    #2.9;
    presetn = 1'b1;
    repeat (5) @(posedge pclk);
    @(negedge pclk);
    apb_align();
    expect_reg(REG_ID, ID_VALUE, "ID after reset");
    expect_reg(REG_PROG_LEN, 32'd31, "PROG_LEN after reset");
    expect_reg(REG_STATUS, 32'd0, "STATUS after reset");
    expect_reg(REG_SUBSTEP, 32'd0, "SUBSTEP after reset");
    expect_reg(REG_EV_DROP, 32'd0, "EV_DROP after reset");
    expect_reg(REG_PR_DROP, 32'd0, "PR_DROP after reset");
    reset_probe_order();
  endtask

  // case files
  logic [63:0] params[8];
  logic [63:0] ucode[256];
  logic [63:0] mag[256];
  logic [63:0] ind[256];
  logic [27:0] rf_init[384];
  logic [31:0] cfg[36];
  logic [63:0] events[MAX_EVENTS];
  logic [63:0] host[256];
  logic [63:0] probes[MAX_PROBES];
  logic [31:0] status_expected[14];
  logic [27:0] final_rf[384];
  int case_length;
  int case_compare;
  int case_events;
  int case_probes;
  int case_hosts;
  int case_steps;

  task automatic read_case(input string name, output bit ok);
    string dir;
    dir = {"tests/cases/", name, "/"};
    ok = 1'b0;
    foreach (params[i]) params[i] = 64'hDEAD_BEEF_DEAD_BEEF;
    $readmemh({dir, "params.hex"}, params);
    if (params[7] === 64'hDEAD_BEEF_DEAD_BEEF || $isunknown(params[7])) begin
      fail({"case ", name, ": params.hex missing or short"});
      return;
    end
    case_length = int'(params[0]);
    case_compare = int'(params[1]);
    case_events = int'(params[2]);
    case_probes = int'(params[3]);
    case_hosts = int'(params[4]);
    case_steps = int'(params[6]);
    if (case_length < 1 || case_length > 256 || case_events < 1 || case_events > MAX_EVENTS
        || case_probes > MAX_PROBES || case_hosts > 256) begin
      fail($sformatf("case %s: parameters out of range", name));
      return;
    end
    $display("case %s: L %0d, N %0d, E %0d, P %0d, H %0d, M %0d", name, case_length, case_compare, case_events,
             case_probes, case_hosts, case_steps);
    $readmemh({dir, "ucode.hex"}, ucode);
    $readmemh({dir, "mag.hex"}, mag);
    $readmemh({dir, "ind.hex"}, ind);
    $readmemh({dir, "rf.hex"}, rf_init);
    $readmemh({dir, "cfg.hex"}, cfg);
    $readmemh({dir, "events.hex"}, events, 0, case_events - 1);
    if (case_hosts > 0) $readmemh({dir, "host.hex"}, host, 0, case_hosts - 1);
    if (case_probes > 0) $readmemh({dir, "probes.hex"}, probes, 0, case_probes - 1);
    $readmemh({dir, "status.hex"}, status_expected);
    $readmemh({dir, "final_rf.hex"}, final_rf);
    if (events[0][31:0] !== WORD_START || events[0][63:32] !== 32'd0)
      fail({"case ", name, ": events.hex does not open with the start word"});
    ok = 1'b1;
  endtask

  task automatic load_case();
    bit model_used[2][32];
    write_reg(REG_PROG_LEN, case_length - 1);
    expect_reg(REG_PROG_LEN, case_length - 1, "PROG_LEN");
    for (int row = 0; row < case_length; row++) sram_write(SRAM_MICROCODE, row, ucode[row]);
    foreach (model_used[s, m]) model_used[s][m] = 1'b0;
    for (int t = 0; t < TILES; t++) begin
      model_used[0][cfg[3*t+2][12:8]] = 1'b1;
      model_used[1][cfg[3*t+2][20:16]] = 1'b1;
    end
    for (int m = 0; m < 32; m++) begin
      for (int row = 8 * m; row < 8 * m + 8; row++) begin
        if (model_used[0][m]) sram_write(SRAM_MAGNETIZING, row, mag[row]);
        if (model_used[1][m]) sram_write(SRAM_INDUCTOR, row, ind[row]);
      end
    end
    for (int t = 0; t < TILES; t++) begin
      for (int e = 0; e < RF_ENTRIES; e++) tile_write(t, e, rf_init[t*RF_ENTRIES+e]);
      tile_config(t, 0, cfg[3*t]);
      tile_config(t, 1, cfg[3*t+1]);
      write_reg(REG_TABLE_LOAD, {cfg[3*t+2][31:4], 4'(t)});
    end
    expect_sram(SRAM_MICROCODE, 0, ucode[0], "microcode row 0");
  endtask

  // refused accesses while busy, each starting right after a start word
  task automatic refused_while_busy(input int kind, input string what);
    case (kind)
      0: write_refused(REG_SRAM_WHI, 32'h0BAD_0BAD, {what, " SRAM_WHI"});
      1: write_refused(REG_SRAM_READ, 32'd1, {what, " SRAM_READ"});
      2: write_refused(REG_TILE_CONFIG, 32'h0000_0000, {what, " TILE_CONFIG"});
      3: write_refused(REG_TABLE_LOAD, 32'h0000_1F0F, {what, " TABLE_LOAD"});
      default: write_refused(REG_PROG_LEN, 32'd7, {what, " PROG_LEN"});
    endcase
  endtask

  // one case through the whole cluster
  int substep_figure = 0;

  task automatic run_case(input string name, input bit busy);
    bit ok;
    int start;
    int origin;
    int host_slot;
    int last_event;
    int order[$];
    logic [31:0] value;

    read_case(name, ok);
    if (!ok) return;
    bring_up();
    // The workload holds pr_ready high, so its probe timing gives the sub-step.
    pr_mode = name == "workload" ? 0 : 1;
    set_apb_clock(1'b1);
    load_case();
    if (busy) begin
      write_reg(REG_SRAM_ADDR, {22'd0, 2'(SRAM_MICROCODE), 8'd5});
      write_reg(REG_SRAM_WLO, 32'h0BAD_0BAD);
      write_reg(REG_TILE_ADDR, {19'd0, 5'd0, 4'd0, 4'd3});
    end

    // expected probe words, in tile, sub-step and slot order
    probe_sorted.delete();
    for (int i = 0; i < case_probes; i++) begin
      if (int'(probes[i][63:60]) < TILES && int'(probes[i][43:28]) < case_compare) probe_sorted.push_back(probes[i]);
      else fail($sformatf("case %s: probe line %0d out of range", name, i));
    end
    probe_sorted.sort() with ({item[63:60], item[43:28], item[59]});
    for (int t = 0; t < TILES; t++) begin
      expected_first[t] = 0;
      expected_end[t] = 0;
    end
    for (int i = 0; i < probe_sorted.size(); i++) begin
      int tile;
      tile = int'(probe_sorted[i][63:60]);
      expected_words[i] = probe_sorted[i];
      if (expected_end[tile] == 0) expected_first[tile] = i;
      expected_end[tile] = i + 1;
    end
    for (int t = 0; t < TILES; t++) expected_next[t] = expected_first[t];
    probe_limit = case_compare;
    probe_compare = 1'b1;
    reset_probe_order();

    // events at their cycles
    set_apb_clock(1'b0);
    start = cycle + 40;
    for (int i = 0; i < case_events; i++) event_plan[start + int'(events[i][63:32])] = events[i][31:0];
    last_event = start + int'(events[case_events-1][63:32]);
    host_slot = -1;
    for (int j = case_length - 1; j >= 0; j--) if (ucode[j][UWORD_HOST_BIT]) host_slot = j;
    start_at(start, origin);
    if (name == "workload") $display("FIGURE workload_start_ns %0d", longint'($realtime));

    // refused accesses during the start and the run
    if (busy) begin
      logic [31:0] status;
      write_refused(REG_SRAM_WHI, 32'h0BAD_0BAD, "SRAM_WHI while a start is pending");
      read_reg(REG_STATUS, status);
      if (status[1:0] == 2'b00) fail($sformatf("STATUS %h right after the start word", status));
      for (int kind = 0; kind < 5; kind++) refused_while_busy(kind, "while running");
    end

    // host writes, each timed halfway between two host slots
    for (int h = 0; h < case_hosts; h++) order.push_back(h);
    order.sort() with (host[item][63:48]);
    foreach (order[i]) begin
      int h;
      int land;
      int tile;
      int target;
      h = order[i];
      land = int'(host[h][63:48]);
      tile = int'(host[h][47:40]);
      target = origin + case_length * (land - 1) + host_slot + case_length / 2 - 10;
      if (host_slot < 0 || land < 1) begin
        fail($sformatf("case %s: host write %0d cannot be placed", name, h));
        continue;
      end
      write_reg(REG_TILE_ADDR, {19'd0, host[h][36:32], 4'd0, tile[3:0]});
      if (cycle > target) fail($sformatf("host write %0d: bench late for sub-step %0d", h, land));
      wait_cycle(target);
      write_reg(REG_TILE_WDATA, {4'd0, host[h][27:0]});
      expect_reg(REG_HOST_STEP, land, $sformatf("HOST_STEP after the write to tile %0d", tile));
    end

    // stop and drain
    wait_cycle(last_event + 4);
    wait_stopped({"case ", name});
    if (name == "workload") $display("FIGURE workload_end_ns %0d", longint'($realtime));
    repeat (200) @(posedge clk);
    for (int t = 0; t < TILES; t++) begin
      if (expected_next[t] < expected_end[t])
        fail($sformatf("case %s: %0d probe words of tile %0d never came, next %h", name,
                       expected_end[t] - expected_next[t], t, expected_words[expected_next[t]]));
    end
    probe_compare = 1'b0;
    $display("case %s: %0d probe words taken", name, probe_taken);

    // Sub-step length from the first word of each sub-step. The common spacing
    // is taken, because a realign stretches one sub-step.
    begin
      int spacing[int];
      int best;
      int total;
      best = -1;
      total = 0;
      for (int n = 1; n < case_compare; n++) begin
        int gap;
        if (!first_offer.exists(n) || !first_offer.exists(n - 1)) continue;
        gap = first_offer[n] - first_offer[n-1];
        if (spacing.exists(gap)) spacing[gap]++;
        else spacing[gap] = 1;
        total++;
      end
      foreach (spacing[gap]) if (best < 0 || spacing[gap] > spacing[best]) best = gap;
      substep_figure = best;
      // Random pr_ready shifts the first word of a sub-step, so the spacing is
      // held regular only where pr_ready stays high.
      if (total < case_compare - 1) fail("sub-steps without probe words, the sub-step length is unknown");
      else if (pr_mode == 0 && spacing[best] * 10 < total * 9)
        fail($sformatf("irregular sub-step spacing, %0d of %0d at %0d cycles", spacing[best], total, best));
      if (substep_figure != case_length)
        fail($sformatf("sub-step length %0d cycles, program length %0d", substep_figure, case_length));
    end

    // drop counters, tile status and register files
    set_apb_clock(1'b1);
    expect_reg(REG_EV_DROP, status_expected[12], {"case ", name, " EV_DROP"});
    expect_reg(REG_PR_DROP, status_expected[13], {"case ", name, " PR_DROP"});
    for (int t = 0; t < TILES; t++) expect_tile_status(t, status_expected[t], {"case ", name});
    if (!busy) begin
      for (int t = 0; t < TILES; t++) begin
        for (int e = 0; e < RF_ENTRIES; e++) expect_entry(t, e, final_rf[t*RF_ENTRIES+e], {"case ", name});
      end
    end
    read_reg(REG_SUBSTEP, value);
    $display("case %s: SUBSTEP %0d after the stop", name, value);
  endtask

  // directed program: a counter in entry 20 and the bridge voltage in entry 26
  localparam logic [27:0] COEF_UNIT = 28'h0010000;

  function automatic logic [63:0] microword(input logic [19:0] lane0, input logic [19:0] lane1,
                                            input logic [19:0] lane2, input bit host_bit);
    return {3'b000, host_bit, lane2, lane1, lane0};
  endfunction

  function automatic logic [19:0] lane_op(input logic [3:0] opc, input int a, input int b, input int d,
                                          input bit we);
    return {we, d[4:0], b[4:0], a[4:0], opc};
  endfunction

  function automatic logic [27:0] directed_entry(input int tile, input int entry);
    return 28'(tile * 28'h0100000 + entry * 28'h0000101 + 28'h0000003);
  endfunction

  task automatic directed_setup();
    set_apb_clock(1'b1);
    for (int row = 0; row < 32; row++) begin
      logic [63:0] word;
      word = 64'd0;
      if (row == 0) word = microword(lane_op(OP_MULV, 0, 5, 26, 1'b1), 20'd0, 20'd0, 1'b0);
      if (row == 1) word = microword(20'd0, 20'd0, 20'd0, 1'b1);
      if (row == 2) word = microword(20'd0, lane_op(OP_ADD, 20, 21, 20, 1'b1), 20'd0, 1'b0);
      sram_write(SRAM_MICROCODE, row, word);
    end
    for (int t = 0; t < TILES; t++) begin
      directed_base[t] = 28'(t * 28'h0010000);
      directed_increment[t] = 28'(28'h0000100 * (t + 1));
      directed_voltage[t] = 28'd0;
      tile_write(t, 5, COEF_UNIT);
      tile_write(t, 20, directed_base[t]);
      tile_write(t, 21, directed_increment[t]);
      tile_write(t, 22, directed_entry(t, 22));
      tile_config(t, 1, 32'h0000_0000);
    end
    tile_config(int'(LD_ALL_TILES), 0, 32'h0000_3A34);
    set_apb_clock(1'b0);
  endtask

  // counter values carried into the next start
  task automatic directed_rebase();
    for (int t = 0; t < TILES; t++) tile_read(t, 20, directed_base[t]);
  endtask

  task automatic check_directed_counters(input int substeps, input string what);
    for (int t = 0; t < TILES; t++) begin
      expect_entry(t, 20, 28'(directed_base[t] + 28'(substeps) * directed_increment[t]), what);
    end
  endtask

  // probe timing against the grid: the first word of sub-step n is offered a
  // fixed time after the grid point of sub-step n+1
  function automatic int check_probe_timing(input int first, input int last, input int origin, input int length,
                                            input int realign_step, input int realign_point, input string what);
    int latency;
    latency = -1;
    for (int n = first; n <= last; n++) begin
      int grid;
      int next;
      next = n + 1;
      grid = (realign_step < 0 || next <= realign_step) ? origin + length * next
                                                           : realign_point + length * (next - realign_step - 1);
      if (!first_offer.exists(n)) begin
        fail($sformatf("%s: no probe word of sub-step %0d", what, n));
        return latency;
      end
      if (latency < 0) latency = first_offer[n] - grid;
      else if (first_offer[n] - grid != latency)
        fail($sformatf("%s: first probe word of sub-step %0d offered %0d cycles after its grid point, earlier %0d",
                       what, n, first_offer[n] - grid, latency));
    end
    return latency;
  endfunction

  // SRAM and tile register read-back through the windows
  localparam logic [11:0] UNLISTED[6] = '{12'h038, 12'h03C, 12'h058, 12'h100, 12'h7F0, 12'hFFC};

  task automatic test_readback();
    logic [63:0] contents[3][256];
    logic [31:0] value;
    bring_up();
    set_apb_clock(1'b1);

    // every row, all rows written before any is read back
    for (int sram = 0; sram < 3; sram++) begin
      for (int row = 0; row < 256; row++) begin
        contents[sram][row][63:32] = $urandom();
        if (row % 8 == 0) contents[sram][row][31:0] = $urandom();
        else contents[sram][row][31:0] = contents[sram][row-1][31:0];
        if (row == 0) contents[sram][row] = 64'hFFFF_FFFF_FFFF_FFFF;
        if (row == 8) contents[sram][row] = 64'h0;
        write_reg(REG_SRAM_ADDR, {22'd0, sram[1:0], row[7:0]});
        if (row % 8 == 0) write_reg(REG_SRAM_WLO, contents[sram][row][31:0]);
        write_reg(REG_SRAM_WHI, contents[sram][row][63:32]);
      end
    end
    for (int sram = 0; sram < 3; sram++) begin
      for (int row = 0; row < 256; row++) begin
        write_reg(REG_SRAM_ADDR, {22'd0, sram[1:0], row[7:0]});
        write_reg(REG_SRAM_READ, 32'd1);
        expect_reg(REG_SRAM_RHI, contents[sram][row][63:32], $sformatf("SRAM %0d row %0d high half", sram, row));
        if (row % 4 == 0)
          expect_reg(REG_SRAM_RLO, contents[sram][row][31:0], $sformatf("SRAM %0d row %0d low half", sram, row));
      end
    end

    // SRAM 3 is refused and leaves the others alone
    write_reg(REG_SRAM_ADDR, {22'd0, 2'd3, 8'd17});
    write_reg(REG_SRAM_WLO, 32'h0DEA_DBEE);
    write_refused(REG_SRAM_WHI, 32'h0FEE_D000, "SRAM_WHI with SRAM 3");
    write_refused(REG_SRAM_READ, 32'd1, "SRAM_READ with SRAM 3");
    for (int sram = 0; sram < 3; sram++) expect_sram(sram, 17, contents[sram][17], "row 17 after a refused SRAM 3 write");

    write_reg(REG_SRAM_ADDR, 32'h0000_02A5);
    expect_reg(REG_SRAM_ADDR, 32'h0000_02A5, "SRAM_ADDR read-back");
    write_reg(REG_SRAM_WLO, 32'h1357_9BDF);
    expect_reg(REG_SRAM_WLO, 32'h1357_9BDF, "SRAM_WLO read-back");
    write_reg(REG_TILE_ADDR, 32'h0000_1F0B);
    expect_reg(REG_TILE_ADDR, 32'h0000_1F0B, "TILE_ADDR read-back");
    for (int length = 0; length < 256; length += 85) begin
      write_reg(REG_PROG_LEN, length);
      expect_reg(REG_PROG_LEN, length, "PROG_LEN read-back");
    end

    // Every entry of tiles 0 and 11 and the extreme entries of the others. The
    // case runs load and read back every entry of every tile.
    for (int t = 0; t < TILES; t++) begin
      for (int e = 0; e < RF_ENTRIES; e++) begin
        if (t != 0 && t != 11 && e > 1 && e < 30) continue;
        rf_init[t*RF_ENTRIES+e] = 28'($urandom());
        if (e == 0) rf_init[t*RF_ENTRIES+e] = 28'h8000000;
        if (e == 1) rf_init[t*RF_ENTRIES+e] = 28'h7FFFFFF;
        tile_write(t, e, rf_init[t*RF_ENTRIES+e]);
      end
    end
    for (int t = 0; t < TILES; t++) begin
      for (int e = 0; e < RF_ENTRIES; e++) begin
        if (t != 0 && t != 11 && e > 1 && e < 30) continue;
        expect_entry(t, e, rf_init[t*RF_ENTRIES+e], "register read-back");
      end
      expect_tile_status(t, 32'd0, "status after reset");
    end

    // unlisted addresses
    foreach (UNLISTED[i]) begin
      logic [11:0] address;
      logic [31:0] data;
      bit error;
      bit abandoned;
      address = UNLISTED[i];
      apb_access(1'b0, address, 32'd0, data, error, abandoned);
      if (!error || data !== 32'd0) fail($sformatf("read of unlisted %h gave %h, error %b", address, data, error));
      apb_access(1'b1, address, 32'hFFFF_FFFF, data, error, abandoned);
      if (!error) fail($sformatf("write to unlisted %h completed without apb_pslverr", address));
    end
    expect_reg(REG_PROG_LEN, 32'd255, "PROG_LEN after unlisted writes");
    read_reg(REG_STATUS, value);
    if (value !== 32'd0) fail($sformatf("STATUS %h after the read-back", value));
  endtask

  // refused accesses while busy, and a start during a table load
  task automatic test_busy();
    logic [31:0] low;
    logic [31:0] high;
    run_case("workload", 1'b1);
    if (errors != 0) return;
    set_apb_clock(1'b0);

    // each kind of refused access right after its own start word
    for (int kind = 0; kind < 5; kind++) begin
      logic [31:0] status;
      int target;
      reset_probe_order();
      target = cycle + 30;
      event_plan[target] = WORD_START;
      wait_cycle(target + 1);
      refused_while_busy(kind, "while a start is pending");
      read_reg(REG_STATUS, status);
      if (status[1:0] == 2'b00) fail($sformatf("STATUS %h after a start word", status));
      if (!handed_over(target, WORD_START)) fail("start word not handed over");
      write_reg(REG_CTRL, 32'd1);
      wait_stopped("CTRL stop");
    end

    // nothing changed
    expect_reg(REG_PROG_LEN, case_length - 1, "PROG_LEN after refused writes");
    read_reg(REG_SRAM_RLO, low);
    read_reg(REG_SRAM_RHI, high);
    if ({high, low} !== ucode[0]) fail($sformatf("SRAM_RLO and SRAM_RHI %h changed by a refused read", {high, low}));
    expect_sram(SRAM_MICROCODE, 0, ucode[0], "microcode row 0 after refused writes");
    expect_sram(SRAM_MICROCODE, 5, ucode[5], "microcode row 5 after refused writes");

    table_mix();
  endtask

  localparam int RACE_DELAYS[6] = '{0, 4, 8, 12, 20, 40};

  // A table load races a start word. The load either completes before sub-step
  // 0 or is refused, so every row comes from one model.
  task automatic table_mix();
    logic [27:0] breakpoint[8];
    for (int j = 0; j < 8; j++) begin
      breakpoint[j] = 28'((j - 4) * 28'h0200000);
      sram_write(SRAM_MAGNETIZING, 240 + j, {breakpoint[j], 18'd0, 18'(18'h100 + j)});
      sram_write(SRAM_MAGNETIZING, 248 + j, {breakpoint[j], 18'd0, 18'(18'h200 + j)});
      sram_write(SRAM_INDUCTOR, 240 + j, {breakpoint[j], 18'd0, 18'(18'h300 + j)});
      sram_write(SRAM_INDUCTOR, 248 + j, {breakpoint[j], 18'd0, 18'(18'h380 + j)});
      tile_write(0, 16 + j, breakpoint[j] + 28'h0040000);
      tile_write(7, 16 + j, breakpoint[j] + 28'h0040000);
    end
    write_reg(REG_PROG_LEN, 32'd31);
    for (int row = 0; row < 32; row++) begin
      logic [19:0] lanes[3];
      lanes = '{20'd0, 20'd0, 20'd0};
      if (row < 8) lanes[row % 3] = lane_op(OP_PWLM, 16 + row, 0, 8 + row, 1'b1);
      else if (row < 16) lanes[row % 3] = lane_op(OP_PWLI, 8 + row, 0, 16 + row, 1'b1);
      sram_write(SRAM_MICROCODE, row, microword(lanes[0], lanes[1], lanes[2], 1'b0));
    end

    foreach (RACE_DELAYS[i]) begin
      int delay;
      logic [31:0] read_data;
      bit error;
      bit abandoned;
      int target;
      int from_new;
      int from_old;
      delay = RACE_DELAYS[i];
      write_reg(REG_TABLE_LOAD, {11'd0, 5'd30, 3'd0, 5'd30, 4'd0, LD_ALL_TILES});
      reset_probe_order();
      target = cycle + 4 + delay;
      event_plan[target] = WORD_START;
      apb_access(1'b1, REG_TABLE_LOAD, {11'd0, 5'd31, 3'd0, 5'd31, 4'd0, 4'd0}, read_data, error, abandoned);
      wait_cycle(target + START_DELAY + 3 * 32);
      if (!handed_over(target, WORD_START)) fail("start word not handed over");
      write_reg(REG_CTRL, 32'd1);
      wait_stopped("table race");
      set_apb_clock(1'b1);
      from_new = 0;
      from_old = 0;
      for (int j = 0; j < 8; j++) begin
        logic [27:0] value;
        tile_read(0, 8 + j, value);
        if (value === 28'((32'h200 + j) << 10)) from_new++;
        else if (value === 28'((32'h100 + j) << 10)) from_old++;
        else fail($sformatf("PWLM of segment %0d gave %h", j, value));
        tile_read(0, 24 + j, value);
        if (value === 28'((32'h380 + j) << 10)) from_new++;
        else if (value === 28'((32'h300 + j) << 10)) from_old++;
        else fail($sformatf("PWLI of segment %0d gave %h", j, value));
      end
      $display("start word %0d cycles after the table load began: error %b, %0d new rows, %0d old", delay + 4, error,
               from_new, from_old);
      if (error && from_new != 0) fail("a refused table load changed rows");
      if (!error && from_old != 0) fail("an accepted table load left old rows at sub-step 0");
      for (int j = 0; j < 8; j += 3) begin
        expect_entry(7, 8 + j, 28'((32'h100 + j) << 10), "tile 7 keeps its magnetizing table");
        expect_entry(7, 24 + j, 28'((32'h300 + j) << 10), "tile 7 keeps its inductor table");
      end
      set_apb_clock(1'b0);
    end
  endtask

  // APB reset alone
  task automatic presetn_pulse(input real low_ns);
    presetn = 1'b0;
    #(low_ns);
    presetn = 1'b1;
  endtask

  // Waits for the given rising edge after presetn rose and starts a transfer
  // on the falling edge after it.
  task automatic access_after_apb_reset(input int edge_count, input bit expect_error, input string what);
    logic [31:0] data;
    bit error;
    bit abandoned;
    repeat (edge_count) @(posedge pclk);
    @(negedge pclk);
    apb_align();
    apb_access(1'b0, REG_SRAM_WLO, 32'd0, data, error, abandoned);
    if (error !== expect_error)
      fail($sformatf("%s: transfer after edge %0d after presetn rose gave apb_pslverr %b", what, edge_count, error));
    if (!error && data !== 32'hA5A5_A5A5) fail($sformatf("%s: SRAM_WLO reads %h", what, data));
  endtask

  task automatic check_core_registers(input logic [31:0] prog_len_old, input logic [31:0] prog_len_new,
                                      input string what);
    logic [31:0] value;
    read_reg(REG_PROG_LEN, value);
    if (value !== prog_len_old && value !== prog_len_new)
      fail($sformatf("%s: PROG_LEN %h, neither %h nor %h", what, value, prog_len_old, prog_len_new));
    expect_reg(REG_SRAM_ADDR, 32'h0000_0123, what);
    expect_reg(REG_SRAM_WLO, 32'hA5A5_A5A5, what);
    expect_reg(REG_TILE_ADDR, 32'h0000_0B07, what);
    expect_reg(REG_EV_DROP, 32'd0, what);
    expect_reg(REG_STATUS, 32'd0, what);
  endtask

  task automatic test_apb_reset();
    logic [31:0] data;
    bit error;
    bit abandoned;
    int origin;
    bring_up();
    directed_setup();
    write_reg(REG_SRAM_ADDR, 32'h0000_0123);
    write_reg(REG_SRAM_WLO, 32'hA5A5_A5A5);
    write_reg(REG_TILE_ADDR, 32'h0000_0B07);
    write_reg(REG_PROG_LEN, 32'd5);

    // mid-transfer, after an odd and an even number of transfers
    for (int parity = 0; parity < 2; parity++) begin
      logic [31:0] new_length;
      if (parity == 1) write_reg(REG_SRAM_WLO, 32'hA5A5_A5A5);
      new_length = 32'd12 + parity;
      fork
        apb_access(1'b1, REG_PROG_LEN, new_length, data, error, abandoned);
        begin
          repeat (2) @(posedge pclk);
          #3.7;
          presetn_pulse(21.0);
        end
      join
      if (!abandoned) fail("the transfer did not see presetn");
      access_after_apb_reset(3, 1'b0, "first transfer after presetn");
      check_core_registers(32'd5, new_length, "after presetn in mid-transfer");
      write_reg(REG_PROG_LEN, 32'd5);
      expect_reg(REG_PROG_LEN, 32'd5, "transfer after presetn");
    end

    // transfers right after presetn rises
    @(posedge pclk);
    #4.1;
    presetn_pulse(12.0);
    access_after_apb_reset(1, 1'b1, "transfer on the first edge");
    expect_reg(REG_PROG_LEN, 32'd5, "after a refused transfer");
    @(posedge pclk);
    #4.1;
    presetn_pulse(12.0);
    access_after_apb_reset(3, 1'b0, "transfer on the third edge");

    // short pulses between pclk edges
    @(posedge pclk);
    #2.0;
    presetn_pulse(1.5);
    access_after_apb_reset(1, 1'b1, "transfer after a short presetn pulse");
    @(posedge pclk);
    #6.0;
    presetn_pulse(0.8);
    access_after_apb_reset(4, 1'b0, "transfer well after a short presetn pulse");
    check_core_registers(32'd5, 32'd5, "after short presetn pulses");

    // a tile write waiting for its sub-step slot
    write_reg(REG_PROG_LEN, 32'd31);
    pr_mode = 0;
    probe_directed = 1'b1;
    start_at(cycle + 40, origin);
    wait_cycle(origin + 3 * 32 + 5);
    event_plan[cycle + 4] = WORD_REALIGN;
    wait_cycle(cycle + 20);
    write_reg(REG_TILE_ADDR, {19'd0, 5'd22, 4'd0, 4'd2});
    fork
      apb_access(1'b1, REG_TILE_WDATA, 32'h0765_4321, data, error, abandoned);
      begin
        repeat (6) @(posedge pclk);
        #2.3;
        presetn_pulse(30.0);
      end
    join
    if (!abandoned) fail("tile write completed before presetn, expected it to wait for its slot");
    repeat (3) @(posedge pclk);
    @(negedge pclk);
    apb_align();
    expect_reg(REG_TILE_ADDR, {19'd0, 5'd22, 4'd0, 4'd2}, "first read after presetn during a tile write");
    expect_entry(2, 5, COEF_UNIT, "tile read after presetn during a tile write");
    write_reg(REG_CTRL, 32'd1);
    wait_stopped("stop after the tile write");
    begin
      logic [27:0] value;
      tile_read(2, 22, value);
      if (value !== 28'h7654321 && value !== directed_entry(2, 22))
        fail($sformatf("abandoned tile write left entry 22 at %h", value));
    end
    probe_directed = 1'b0;
  endtask

  // core reset alone
  task automatic test_core_reset();
    int probe_words_before;
    logic [31:0] data;
    bit error;
    bit abandoned;
    int origin;
    int release_cycle;
    logic [63:0] pattern;
    bring_up();
    directed_setup();
    pattern = 64'h0123_4567_89AB_CDEF;
    sram_write(SRAM_INDUCTOR, 200, pattern);
    write_reg(REG_PROG_LEN, 32'd31);
    pr_mode = 1;
    probe_directed = 1'b1;
    start_at(cycle + 40, origin);
    wait_cycle(origin + 2 * 32);
    pr_mode = 2;
    wait_cycle(origin + 4 * 32);

    // writes before, during and right after the reset
    write_reg(REG_EV_DROP, 32'd0);
    write_reg(REG_TILE_ADDR, {19'd0, 5'd22, 4'd0, 4'd4});
    event_plan[cycle + 4] = WORD_REALIGN;
    wait_cycle(cycle + 20);
    fork
      apb_access(1'b1, REG_TILE_WDATA, 32'h0111_2222, data, error, abandoned);
      begin
        repeat (5) @(posedge pclk);
        #3.3;
        rst_n = 1'b0;
        probe_directed = 1'b0;
      end
    join
    if (!error) fail("a core reset did not fail the transfer in progress");
    probe_words_before = probe_taken;
    pr_mode = 1;
    write_refused(REG_PROG_LEN, 32'd9, "core reset");
    read_refused(REG_STATUS, "core reset");
    read_refused(REG_EV_DROP, "core reset");
    write_refused(REG_SRAM_WHI, 32'd0, "core reset");
    expect_reg(REG_ID, ID_VALUE, "ID during a core reset");
    event_hold_word = 32'hD000_0000;
    event_hold = 1'b1;
    repeat (40) @(posedge clk);

    fork
      begin
        #0.41;
        rst_n = 1'b1;
        release_cycle = cycle;
      end
      begin
        @(negedge pclk);
        apb_align();
        apb_access(1'b1, REG_PROG_LEN, 32'd9, data, error, abandoned);
      end
    join
    wait (!event_hold);
    if (handover_cycle[$] - release_cycle > 6)
      fail($sformatf("held event taken %0d cycles after rst_n rose", handover_cycle[$] - release_cycle));
    repeat (4) @(posedge pclk);
    @(negedge pclk);
    apb_align();
    expect_reg(REG_PROG_LEN, error ? 32'd31 : 32'd9, "PROG_LEN written in the first cycle after reset");
    expect_reg(REG_STATUS, 32'd0, "STATUS after a core reset");
    expect_reg(REG_SUBSTEP, 32'd0, "SUBSTEP after a core reset");
    expect_reg(REG_EV_DROP, 32'd1, "EV_DROP counts the word taken right after reset");
    expect_reg(REG_PR_DROP, 32'd0, "PR_DROP after a core reset");
    for (int t = 0; t < TILES; t++) begin
      expect_tile_status(t, 32'd0, "tile status after a core reset");
      expect_entry(t, 5, COEF_UNIT, "register file through a core reset");
      expect_entry(t, 21, directed_increment[t], "register file through a core reset");
    end
    expect_sram(SRAM_INDUCTOR, 200, pattern, "SRAM through a core reset");
    if (probe_taken != probe_words_before)
      fail($sformatf("%0d probe words left the FIFO after a core reset", probe_taken - probe_words_before));

    // short pulses between clock edges, idle and running
    write_reg(REG_PROG_LEN, 32'd17);
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    #(period_ns * 0.3);
    rst_n = 1'b1;
    repeat (6) @(posedge pclk);
    @(negedge pclk);
    apb_align();
    expect_reg(REG_PROG_LEN, 32'd31, "PROG_LEN after a short core reset pulse");
    directed_rebase();
    reset_probe_order();
    probe_directed = 1'b1;
    start_at(cycle + 40, origin);
    wait_cycle(origin + 3 * 32);
    fork
      apb_access(1'b0, REG_SUBSTEP, 32'd0, data, error, abandoned);
      begin
        @(negedge pclk);
        #2.1;
        rst_n = 1'b0;
        probe_directed = 1'b0;
        #(period_ns * 0.3);
        rst_n = 1'b1;
      end
    join
    if (!error) fail("a short core reset pulse did not fail the transfer in progress");
    repeat (6) @(posedge pclk);
    @(negedge pclk);
    apb_align();
    expect_reg(REG_STATUS, 32'd0, "STATUS after a short core reset pulse while running");
    expect_reg(REG_SUBSTEP, 32'd0, "SUBSTEP after a short core reset pulse");
    leftover_write_after_reset();
    if (trace_words < 1000) fail("too few trace words checked");
  endtask

  // probe FIFO full
  task automatic test_backpressure();
    int origin;
    int taken;
    int per_step[int];
    bring_up();
    directed_setup();
    write_reg(REG_PROG_LEN, 32'd31);
    pr_mode = 2;
    probe_directed = 1'b1;
    start_at(cycle + 40, origin);
    event_plan[origin + 6 * 32 + 2] = WORD_STOP;
    wait_cycle(origin + 6 * 32 + 3);
    begin
      logic [31:0] status;
      read_reg(REG_STATUS, status);
      if (status !== 32'd1) fail($sformatf("STATUS %h while the last sub-step runs after a stop word", status));
    end
    wait_cycle(origin + 7 * 32);
    wait_stopped("stop word");
    repeat (300) @(posedge clk);
    expect_reg(REG_PR_DROP, 6 * 24 - PROBE_FIFO_DEPTH, "PR_DROP with pr_ready low");
    expect_reg(REG_EV_DROP, 32'd0, "EV_DROP");
    taken = probe_taken;
    probe_log.delete();
    pr_mode = 0;
    repeat (100) @(posedge clk);
    if (probe_taken - taken != PROBE_FIFO_DEPTH)
      fail($sformatf("%0d probe words came out of a full FIFO", probe_taken - taken));
    foreach (probe_log[i]) begin
      int sub;
      sub = int'(probe_log[i][43:28]);
      if (per_step.exists(sub)) per_step[sub]++;
      else per_step[sub] = 1;
    end
    if (!per_step.exists(0) || per_step[0] != 24 || !per_step.exists(1) || per_step[1] != PROBE_FIFO_DEPTH - 24)
      fail("the full FIFO did not keep the oldest words");
    write_reg(REG_PR_DROP, 32'd0);
    expect_reg(REG_PR_DROP, 32'd0, "PR_DROP cleared by a write");
    check_directed_counters(7, "counters with pr_ready low");

    // drain as it comes, mostly ready
    directed_rebase();
    reset_probe_order();
    pr_mode = 1;
    start_at(cycle + 40, origin);
    event_plan[origin + 8 * 32 + 16] = WORD_STOP;
    wait_cycle(origin + 9 * 32);
    wait_stopped("stop word");
    repeat (100) @(posedge clk);
    expect_reg(REG_PR_DROP, 32'd0, "PR_DROP with pr_ready mostly high");
    check_directed_counters(9, "counters after the second run");
    probe_directed = 1'b0;
  endtask

  // stop and start while events keep coming for one tile
  task automatic test_event_stall();
    int origin;
    int stream_end;
    bring_up();
    directed_setup();
    write_reg(REG_PROG_LEN, 32'd31);
    pr_mode = 1;
    probe_directed = 1'b1;
    start_at(cycle + 40, origin);

    // cluster-level drops while running
    event_plan[origin + 40] = 32'hC000_0000;
    event_plan[origin + 41] = 32'hD400_0000;
    event_plan[origin + 43] = 32'hE800_0000;
    event_plan[origin + 50] = 32'hF300_0000;
    event_plan[origin + 52] = 32'hFF00_0000;
    event_plan[origin + 60] = WORD_START;

    // tile 4 stream across the stop, leg B staying low
    stream_end = origin + 5 * 32 + 600;
    for (int k = origin + 2 * 32; k < stream_end; k += 3) event_plan[k] = {4'd4, 1'b1, 1'b0, 6'(k), 2'(k / 7), 18'd0};
    event_plan[origin + 5 * 32 + 8] = WORD_STOP;
    wait_cycle(origin + 6 * 32);
    wait_stopped("stop word with events streaming");
    wait_cycle(stream_end + 2);
    event_plan[cycle + 5] = WORD_REALIGN;
    event_plan[cycle + 7] = {4'd4, 1'b0, 1'b1, 6'd9, 2'd2, 18'd0};
    wait_cycle(cycle + 12);
    expect_reg(REG_EV_DROP, 32'd7, "EV_DROP after foreign tiles, unknown commands, a second start and a realign");
    begin
      logic [31:0] status;
      tile_status(4, status);
      if (status[15:8] == 8'd0) fail($sformatf("tile 4 status %h counts no stale events", status));
      tile_config(4, 2, 32'h2);
      expect_tile_status(4, {status[31:16], 8'd0, status[7:0]}, "drop count cleared");
    end

    // a start straight after the stream, then a second start while pending
    directed_rebase();
    directed_voltage[4] = 28'h0400000;
    reset_probe_order();
    for (int k = cycle + 10; k < cycle + 200; k += 2) event_plan[k] = {4'd4, 1'b1, 1'b0, 6'd0, 2'd0, 18'd0};
    event_plan[cycle + 200] = {4'd4, 1'b0, 1'b1, 6'd0, 2'd1, 18'd0};
    start_at(cycle + 201, origin);
    event_plan[origin - 30] = WORD_START;
    wait_cycle(origin + 5 * 32);
    write_reg(REG_CTRL, 32'd1);
    wait_stopped("CTRL stop");
    void'(check_probe_timing(0, 3, origin, 32, -1, 0, "restart after a stall"));
    expect_reg(REG_EV_DROP, 32'd8, "EV_DROP after a start while pending");
    write_reg(REG_EV_DROP, 32'd0);
    expect_reg(REG_EV_DROP, 32'd0, "EV_DROP cleared by a write");
    probe_directed = 1'b0;
  endtask

  // realign in mid-program
  task automatic test_realign();
    int origin;
    int realign;
    int grid;
    int latency;
    logic [31:0] value;
    bring_up();
    directed_setup();
    write_reg(REG_PROG_LEN, 32'd31);
    pr_mode = 0;
    event_plan[cycle + 20] = {4'd7, 1'b0, 1'b1, 6'd33, 2'd3, 18'd0};
    directed_voltage[7] = 28'h0400000;
    probe_directed = 1'b1;
    start_at(cycle + 40, origin);
    realign = origin + 5 * 32 + 11;
    grid = realign + REALIGN_DELAY;
    event_plan[realign] = WORD_REALIGN;
    event_plan[grid + 4 * 32 + 16] = WORD_STOP;
    wait_cycle(origin + 2 * 32 + 10);
    read_reg(REG_SUBSTEP, value);
    if (value < 1 || value > 3) fail($sformatf("SUBSTEP %0d in the middle of sub-step 2", value));
    wait_cycle(realign + 150);
    read_reg(REG_SUBSTEP, value);
    if (value < 5 || value > 6) fail($sformatf("SUBSTEP %0d during the realign after sub-step 5", value));
    wait_cycle(grid + 5 * 32);
    wait_stopped("stop after a realign");
    repeat (60) @(posedge clk);
    latency = check_probe_timing(0, 9, origin, 32, 5, grid, "realign");
    $display("first probe word %0d cycles after the grid point", latency);
    if (first_offer.exists(10)) fail("probe words of the sub-step before the stop");
    check_directed_counters(11, "counters across a realign");
    probe_directed = 1'b0;
    pwl_and_detector();
  endtask

  // rnd(a*k), ties to even, then saturated
  function automatic logic [27:0] rounded_product(input logic [27:0] a, input logic [17:0] k);
    longint product;
    longint quotient;
    longint remainder;
    product = longint'($signed(a)) * longint'($signed(k));
    quotient = product >>> 16;
    remainder = product - (quotient <<< 16);
    if (remainder > 32768 || (remainder == 32768 && quotient[0])) quotient++;
    return saturated(quotient);
  endfunction

  function automatic logic [27:0] saturated(input longint value);
    if (value > 64'sd134217727) return 28'h7FFFFFF;
    if (value < -64'sd134217728) return 28'h8000000;
    return value[27:0];
  endfunction

  // PWL evaluation of one table, rows as held in the curve SRAM
  function automatic logic [27:0] pwl_value(input logic [63:0] rows[8], input logic [27:0] x);
    int segment;
    logic [27:0] difference;
    longint offset;
    segment = 0;
    for (int i = 0; i < 8; i++) if ($signed(x) >= $signed(rows[i][63:36])) segment = i;
    difference = saturated(longint'($signed(x)) - longint'($signed(rows[segment][63:36])));
    offset = longint'($signed(rows[segment][17:0])) <<< 10;
    return saturated(offset + longint'($signed(rounded_product(difference, rows[segment][35:18]))));
  endfunction

  // PWL with sloped segments, each segment on every lane of every tile, then
  // the detector holding blocking mode while u is exactly 0
  task automatic pwl_and_detector();
    localparam int MODEL = 29;
    logic [63:0] rows[8];
    logic [27:0] inputs[8];
    int origin;
    set_apb_clock(1'b1);
    for (int i = 0; i < 8; i++) begin
      rows[i] = {28'((i - 4) * 28'h0400000 + 28'h0000013), 18'(18'h0C000 + i * 18'h01111), 18'(i * 18'h00111 - 18'h00300)};
      sram_write(SRAM_MAGNETIZING, 8 * MODEL + i, rows[i]);
      inputs[i] = rows[i][63:36] + 28'h0000025;
    end
    for (int row = 0; row < 8; row++) begin
      logic [19:0] lanes[3];
      for (int l = 0; l < LANES; l++) lanes[l] = lane_op(OP_PWLM, 24 + (row + 3 * l) % 8, 0, 8 * l + row, 1'b1);
      sram_write(SRAM_MICROCODE, row, microword(lanes[0], lanes[1], lanes[2], 1'b0));
    end
    write_reg(REG_TABLE_LOAD, {11'd0, 5'(MODEL), 3'd0, 5'(MODEL), 4'd0, LD_ALL_TILES});
    for (int t = 0; t < TILES; t++) begin
      for (int e = 0; e < 8; e++) tile_write(t, 24 + e, inputs[e]);
    end
    set_apb_clock(1'b0);
    reset_probe_order();
    start_at(cycle + 40, origin);
    wait_cycle(origin + 2 * 32);
    write_reg(REG_CTRL, 32'd1);
    wait_stopped("PWL run");
    set_apb_clock(1'b1);
    for (int t = 0; t < TILES; t++) begin
      for (int row = 0; row < 8; row++) begin
        for (int l = 0; l < LANES; l++) begin
          logic [27:0] x;
          x = inputs[(row + 3 * l) % 8];
          expect_entry(t, 8 * l + row, pwl_value(rows, x), $sformatf("PWLM on lane %0d of %h", l, x));
        end
      end
      tile_write(t, 24, 28'hFF00000);
      tile_write(t, 25, 28'd0);
    end
    tile_config(int'(LD_ALL_TILES), 1, 32'h0001_1918);

    // u of exactly 0 keeps blocking mode, u of -1 turns negative conduction on
    for (int phase = 0; phase < 2; phase++) begin
      set_apb_clock(1'b0);
      reset_probe_order();
      start_at(cycle + 40, origin);
      wait_cycle(origin + 3 * 32);
      write_reg(REG_CTRL, 32'd1);
      wait_stopped("detector run");
      set_apb_clock(1'b1);
      for (int t = 0; t < TILES; t++) begin
        logic [31:0] status;
        tile_status(t, status);
        if (status[21:16] !== 6'd0 || status[2:1] !== (phase == 0 ? 2'b00 : 2'b11))
          fail($sformatf("tile %0d status %h after u of %0d, expected %s with fraction 0", t, status, -phase,
                         phase == 0 ? "blocking" : "negative"));
        if (phase == 0) tile_write(t, 25, 28'hFFFFFFF);
      end
    end
    set_apb_clock(1'b0);
  endtask

  // A write whose request is still high when a short core reset ends is a
  // leftover, so it must never be performed.
  task automatic leftover_write_after_reset();
    real delays[4];
    delays = '{0.3, 1.1, 1.9, 2.7};
    foreach (delays[i]) begin
      logic [31:0] data;
      bit error;
      bit abandoned;
      fork
        apb_access(1'b1, REG_PROG_LEN, 32'(9 + i), data, error, abandoned);
        begin
          repeat (2) @(posedge pclk);
          #(delays[i]);
          rst_n = 1'b0;
          #(period_ns * 0.3);
          rst_n = 1'b1;
        end
      join
      if (!error) fail($sformatf("core reset %0.1f ns into the request did not fail the write", delays[i]));
      repeat (6) @(posedge pclk);
      @(negedge pclk);
      apb_align();
      expect_reg(REG_PROG_LEN, 32'd31, $sformatf("PROG_LEN after a core reset %0.1f ns into its write", delays[i]));
    end
  endtask

  // run selection
  initial begin
    void'($value$plusargs("test=%s", test_name));
    verbose = $test$plusargs("verbose");
    if ($test$plusargs("no_trace")) trace_enable = 1'b0;
    $display("slv_cluster_tb: test %s, clock period %0.3f ns, APB clock period %0.3f ns", test_name, period_ns,
             pclk_ns);
    for (int t = 0; t < TILES; t++) begin
      directed_base[t] = '0;
      directed_increment[t] = '0;
      directed_voltage[t] = '0;
    end
    case (test_name)
      "workload": begin
        run_case("workload", 1'b0);
        $display("FIGURE substep_cycles %0d", substep_figure);
      end
      "ops", "events", "host", "dcm": run_case(test_name, 1'b0);
      "readback": test_readback();
      "busy": test_busy();
      "apb_reset": test_apb_reset();
      "core_reset": test_core_reset();
      "backpressure": test_backpressure();
      "event_stall": test_event_stall();
      "realign": test_realign();
      default: fail({"unknown test ", test_name});
    endcase
    repeat (20) @(posedge clk);
    $display("trace words checked: %0d", trace_words);
    finish_run();
  end

endmodule
