// Testbench of slv_cluster at one short program length (+prog_len, +case)
module slv_short_program_tb;
  import slv_pkg::*;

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
  localparam logic [11:0] REG_TILE_ADDR = 12'h040;
  localparam logic [11:0] REG_TILE_WDATA = 12'h044;
  localparam logic [11:0] REG_TILE_READ = 12'h048;
  localparam logic [11:0] REG_TILE_RDATA = 12'h04C;
  localparam logic [11:0] REG_TILE_CONFIG = 12'h050;
  localparam logic [11:0] REG_STOP_AT = 12'h058;

  localparam logic [31:0] WORD_START = 32'hF000_0000;
  localparam logic [31:0] WORD_REALIGN = 32'hF100_0000;
  localparam logic [31:0] WORD_STOP = 32'hF200_0000;

  // entries of the program, the same as in the case generator
  localparam int E_V = 1;
  localparam int E_Z = 2;
  localparam int E_X = 3;
  localparam int E_C = 4;
  localparam int E_ONE = 5;
  localparam int E_H = 6;
  localparam int ENTRIES = 8;
  localparam logic [27:0] HOST_VALUE = 28'h0BEEF00;

  localparam int MAX_EVENTS = 8192;
  localparam int MAX_PROBES = 8192;

  // clocks
  logic clk = 1'b0;
  logic pclk = 1'b0;
  real period_ns = 1.25;
  real pclk_ns = 9.973;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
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
  logic tr_out_valid;
  logic [255:0] tr_out_data;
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
    .tr_in_valid(1'b0),
    .tr_in_data(256'd0),
    .tr_out_valid(tr_out_valid),
    .tr_out_data(tr_out_data),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  // promises, one line each however often they fail
  int prog_len = -1;
  int length = 0;
  string case_dir = "";
  int promise_count[string];
  string promise_line[string];
  string promise_order[$];

  function automatic void promise(input string unit, input bit held, input string detail);
    if (held) return;
    if (!promise_count.exists(unit)) begin
      promise_count[unit] = 0;
      promise_line[unit] = $sformatf("PROMISE FAIL %s %0d %s", unit, prog_len, detail);
      promise_order.push_back(unit);
    end
    promise_count[unit]++;
  endfunction

  task automatic finish_bench();
    foreach (promise_order[i]) begin
      string unit = promise_order[i];
      if (promise_count[unit] > 1) $display("%s (%0d times)", promise_line[unit], promise_count[unit]);
      else $display("%s", promise_line[unit]);
    end
    if (promise_order.size() == 0) $display("SHORT PROGRAM %0d PASS", prog_len);
    else $display("SHORT PROGRAM %0d FAIL %0d", prog_len, promise_order.size());
    $finish;
  endtask

  final $display("BENCH DONE");

  initial begin
    #2ms;
    promise("bench", 1'b0, "watchdog expired");
    finish_bench();
  end

  // core cycle count; a value sampled at the edge that ends cycle p is "in p"
  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // event port
  logic [31:0] event_plan[int];
  int handed[logic [31:0]];

  always @(posedge clk) begin
    if (ev_valid && ev_ready === 1'b1 && ev_data[31:28] == EV_CONTROL_ID) handed[ev_data] = cycle;
    if (event_plan.exists(cycle + 1)) begin
      ev_valid <= 1'b1;
      ev_data <= event_plan[cycle + 1];
    end else begin
      ev_valid <= 1'b0;
      ev_data <= '0;
    end
  end

  // probe words at each tile's pins and at the cluster port, and sub-step starts at the tile pins
  logic [63:0] tile_words[TILES][$];
  logic [63:0] port_words[TILES][$];
  int step_cycle[$];
  int step_number[$];

  always @(posedge clk) begin
    for (int t = 0; t < TILES; t++) begin
      if (dut.prb_valid[t] === 1'b1) tile_words[t].push_back(dut.prb_data[t]);
    end
    if (pr_valid === 1'b1 && pr_ready) port_words[int'(pr_data[63:60])].push_back(pr_data);
    if (dut.half_step[0] === 1'b1 && dut.half_run[0] === 1'b1) begin
      step_cycle.push_back(cycle);
      step_number.push_back(int'(dut.half_substep[0]));
    end
  end

  task automatic clear_words();
    for (int t = 0; t < TILES; t++) begin
      tile_words[t].delete();
      port_words[t].delete();
    end
    step_cycle.delete();
    step_number.delete();
  endtask

  function automatic string word_text(input logic [63:0] word);
    return $sformatf("%0d.%0d=%h", word[43:28], word[59], word[27:0]);
  endfunction

  function automatic void show_words(input string run);
    for (int t = 0; t < TILES; t++) begin
      string line = $sformatf("WORDS %s tile %0d pins %0d:", run, t, tile_words[t].size());
      for (int i = 0; i < tile_words[t].size() && i < 6; i++) line = {line, " ", word_text(tile_words[t][i])};
      line = {line, $sformatf(" | port %0d:", port_words[t].size())};
      for (int i = 0; i < port_words[t].size() && i < 6; i++) line = {line, " ", word_text(port_words[t][i])};
      $display("%s", line);
    end
  endfunction

  // APB, driven and sampled at falling pclk edges
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error);
    @(negedge pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= data;
    @(negedge pclk);
    apb_penable <= 1'b1;
    do @(negedge pclk); while (apb_pready !== 1'b1);
    read_data = apb_prdata;
    error = apb_pslverr;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic write_reg(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    apb_access(1'b1, address, data, unused, error);
    promise("bench", !error, $sformatf("write of %h to %h refused", data, address));
  endtask

  task automatic read_reg(input logic [11:0] address, output logic [31:0] data);
    bit error;
    apb_access(1'b0, address, 32'd0, data, error);
    promise("bench", !error, $sformatf("read of %h refused", address));
  endtask

  task automatic tile_write(input int tile, input int entry, input logic [27:0] value);
    write_reg(REG_TILE_ADDR, {19'd0, entry[4:0], 4'd0, tile[3:0]});
    write_reg(REG_TILE_WDATA, {4'd0, value});
  endtask

  task automatic tile_read(input int tile, input int kind, input int entry, output logic [31:0] value);
    write_reg(REG_TILE_ADDR, {19'd0, entry[4:0], 4'd0, tile[3:0]});
    write_reg(REG_TILE_READ, kind);
    read_reg(REG_TILE_RDATA, value);
  endtask

  task automatic tile_config(input int tile, input int item, input logic [31:0] value);
    write_reg(REG_TILE_ADDR, {19'd0, item[4:0], 4'd0, tile[3:0]});
    write_reg(REG_TILE_CONFIG, value);
  endtask

  task automatic microword(input int row, input logic [63:0] word);
    write_reg(REG_SRAM_ADDR, {24'd0, row[7:0]});
    write_reg(REG_SRAM_WLO, word[31:0]);
    write_reg(REG_SRAM_WHI, word[63:32]);
  endtask

  task automatic wait_cycle(input int target);
    while (cycle < target) @(negedge clk);
  endtask

  task automatic wait_stopped(input string unit);
    logic [31:0] status;
    int polls = 0;
    do begin
      read_reg(REG_STATUS, status);
      polls++;
    end while (status[1:0] != 2'b00 && polls < 200);
    promise(unit, status[1:0] == 2'b00, "the sequencer never stopped");
    repeat (400) @(negedge clk);
  endtask

  // start word at a cycle; returns the grid origin
  task automatic start_run(output int origin);
    int start = cycle + 20;
    handed.delete();
    event_plan[start] = WORD_START;
    wait_cycle(start + 2);
    promise("bench", handed.exists(WORD_START) && handed[WORD_START] == start, "start word not handed over");
    origin = start + START_DELAY;
  endtask

  // lane fields
  function automatic logic [19:0] lane(input logic [3:0] opcode, input int a, input int b, input int d, input bit we);
    return {we, d[4:0], b[4:0], a[4:0], opcode};
  endfunction

  // Run checks

  // Each tile sends slot 0 then slot 1 of every finished sub-step, once, in order, and the last
  // sub-step before the stop sends none.
  function automatic void check_sequence(input string run, input int substeps);
    for (int t = 0; t < TILES; t++) begin
      int expected = 2 * (substeps - 1);
      for (int i = 0; i < tile_words[t].size() && i < expected; i++) begin
        logic [63:0] word = tile_words[t][i];
        promise("probe_port", word[63:60] == 4'(t) && word[59] == 1'(i % 2) && int'(word[43:28]) == i / 2,
                $sformatf("run %s tile %0d word %0d is %0d.%0d, expected %0d.%0d", run, t, i, word[43:28], word[59],
                          i / 2, i % 2));
      end
      promise("probe_port", tile_words[t].size() == expected,
              $sformatf("run %s tile %0d sent %0d words for %0d sub-steps, expected %0d", run, t,
                        tile_words[t].size(), substeps, expected));
    end
  endfunction

  // The port passes each tile's words in order, unchanged and once, and counts every word it lost.
  task automatic check_spine(input string run);
    logic [31:0] pr_drop;
    int lost = 0;
    for (int t = 0; t < TILES; t++) begin
      int next = 0;
      for (int i = 0; i < port_words[t].size(); i++) begin
        while (next < tile_words[t].size() && tile_words[t][next] !== port_words[t][i]) next++;
        promise("spine_capture", next < tile_words[t].size(),
                $sformatf("run %s tile %0d port word %0d %s not in the tile's order", run, t, i,
                          word_text(port_words[t][i])));
        next++;
      end
      lost += tile_words[t].size() - port_words[t].size();
    end
    read_reg(REG_PR_DROP, pr_drop);
    promise("spine_pr_drop", int'(pr_drop) == lost,
            $sformatf("run %s PR_DROP %0d, words lost between the tiles and the port %0d", run, pr_drop, lost));
  endtask

  // Sub-step n starts at the tile pins in cycle P(n) + D - 1, and the count matches SUBSTEP.
  function automatic void check_steps(input string unit, input string run, input int origin, input int substeps);
    promise(unit, step_cycle.size() == substeps,
            $sformatf("run %s fetched %0d sub-steps, expected %0d", run, step_cycle.size(), substeps));
    promise("grid", step_cycle.size() > 0 && step_cycle[0] == origin + EV_TO_TILE - 1 && step_number[0] == 0,
            $sformatf("run %s sub-step 0 at the tile pins in cycle %0d, grid origin %0d", run,
                      step_cycle.size() > 0 ? step_cycle[0] : -1, origin));
  endfunction

  task automatic check_substep(input string unit, input string run, input int expected);
    logic [31:0] value;
    read_reg(REG_SUBSTEP, value);
    promise(unit, int'(value) == expected, $sformatf("run %s SUBSTEP %0d after the stop, expected %0d", run, value,
                                                      expected));
  endtask

  // case files of the model
  logic [31:0] params[5];
  logic [63:0] case_events[MAX_EVENTS];
  logic [63:0] case_probes[MAX_PROBES];
  logic [31:0] case_counts[TILES];
  logic [31:0] case_status[TILES];
  logic [27:0] case_initial[TILES * ENTRIES];
  logic [27:0] case_final[TILES * ENTRIES];
  logic [63:0] case_ucode[256];
  logic [27:0] oscillator[TILES];

  task automatic read_case();
    $readmemh({case_dir, "/params.hex"}, params);
    $readmemh({case_dir, "/events.hex"}, case_events);
    $readmemh({case_dir, "/probes.hex"}, case_probes);
    $readmemh({case_dir, "/counts.hex"}, case_counts);
    $readmemh({case_dir, "/status.hex"}, case_status);
    $readmemh({case_dir, "/rf.hex"}, case_initial);
    $readmemh({case_dir, "/final.hex"}, case_final);
    $readmemh({case_dir, "/ucode.hex"}, case_ucode);
  endtask

  // Values of run A against the model, slot by slot in boundary order, so that a wrong sub-step
  // number or a lost word leaves the values of the other words comparable.
  function automatic void check_values();
    int first = 0;
    for (int t = 0; t < TILES; t++) begin
      for (int slot = 0; slot < 2; slot++) begin
        logic [63:0] seen[$];
        logic [63:0] expected[$];
        string unit = slot == 0 ? "averager" : "detector_fraction";
        for (int i = 0; i < tile_words[t].size(); i++) if (tile_words[t][i][59] == 1'(slot)) seen.push_back(tile_words[t][i]);
        for (int i = first; i < first + int'(case_counts[t]); i++)
          if (case_probes[i][59] == 1'(slot)) expected.push_back(case_probes[i]);
        if (seen.size() != expected.size()) begin
          promise({unit, "_not_run"}, 1'b0, $sformatf("slot %0d values of tile %0d not compared: %0d words, model %0d",
                                                      slot, t, seen.size(), expected.size()));
          continue;
        end
        foreach (seen[i])
          promise(unit, seen[i][27:0] == expected[i][27:0],
                  $sformatf("tile %0d slot %0d boundary %0d value %h, model %h (sub-step %0d)", t, slot, i,
                            seen[i][27:0], expected[i][27:0], expected[i][43:28]));
      end
      first += int'(case_counts[t]);
    end
  endfunction

  // stimulus
  int substeps;
  int origin;
  bit has_stop_at;
  logic [63:0] program_word;

  initial begin
    if (!$value$plusargs("prog_len=%d", prog_len) || !$value$plusargs("case=%s", case_dir)) begin
      promise("bench", 1'b0, "needs +prog_len=N and +case=DIR");
      finish_bench();
    end
    length = prog_len + 1;
    read_case();
    substeps = int'(params[1]);
    promise("bench", int'(params[0]) == length, $sformatf("case is for length %0d", params[0]));

    // reset and set-up
    repeat (12) @(posedge clk);
    #0.37 rst_n = 1'b1;
    @(posedge pclk);
    #2.9 presetn = 1'b1;
    repeat (5) @(posedge pclk);
    begin
      logic [31:0] id;
      read_reg(REG_ID, id);
      has_stop_at = id == 32'h534C_5602;
      $display("SHORT PROGRAM %0d: PROG_LEN %0d, program length %0d, ID %h, case %s", prog_len, prog_len, length, id,
               case_dir);
    end

    // Run A: program row 0 only, SUB oscillator for the detector, MULV into slot 0, MOVZ into slot 1
    program_word = {4'd0, lane(OP_MOVZ, 0, 0, E_Z, 1'b1), lane(OP_MULV, 0, E_ONE, E_V, 1'b1),
                    lane(OP_SUB, E_C, E_X, E_X, 1'b1)};
    promise("bench", program_word == case_ucode[0], "case program differs from the bench's");
    pclk_ns = 1.613;
    for (int row = 0; row < length; row++) microword(row, row == 0 ? program_word : 64'd0);
    write_reg(REG_PROG_LEN, prog_len);
    for (int t = 0; t < TILES; t++) begin
      for (int e = 0; e < ENTRIES; e++) tile_write(t, e, case_initial[t * ENTRIES + e]);
      tile_config(t, 0, {18'd0, 1'b1, 5'(E_Z), 2'd0, 1'b1, 5'(E_V)});
      tile_config(t, 1, {15'd0, 1'b1, 3'd0, 5'(E_X), 3'd0, 5'(E_X)});
    end
    if (has_stop_at) write_reg(REG_STOP_AT, {15'd0, 1'b1, 16'(substeps - 1)});
    pclk_ns = 9.973;
    repeat (4) @(negedge pclk);

    clear_words();
    begin
      int start;
      start = cycle + 20;
      for (int i = 1; i < int'(params[2]); i++) event_plan[start + int'(case_events[i][63:32])] = case_events[i][31:0];
      if (!has_stop_at) event_plan[start + START_DELAY + length * (substeps - 1)] = WORD_STOP;
    end
    start_run(origin);
    wait_cycle(origin + length * substeps + 100);
    wait_stopped(has_stop_at ? "stop_at" : "stop_word");
    check_substep(has_stop_at ? "stop_at" : "stop_word", "A", substeps);
    check_steps(has_stop_at ? "stop_at" : "stop_word", "A", origin, substeps);
    check_sequence("A", substeps);
    check_spine("A");
    check_values();
    show_words("A");
    begin
      logic [31:0] value;
      read_reg(REG_EV_DROP, value);
      promise("averager_drops", value == params[4], $sformatf("EV_DROP %0d, model %0d", value, params[4]));
      pclk_ns = 1.613;
      for (int t = 0; t < TILES; t++) begin
        tile_read(t, 2, 0, value);
        promise("averager_drops", value[15:8] == case_status[t][15:8],
                $sformatf("tile %0d drop count %0d, model %0d", t, value[15:8], case_status[t][15:8]));
        promise("detector_status", value[21:16] == case_status[t][21:16] && value[2:1] == case_status[t][2:1],
                $sformatf("tile %0d fraction %0d mode %0d, model %0d mode %0d", t, value[21:16], value[2:1],
                          case_status[t][21:16], case_status[t][2:1]));
        promise("lanes", value[0] == case_status[t][0], $sformatf("tile %0d collision bit %0d", t, value[0]));
        for (int e = E_V; e <= E_X; e++) begin
          tile_read(t, 1, e, value);
          if (e == E_X) oscillator[t] = value[27:0];
          promise(e == E_V ? "averager" : e == E_Z ? "detector_fraction" : "lanes",
                  value[27:0] == case_final[t * ENTRIES + e],
                  $sformatf("tile %0d entry %0d after the run %h, model %h", t, e, value[27:0],
                            case_final[t * ENTRIES + e]));
        end
      end
    end

    // Run B: host slot in the last row, lane 0 idle; slot 0 now watches E_H and slot 1 E_X, which
    // the program leaves alone, so every word shows the reloaded value until the host write lands.
    // The host write is placed by the order of the slot 0 words, which holds even where the
    // sub-step field is wrong.
    // A realign word at P(m) and a stop word at P(n) after the gap.
    if (has_stop_at) write_reg(REG_STOP_AT, 32'd0);
    microword(0, {4'd0, program_word[59:20], 20'd0} | (length == 1 ? 64'h1000_0000_0000_0000 : 64'd0));
    if (length > 1) microword(length - 1, 64'h1000_0000_0000_0000);
    for (int t = 0; t < TILES; t++) tile_config(t, 0, {18'd0, 1'b1, 5'(E_X), 2'd0, 1'b1, 5'(E_H)});
    write_reg(REG_PR_DROP, 32'd0);
    pclk_ns = 9.973;
    repeat (4) @(negedge pclk);
    clear_words();
    begin
      int realign_step;
      int stop_step;
      int realign_cycle;
      int gap;
      logic [31:0] host_step;
      start_run(origin);
      realign_step = 20 + (600 + length - 1) / length;
      realign_cycle = origin + length * realign_step;
      stop_step = realign_step + 12;
      event_plan[realign_cycle] = WORD_REALIGN;
      event_plan[realign_cycle + REALIGN_DELAY + length * (stop_step - realign_step - 1)] = WORD_STOP;
      wait_cycle(origin + 20 * length);
      tile_write(11, E_H, HOST_VALUE);
      read_reg(REG_HOST_STEP, host_step);
      wait_cycle(realign_cycle + REALIGN_DELAY + length * (stop_step - realign_step) + 40);
      wait_stopped("stop_word");
      check_substep("stop_word", "B", stop_step + 1);
      check_steps("stop_word", "B", origin, stop_step + 1);
      check_sequence("B", stop_step + 1);
      check_spine("B");
      show_words("B");

      // realign: sub-step m+1 starts at the new grid point, none in the gap
      gap = -1;
      foreach (step_number[i]) if (step_number[i] == realign_step + 1) gap = i;
      promise("realign_gap", gap > 0 && step_cycle[gap] == realign_cycle + REALIGN_DELAY + EV_TO_TILE - 1
                             && step_number[gap - 1] == realign_step,
              $sformatf("realign at P(%0d) cycle %0d: sub-step %0d starts in cycle %0d after %0d, expected cycle %0d",
                        realign_step, realign_cycle, realign_step + 1, gap > 0 ? step_cycle[gap] : -1,
                        gap > 0 ? step_number[gap - 1] : -1, realign_cycle + REALIGN_DELAY + EV_TO_TILE - 1));

      // reloaded values and the host write
      promise("host_step", int'(host_step[15:0]) < stop_step, $sformatf("HOST_STEP %0d, the run ends with %0d",
                                                                        host_step[15:0], stop_step));
      for (int t = 0; t < TILES; t++) begin
        int boundary;
        bit landed;
        boundary = 0;
        landed = 1'b0;
        for (int i = 0; i < tile_words[t].size(); i++) begin
          logic [63:0] word;
          logic [27:0] expected;
          word = tile_words[t][i];
          expected = word[59] ? oscillator[t] : case_initial[t * ENTRIES + E_H];
          if (t == 11 && !word[59] && boundary >= int'(host_step[15:0])) expected = HOST_VALUE;
          if (t == 11 && !word[59] && word[27:0] == HOST_VALUE && !landed) begin
            $display("HOST write first seen in boundary %0d of tile 11 (word %s), HOST_STEP %0d", boundary,
                     word_text(word), host_step[15:0]);
            landed = 1'b1;
          end
          promise(t == 11 && !word[59] ? "host_step" : "load_port_refresh", word[27:0] == expected,
                  $sformatf("run B tile %0d boundary %0d word %s, expected value %h (HOST_STEP %0d)", t, boundary,
                            word_text(word), expected, host_step[15:0]));
          if (!word[59]) boundary++;
        end
      end
      $display("HOST_STEP %0d", host_step[15:0]);
    end

    // Run C: CTRL stop at some point of the run; the words and the fetch count must agree with SUBSTEP
    write_reg(REG_PR_DROP, 32'd0);
    clear_words();
    begin
      logic [31:0] stopped;
      start_run(origin);
      wait_cycle(origin + 7 * length + 200);
      write_reg(REG_CTRL, 32'd1);
      wait_stopped("ctrl_stop");
      read_reg(REG_SUBSTEP, stopped);
      check_steps("ctrl_stop", "C", origin, int'(stopped));
      check_sequence("C", int'(stopped));
      check_spine("C");
      $display("CTRL stop: SUBSTEP %0d", stopped);
    end

    // Run D (+wrap): the sub-step counter is preset to 65530 in sub-step 2 and STOP_AT names
    // sub-step 3, to show the words, SUBSTEP, HOST_STEP and the stop across the wrap.
    if ($test$plusargs("wrap")) begin
      logic [31:0] value;
      write_reg(REG_PR_DROP, 32'd0);
      for (int t = 0; t < TILES; t++) tile_config(t, 0, {18'd0, 1'b1, 5'(E_H), 2'd0, 1'b1, 5'(E_V)});
      if (has_stop_at) write_reg(REG_STOP_AT, {15'd0, 1'b1, 16'd3});
      clear_words();
      start_run(origin);
      wait_cycle(origin + 2 * length + 1);
      force dut.u_sequencer.substep = 16'd65530;
      @(negedge clk);
      release dut.u_sequencer.substep;
      tile_write(11, E_H, 28'h0C0FFEE);
      read_reg(REG_HOST_STEP, value);
      $display("WRAP HOST_STEP %0d", value[15:0]);
      if (!has_stop_at) write_reg(REG_CTRL, 32'd1);
      wait_stopped("wrap");
      read_reg(REG_SUBSTEP, value);
      $display("WRAP SUBSTEP %0d after %0d sub-steps fetched", value[15:0], step_cycle.size());
      for (int t = 0; t < TILES; t += 11) begin
        string line;
        line = $sformatf("WRAP tile %0d:", t);
        for (int i = 0; i < tile_words[t].size() && i < 24; i++) line = {line, " ", word_text(tile_words[t][i])};
        $display("%s", line);
      end
    end

    finish_bench();
  end

endmodule
