// Four-state reset check of slv_cluster: every control output known under reset and after it
module slv_reset_check_tb;
  import slv_pkg::*;

  localparam int RESET_CYCLES = 64;
  localparam int AFTER_CYCLES = 64;

  logic clk = 1'b0;
  logic pclk = 1'b0;

  initial forever #0.625 clk = ~clk;

  initial begin
    #3.31;
    forever #5.0 pclk = ~pclk;
  end

  // ports, every input idle and known but the resets, which start unknown
  logic rst_n = 1'bx;
  logic presetn = 1'bx;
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

  int unknowns = 0;
  int samples = 0;

  task automatic expect_known(input string phase);
    samples++;
    if ($isunknown(ev_ready)) report(phase, "ev_ready", ev_ready);
    if ($isunknown(pr_valid)) report(phase, "pr_valid", pr_valid);
    if ($isunknown(apb_pready)) report(phase, "apb_pready", apb_pready);
    if ($isunknown(apb_pslverr)) report(phase, "apb_pslverr", apb_pslverr);
    if ($isunknown(tr_out_valid)) report(phase, "tr_out_valid", tr_out_valid);
    if ($isunknown(scan_out)) report(phase, "scan_out", 1'bx);
  endtask

  function automatic void report(input string phase, input string name, input logic value);
    if (unknowns < 20) begin
      $display("unknown %s %b at %t (%s)", name, value, $realtime, phase);
    end
    unknowns++;
  endfunction

  // Outputs are sampled just before each rising core edge. The trace stages
  // have no reset, so tr_out_valid is known two cycles after tr_in_valid is.
  initial begin
    $timeformat(-9, 3, " ns", 0);
    #1.0;
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (RESET_CYCLES / 2) @(posedge clk);
    repeat (RESET_CYCLES / 2) begin
      @(negedge clk);
      expect_known("reset");
    end

    // release the APB reset first, then the core reset, apart from both clocks
    @(negedge pclk);
    presetn = 1'b1;
    repeat (3) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (AFTER_CYCLES) begin
      @(negedge clk);
      expect_known("after reset");
    end

    $display("reset check: %0d samples, %0d unknown", samples, unknowns);
    if (unknowns != 0) begin
      $error("RESET CHECK FAIL: %0d unknown control outputs", unknowns);
    end else begin
      $display("RESET CHECK PASS");
    end
    $finish;
  end

endmodule
