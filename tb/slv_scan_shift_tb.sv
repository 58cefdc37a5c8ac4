// Scan shift through every chain of a routed netlist, tile or cluster (SCAN_CLUSTER)
module slv_scan_shift_tb;

`ifdef SCAN_CLUSTER
  localparam int CHAINS = 6;
`else
  localparam int CHAINS = 4;
`endif

  // pattern bits checked at each scan output past the chain's length
  localparam int PATTERN_BITS = 96;
  localparam real PERIOD_NS = 10.0;

  int length [CHAINS];
  bit invert [CHAINS];
  bit pattern [CHAINS][$];
  int longest = 0;

  // Both shift clocks run in phase, so every chain moves on the same edge.
  logic clk = 1'b0;
  initial forever #(PERIOD_NS / 2.0) clk = ~clk;

  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

`ifdef SCAN_CLUSTER
  wire ev_ready;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire pr_valid;
  wire [63:0] pr_data;
  wire tr_out_valid;
  wire [255:0] tr_out_data;

  // Resets stay inactive while the chains shift.
  slv_cluster dut (
    .clk(clk),
    .rst_n(1'b1),
    .pclk(clk),
    .presetn(1'b1),
    .ev_valid(1'b0),
    .ev_ready(ev_ready),
    .ev_data(32'b0),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr(12'b0),
    .apb_pwdata(32'b0),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .pr_valid(pr_valid),
    .pr_ready(1'b1),
    .pr_data(pr_data),
    .tr_in_valid(1'b0),
    .tr_in_data(256'b0),
    .tr_out_valid(tr_out_valid),
    .tr_out_data(tr_out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  wire prb_valid;
  wire [63:0] prb_data;
  wire rb_valid;
  wire [31:0] rb_data;

  slv_tile dut (
    .clk(clk),
    .rst_n(1'b1),
    .op_lane(60'b0),
    .op_host(1'b0),
    .op_step(1'b0),
    .op_run(1'b0),
    .op_substep(16'b0),
    .evt_valid(1'b0),
    .evt_data(32'b0),
    .prb_valid(prb_valid),
    .prb_data(prb_data),
    .ld_valid(1'b0),
    .ld_tile(4'b0),
    .ld_kind(3'b0),
    .ld_addr(5'b0),
    .ld_data(64'b0),
    .ld_id(4'b0),
    .rb_valid(rb_valid),
    .rb_data(rb_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  int errors = 0;
  int checked = 0;

  function automatic void complain(input string text);
    if (errors < 20) begin
      $display("%s", text);
    end
    errors++;
  endfunction

  initial begin
    int shifts;

    // chain lengths in flops and their inversion, from the netlist's trace
    if (!$value$plusargs("chains=%d", shifts) || shifts != CHAINS) begin
      $fatal(1, "SCAN SHIFT FAIL: the trace names %0d chains, the bench has %0d", shifts, CHAINS);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $fatal(1, "SCAN SHIFT FAIL: no length for chain %0d", chain);
      end
      if (!$value$plusargs($sformatf("invert%0d=%%d", chain), value)) begin
        $fatal(1, "SCAN SHIFT FAIL: no inversion for chain %0d", chain);
      end
      invert[chain] = value[0];
      longest = length[chain] > longest ? length[chain] : longest;
    end

    // a Galois LFSR of its own for each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [15:0] state;
      state = 16'hACE1 ^ 16'(chain * 16'h1F35);
      for (int bit_index = 0; bit_index < length[chain] + PATTERN_BITS; bit_index++) begin
        pattern[chain].push_back(state[0]);
        state = state[0] ? (state >> 1) ^ 16'hB400 : state >> 1;
      end
    end

    // After n rising edges a chain of length L shows bit n - L of its
    // pattern. Every flop starts unknown, so the output stays unknown before
    // that. Outputs are sampled late in the low phase, after the lockup
    // latches have opened.
    #(PERIOD_NS * 0.4);
    shifts = 0;
    while (shifts < longest + PATTERN_BITS) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (shifts < length[chain]) begin
          if (!$isunknown(scan_out[chain])) begin
            complain($sformatf("chain %0d: known output after %0d shifts, %0d expected", chain, shifts, length[chain]));
          end
        end else if (shifts < length[chain] + PATTERN_BITS) begin
          logic expected;
          expected = pattern[chain][shifts - length[chain]] ^ invert[chain];
          checked++;
          if (scan_out[chain] !== expected) begin
            complain($sformatf("chain %0d: %b after %0d shifts, %b expected (bit %0d)",
              chain, scan_out[chain], shifts, expected, shifts - length[chain]));
          end
        end
        scan_in[chain] = shifts < pattern[chain].size() ? pattern[chain][shifts] : 1'b0;
      end
      @(posedge clk);
      shifts++;
      @(negedge clk);
      #(PERIOD_NS * 0.4);
    end

    $display("scan shift: %0d chains, longest %0d flops, %0d bits checked, %0d errors", CHAINS, longest, checked, errors);
    if (errors != 0) begin
      $error("SCAN SHIFT FAIL");
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

endmodule
