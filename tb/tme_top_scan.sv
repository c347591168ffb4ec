// Scan shift check of the placed top with the placed matchers linked in
`timescale 1ns/1ps

module tme_top_scan;

  localparam int CHAINS = 20;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] done;
  int errors [CHAINS];
  int total;

  // Both clocks shift at 100 MHz; ring_clk trails by a quarter period
  always #5 clk = ~clk;

  initial begin
    #2.5;
    forever #5 ring_clk = ~ring_clk;
  end

  tme_top dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .ring_clk       (ring_clk),
    .ring_rst_n     (1'b1),
    .nh_valid       (1'b0),
    .nh_ready       (),
    .nh_data        ('0),
    .hp_valid       (1'b0),
    .hp_ready       (),
    .hp_data        ('0),
    .sh_valid       (),
    .sh_ready       (1'b0),
    .sh_data        (),
    .cpl_valid      (),
    .cpl_ready      (1'b0),
    .cpl_data       (),
    .ring_in_valid  (1'b0),
    .ring_in_data   ('0),
    .ring_out_valid (),
    .ring_out_data  (),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Chains 0 to 18 on clk, chain 19 on ring_clk
  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    tme_scan_chain_monitor #(.CHAIN(chain)) u_monitor (
      .clock    (chain == 19 ? ring_clk : clk),
      .scan_in  (scan_in[chain]),
      .scan_out (scan_out[chain]),
      .done     (done[chain]),
      .errors   (errors[chain])
    );
  end

  initial begin
    wait (&done);
    total = 0;
    foreach (errors[chain])
      total += errors[chain];
    if (total != 0)
      $fatal(1, "SCAN FAIL tme_top: %0d errors", total);
    $display("SCAN PASS tme_top: %0d chains", CHAINS);
    $finish;
  end

  // Watchdog
  initial begin
    #2ms;
    $fatal(1, "SCAN FAIL tme_top: watchdog");
  end

endmodule
