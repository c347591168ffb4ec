// List row r lives at SRAM address r (r / 2 with two lanes) in all five
// macros. Every write must go to the row that the list writes, and every
// read that lands must have been made at the row the list then holds as read.
module tme_list_sram_checker #(
  parameter  int LANES    = 4,
  localparam int ROW_BITS = $clog2(1024 / LANES),
  localparam int PTR_BITS = ROW_BITS + 1,
  localparam int MACROS   = 5
) (
  input logic                   clk,
  input logic                   rst,
  input logic                   compact_active,
  input logic [PTR_BITS-1:0]    compact_write_pointer,
  input logic [PTR_BITS-1:0]    ring_tail,
  input logic                   read_pending,
  input logic [PTR_BITS-1:0]    read_pointer,
  input logic [MACROS-1:0]      macro_access,
  input logic [MACROS-1:0]      macro_write,
  input logic [MACROS-1:0][7:0] macro_address
);

  localparam int HALVES = 4 / LANES;

  // A run can start from a random state, so nothing is judged before the
  // first reset
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst)
      reset_seen <= 1'b1;
  end

  function automatic logic [7:0] address_of(input logic [PTR_BITS-1:0] row_pointer);
    return 8'(row_pointer[ROW_BITS-1:0] >> (HALVES - 1));
  endfunction

  // Addresses of last cycle's reads
  logic [MACROS-1:0]      read_made;
  logic [MACROS-1:0][7:0] read_address;

  always @(posedge clk) begin
    read_made    <= macro_access & ~macro_write;
    read_address <= macro_address;
  end

  logic [7:0] write_address;

  assign write_address = address_of(compact_active ? compact_write_pointer : ring_tail);

  always @(posedge clk) begin
    if (rst === 1'b0 && reset_seen) begin
      for (int macro = 0; macro < MACROS; macro++) begin
        if (macro_access[macro] && macro_write[macro] && macro_address[macro] !== write_address)
          $error("CHECKER sram_row: SRAM %0d written at address %0h for list row address %0h in %m",
                 macro, macro_address[macro], write_address);
        if (read_pending && !read_made[macro])
          $error("CHECKER sram_row: a read landed that SRAM %0d did not make in %m", macro);
        else if (read_pending && read_address[macro] !== address_of(read_pointer))
          $error("CHECKER sram_row: SRAM %0d read at address %0h for list row address %0h in %m",
                 macro, read_address[macro], address_of(read_pointer));
      end
    end
  end

  initial begin
    if ($test$plusargs("checkers_list"))
      $display("CHECKER bound tme_list_sram_checker %m");
  end

endmodule

// Macro pins in the order key lanes 0 to 3, then descriptors
bind tme_list tme_list_sram_checker #(.LANES(LANES)) u_list_sram_checker (
  .clk                   (clk),
  .rst                   (rst),
  .compact_active        (compact_active),
  .compact_write_pointer (compact_write_pointer),
  .ring_tail             (ring_tail),
  .read_pending          (read_pending),
  .read_pointer          (read_pointer),
  .macro_access          ({u_descriptor.u_ram.ce_in, g_key_sram[3].u_key.u_ram.ce_in, g_key_sram[2].u_key.u_ram.ce_in,
                           g_key_sram[1].u_key.u_ram.ce_in, g_key_sram[0].u_key.u_ram.ce_in}),
  .macro_write           ({u_descriptor.u_ram.we_in, g_key_sram[3].u_key.u_ram.we_in, g_key_sram[2].u_key.u_ram.we_in,
                           g_key_sram[1].u_key.u_ram.we_in, g_key_sram[0].u_key.u_ram.we_in}),
  .macro_address         ({u_descriptor.u_ram.addr_in, g_key_sram[3].u_key.u_ram.addr_in, g_key_sram[2].u_key.u_ram.addr_in,
                           g_key_sram[1].u_key.u_ram.addr_in, g_key_sram[0].u_key.u_ram.addr_in})
);
