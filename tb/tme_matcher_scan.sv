// Scan shift check of the placed matcher, and the chain monitor both levels use
`timescale 1ns/1ps

// Shifts a flush, a marker and two pseudo-random patterns through one chain
// and compares every bit at scan_out with the bit shifted in one chain
// length earlier. The inversion is learned from the flush and the length
// from the marker; both must match what the netlist trace expects.
module tme_scan_chain_monitor #(
  parameter int CHAIN = 0
) (
  input  logic clock,
  output logic scan_in,
  input  logic scan_out,
  output logic done,
  output int   errors
);

  int expected_length;
  int expected_inverted;
  int margin = 64;
  int pattern_b_length;
  int flush_cycles;
  int length;
  logic inverted;
  logic [31:0] state;
  logic shifted [$];
  logic observed;
  int checked;
  int cycle;
  int marker_cycle;
  int last_cycle;

  function automatic logic [31:0] xorshift(logic [31:0] value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  task automatic fail(string message);
    errors++;
    if (errors <= 10)
      $display("SCAN FAIL chain %0d: %s", CHAIN, message);
  endtask

  // One shift: drive scan_in, clock, and read scan_out after the edge
  task automatic shift(logic value);
    scan_in = value;
    shifted.push_back(value);
    @(posedge clock);
    @(negedge clock);
    observed = scan_out;
    cycle++;
  endtask

  initial begin
    scan_in = 1'b0;
    done = 1'b0;
    errors = 0;
    checked = 0;
    cycle = 0;
    length = 0;
    if (!$value$plusargs($sformatf("scan_length%0d=%%d", CHAIN), expected_length) ||
        !$value$plusargs($sformatf("scan_inverted%0d=%%d", CHAIN), expected_inverted)) begin
      fail("no expected length or inversion given");
      done = 1'b1;
    end else begin
      pattern_b_length = expected_length + margin;
      void'($value$plusargs("pattern_b_length=%d", pattern_b_length));
      @(negedge clock);

      // Flush with zeros: the output then shows the chain's inversion
      flush_cycles = expected_length + margin;
      repeat (flush_cycles)
        shift(1'b0);
      inverted = observed;
      if ($isunknown(inverted))
        fail($sformatf("scan_out unknown after a flush of %0d cycles", flush_cycles));
      else if (inverted !== 1'(expected_inverted))
        fail($sformatf("inverting %0d after the flush, the netlist gives %0d", inverted, expected_inverted));

      // Marker, then pattern A, pattern B and zeros until the last bit is out
      marker_cycle = cycle;
      state = 32'h2545_f491 ^ (32'h9e37_79b9 * (CHAIN + 1));
      last_cycle = marker_cycle + 1 + (expected_length + margin) + pattern_b_length + expected_length + margin;
      while (cycle < last_cycle) begin
        if (cycle == marker_cycle) begin
          shift(1'b1);
        end else if (cycle <= marker_cycle + expected_length + margin) begin
          state = xorshift(state);
          shift(state[0]);
        end else if (cycle <= marker_cycle + expected_length + margin + pattern_b_length) begin
          if (cycle == marker_cycle + expected_length + margin + 1)
            state = ~state ^ 32'h5bd1_e995;
          state = xorshift(state);
          shift(~state[31]);
        end else begin
          shift(1'b0);
        end

        if ($isunknown(observed) || $isunknown(inverted)) begin
          fail($sformatf("scan_out unknown %0d cycles after the flush", cycle - marker_cycle));
        end else if (length == 0) begin
          if (observed !== inverted)
            length = cycle - marker_cycle;
        end else begin
          if (observed !== (shifted[cycle - length] ^ inverted))
            fail($sformatf("bit %0d after the marker is %0d, shifted in as %0d", cycle - length - marker_cycle,
                           observed, shifted[cycle - length]));
          checked++;
        end
      end

      // The marker must have arrived after exactly the expected length
      if (length == 0)
        fail($sformatf("marker never arrived in %0d cycles", last_cycle - marker_cycle));
      else if (length != expected_length)
        fail($sformatf("length %0d, the netlist gives %0d", length, expected_length));
      else if (checked < expected_length + margin + pattern_b_length)
        fail($sformatf("only %0d bits checked", checked));
      $display("SCAN chain %0d: length %0d, %s, %0d bits checked, %0d errors", CHAIN, length,
               inverted ? "inverting" : "not inverting", checked, errors);
      done = 1'b1;
    end
  end

endmodule

module tme_matcher_scan;

  logic clk = 1'b0;
  logic [1:0] scan_in;
  logic [1:0] scan_out;
  logic [1:0] done;
  int errors [2];
  int total;

  // Shift at 100 MHz
  always #5 clk = ~clk;

  tme_matcher dut (
    .clk            (clk),
    .rst            (1'b0),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .hdr_valid      (1'b0),
    .hdr_data       ('0),
    .hdr_credit     (),
    .post_valid     (1'b0),
    .post_data      ('0),
    .post_credit    (),
    .cpl_valid      (),
    .cpl_data       (),
    .cpl_credit     (1'b0),
    .cfg_inject_prq (1'b0),
    .cfg_inject_umq (1'b0),
    .evt_overflow   (),
    .evt_parity     (),
    .occ_prq        (),
    .occ_umq        ()
  );

  for (genvar chain = 0; chain < 2; chain++) begin : g_chain
    tme_scan_chain_monitor #(.CHAIN(chain)) u_monitor (
      .clock    (clk),
      .scan_in  (scan_in[chain]),
      .scan_out (scan_out[chain]),
      .done     (done[chain]),
      .errors   (errors[chain])
    );
  end

  initial begin
    wait (&done);
    total = errors[0] + errors[1];
    if (total != 0)
      $fatal(1, "SCAN FAIL tme_matcher: %0d errors", total);
    $display("SCAN PASS tme_matcher: 2 chains");
    $finish;
  end

  // Watchdog
  initial begin
    #2ms;
    $fatal(1, "SCAN FAIL tme_matcher: watchdog");
  end

endmodule
