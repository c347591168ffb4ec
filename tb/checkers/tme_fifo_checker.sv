// Protocol of every tme_fifo: no push when full, no pop when empty
module tme_fifo_checker (
  input logic clk,
  input logic rst,
  input logic push,
  input logic pop,
  input logic empty,
  input logic full
);

  // A run can start from a random state, so nothing is judged before the
  // first reset
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst)
      reset_seen <= 1'b1;
  end

  no_push_when_full : assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) !(push && full))
    else $error("CHECKER no_push_when_full: push into a full FIFO in %m");
  no_pop_when_empty : assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) !(pop && empty))
    else $error("CHECKER no_pop_when_empty: pop from an empty FIFO in %m");

  initial begin
    if ($test$plusargs("checkers_list"))
      $display("CHECKER bound tme_fifo_checker %m");
  end

endmodule

bind tme_fifo tme_fifo_checker u_fifo_checker (
  .clk   (clk),
  .rst   (rst),
  .push  (push),
  .pop   (pop),
  .empty (empty),
  .full  (full)
);
