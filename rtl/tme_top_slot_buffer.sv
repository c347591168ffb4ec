// Port register and two-entry skid buffer of one request port
//
// The port register takes the pins whenever ready is high, and a two-entry
// skid buffer behind it holds what the dispatcher has not taken yet. The
// network and host ports keep one slot order: both buffers load, move and
// pop on the same cycles, so entry n on either side belongs to the same
// acceptance cycle and each side records only whether its part is present.
module tme_top_slot_buffer #(
  parameter int WIDTH = 128
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             reset_ahead,
  input  logic             scan_en,
  input  logic             accept_enable,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,
  input  logic             partner_port_valid,
  output logic             port_valid,
  output logic             slot_valid,
  output logic             head_present,
  output logic [WIDTH-1:0] head_data,
  output logic [7:0]       head_partition,
  output logic [WIDTH-1:0] port_data,
  input  logic             port_mark,
  output logic             head_mark,
  input  logic             slot_pop
);

  logic             ready_q;
  logic             port_valid_q;
  logic [WIDTH-1:0] port_data_q;
  logic [1:0]       entry_present;
  logic [WIDTH-1:0] entry_data [2];
  logic [7:0]       entry_partition [2];
  logic [1:0]       entry_mark;
  logic             port_fresh_q;
  logic             port_mark_q;
  logic             held_mark;
  logic [2:0]       port_hash;
  logic [7:0]       port_partition;
  logic             write_pointer_q;
  logic             read_pointer_q;
  logic [1:0]       count_q;
  logic             skid_empty_q;

  logic             port_clk;
  logic [1:0]       entry_clk;
  logic             port_slot;
  logic             pop_port;
  logic             pop_skid;
  logic             move;
  logic [1:0]       count_next;
  logic             port_slot_next;
  logic [2:0]       occupancy_next;

  // Slot head
  assign port_slot    = port_valid_q | partner_port_valid;
  assign slot_valid   = !skid_empty_q | port_slot;
  assign head_present = skid_empty_q ? port_valid_q : entry_present[read_pointer_q];
  assign head_data    = skid_empty_q ? port_data_q : entry_data[read_pointer_q];

  // Context hash of bits 59:48, one-hot and kept with each skid entry so
  // that the dispatcher's credit check does not wait for the head
  // multiplexer
  assign port_hash      = port_data_q[50:48] ^ port_data_q[53:51] ^ port_data_q[56:54] ^ port_data_q[59:57];
  assign port_partition = 8'(1) << port_hash;
  assign head_partition = skid_empty_q ? port_partition : entry_partition[read_pointer_q];

  // The wrapper's mark of the port register is taken in the cycle after the
  // port register loads and held while it waits, so that it reflects the
  // acceptance cycle even when the entry moves on later
  assign held_mark = port_fresh_q ? port_mark : port_mark_q;
  assign head_mark = skid_empty_q ? held_mark : entry_mark[read_pointer_q];

  always_ff @(posedge clk) begin
    if (port_fresh_q) begin
      port_mark_q <= port_mark;
    end
  end

  // Pop straight from the port register when the skid is empty
  assign pop_port = slot_pop & skid_empty_q;
  assign pop_skid = slot_pop & !skid_empty_q;
  assign move     = port_slot & !pop_port & ((count_q != 2'd2) | pop_skid);

  assign count_next = count_q + {1'b0, move} - {1'b0, pop_skid};

  // Ready is a flop, so while it is high the port register is counted as
  // full and the pins feed nothing but the port register. reset_ahead is
  // the reset that rst carries in the next cycle, so ready is already low
  // in the first cycle of reset.
  assign port_slot_next = ready_q | (port_slot & !move & !pop_port);
  assign occupancy_next = {1'b0, count_next} + {2'b00, port_slot_next};

  // Port register
  tme_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (ready_q),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_data_q <= in_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid_q <= 1'b0;
    end else if (ready_q) begin
      port_valid_q <= in_valid;
    end else if (move | pop_port) begin
      port_valid_q <= 1'b0;
    end
  end

  // Skid entries
  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    logic             present_q;
    logic [WIDTH-1:0] data_q;
    logic [7:0]       partition_q;
    logic             mark_q;

    tme_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (move & (write_pointer_q == entry[0])),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[entry])
    );

    always_ff @(posedge entry_clk[entry]) begin
      data_q      <= port_data_q;
      present_q   <= port_valid_q;
      partition_q <= port_partition;
      mark_q      <= held_mark;
    end

    assign entry_data[entry]      = data_q;
    assign entry_present[entry]   = present_q;
    assign entry_partition[entry] = partition_q;
    assign entry_mark[entry]      = mark_q;
  end

  // Pointers, count and ready
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer_q <= 1'b0;
      read_pointer_q  <= 1'b0;
      count_q         <= 2'd0;
      skid_empty_q    <= 1'b1;
      ready_q         <= 1'b0;
      port_fresh_q    <= 1'b0;
    end else begin
      port_fresh_q    <= ready_q;
      write_pointer_q <= write_pointer_q ^ move;
      read_pointer_q  <= read_pointer_q ^ pop_skid;
      count_q         <= count_next;
      skid_empty_q    <= (count_next == 2'd0);
      ready_q         <= !reset_ahead & accept_enable & (occupancy_next <= 3'd2);
    end
  end

  assign in_ready   = ready_q;
  assign port_valid = port_valid_q;
  assign port_data  = port_data_q;

endmodule
