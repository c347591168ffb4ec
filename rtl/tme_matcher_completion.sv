// Completion queue and output register: up to two completions in per cycle,
// one out per cycle while the top's buffer has a credit
module tme_matcher_completion #(
  parameter int DEPTH   = 4,
  parameter int CREDITS = 6
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         first_valid,
  input  logic [127:0] first_data,
  input  logic         second_valid,
  input  logic [127:0] second_data,
  input  logic         credit_return,
  output logic         room,
  output logic         cpl_valid,
  output logic [127:0] cpl_data,
  output logic         evt_overflow,
  output logic         evt_parity
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS   = $clog2(DEPTH + 1);
  localparam int CREDIT_BITS  = $clog2(CREDITS + 1);

  logic [127:0]            storage [DEPTH];
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [COUNT_BITS-1:0]   count;
  logic [CREDIT_BITS-1:0]  credits;
  logic                    credit_in;
  logic                    send;
  logic                    send_queue;
  logic                    send_first;
  logic                    send_second;
  logic                    push_first;
  logic                    push_second;
  logic [127:0]            send_data;
  logic [1:0]              pushes;
  logic [1:0]              incoming;
  logic                    storage_enable;
  logic                    storage_clk;

  // Oldest first: queue, then the first and second new completion
  // A credit returned last cycle can be spent at once
  assign send        = ((credits != '0) | credit_in) & ((count != '0) | first_valid | second_valid);
  assign send_queue  = send & (count != '0);
  assign send_first  = send & (count == '0) & first_valid;
  assign send_second = send & (count == '0) & ~first_valid & second_valid;
  assign push_first  = first_valid & ~send_first;
  assign push_second = second_valid & ~send_second;
  assign pushes      = 2'(push_first) + 2'(push_second);
  assign incoming    = 2'(first_valid) + 2'(second_valid);

  always_comb begin
    if (send_queue)
      send_data = storage[read_pointer];
    else if (send_first)
      send_data = first_data;
    else
      send_data = second_data;
  end

  // Room for two more after everything already on its way
  assign room = (32'(count) + 32'(incoming) + 2) <= DEPTH;

  // Storage
  assign storage_enable = push_first | push_second;

  tme_clock_gate u_storage_gate (
    .clk         (clk),
    .enable      (storage_enable),
    .test_enable (scan_en),
    .gated_clk   (storage_clk)
  );

  always_ff @(posedge storage_clk) begin
    if (push_first)
      storage[write_pointer] <= first_data;
    if (push_second)
      storage[push_first ? POINTER_BITS'(write_pointer + 1'b1) : write_pointer] <= second_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pointer  <= '0;
      write_pointer <= '0;
      count         <= '0;
    end else begin
      if (send_queue)
        read_pointer <= read_pointer + 1'b1;
      write_pointer <= write_pointer + POINTER_BITS'(pushes);
      count         <= count + COUNT_BITS'(pushes) - COUNT_BITS'(send_queue);
    end
  end

  // Credits
  always_ff @(posedge clk) begin
    if (rst) begin
      credit_in <= 1'b0;
      credits   <= CREDIT_BITS'(CREDITS);
    end else begin
      credit_in <= credit_return;
      credits   <= credits + CREDIT_BITS'(credit_in) - CREDIT_BITS'(send);
    end
  end

  // Output register
  always_ff @(posedge clk) begin
    if (rst) begin
      cpl_valid    <= 1'b0;
      cpl_data     <= '0;
      evt_overflow <= 1'b0;
      evt_parity   <= 1'b0;
    end else begin
      cpl_valid    <= send;
      evt_overflow <= send & (send_data[61:60] == 2'd2);
      evt_parity   <= send & (send_data[61:60] == 2'd3);
      if (send)
        cpl_data <= send_data;
    end
  end

endmodule
