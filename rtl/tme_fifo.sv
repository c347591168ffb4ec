// Synchronous FIFO with a registered count; the head entry is shown while not empty
module tme_fifo #(
  parameter int WIDTH = 128,
  parameter int DEPTH = 6
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] pop_data,
  output logic             empty,
  output logic             full
);

  localparam int POINTER_BITS = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int COUNT_BITS   = $clog2(DEPTH + 1);

  logic [WIDTH-1:0]        storage [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   count;
  logic                    storage_clk;

  // Storage
  tme_clock_gate u_storage_gate (
    .clk         (clk),
    .enable      (push),
    .test_enable (scan_en),
    .gated_clk   (storage_clk)
  );

  always_ff @(posedge storage_clk) begin
    storage[write_pointer] <= push_data;
  end

  // An indexed read could pass the end of the storage when the depth is not a
  // power of two, so the head entry is selected one-hot from those that exist
  always_comb begin
    pop_data = '0;
    for (int entry = 0; entry < DEPTH; entry++)
      pop_data = pop_data | ({WIDTH{read_pointer == POINTER_BITS'(entry)}} & storage[entry]);
  end

  // Pointers and count
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (push)
        write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      if (pop)
        read_pointer <= (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      if (push && !pop)
        count <= count + 1'b1;
      else if (pop && !push)
        count <= count - 1'b1;
    end
  end

  assign empty = (count == '0);
  assign full  = (count == COUNT_BITS'(DEPTH));

endmodule
