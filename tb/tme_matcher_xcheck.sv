// Four-state reset check of the matcher: no control output unknown after reset
`timescale 1ns/1ps

module tme_matcher_xcheck;

  // Limits from the specification
  localparam int RESET_CYCLES = 16;
  localparam int CHECK_CYCLES = 500;
  localparam int REPORT_LIMIT = 4;

  real period_ns = 1.1428;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         scan_en = 1'b0;
  logic [1:0]   scan_in = '0;
  logic [1:0]   scan_out;
  logic         hdr_valid = 1'b0;
  logic [127:0] hdr_data = '0;
  logic         hdr_credit;
  logic         post_valid = 1'b0;
  logic [127:0] post_data = '0;
  logic         post_credit;
  logic         cpl_valid;
  logic [127:0] cpl_data;
  logic         cpl_credit = 1'b0;
  logic         cfg_inject_prq = 1'b0;
  logic         cfg_inject_umq = 1'b0;
  logic         evt_overflow;
  logic         evt_parity;
  logic [10:0]  occ_prq;
  logic [10:0]  occ_umq;

  tme_matcher dut (.*);

  // Clock
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Unknown samples, counted per port
  int unknown_total;
  int unknown_count[string];
  bit checking;

  task automatic check_known(string port, logic [127:0] value);
    if ($isunknown(value)) begin
      unknown_total++;
      if (!unknown_count.exists(port))
        unknown_count[port] = 0;
      unknown_count[port]++;
      if (unknown_count[port] <= REPORT_LIMIT)
        $error("unknown %s = %0h at %t", port, value, $realtime);
    end
  endtask

  // Outputs are sampled at the falling edge, half a cycle after the flops load
  always @(negedge clk) begin
    if (checking) begin
      check_known("hdr_credit", hdr_credit);
      check_known("post_credit", post_credit);
      check_known("cpl_valid", cpl_valid);
      check_known("evt_overflow", evt_overflow);
      check_known("evt_parity", evt_parity);
      check_known("occ_prq", occ_prq);
      check_known("occ_umq", occ_umq);
      if (cpl_valid === 1'b1)
        check_known("cpl_data", cpl_data);
    end
  end

  // Reset, release and the checked cycles
  initial begin
    string ports;

    $timeformat(-9, 3, " ns", 12);
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;
    $display("rst released at %t", $realtime);

    checking = 1'b1;
    repeat (CHECK_CYCLES) @(negedge clk);
    @(posedge clk);
    checking = 1'b0;

    if (unknown_total == 0) begin
      $display("FOURSTATE PASS tme_matcher: %0d cycles after reset, no unknown control output", CHECK_CYCLES);
      $finish;
    end
    foreach (unknown_count[port])
      ports = {ports, " ", port};
    $fatal(1, "FOURSTATE FAIL tme_matcher: %0d unknown samples in %0d cycles after reset, on:%s",
           unknown_total, CHECK_CYCLES, ports);
  end

  // Watchdog
  initial begin
    #(real'(RESET_CYCLES + CHECK_CYCLES + 100) * 2.0 * period_ns);
    $fatal(1, "FOURSTATE FAIL tme_matcher: watchdog expired at %t", $realtime);
  end

endmodule
