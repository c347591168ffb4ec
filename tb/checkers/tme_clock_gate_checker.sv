// A gated clock pulses only in cycles whose enable or test enable was high
// through the low phase before the edge
module tme_clock_gate_checker (
  input logic clk,
  input logic enable,
  input logic test_enable,
  input logic gated_clk
);

  // Enable as the cell's latch holds it, copied from the ports rather than
  // read from the cell, so that a fault at the cell's pins shows
  logic open;
  bit   armed = 1'b0;

  always_latch begin
    if (!clk)
      open = enable | test_enable;
  end

  always @(negedge clk)
    armed <= 1'b1;

  // An unknown enable is left to the four-state check
  always @(posedge gated_clk) begin
    if (armed && open === 1'b0)
      $error("CHECKER clock_gate_closed: gated clock pulsed with enable and scan_en low in %m");
  end

  initial begin
    if ($test$plusargs("checkers_list"))
      $display("CHECKER bound tme_clock_gate_checker %m");
  end

endmodule

bind tme_clock_gate tme_clock_gate_checker u_clock_gate_checker (
  .clk         (clk),
  .enable      (enable),
  .test_enable (test_enable),
  .gated_clk   (gated_clk)
);
