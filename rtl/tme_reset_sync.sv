// Reset synchronizer: both edges of the reset pass through two plain flops
module tme_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  output logic reset
);

  logic first_stage;
  logic second_stage;

  // Assertion is synchronized too. The functional flops use synchronous
  // reset, and an unsynchronized assertion could land inside their setup
  // window and leave a register half reset.
  always_ff @(posedge clk) begin
    first_stage  <= ~reset_n_in;
    second_stage <= first_stage;
  end

  assign reset = second_stage;

endmodule
