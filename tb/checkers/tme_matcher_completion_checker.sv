// The matcher's completion queue never holds more than its depth
module tme_matcher_completion_checker #(
  parameter int DEPTH = 4
) (
  input logic                       clk,
  input logic                       rst,
  input logic [$clog2(DEPTH+1)-1:0] count,
  input logic [1:0]                 pushes
);

  // A run can start from a random state, so nothing is judged before the
  // first reset
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst)
      reset_seen <= 1'b1;
  end

  no_overflow : assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) (32'(count) + 32'(pushes) <= DEPTH))
    else $error("CHECKER no_overflow: %0d queued and %0d pushed into a queue of %0d in %m", count, pushes, DEPTH);

  initial begin
    if ($test$plusargs("checkers_list"))
      $display("CHECKER bound tme_matcher_completion_checker %m");
  end

endmodule

bind tme_matcher_completion tme_matcher_completion_checker #(.DEPTH(DEPTH)) u_completion_checker (
  .clk    (clk),
  .rst    (rst),
  .count  (count),
  .pushes (pushes)
);
