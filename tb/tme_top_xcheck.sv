// Four-state reset check of the top: no control output unknown after reset
`timescale 1ns/1ps

module tme_top_xcheck;

  // Limits from the specification. Each reset is held for its minimum plus
  // the latency of its synchronizer path (three clk edges, two ring_clk edges).
  localparam int CORE_RESET_CYCLES  = 16 + 3;
  localparam int RING_RESET_CYCLES  = 8 + 2;
  localparam int CORE_CHECK_CYCLES  = 2000;
  localparam int RING_CHECK_CYCLES  = 200;
  localparam real RING_PERIOD_NS    = 10.0;
  localparam int REPORT_LIMIT       = 4;

  real period_ns = 1.1428;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         nh_valid = 1'b0;
  logic         nh_ready;
  logic [127:0] nh_data = '0;
  logic         hp_valid = 1'b0;
  logic         hp_ready;
  logic [127:0] hp_data = '0;
  logic         sh_valid;
  logic         sh_ready = 1'b1;
  logic [127:0] sh_data;
  logic         cpl_valid;
  logic         cpl_ready = 1'b1;
  logic [127:0] cpl_data;
  logic         ring_in_valid = 1'b0;
  logic [15:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic [15:0]  ring_out_data;
  logic         scan_en = 1'b0;
  logic [19:0]  scan_in = '0;
  logic [19:0]  scan_out;

  tme_top dut (.*);

  // Clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;

  // Unknown samples, counted per port
  int unknown_total;
  int unknown_count[string];
  bit core_checking;
  bit ring_checking;
  bit core_done;
  bit ring_done;
  realtime ready_rise_time = -1.0;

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

  // Outputs are sampled at the falling edge of their own clock
  always @(negedge clk) begin
    if (core_checking) begin
      check_known("nh_ready", nh_ready);
      check_known("hp_ready", hp_ready);
      check_known("sh_valid", sh_valid);
      check_known("cpl_valid", cpl_valid);
      if (sh_valid === 1'b1)
        check_known("sh_data", sh_data);
      if (cpl_valid === 1'b1)
        check_known("cpl_data", cpl_data);
      if (ready_rise_time < 0 && nh_ready === 1'b1 && hp_ready === 1'b1)
        ready_rise_time = $realtime;
    end
  end

  always @(negedge ring_clk) begin
    if (ring_checking) begin
      check_known("ring_out_valid", ring_out_valid);
      if (ring_out_valid === 1'b1)
        check_known("ring_out_data", ring_out_data);
    end
  end

  // Core reset and its checked cycles
  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    $display("rst_n released at %t", $realtime);
    core_checking = 1'b1;
    repeat (CORE_CHECK_CYCLES) @(negedge clk);
    @(posedge clk);
    core_checking = 1'b0;
    core_done = 1'b1;
  end

  // Ring reset and its checked cycles
  initial begin
    repeat (RING_RESET_CYCLES) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    $display("ring_rst_n released at %t", $realtime);
    ring_checking = 1'b1;
    repeat (RING_CHECK_CYCLES) @(negedge ring_clk);
    @(posedge ring_clk);
    ring_checking = 1'b0;
    ring_done = 1'b1;
  end

  // Verdict
  initial begin
    string ports;

    $timeformat(-9, 3, " ns", 12);
    wait (core_done && ring_done);
    if (ready_rise_time >= 0)
      $display("nh_ready and hp_ready high from %t", ready_rise_time);
    else
      $display("nh_ready and hp_ready not both high in the checked cycles");

    if (unknown_total == 0) begin
      $display("FOURSTATE PASS tme_top: %0d clk and %0d ring_clk cycles after reset, no unknown control output",
               CORE_CHECK_CYCLES, RING_CHECK_CYCLES);
      $finish;
    end
    foreach (unknown_count[port])
      ports = {ports, " ", port};
    $fatal(1, "FOURSTATE FAIL tme_top: %0d unknown samples after reset, on:%s", unknown_total, ports);
  end

  // Watchdog
  initial begin
    #(real'(CORE_RESET_CYCLES + CORE_CHECK_CYCLES) * period_ns
      + real'(RING_RESET_CYCLES + RING_CHECK_CYCLES) * RING_PERIOD_NS + 1000.0);
    $fatal(1, "FOURSTATE FAIL tme_top: watchdog expired at %t", $realtime);
  end

endmodule
