// Collector: eight completion buffers, round-robin to the completion port
//
// Each matcher's completion bus lands directly in its own buffer of
// CPL_CREDITS entries, and the matcher holds exactly that many credits, so
// no bus waits on another. One completion per cycle moves to the port
// register in round-robin order, and a registered credit pulse returns to
// the matcher whose entry was popped. The grant of each cycle is decided
// at the edge before it, so the wide select starts from a flop.
module tme_collector
  import tme_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,

  input  logic [PARTITIONS-1:0]        bus_valid,
  input  logic [PARTITIONS-1:0][127:0] bus_data,
  output logic [PARTITIONS-1:0]        bus_credit,

  output logic                        cpl_valid,
  input  logic                        cpl_ready,
  output logic [127:0]                cpl_data
);

  localparam int ENTRIES = CPL_CREDITS;

  logic [PARTITIONS-1:0]              held_request;
  logic [PARTITIONS-1:0]              taken_request;
  logic [PARTITIONS-1:0]              taken_mask;
  logic [PARTITIONS-1:0]              held_grant;
  logic [PARTITIONS-1:0]              taken_grant;
  logic [PARTITIONS-1:0]              grant_q;
  logic                               grant_any_q;
  logic [PARTITIONS-1:0]              pop;
  logic [PARTITIONS-1:0]              priority_mask_q;
  logic [PARTITIONS-1:0]              credit_q;
  logic [PARTITIONS-1:0][ENTRIES-1:0] select;
  logic [PARTITIONS-1:0][127:0]       bus_selected;
  logic [127:0]                       selected_data;
  logic                               load;
  logic                               take;
  logic                               cpl_valid_q;
  logic [127:0]                       cpl_data_q;
  logic                               data_clk;

  // Completion buffers, one per bus, with one-hot pointers. All entries
  // are read through one one-hot select, which is smaller than a read
  // port per buffer followed by a second multiplexer.
  for (genvar part = 0; part < PARTITIONS; part++) begin : g_bus
    logic [ENTRIES-1:0]    write_pointer_q;
    logic [ENTRIES-1:0]    read_pointer_q;
    logic [ENTRIES-1:0]    occupancy_q;
    logic                  nonempty;
    logic                  several;
    logic [127:0]          entry_selected [ENTRIES];

    for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
      logic         entry_clk;
      logic [127:0] data_q;

      tme_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (bus_valid[part] & write_pointer_q[entry]),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        data_q <= bus_data[part];
      end

      assign entry_selected[entry] = data_q & {128{select[part][entry]}};
    end

    // Occupancy in thermometer code: bit n is set while more than n entries
    // are held, so that cpl_ready and the bus valid reach it through a
    // multiplexer rather than through a counter
    always_ff @(posedge clk) begin
      if (rst) begin
        write_pointer_q <= ENTRIES'(1);
        read_pointer_q  <= ENTRIES'(1);
        occupancy_q     <= '0;
      end else begin
        if (bus_valid[part]) begin
          write_pointer_q <= {write_pointer_q[ENTRIES-2:0], write_pointer_q[ENTRIES-1]};
        end
        if (pop[part]) begin
          read_pointer_q <= {read_pointer_q[ENTRIES-2:0], read_pointer_q[ENTRIES-1]};
        end
        if (bus_valid[part] & !pop[part]) begin
          occupancy_q <= {occupancy_q[ENTRIES-2:0], 1'b1};
        end else if (pop[part] & !bus_valid[part]) begin
          occupancy_q <= {1'b0, occupancy_q[ENTRIES-1:1]};
        end
      end
    end

    assign nonempty = occupancy_q[0];
    assign several  = occupancy_q[1];

    // Requests of the next cycle, with and without a pop in this one
    assign held_request[part]  = bus_valid[part] | nonempty;
    assign taken_request[part] = bus_valid[part] | several | (nonempty & !grant_q[part]);

    assign select[part] = read_pointer_q & {ENTRIES{grant_q[part]}};

    always_comb begin
      bus_selected[part] = '0;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        bus_selected[part] = bus_selected[part] | entry_selected[entry];
      end
    end

    // A matcher never sends without a credit
    no_push_when_full : assert property (@(posedge clk) disable iff (rst !== 1'b0)
      !(bus_valid[part] && occupancy_q[ENTRIES-1]));
  end

  // Round robin, starting after the bus served last
  function automatic logic [PARTITIONS-1:0] round_robin(input logic [PARTITIONS-1:0] requests,
                                                       input logic [PARTITIONS-1:0] priority_mask);
    logic [PARTITIONS-1:0] masked;
    logic [PARTITIONS-1:0] candidates;
    logic [PARTITIONS-1:0] first;
    masked     = requests & priority_mask;
    candidates = (masked != '0) ? masked : requests;
    for (int part = 0; part < PARTITIONS; part++) begin
      first[part] = candidates[part];
      for (int lower = 0; lower < part; lower++) begin
        first[part] = first[part] & !candidates[lower];
      end
    end
    return first;
  endfunction

  assign taken_mask  = ~(grant_q | (grant_q - PARTITIONS'(1)));
  assign held_grant  = round_robin(held_request, priority_mask_q);
  assign taken_grant = round_robin(taken_request, taken_mask);

  assign load = !cpl_valid_q | cpl_ready;
  assign take = load & grant_any_q;
  assign pop  = take ? grant_q : '0;

  always_comb begin
    selected_data = '0;
    for (int part = 0; part < PARTITIONS; part++) begin
      selected_data = selected_data | bus_selected[part];
    end
  end

  // Completion port register
  tme_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    cpl_data_q <= selected_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cpl_valid_q     <= 1'b0;
      priority_mask_q <= '1;
      grant_q         <= '0;
      grant_any_q     <= 1'b0;
      credit_q        <= '0;
    end else begin
      if (load) begin
        cpl_valid_q <= take;
      end
      if (take) begin
        priority_mask_q <= taken_mask;
        grant_q         <= taken_grant;
        grant_any_q     <= (taken_request != '0);
      end else begin
        grant_q         <= held_grant;
        grant_any_q     <= (held_request != '0);
      end
      credit_q <= pop;
    end
  end

  assign cpl_valid  = cpl_valid_q;
  assign cpl_data   = cpl_data_q;
  assign bus_credit = credit_q;

endmodule
