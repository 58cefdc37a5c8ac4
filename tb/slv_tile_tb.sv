// Self-checking testbench of slv_tile
module slv_tile_tb;
  import slv_pkg::*;

  localparam int OP_W = LANE_OP_W * LANES;
  localparam int MAX_PROBES = 8192;
  localparam int MAX_EVENTS = 8192;

  // clock
  real period_ns = 1.25;
  logic clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.25;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // ports
  logic rst_n = 1'b0;
  logic [OP_W-1:0] op_lane = '0;
  logic op_host = 1'b0;
  logic op_step = 1'b0;
  logic op_run = 1'b0;
  logic [15:0] op_substep = '0;
  logic evt_valid = 1'b0;
  logic [31:0] evt_data = '0;
  logic prb_valid;
  logic [63:0] prb_data;
  logic ld_valid = 1'b0;
  logic [3:0] ld_tile = '0;
  logic [2:0] ld_kind = '0;
  logic [4:0] ld_addr = '0;
  logic [63:0] ld_data = '0;
  logic [3:0] ld_id = 4'd0;
  logic rb_valid;
  logic [31:0] rb_data;
  logic scan_en = 1'b0;
  logic [TILE_CHAINS-1:0] scan_in = '0;
  logic [TILE_CHAINS-1:0] scan_out;

  slv_tile dut (
    .clk(clk),
    .rst_n(rst_n),
    .op_lane(op_lane),
    .op_host(op_host),
    .op_step(op_step),
    .op_run(op_run),
    .op_substep(op_substep),
    .evt_valid(evt_valid),
    .evt_data(evt_data),
    .prb_valid(prb_valid),
    .prb_data(prb_data),
    .ld_valid(ld_valid),
    .ld_tile(ld_tile),
    .ld_kind(ld_kind),
    .ld_addr(ld_addr),
    .ld_data(ld_data),
    .ld_id(ld_id),
    .rb_valid(rb_valid),
    .rb_data(rb_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // result bookkeeping
  int errors = 0;
  int cycle = 0;
  bit verbose = 1'b0;
  string test_name = "workload";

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

  // watchdog
  initial begin
    #(100_000.0 * period_ns);
    fail("watchdog expired");
    finish_run();
  end

  // cycle count
  always @(posedge clk) cycle <= cycle + 1;

  // reset history, newest in bit 0
  logic [2:0] reset_history = 3'b000;
  bit outputs_live = 1'b0;
  always @(posedge clk) reset_history <= {reset_history[1:0], rst_n};

  // microword helpers
  function automatic logic [19:0] lane_op(input logic [3:0] opc, input int a, input int b,
                                          input int d, input bit we);
    return {we, d[4:0], b[4:0], a[4:0], opc};
  endfunction

  function automatic logic [63:0] microword(input logic [19:0] lane0, input logic [19:0] lane1,
                                            input logic [19:0] lane2, input bit host);
    return {3'b000, host, lane2, lane1, lane0};
  endfunction

  // playback program and schedules
  logic [63:0] program_words[256];
  logic [63:0] event_plan[MAX_EVENTS];
  int event_total = 0;
  typedef struct packed {
    logic [3:0] tile;
    logic [2:0] kind;
    logic [4:0] addr;
    logic [63:0] data;
  } load_t;
  load_t load_plan[int];
  bit reset_plan[int];
  int step_pin[int];
  int run_base = 0;

  // outstanding accesses
  typedef struct {
    int issued;
    logic [2:0] kind;
    bit running;
  } access_t;
  access_t pending[$];
  typedef struct {
    int issued;
    int returned;
    logic [2:0] kind;
    bit running;
    logic [31:0] data;
  } answer_t;
  answer_t answers[$];
  int stopped_latency[3] = '{-1, -1, -1};
  int status_latency = -1;
  // Accesses issued around a stop wait for the drain, so their own test
  // times them and the stopped-latency check leaves them out.
  bit near_stop = 1'b0;

  task automatic drive_load(input load_t word);
    ld_valid <= 1'b1;
    ld_tile <= word.tile;
    ld_kind <= word.kind;
    ld_addr <= word.addr;
    ld_data <= word.data;
    if (word.kind <= LD_STATUS_READ && (word.tile == ld_id)) begin
      access_t entry;
      entry.issued = cycle;
      entry.kind = word.kind;
      entry.running = op_run || near_stop;
      pending.push_back(entry);
    end
  endtask

  task automatic idle_load();
    ld_valid <= 1'b0;
    ld_kind <= 3'd7;
    ld_addr <= '1;
    ld_data <= {16{4'hA}};
  endtask

  // read-back port check
  always @(posedge clk) begin
    if (outputs_live) begin
      if (reset_history[1:0] == 2'b00) begin
        if (rb_valid !== 1'b0) fail("rb_valid not low during reset");
        while (pending.size() > 0 && pending[0].issued < cycle) void'(pending.pop_front());
      end else if (rb_valid === 1'b1) begin
        if (pending.size() == 0) begin
          fail($sformatf("rb_valid with no access outstanding, rb_data %h", rb_data));
        end else begin
          access_t entry;
          answer_t answer;
          int latency;
          entry = pending.pop_front();
          latency = cycle - entry.issued;
          answer.issued = entry.issued;
          answer.returned = cycle;
          answer.kind = entry.kind;
          answer.running = entry.running;
          answer.data = rb_data;
          answers.push_back(answer);
          if (verbose) $display("rb kind %0d issued %0d returned %0d data %h", entry.kind, entry.issued, cycle, rb_data);
          if (entry.kind == LD_STATUS_READ) begin
            if (status_latency < 0) status_latency = latency;
            else if (latency != status_latency)
              fail($sformatf("status read took %0d cycles, earlier %0d", latency, status_latency));
          end else if (!entry.running) begin
            if (stopped_latency[int'(entry.kind)] < 0) stopped_latency[int'(entry.kind)] = latency;
            else if (latency != stopped_latency[int'(entry.kind)])
              fail($sformatf("register access kind %0d took %0d cycles while stopped, earlier %0d",
                             entry.kind, latency, stopped_latency[int'(entry.kind)]));
            if (latency > 6) fail($sformatf("register access took %0d cycles while stopped", latency));
          end
          if (entry.kind == LD_RF_WRITE && rb_data !== 32'd0)
            fail($sformatf("register write returned rb_data %h, not zero", rb_data));
        end
      end else if (rb_valid !== 1'b0) begin
        fail("rb_valid unknown");
      end
    end
  end

  // probe port check
  logic [63:0] expected_probes[$];
  int probe_limit = 0;
  int probe_words = 0;
  int probe_latency[2] = '{-1, -1};
  bit probes_expected = 1'b0;

  always @(posedge clk) begin
    if (outputs_live) begin
      if (reset_history[1:0] == 2'b00) begin
        if (prb_valid !== 1'b0) fail("prb_valid not low during reset");
      end else if (prb_valid === 1'b1) begin
        int sub;
        int slot;
        int latency;
        sub = int'(prb_data[43:28]);
        slot = int'(prb_data[59]);
        probe_words++;
        if (!probes_expected) fail($sformatf("unexpected probe word %h", prb_data));
        if (prb_data[63:60] != ld_id) fail($sformatf("probe word %h carries the wrong tile", prb_data));
        if (prb_data[58:44] != '0) fail($sformatf("probe word %h has bits 58:44 set", prb_data));
        if (!step_pin.exists(sub + 1)) begin
          fail($sformatf("probe word %h of sub-step %0d before the boundary that closes it", prb_data, sub));
        end else begin
          latency = cycle - step_pin[sub + 1];
          if (probe_latency[slot] < 0) probe_latency[slot] = latency;
          else if (latency != probe_latency[slot])
            fail($sformatf("probe word %h came %0d cycles after the op_step pin, earlier %0d",
                           prb_data, latency, probe_latency[slot]));
        end
        if (sub < probe_limit) begin
          if (expected_probes.size() == 0) begin
            fail($sformatf("probe word %h beyond the expected ones", prb_data));
          end else begin
            logic [63:0] expected;
            expected = expected_probes.pop_front();
            if (prb_data !== expected) fail($sformatf("probe word %h, expected %h", prb_data, expected));
          end
        end
      end else if (prb_valid !== 1'b0) begin
        fail("prb_valid unknown");
      end
    end
  end

  // Bench processes drive on the falling edge, so that no input races the
  // rising edge at which the tile samples it.
  task automatic idle(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic apply_reset(input int cycles);
    @(negedge clk);
    rst_n <= 1'b0;
    op_run <= 1'b0;
    op_step <= 1'b0;
    op_host <= 1'b0;
    op_lane <= '0;
    evt_valid <= 1'b0;
    idle_load();
    repeat (cycles) @(negedge clk);
    rst_n <= 1'b1;
    outputs_live = 1'b1;
  endtask

  // load-bus access while the sequencer is stopped
  task automatic load_access(input logic [3:0] tile, input logic [2:0] kind, input int addr,
                             input logic [63:0] data, output logic [31:0] result);
    int answer_count;
    load_t word;
    answer_count = answers.size();
    word.tile = tile;
    word.kind = kind;
    word.addr = addr[4:0];
    word.data = data;
    @(negedge clk);
    drive_load(word);
    @(negedge clk);
    idle_load();
    result = 'x;
    if (kind <= LD_STATUS_READ && tile == ld_id) begin
      int waited = 0;
      while (answers.size() == answer_count && waited < 40) begin
        @(negedge clk);
        waited++;
      end
      if (answers.size() == answer_count) fail($sformatf("no rb_valid for load kind %0d entry %0d", kind, addr));
      else result = answers[$].data;
    end else begin
      idle(3);
    end
  endtask

  task automatic write_entry(input int entry, input logic [27:0] value);
    logic [31:0] result;
    load_access(ld_id, LD_RF_WRITE, entry, {36'hFEDCBA987, value}, result);
  endtask

  task automatic read_entry(input int entry, output logic [27:0] value);
    logic [31:0] result;
    load_access(ld_id, LD_RF_READ, entry, 64'd0, result);
    value = result[27:0];
  endtask

  task automatic expect_entry(input int entry, input logic [27:0] expected, input string what);
    logic [27:0] value;
    read_entry(entry, value);
    if (value !== expected) fail($sformatf("%s: entry %0d reads %h, expected %h", what, entry, value, expected));
  endtask

  task automatic read_status(output logic [31:0] status);
    load_access(ld_id, LD_STATUS_READ, 0, 64'd0, status);
  endtask

  task automatic expect_status(input logic [31:0] expected, input string what);
    logic [31:0] status;
    read_status(status);
    if (status !== expected) fail($sformatf("%s: status %h, expected %h", what, status, expected));
  endtask

  task automatic configure(input int item, input logic [31:0] value);
    logic [31:0] result;
    load_access(ld_id, LD_CONFIG, item, {32'h0, value}, result);
  endtask

  // sequencer playback
  // Microword j of sub-step n is presented in cycle n*length + j. One sub-step of
  // HOLD words with op_step low follows, then op_run falls. Negative cycles run
  // with op_run low so that events can be sent before the start.
  task automatic play(input int length, input int substeps, input int first);
    int next_event = 0;
    step_pin.delete();
    while (next_event < event_total && $signed(event_plan[next_event][63:32]) < first) next_event++;
    for (int k = first; k < (substeps + 1) * length; k++) begin
      int n;
      int j;
      @(negedge clk);
      if (k == 0) run_base = cycle;
      n = (k >= 0) ? k / length : -1;
      j = (k >= 0) ? k % length : 0;
      if (k < 0) begin
        op_run <= 1'b0;
        op_step <= 1'b0;
        op_host <= 1'b0;
        op_lane <= '0;
        op_substep <= '0;
      end else if (n < substeps) begin
        op_run <= 1'b1;
        op_step <= (j == 0);
        op_host <= program_words[j][UWORD_HOST_BIT];
        op_lane <= program_words[j][OP_W-1:0];
        op_substep <= n[15:0];
        if (j == 0) step_pin[n] = cycle;
      end else begin
        op_run <= 1'b1;
        op_step <= 1'b0;
        op_host <= 1'b0;
        op_lane <= '0;
        op_substep <= substeps[15:0];
      end
      if (next_event < event_total && $signed(event_plan[next_event][63:32]) == k) begin
        evt_valid <= 1'b1;
        evt_data <= event_plan[next_event][31:0];
        next_event++;
      end else begin
        evt_valid <= 1'b0;
        evt_data <= 32'h0;
      end
      if (load_plan.exists(k)) drive_load(load_plan[k]);
      else idle_load();
      rst_n <= !reset_plan.exists(k);
    end
    @(negedge clk);
    op_run <= 1'b0;
    op_step <= 1'b0;
    op_host <= 1'b0;
    op_lane <= '0;
    evt_valid <= 1'b0;
    idle_load();
    rst_n <= 1'b1;
    if (next_event != event_total) fail($sformatf("%0d events left unsent", event_total - next_event));
  endtask

  function automatic void clear_plans();
    load_plan.delete();
    reset_plan.delete();
    event_total = 0;
    for (int j = 0; j < 256; j++) program_words[j] = 64'd0;
  endfunction

  function automatic void plan_load(input int k, input logic [2:0] kind, input int addr,
                                    input logic [63:0] data);
    load_t word;
    word.tile = ld_id;
    word.kind = kind;
    word.addr = addr[4:0];
    word.data = data;
    load_plan[k] = word;
  endfunction

  // answers given during playback, by issue cycle relative to the run
  function automatic logic [31:0] answer_at(input int k, input logic [2:0] kind);
    foreach (answers[i]) begin
      if (answers[i].issued == run_base + k && answers[i].kind == kind) return answers[i].data;
    end
    fail($sformatf("no answer to the load word of run cycle %0d", k));
    return 'x;
  endfunction

  function automatic int answer_cycle(input int k);
    foreach (answers[i]) begin
      if (answers[i].issued == run_base + k) return answers[i].returned - run_base;
    end
    fail($sformatf("no answer to the load word of run cycle %0d", k));
    return -1;
  endfunction

  // case files
  logic [63:0] params[8];
  logic [63:0] ucode[256];
  logic [63:0] mag[256];
  logic [63:0] ind[256];
  logic [27:0] rf_init[384];
  logic [31:0] cfg[36];
  logic [63:0] tile_events[MAX_EVENTS];
  logic [63:0] host[256];
  logic [63:0] probes[MAX_PROBES];
  logic [31:0] status_expected[14];
  logic [27:0] final_rf[384];

  task automatic run_case(input string name);
    string dir;
    int length;
    int compare_steps;
    int probe_total;
    int host_total;
    int tile;
    int steps;
    int tile_event_total;
    int host_slot;
    int first;
    int host_plan[int];
    logic [63:0] selected[$];
    logic [31:0] result;

    dir = {"tests/cases/", name, "/"};
    foreach (params[i]) params[i] = 64'hDEAD_BEEF_DEAD_BEEF;
    $readmemh({dir, "params.hex"}, params);
    if (params[7] === 64'hDEAD_BEEF_DEAD_BEEF || $isunknown(params[7])) begin
      fail({"case ", name, ": params.hex missing or short"});
      return;
    end
    length = int'(params[0]);
    compare_steps = int'(params[1]);
    probe_total = int'(params[3]);
    host_total = int'(params[4]);
    tile = int'(params[5]);
    steps = int'(params[6]);
    tile_event_total = int'(params[7]);
    if (length < 1 || length > 256 || tile > 11 || probe_total > MAX_PROBES || tile_event_total > MAX_EVENTS
        || host_total > 256 || steps < 1) begin
      fail($sformatf("case %s: parameters out of range", name));
      return;
    end
    $display("case %s: L %0d, N %0d, P %0d, H %0d, tile %0d, M %0d, T %0d", name, length, compare_steps,
             probe_total, host_total, tile, steps, tile_event_total);

    $readmemh({dir, "ucode.hex"}, ucode);
    $readmemh({dir, "mag.hex"}, mag);
    $readmemh({dir, "ind.hex"}, ind);
    $readmemh({dir, "rf.hex"}, rf_init);
    $readmemh({dir, "cfg.hex"}, cfg);
    if (tile_event_total > 0) $readmemh({dir, "tile_events.hex"}, tile_events, 0, tile_event_total - 1);
    if (host_total > 0) $readmemh({dir, "host.hex"}, host, 0, host_total - 1);
    if (probe_total > 0) $readmemh({dir, "probes.hex"}, probes, 0, probe_total - 1);
    $readmemh({dir, "status.hex"}, status_expected);
    $readmemh({dir, "final_rf.hex"}, final_rf);

    // reset and load
    ld_id = tile[3:0];
    apply_reset(4);
    idle(4);
    for (int e = 0; e < RF_ENTRIES; e++) write_entry(e, rf_init[tile * RF_ENTRIES + e]);
    begin
      int mag_model;
      int ind_model;
      mag_model = int'(cfg[3 * tile + 2][12:8]);
      ind_model = int'(cfg[3 * tile + 2][20:16]);
      for (int row = 0; row < 8; row++) begin
        load_access(LD_ALL_TILES, LD_TABLE_ROW, row, mag[8 * mag_model + row], result);
        load_access(LD_ALL_TILES, LD_TABLE_ROW, 8 + row, ind[8 * ind_model + row], result);
      end
    end
    configure(0, cfg[3 * tile]);
    configure(1, cfg[3 * tile + 1]);
    expect_status(32'd0, "status before the start");

    // program, events and host writes
    clear_plans();
    for (int j = 0; j < length; j++) program_words[j] = ucode[j];
    host_slot = -1;
    for (int j = length - 1; j >= 0; j--) if (ucode[j][UWORD_HOST_BIT]) host_slot = j;
    for (int i = 0; i < tile_event_total; i++) event_plan[i] = tile_events[i];
    event_total = tile_event_total;
    first = 0;
    if (event_total > 0 && $signed(event_plan[0][63:32]) < 0) first = $signed(event_plan[0][63:32]) - 2;
    for (int h = 0; h < host_total; h++) begin
      int land;
      int k;
      if (int'(host[h][47:40]) != tile) continue;
      land = int'(host[h][63:48]);
      if (host_slot < 0) begin
        fail("host write in a program without a host slot");
        continue;
      end
      // halfway between the previous slot and the landing one
      k = (land - 1) * length + host_slot + length / 2;
      if (land == 0) k = first - 1;
      if (k < first) first = k;
      if (host_plan.exists(land)) fail($sformatf("two host writes land in sub-step %0d", land));
      host_plan[land] = k;
      plan_load(k, LD_RF_WRITE, int'(host[h][39:32]), {36'd0, host[h][27:0]});
    end

    // expected probe words of this tile, in sub-step and slot order
    for (int i = 0; i < probe_total; i++) begin
      if (int'(probes[i][63:60]) == tile && int'(probes[i][43:28]) < compare_steps) selected.push_back(probes[i]);
    end
    selected.sort() with ({item[43:28], item[59]});
    expected_probes = selected;
    probe_limit = compare_steps;
    probe_latency = '{-1, -1};
    probes_expected = 1'b1;
    probe_words = 0;

    play(length, steps, first);
    idle(length + 16);
    if (expected_probes.size() != 0)
      fail($sformatf("case %s: %0d expected probe words never came", name, expected_probes.size()));
    $display("case %s: %0d probe words, %0d compared", name, probe_words, selected.size());

    // host writes land in their sub-step
    foreach (host_plan[land]) begin
      int k;
      int returned;
      k = host_plan[land];
      if (land == 0) continue;
      returned = answer_cycle(k);
      if (returned < land * length + host_slot + 1 || returned > land * length + host_slot + 16)
        fail($sformatf("host write for sub-step %0d answered in run cycle %0d, slot in cycle %0d", land,
                       returned, land * length + host_slot));
    end

    // final state
    for (int e = 0; e < RF_ENTRIES; e++) expect_entry(e, final_rf[tile * RF_ENTRIES + e], {"case ", name});
    expect_status(status_expected[tile], {"case ", name, " final"});
    probes_expected = 1'b0;
  endtask

  // values for directed runs
  localparam logic [27:0] VALUE_ONE = 28'h0123456;
  localparam logic [27:0] VALUE_TWO = 28'h0010001;
  localparam logic [27:0] COEF_UNIT = 28'h0010000;
  localparam logic [27:0] VALUE_SIX = 28'h0200000;
  localparam logic [27:0] VALUE_OLD = 28'h0AAAAAA;

  task automatic load_directed_entries();
    for (int e = 0; e < RF_ENTRIES; e++) write_entry(e, 28'h0001000 * e[27:0] + 28'h0000077);
    write_entry(0, 28'd0);
    write_entry(1, VALUE_ONE);
    write_entry(2, VALUE_TWO);
    write_entry(5, COEF_UNIT);
    write_entry(6, VALUE_SIX);
    configure(0, 32'd0);
    configure(1, 32'd0);
  endtask

  // round trip through the register file and bypass
  task automatic test_round_trip();
    int smallest[3];
    int figure;
    logic [27:0] sum;
    ld_id = 4'd6;
    apply_reset(4);
    idle(2);
    load_directed_entries();
    sum = VALUE_ONE + VALUE_TWO;

    for (int p = 0; p < LANES; p++) begin
      smallest[p] = -1;
      for (int d = 1; d <= 8; d++) begin
        logic [27:0] first_read;
        logic [27:0] second_read;
        logic [19:0] lanes[3];
        write_entry(3, VALUE_OLD);
        write_entry(4, 28'd0);
        write_entry(7, 28'd0);
        clear_plans();
        lanes = '{20'd0, 20'd0, 20'd0};
        lanes[p] = lane_op(OP_ADD, 1, 2, 3, 1'b1);
        program_words[0] = microword(lanes[0], lanes[1], lanes[2], 1'b0);
        lanes = '{20'd0, 20'd0, 20'd0};
        lanes[(p + 1) % 3] = lane_op(OP_MOV, 3, 0, 4, 1'b1);
        lanes[(p + 2) % 3] = lane_op(OP_ADD, 0, 3, 7, 1'b1);
        program_words[d] = microword(lanes[0], lanes[1], lanes[2], 1'b0);
        play(16, 1, 0);
        idle(4);
        read_entry(4, first_read);
        read_entry(7, second_read);
        if (first_read !== second_read)
          fail($sformatf("lane %0d distance %0d: first port read %h, second port read %h", p, d, first_read,
                         second_read));
        if (first_read === sum) begin
          if (smallest[p] < 0) smallest[p] = d;
        end else if (first_read === VALUE_OLD) begin
          if (smallest[p] >= 0)
            fail($sformatf("lane %0d distance %0d reads the old value after distance %0d read the new", p, d,
                           smallest[p]));
        end else begin
          fail($sformatf("lane %0d distance %0d: dependent read %h, neither %h nor %h", p, d, first_read, sum,
                         VALUE_OLD));
        end
        expect_entry(3, sum, "producer result");
      end
      $display("lane %0d: smallest issue distance %0d", p, smallest[p]);
    end
    figure = 0;
    foreach (smallest[p]) begin
      if (smallest[p] < 0) figure = 99;
      else if (smallest[p] > figure) figure = smallest[p];
    end
    $display("FIGURE round_trip_cycles %0d", figure);
    foreach (smallest[p])
      if (smallest[p] != 5) fail($sformatf("lane %0d round trip %0d cycles, the interface states 5", p, smallest[p]));

    // accumulator chains in back-to-back cycles
    clear_plans();
    program_words[0] = microword(lane_op(OP_MUL, 1, 5, 0, 1'b0), lane_op(OP_MUL, 6, 5, 0, 1'b0),
                                 lane_op(OP_SUB, 1, 2, 0, 1'b0), 1'b0);
    program_words[1] = microword(lane_op(OP_MAC, 2, 5, 0, 1'b0), lane_op(OP_HOLD, 0, 0, 9, 1'b1),
                                 lane_op(OP_MAC, 6, 5, 0, 1'b0), 1'b0);
    program_words[2] = microword(lane_op(OP_MAC, 6, 5, 8, 1'b1), lane_op(OP_HOLD, 0, 0, 0, 1'b0),
                                 lane_op(OP_HOLD, 0, 0, 10, 1'b1), 1'b0);
    play(16, 1, 0);
    idle(4);
    expect_entry(8, VALUE_ONE + VALUE_TWO + VALUE_SIX, "MUL, MAC, MAC chain");
    expect_entry(9, VALUE_SIX, "HOLD with we stores the accumulator");
    expect_entry(10, VALUE_ONE - VALUE_TWO + VALUE_SIX, "SUB then MAC");
    expect_status(32'd0, "no collision");

    // products against the bench's own rounding
    check_multiply();
  endtask

  // write collisions and the sticky bit
  task automatic test_collision();
    ld_id = 4'd9;
    apply_reset(3);
    idle(2);
    load_directed_entries();
    expect_status(32'd0, "status after reset");

    clear_plans();
    program_words[0] = microword(lane_op(OP_MOV, 1, 0, 9, 1'b1), lane_op(OP_MOV, 2, 0, 9, 1'b1),
                                 lane_op(OP_MOV, 6, 0, 9, 1'b1), 1'b0);
    program_words[5] = microword(lane_op(OP_MOV, 9, 0, 10, 1'b1), 20'd0, lane_op(OP_ADD, 0, 9, 14, 1'b1), 1'b0);
    program_words[6] = microword(lane_op(OP_MOV, 1, 0, 11, 1'b1), lane_op(OP_MOV, 2, 0, 11, 1'b1), 20'd0, 1'b0);
    program_words[11] = microword(20'd0, 20'd0, lane_op(OP_MOV, 11, 0, 12, 1'b1), 1'b0);
    play(16, 1, 0);
    idle(4);
    expect_entry(9, VALUE_SIX, "three lanes write one entry");
    expect_entry(10, VALUE_SIX, "bypass takes the highest lane, first port");
    expect_entry(14, VALUE_SIX, "bypass takes the highest lane, second port");
    expect_entry(11, VALUE_TWO, "lanes 0 and 1 write one entry");
    expect_entry(12, VALUE_TWO, "bypass takes lane 1");
    expect_status(32'd1, "collision bit set");

    // sticky through a clean program
    clear_plans();
    program_words[0] = microword(lane_op(OP_MOV, 1, 0, 15, 1'b1), lane_op(OP_MOV, 2, 0, 16, 1'b1),
                                 lane_op(OP_MOV, 6, 0, 17, 1'b1), 1'b0);
    play(16, 2, 0);
    idle(4);
    expect_status(32'd1, "collision bit stays set");
    configure(2, 32'h2);
    expect_status(32'd1, "drop-count clear leaves the collision bit");
    configure(2, 32'h4);
    expect_status(32'd1, "mode clear leaves the collision bit");
    configure(2, 32'h1);
    expect_status(32'd0, "collision bit cleared");
    play(16, 2, 0);
    idle(4);
    expect_status(32'd0, "no collision in a clean program");

    // a host write counts as lane 0
    clear_plans();
    program_words[3] = microword(20'd0, lane_op(OP_MOV, 6, 0, 13, 1'b1), 20'd0, 1'b1);
    program_words[9] = microword(20'd0, 20'd0, lane_op(OP_MOV, 13, 0, 18, 1'b1), 1'b0);
    plan_load(1, LD_RF_WRITE, 13, {36'd0, 28'h5555555});
    play(16, 1, 0);
    idle(4);
    expect_entry(13, VALUE_SIX, "lane 1 beats the host write");
    expect_entry(18, VALUE_SIX, "bypass of lane 1 against the host write");
    expect_status(32'd1, "host write collision");
    configure(2, 32'h1);

    // host write without collision in its slot
    clear_plans();
    program_words[3] = microword(20'd0, lane_op(OP_MOV, 6, 0, 19, 1'b1), 20'd0, 1'b1);
    program_words[9] = microword(20'd0, 20'd0, lane_op(OP_MOV, 13, 0, 20, 1'b1), 1'b0);
    plan_load(1, LD_RF_WRITE, 13, {36'd0, 28'h5555555});
    play(16, 1, 0);
    idle(4);
    expect_entry(13, 28'h5555555, "host write in its slot");
    expect_entry(20, 28'h5555555, "bypass of the host write");
    expect_status(32'd0, "host write alone");
  endtask

  // register and status access with op_run low
  task automatic test_load();
    logic [27:0] values[32];
    logic [31:0] result;
    ld_id = 4'd11;
    apply_reset(3);

    // status right after reset
    load_access(ld_id, LD_STATUS_READ, 0, 64'd0, result);
    if (result !== 32'd0) fail($sformatf("status %h in the first access after reset", result));
    for (int e = 0; e < RF_ENTRIES; e++) begin
      values[e] = {e[3:0], 24'h0} ^ 28'(28'h9E3779B * (e + 1));
      write_entry(e, values[e]);
    end
    write_entry(31, 28'h8000000);
    values[31] = 28'h8000000;
    write_entry(30, 28'h7FFFFFF);
    values[30] = 28'h7FFFFFF;
    for (int e = 0; e < RF_ENTRIES; e++) expect_entry(e, values[e], "write then read while stopped");

    // words for other tiles
    for (int other = 0; other < 15; other++) begin
      if (other == int'(ld_id)) continue;
      load_access(other[3:0], LD_RF_WRITE, 4, 64'h0000000_0ABCDEF0, result);
      load_access(other[3:0], LD_RF_READ, 4, 64'd0, result);
      load_access(other[3:0], LD_STATUS_READ, 0, 64'd0, result);
    end
    expect_entry(4, values[4], "writes for other tiles are ignored");

    // each entry written and read at once
    for (int e = 0; e < RF_ENTRIES; e++) begin
      write_entry(e, ~values[e]);
      expect_entry(e, ~values[e], "read right after a write");
    end

    // probe configuration for every tile
    clear_plans();
    begin
      load_t word;
      word.tile = LD_ALL_TILES;
      word.kind = LD_CONFIG;
      word.addr = 5'd0;
      word.data = {32'd0, 32'h0000_2A23};
      @(negedge clk);
      ld_valid <= 1'b1;
      ld_tile <= word.tile;
      ld_kind <= word.kind;
      ld_addr <= word.addr;
      ld_data <= word.data;
      @(negedge clk);
      idle_load();
      idle(3);
    end
    write_entry(7, 28'h0111111);
    write_entry(8, 28'hF222222);
    write_entry(9, 28'h0033333);
    program_words[0] = microword(lane_op(OP_MOV, 7, 0, 3, 1'b1), lane_op(OP_MOV, 8, 0, 10, 1'b1), 20'd0, 1'b0);
    program_words[6] = microword(lane_op(OP_ADD, 3, 9, 3, 1'b1), 20'd0, 20'd0, 1'b0);
    expected_probes = {};
    for (int n = 0; n < 3; n++) begin
      expected_probes.push_back({ld_id, 1'b0, 15'd0, n[15:0], 28'h0144444});
      expected_probes.push_back({ld_id, 1'b1, 15'd0, n[15:0], 28'hF222222});
    end
    probe_limit = 3;
    probes_expected = 1'b1;
    probe_latency = '{-1, -1};
    play(8, 4, 0);
    idle(12);
    if (expected_probes.size() != 0) fail($sformatf("%0d probe words missing", expected_probes.size()));
    probes_expected = 1'b0;

    // accesses around a stop
    for (int offset = -2; offset <= 5; offset++) begin
      access_at_stop(LD_RF_READ, offset);
      access_at_stop(LD_RF_WRITE, offset);
    end
  endtask

  // first boundary, detector and its timing
  task automatic test_detector();
    localparam logic [27:0] CURRENT_START = 28'h0500000;
    localparam logic [27:0] CURRENT_STEP = 28'h0400000;
    localparam logic [27:0] DIODE = 28'h0040000;
    localparam logic [27:0] FACTOR = 28'h0123400;
    logic [31:0] mid_status;
    ld_id = 4'd2;
    apply_reset(3);
    idle(2);
    load_directed_entries();
    write_entry(12, CURRENT_START);
    write_entry(21, CURRENT_STEP);
    write_entry(23, DIODE);
    write_entry(24, FACTOR);
    configure(0, 32'h0000_2D2C);
    configure(1, 32'h0001_0D0C);

    // run A: i steps down through zero while u stays positive
    clear_plans();
    program_words[0] = microword(lane_op(OP_MOV, 23, 0, 13, 1'b1), 20'd0, 20'd0, 1'b0);
    program_words[4] = microword(20'd0, lane_op(OP_MULS, 24, 0, 16, 1'b1), 20'd0, 1'b0);
    program_words[5] = microword(20'd0, 20'd0, lane_op(OP_MULS, 24, 0, 17, 1'b1), 1'b0);
    program_words[10] = microword(lane_op(OP_MOVZ, 0, 0, 15, 1'b1), 20'd0, 20'd0, 1'b0);
    program_words[11] = microword(20'd0, lane_op(OP_MOVZ, 0, 0, 14, 1'b1), 20'd0, 1'b0);
    program_words[12] = microword(lane_op(OP_SUB, 12, 21, 12, 1'b1), 20'd0, 20'd0, 1'b0);
    plan_load(8, LD_STATUS_READ, 0, 64'd0);
    plan_load(16 + 8, LD_STATUS_READ, 0, 64'd0);
    expected_probes = {};
    expected_probes.push_back({ld_id, 1'b0, 15'd0, 16'd0, 28'h0100000});
    expected_probes.push_back({ld_id, 1'b1, 15'd0, 16'd0, DIODE});
    expected_probes.push_back({ld_id, 1'b0, 15'd0, 16'd1, 28'hFD00000});
    expected_probes.push_back({ld_id, 1'b1, 15'd0, 16'd1, DIODE});
    probe_limit = 3;
    probes_expected = 1'b1;
    probe_latency = '{-1, -1};
    play(16, 3, 0);
    idle(8);
    if (expected_probes.size() != 0) fail("run A: probe words missing");
    mid_status = answer_at(8, LD_STATUS_READ);
    if (mid_status !== 32'd0) fail($sformatf("run A: status %h after the first boundary, expected blocking", mid_status));
    mid_status = answer_at(16 + 8, LD_STATUS_READ);
    if (mid_status !== 32'h0000_0002)
      fail($sformatf("run A: status %h after the second boundary, expected positive with fraction 0", mid_status));
    expect_status(32'h0010_0000, "run A: blocking with fraction 16");
    expect_entry(12, 28'hF900000, "run A: current term");
    expect_entry(14, 28'h0100000, "run A: MOVZ at microword 11 sees the new fraction");
    expect_entry(15, 28'h0000000, "run A: MOVZ at microword 10 sees the old fraction");
    expect_entry(16, FACTOR, "run A: MULS at microword 4 sees the old mode");
    expect_entry(17, 28'h0000000, "run A: MULS at microword 5 sees the new mode");

    // run B: the first boundary leaves the detector alone again
    clear_plans();
    program_words[4] = microword(20'd0, lane_op(OP_MULS, 24, 0, 16, 1'b1), 20'd0, 1'b0);
    program_words[5] = microword(20'd0, 20'd0, lane_op(OP_MULS, 24, 0, 17, 1'b1), 1'b0);
    program_words[11] = microword(20'd0, lane_op(OP_MOVZ, 0, 0, 14, 1'b1), 20'd0, 1'b0);
    plan_load(10, LD_STATUS_READ, 0, 64'd0);
    expected_probes = {};
    expected_probes.push_back({ld_id, 1'b0, 15'd0, 16'd0, 28'hF900000});
    expected_probes.push_back({ld_id, 1'b1, 15'd0, 16'd0, DIODE});
    probe_limit = 1;
    probe_latency = '{-1, -1};
    play(16, 2, 0);
    idle(8);
    if (expected_probes.size() != 0) fail("run B: probe words missing");
    mid_status = answer_at(10, LD_STATUS_READ);
    if (mid_status !== 32'h0010_0000) fail($sformatf("run B: status %h after the first boundary", mid_status));
    expect_status(32'h0020_0002, "run B: positive with fraction 32");
    expect_entry(16, 28'h0000000, "run B: MULS at microword 4 while blocking");
    expect_entry(17, FACTOR, "run B: MULS at microword 5 while positive");
    expect_entry(14, 28'h0200000, "run B: MOVZ at microword 11");

    // the current crossing zero ends positive conduction
    clear_plans();
    program_words[0] = microword(lane_op(OP_MOV, 0, 0, 13, 1'b1), 20'd0, 20'd0, 1'b0);
    program_words[11] = microword(20'd0, lane_op(OP_MOVZ, 0, 0, 14, 1'b1), 20'd0, 1'b0);
    program_words[12] = microword(lane_op(OP_SUB, 12, 21, 12, 1'b1), 20'd0, 20'd0, 1'b0);
    write_entry(12, 28'h0A00000);
    probe_limit = 0;
    play(16, 4, 0);
    idle(8);
    expect_status(32'h0020_0000, "mode blocking after the current crossed zero");
    expect_entry(14, 28'h0200000, "fraction of the turn-off crossing");

    // clear mode and history, then u turns on with no history
    configure(2, 32'h4);
    begin
      logic [31:0] status;
      read_status(status);
      if (status[2:1] !== 2'b00) fail($sformatf("status %h after the mode clear, expected blocking", status));
    end
    clear_plans();
    program_words[0] = microword(lane_op(OP_MOV, 23, 0, 13, 1'b1), 20'd0, 20'd0, 1'b0);
    program_words[11] = microword(20'd0, lane_op(OP_MOVZ, 0, 0, 14, 1'b1), 20'd0, 1'b0);
    write_entry(12, 28'h0100000);
    play(16, 2, 0);
    idle(8);
    expect_status(32'h0000_0002, "positive with fraction 0 after the history clear");
    expect_entry(14, 28'h0000000, "fraction 0 after the history clear");
    probes_expected = 1'b0;

    // fractions of small values
    check_small_fractions();
  endtask

  // reset in mid-traffic
  task automatic test_reset();
    logic [31:0] result;
    ld_id = 4'd3;
    apply_reset(3);
    idle(2);
    load_directed_entries();
    write_entry(23, 28'h0040000);
    configure(0, 32'h0000_3A39);
    configure(1, 32'h0001_181A);

    // collision, mode, drops, probes and a pending read when reset comes
    clear_plans();
    program_words[0] = microword(lane_op(OP_MOV, 23, 0, 24, 1'b1), lane_op(OP_MOV, 1, 0, 25, 1'b1),
                                 lane_op(OP_MOV, 2, 0, 25, 1'b1), 1'b0);
    program_words[1] = microword(20'd0, 20'd0, 20'd0, 1'b1);
    program_words[2] = microword(lane_op(OP_MULV, 0, 5, 26, 1'b1), 20'd0, 20'd0, 1'b0);
    for (int n = 0; n < 6; n++) begin
      event_plan[event_total++] = {32'(n * 16 + 3), 4'd3, 1'b0, 1'b1, 6'd16, 2'(n), 18'd0};
      event_plan[event_total++] = {32'(n * 16 + 5), 4'd3, 1'b1, 1'b1, 6'd48, 2'(n + 2), 18'd0};
    end
    plan_load(3 * 16 + 2, LD_STATUS_READ, 0, 64'd0);
    plan_load(3 * 16 + 6, LD_RF_READ, 6, 64'd0);
    for (int k = 3 * 16 + 8; k < 3 * 16 + 11; k++) reset_plan[k] = 1'b1;
    plan_load(3 * 16 + 11, LD_STATUS_READ, 0, 64'd0);
    expected_probes = {};
    expected_probes.push_back({ld_id, 1'b0, 15'd0, 16'd0, VALUE_TWO});
    expected_probes.push_back({ld_id, 1'b1, 15'd0, 16'd0, 28'd0});
    expected_probes.push_back({ld_id, 1'b0, 15'd0, 16'd1, VALUE_TWO});
    expected_probes.push_back({ld_id, 1'b1, 15'd0, 16'd1, 28'h0300000});
    expected_probes.push_back({ld_id, 1'b0, 15'd0, 16'd2, VALUE_TWO});
    expected_probes.push_back({ld_id, 1'b1, 15'd0, 16'd2, 28'h0400000});
    probe_limit = 3;
    probes_expected = 1'b1;
    probe_latency = '{-1, -1};
    play(16, 6, 0);
    idle(6);
    if (expected_probes.size() != 0) fail("probe words before the reset missing");
    result = answer_at(3 * 16 + 2, LD_STATUS_READ);
    if (result !== 32'h0000_0303)
      fail($sformatf("status %h before the reset, expected collision, positive mode and 3 drops", result));
    result = answer_at(3 * 16 + 11, LD_STATUS_READ);
    if (result !== 32'd0) fail($sformatf("status %h in the first cycle after reset", result));
    probes_expected = 1'b0;
    expect_entry(1, VALUE_ONE, "register file keeps its contents through reset");
    expect_entry(6, VALUE_SIX, "register file keeps its contents through reset");

    // access in the first cycle after a reset while stopped
    begin
      load_t word;
      int answer_count;
      word.tile = ld_id;
      word.kind = LD_RF_READ;
      word.addr = 5'd2;
      word.data = 64'd0;
      answer_count = answers.size();
      @(negedge clk);
      rst_n <= 1'b0;
      repeat (4) @(negedge clk);
      rst_n <= 1'b1;
      drive_load(word);
      @(negedge clk);
      idle_load();
      idle(10);
      if (answers.size() != answer_count + 1) fail("no answer to a read in the first cycle after reset");
      else if (answers[$].data[27:0] !== VALUE_TWO)
        fail($sformatf("read in the first cycle after reset gave %h", answers[$].data));
    end

    // an event while stopped sets its leg at once
    expect_status(32'd0, "status after a reset while stopped");
    @(negedge clk);
    evt_valid <= 1'b1;
    evt_data <= {4'd3, 1'b0, 1'b1, 6'd20, 2'd0, 18'd0};
    @(negedge clk);
    evt_valid <= 1'b0;
    idle(4);
    configure(0, 32'h0000_003A);
    configure(1, 32'h0);
    clear_plans();
    program_words[2] = microword(lane_op(OP_MULV, 0, 5, 26, 1'b1), 20'd0, 20'd0, 1'b0);
    expected_probes = {};
    expected_probes.push_back({ld_id, 1'b0, 15'd0, 16'd0, 28'd0});
    expected_probes.push_back({ld_id, 1'b0, 15'd0, 16'd1, 28'h0400000});
    probe_limit = 2;
    probes_expected = 1'b1;
    probe_latency = '{-1, -1};
    play(16, 3, 0);
    idle(8);
    if (expected_probes.size() != 0) fail("probe words after reset missing");
    expect_entry(26, 28'h0400000, "leg A set high while stopped gives v of +1.0");
    expect_status(32'd0, "status after the run");
    probes_expected = 1'b0;

    // write ports in reset
    for (int lane = 0; lane < LANES; lane++) begin
      writes_through_reset(lane, 1);
      writes_through_reset(lane, 3);
    end

    // probe reload meeting the first write since reset
    for (int lane = 0; lane < LANES; lane++) begin
      for (int lead = 0; lead <= 4; lead++) refresh_meets_write(lane, lead, 4, 8);
      refresh_meets_write(lane, 2, 6, 10);
    end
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
    if (quotient > 64'sd134217727) quotient = 64'sd134217727;
    if (quotient < -64'sd134217728) quotient = -64'sd134217728;
    return quotient[27:0];
  endfunction

  // MUL on every lane, coefficients with every top Booth digit
  task automatic check_multiply();
    logic [17:0] coefficients[$];
    logic [27:0] multiplicands[$];
    logic [27:0] a_values[8];
    logic [27:0] b_values[8];
    coefficients = '{18'h20000, 18'h20001, 18'h27FFF, 18'h24000, 18'h2ABCD, 18'h30000, 18'h37FFF,
                     18'h3FFFF, 18'h38000, 18'h1FFFF, 18'h18000, 18'h10000, 18'h08000, 18'h00001,
                     18'h00000, 18'h3C000, 18'h21234, 18'h26543};
    multiplicands = '{28'h8000000, 28'h7FFFFFF, 28'h0000001, 28'hFFFFFFF, 28'h0008000, 28'h0018000,
                      28'hFFF8000, 28'h0123456, 28'hE9ABCDE, 28'h4000000};
    for (int batch = 0; batch < 6; batch++) begin
      for (int e = 0; e < 8; e++) begin
        int pick;
        logic [17:0] k;
        pick = batch * 8 + e;
        if (pick < multiplicands.size()) a_values[e] = multiplicands[pick];
        else a_values[e] = 28'($urandom);
        pick = (batch * 8 + e) % (coefficients.size() + 6);
        if (pick < coefficients.size()) k = coefficients[pick];
        else k = 18'($urandom);
        b_values[e] = {10'($urandom), k};
        write_entry(e, a_values[e]);
        write_entry(8 + e, b_values[e]);
      end
      clear_plans();
      for (int j = 0; j < 5; j++) begin
        logic [19:0] lanes[3];
        for (int l = 0; l < LANES; l++) lanes[l] = lane_op(OP_MUL, j + l, 8 + (j + 3 * l + batch) % 8, 16 + 5 * l + j, 1'b1);
        program_words[j] = microword(lanes[0], lanes[1], lanes[2], 1'b0);
      end
      play(16, 1, 0);
      idle(4);
      for (int l = 0; l < LANES; l++) begin
        for (int j = 0; j < 5; j++) begin
          logic [27:0] a;
          logic [27:0] b;
          a = a_values[j + l];
          b = b_values[(j + 3 * l + batch) % 8];
          expect_entry(16 + 5 * l + j, rounded_product(a, b[17:0]),
                       $sformatf("lane %0d MUL of %h by coefficient %h", l, a, b[17:0]));
        end
      end
    end
  endtask

  // An access near a stop waits for the drain, so it sees, and comes after,
  // every write of the last microwords.
  task automatic access_at_stop(input logic [2:0] kind, input int offset);
    localparam logic [27:0] LANE_VALUE = 28'h0C0FFEE;
    localparam logic [27:0] HOST_VALUE = 28'h0B0B0B0;
    load_t word;
    int stop_pin;
    int answer_count;
    int expected_cycle;
    logic [27:0] value;
    write_entry(12, LANE_VALUE);
    for (int e = 20; e < 26; e++) write_entry(e, VALUE_OLD);
    clear_plans();
    program_words[5] = microword(lane_op(OP_MOV, 12, 0, 20, 1'b1), lane_op(OP_MOV, 12, 0, 21, 1'b1), 20'd0, 1'b0);
    program_words[6] = microword(lane_op(OP_MOV, 12, 0, 22, 1'b1), 20'd0, lane_op(OP_MOV, 12, 0, 23, 1'b1), 1'b0);
    program_words[7] = microword(20'd0, lane_op(OP_MOV, 12, 0, 24, 1'b1), lane_op(OP_MOV, 12, 0, 25, 1'b1), 1'b0);
    word.tile = ld_id;
    word.kind = kind;
    word.addr = 5'd24;
    word.data = {36'd0, HOST_VALUE};
    answer_count = answers.size();
    near_stop = 1'b1;
    stop_pin = 0;
    for (int k = 0; k < 20; k++) begin
      @(negedge clk);
      op_run <= (k < 8);
      op_step <= (k == 0);
      op_host <= 1'b0;
      op_lane <= (k < 8) ? program_words[k][OP_W-1:0] : '0;
      op_substep <= '0;
      if (k == 8) stop_pin = cycle;
      if (k == 8 + offset) drive_load(word);
      else idle_load();
    end
    near_stop = 1'b0;
    op_run <= 1'b0;
    op_step <= 1'b0;
    idle(12);

    // taken as if the word came three cycles after op_run fell
    expected_cycle = ((offset > 3) ? stop_pin + offset : stop_pin + 3) + ((kind == LD_RF_WRITE) ? 5 : 3);
    if (answers.size() != answer_count + 1) begin
      fail($sformatf("kind %0d at %0d cycles from the stop: %0d answers", kind, offset, answers.size() - answer_count));
    end else begin
      if (answers[$].returned != expected_cycle)
        fail($sformatf("kind %0d at %0d cycles from the stop answered %0d cycles after op_run fell, expected %0d",
                       kind, offset, answers[$].returned - stop_pin, expected_cycle - stop_pin));
      if (kind == LD_RF_READ && answers[$].data !== {4'd0, LANE_VALUE})
        fail($sformatf("read at %0d cycles from the stop gave %h, expected the last lane write %h", offset,
                       answers[$].data, LANE_VALUE));
    end
    if (kind == LD_RF_WRITE) begin
      expect_entry(24, HOST_VALUE, $sformatf("host write at %0d cycles from the stop comes after the lanes", offset));
      expect_status(32'd0, $sformatf("host write at %0d cycles from the stop meets no lane write", offset));
    end
    for (int e = 20; e < 26; e++) begin
      if (e == 24 && kind == LD_RF_WRITE) continue;
      expect_entry(e, LANE_VALUE, "lane write before the stop");
    end
  endtask

  // Microwords flow through a reset while the sequencer is stopped. The write
  // ports are quiet from the second cycle after rst_n is low at the pins, so a
  // microword presented from four cycles before the reset writes nothing.
  task automatic writes_through_reset(input int lane, input int reset_cycles);
    localparam int FIRST = -6;
    logic [27:0] source;
    int last;
    last = reset_cycles + 1;
    source = 28'h0A5A5A5 + 28'(lane);
    write_entry(31, source);
    for (int i = FIRST; i <= last; i++) write_entry(i - FIRST, 28'h0D00000 + 28'(i - FIRST));
    for (int i = FIRST; i <= last; i++) begin
      logic [19:0] lanes[3];
      @(negedge clk);
      lanes = '{20'd0, 20'd0, 20'd0};
      lanes[lane] = lane_op(OP_MOV, 31, 0, i - FIRST, 1'b1);
      op_lane <= OP_W'({lanes[2], lanes[1], lanes[0]});
      rst_n <= !(i >= 0 && i < reset_cycles);
    end
    @(negedge clk);
    op_lane <= '0;
    rst_n <= 1'b1;
    idle(10);
    for (int i = FIRST; i <= last; i++) begin
      string what;
      what = $sformatf("lane %0d, microword %0d cycles from a reset of %0d cycles", lane, i, reset_cycles);
      if (i <= -6 || i > reset_cycles) expect_entry(i - FIRST, source, {what, " writes"});
      else if (i >= -4 && i < reset_cycles) expect_entry(i - FIRST, 28'h0D00000 + 28'(i - FIRST), {what, " writes nothing"});
    end
  endtask

  // First write of an entry since reset in the cycle that reloads its probe
  task automatic refresh_meets_write(input int lane, input int lead, input int first_entry, input int second_entry);
    localparam logic [27:0] FIRST_VALUE = 28'h0612345;
    localparam logic [27:0] SECOND_VALUE = 28'hF9ABCDE;
    load_t word;
    write_entry(30, FIRST_VALUE);
    write_entry(31, SECOND_VALUE);
    write_entry(first_entry, VALUE_OLD);
    write_entry(second_entry, VALUE_OLD);
    apply_reset(2);
    idle(2);
    word.tile = ld_id;
    word.kind = LD_CONFIG;
    word.addr = 5'd0;
    word.data = {32'd0, 16'd0, 2'b00, 1'b1, 5'(second_entry), 2'b00, 1'b1, 5'(first_entry)};
    for (int t = 0; t < 12; t++) begin
      logic [19:0] lanes[3];
      @(negedge clk);
      lanes = '{20'd0, 20'd0, 20'd0};
      if (t == lead) lanes[lane] = lane_op(OP_MOV, 30, 0, first_entry, 1'b1);
      if (t == lead + 1) lanes[lane] = lane_op(OP_MOV, 31, 0, second_entry, 1'b1);
      op_lane <= OP_W'({lanes[2], lanes[1], lanes[0]});
      if (t == 6) drive_load(word);
      else idle_load();
    end
    @(negedge clk);
    op_lane <= '0;
    idle(8);
    clear_plans();
    expected_probes = {};
    expected_probes.push_back({ld_id, 1'b0, 15'd0, 16'd0, FIRST_VALUE});
    expected_probes.push_back({ld_id, 1'b1, 15'd0, 16'd0, SECOND_VALUE});
    probe_limit = 1;
    probes_expected = 1'b1;
    probe_latency = '{-1, -1};
    play(16, 2, 0);
    idle(8);
    if (expected_probes.size() != 0)
      fail($sformatf("lane %0d, lead %0d: probe words of a first write since reset missing", lane, lead));
    probes_expected = 1'b0;
  endtask

  // detector reference model
  logic [1:0] model_mode;
  logic [5:0] model_fraction;
  longint model_current;
  longint model_voltage;

  function automatic logic [5:0] crossing_fraction(input longint last, input longint now);
    longint numerator;
    longint denominator;
    longint quotient;
    numerator = (last < 0) ? -last : last;
    denominator = numerator + ((now < 0) ? -now : now);
    if (denominator == 0) return 6'd0;
    quotient = (numerator * 64) / denominator;
    return (quotient > 63) ? 6'd63 : quotient[5:0];
  endfunction

  function automatic void model_boundary(input longint current, input longint voltage);
    case (model_mode)
      2'b01: begin
        if (current <= 0) begin
          model_mode = 2'b00;
          model_fraction = crossing_fraction(model_current, current);
        end
      end
      2'b11: begin
        if (current >= 0) begin
          model_mode = 2'b00;
          model_fraction = crossing_fraction(model_current, current);
        end
      end
      default: begin
        if (voltage > 0) begin
          model_mode = 2'b01;
          model_fraction = crossing_fraction(model_voltage, voltage);
        end else if (voltage < 0) begin
          model_mode = 2'b11;
          model_fraction = crossing_fraction(model_voltage, voltage);
        end
      end
    endcase
    model_current = current;
    model_voltage = voltage;
  endfunction

  // one counted boundary with the watched entries set while stopped
  task automatic detector_boundary(input int current, input int voltage);
    logic [31:0] status;
    write_entry(25, 28'(current));
    write_entry(26, 28'(voltage));
    clear_plans();
    play(16, 2, 0);
    idle(10);
    model_boundary(longint'(current), longint'(voltage));
    read_status(status);
    if (status[2:1] !== model_mode || status[21:16] !== model_fraction)
      fail($sformatf("detector after i %0d, u %0d: mode %b fraction %0d, expected mode %b fraction %0d", current,
                     voltage, status[2:1], status[21:16], model_mode, model_fraction));
  endtask

  // small magnitudes, turn-off exactly at zero and random steps
  task automatic check_small_fractions();
    int directed[$][2];
    configure(0, 32'd0);
    configure(1, 32'h0001_1A19);
    configure(2, 32'h4);
    model_mode = 2'b00;
    model_fraction = 6'd0;
    model_current = 0;
    model_voltage = 0;
    expect_status(32'd0, "detector cleared");
    directed = '{'{20, 5}, '{-13, 5}, '{-13, -7}, '{0, -7}, '{30, 40}, '{0, 40}, '{-33, -31}, '{-1, -31},
                 '{0, -31}, '{7, 25}, '{-25, 25}, '{13, -33}, '{-3, -33}, '{5, -33}, '{40, 0}, '{31, 63},
                 '{-32, 63}};
    foreach (directed[i]) detector_boundary(directed[i][0], directed[i][1]);
    for (int i = 0; i < 24; i++) detector_boundary(int'($urandom_range(0, 126)) - 63, int'($urandom_range(0, 126)) - 63);
  endtask

  // run selection
  initial begin
    void'($value$plusargs("test=%s", test_name));
    verbose = $test$plusargs("verbose");
    $display("slv_tile_tb: test %s, clock period %0.3f ns", test_name, period_ns);
    rst_n = 1'b0;
    idle_load();
    idle(3);
    case (test_name)
      "round_trip": test_round_trip();
      "collision": test_collision();
      "load": test_load();
      "detector": test_detector();
      "reset": test_reset();
      "workload", "ops", "events", "host", "dcm": run_case(test_name);
      default: fail({"unknown test ", test_name});
    endcase
    idle(8);
    finish_run();
  end

endmodule
