// Four-state reset check of the slice, on the RTL or on a netlist
`timescale 1ns/1ps
module llc_slice_xreset_tb;

  // eight cycles of ras_clk, the minimum reset, in clk cycles
  localparam int RESET_CYCLES = 29;
  // edges after reset assertion before the synchronous resets have acted
  localparam int SETTLE_CYCLES = 2;
  // ras_err_valid is reset at the fourth ras_clk edge, behind two synchronizer stages and a register
  localparam int RAS_SETTLE_CYCLES = 4;
  localparam int SWEEP_CYCLES = 256;
  localparam int AFTER_SWEEP_CYCLES = 300;
  localparam int LINK_MARGIN_CYCLES = 32;
  localparam int CHAINS = llc_pkg::SCAN_CHAINS;

  // clocks, core 1.111 ns and RAS 4.0 ns
  logic clk = 1'b0;
  logic ras_clk = 1'b0;

  always #0.5555 clk = ~clk;
  always #2.0 ras_clk = ~ras_clk;

  // every input known from time 0
  logic               rst_n = 1'b0;
  logic               ras_rst_n = 1'b0;
  logic               req_valid = 1'b0;
  logic [63:0]        req_header = '0;
  logic [511:0]       req_data = '0;
  logic               rsp_credit = 1'b0;
  logic               ras_err_ready = 1'b1;
  logic               scan_en = 1'b0;
  logic [CHAINS-1:0]  scan_in = '0;

  logic               req_credit;
  logic               req_link_ready;
  logic               rsp_valid;
  logic [63:0]        rsp_header;
  logic [511:0]       rsp_data;
  logic               rsp_squash;
  logic               ras_err_valid;
  logic [31:0]        ras_err_data;
  logic [CHAINS-1:0]  scan_out;

  llc_slice dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .req_valid      (req_valid),
    .req_header     (req_header),
    .req_data       (req_data),
    .req_credit     (req_credit),
    .req_link_ready (req_link_ready),
    .rsp_valid      (rsp_valid),
    .rsp_header     (rsp_header),
    .rsp_data       (rsp_data),
    .rsp_squash     (rsp_squash),
    .rsp_credit     (rsp_credit),
    .ras_clk        (ras_clk),
    .ras_rst_n      (ras_rst_n),
    .ras_err_valid  (ras_err_valid),
    .ras_err_ready  (ras_err_ready),
    .ras_err_data   (ras_err_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // findings, one record per output and rule
  typedef struct {
    string domain;
    int    count;
    int    first;
    int    last;
  } miss_t;

  miss_t misses[string];
  int    checks = 0;

  function automatic void miss(string rule, int cycle);
    if (!misses.exists(rule)) begin
      misses[rule] = '{domain: rule.substr(0, 2) == "ras" ? "ras_clk" : "clk", count: 0, first: cycle, last: cycle};
      $display("xreset: %s first at %0s cycle %0d", rule, misses[rule].domain, cycle);
    end
    misses[rule].count++;
    misses[rule].last = cycle;
  endfunction

  function automatic void expect_known(string name, logic value, int cycle);
    checks++;
    if ($isunknown(value)) begin
      miss({name, " unknown"}, cycle);
    end
  endfunction

  function automatic void expect_value(string name, logic value, logic wanted, int cycle);
    checks++;
    if (value !== wanted) begin
      miss($sformatf("%s not %0b in reset", name, wanted), cycle);
    end
  endfunction

  // core-domain outputs, sampled between edges; the core reset is released here too
  int core_cycle = 0;
  int release_cycle = -1;
  int link_cycle = -1;
  int last_cycle = -1;

  always @(negedge clk) begin
    core_cycle++;
    if (core_cycle > SETTLE_CYCLES) begin
      expect_known("req_credit", req_credit, core_cycle);
      expect_known("req_link_ready", req_link_ready, core_cycle);
      expect_known("rsp_valid", rsp_valid, core_cycle);
      expect_known("rsp_squash", rsp_squash, core_cycle);
    end
    if (core_cycle > SETTLE_CYCLES && !rst_n) begin
      expect_value("rsp_squash", rsp_squash, 1'b1, core_cycle);
      expect_value("req_link_ready", req_link_ready, 1'b0, core_cycle);
      expect_value("rsp_valid", rsp_valid, 1'b0, core_cycle);
      expect_value("req_credit", req_credit, 1'b0, core_cycle);
    end
    if (link_cycle < 0 && rst_n && req_link_ready === 1'b1) begin
      link_cycle = core_cycle;
    end
    if (core_cycle == RESET_CYCLES) begin
      rst_n <= 1'b1;
      release_cycle = core_cycle;
      last_cycle = core_cycle + SWEEP_CYCLES + AFTER_SWEEP_CYCLES;
      $display("xreset: core reset released at clk cycle %0d", release_cycle);
    end
    if (core_cycle == last_cycle) begin
      finish_run();
    end
  end

  // RAS-domain output; its reset is released on the first RAS edge after the core's
  int ras_cycle = 0;

  always @(negedge ras_clk) begin
    ras_cycle++;
    if (ras_cycle >= RAS_SETTLE_CYCLES) begin
      expect_known("ras_err_valid", ras_err_valid, ras_cycle);
    end
    if (ras_cycle >= RAS_SETTLE_CYCLES && !ras_rst_n) begin
      expect_value("ras_err_valid", ras_err_valid, 1'b0, ras_cycle);
    end
    if (!ras_rst_n && rst_n) begin
      ras_rst_n <= 1'b1;
      $display("xreset: RAS reset released at ras_clk cycle %0d", ras_cycle);
    end
  end

  // summary
  function automatic void finish_run();
    int failures;
    if (link_cycle < 0) begin
      miss("req_link_ready never rose", core_cycle);
    end else begin
      $display("xreset: req_link_ready rose at clk cycle %0d, %0d cycles after release",
               link_cycle, link_cycle - release_cycle);
      if (link_cycle - release_cycle > SWEEP_CYCLES + LINK_MARGIN_CYCLES) begin
        miss("req_link_ready late", link_cycle);
      end
    end

    failures = 0;
    foreach (misses[rule]) begin
      $display("xreset: MISS %s, %0d samples, %0s cycles %0d to %0d", rule,
               misses[rule].count, misses[rule].domain, misses[rule].first, misses[rule].last);
      failures++;
    end
    $display("xreset: %0d samples checked over %0d clk cycles, %0d rules missed", checks, core_cycle, failures);
    if (failures != 0) begin
      $error("xreset: FAIL");
    end else begin
      $display("xreset: PASS");
    end
    $finish;
  endfunction

endmodule
