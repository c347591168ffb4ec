// Core side of the register ring: configuration copy, commands and status
//
// Messages from the ring arrive on a four-phase handshake, and the held
// word is taken while the synchronized request is high and our acknowledge
// is low. When a core reset ends we raise config_request and keep the
// request ports closed until a message marked final has landed. A snapshot command
// copies the counters and occupancy sums into a held word for the ring.
module tme_status
  import tme_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,

  input  logic [PARTITIONS-1:0]        evt_overflow,
  input  logic [PARTITIONS-1:0]        evt_parity,
  input  logic [PARTITIONS-1:0][10:0]  occ_prq,
  input  logic [PARTITIONS-1:0][10:0]  occ_umq,

  input  logic                        command_request,
  input  logic [35:0]                 command_data,
  output logic                        command_acknowledge,
  output logic                        status_request,
  output logic [63:0]                 status_data,
  input  logic                        status_acknowledge,
  output logic                        core_running,
  output logic                        config_request,

  output logic                        accept_enable,
  output logic [31:0]                 threshold,
  output logic [PARTITIONS-1:0]        inject_prq,
  output logic [PARTITIONS-1:0]        inject_umq
);

  logic                        command_request_sync;
  logic                        status_acknowledge_sync;
  logic                        command_acknowledge_q;
  logic                        land;
  logic                        core_running_q;
  logic                        config_request_q;
  logic                        configured_q;
  logic [31:0]                 threshold_q;
  logic [PARTITIONS-1:0]        inject_prq_q;
  logic [PARTITIONS-1:0]        inject_umq_q;
  logic                        snapshot_wanted_q;
  logic                        status_load_q;
  logic                        status_request_q;
  logic                        status_idle;
  logic                        capture;
  logic                        status_clk;
  logic [63:0]                 status_data_q;

  logic [PARTITIONS-1:0]        overflow_q;
  logic [PARTITIONS-1:0]        parity_q;
  logic [3:0]                  overflow_add_q;
  logic [3:0]                  parity_add_q;
  logic [15:0]                 overflow_count_q;
  logic [15:0]                 parity_count_q;
  logic                        overflow_clk;
  logic                        parity_clk;

  logic [PARTITIONS-1:0][10:0]  occ_prq_q;
  logic [PARTITIONS-1:0][10:0]  occ_umq_q;
  logic [3:0][11:0]            prq_sum1_q;
  logic [3:0][11:0]            umq_sum1_q;
  logic [1:0][12:0]            prq_sum2_q;
  logic [1:0][12:0]            umq_sum2_q;
  logic [13:0]                 prq_sum_q;
  logic [13:0]                 umq_sum_q;

  function automatic logic [3:0] ones(input logic [PARTITIONS-1:0] pulses);
    logic [3:0] total;
    total = 4'd0;
    for (int part = 0; part < PARTITIONS; part++) begin
      total = total + 4'(pulses[part]);
    end
    return total;
  endfunction

  // Crossings from the ring
  tme_sync u_command_request_sync (
    .clk      (clk),
    .data_in  (command_request),
    .data_out (command_request_sync)
  );

  tme_sync u_status_acknowledge_sync (
    .clk      (clk),
    .data_in  (status_acknowledge),
    .data_out (status_acknowledge_sync)
  );

  // Command channel
  assign land = command_request_sync & !command_acknowledge_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      command_acknowledge_q <= 1'b0;
      core_running_q        <= 1'b0;
      config_request_q      <= 1'b0;
      configured_q          <= 1'b0;
      threshold_q           <= THRESHOLD_DEFAULT;
      inject_prq_q          <= '0;
      inject_umq_q          <= '0;
    end else begin
      core_running_q <= 1'b1;
      inject_prq_q   <= {PARTITIONS{land & command_data[3]}};
      inject_umq_q   <= {PARTITIONS{land & command_data[2]}};
      if (land) begin
        command_acknowledge_q <= 1'b1;
        threshold_q           <= command_data[35:4];
      end else if (!command_request_sync) begin
        command_acknowledge_q <= 1'b0;
      end
      if (land & command_data[0]) begin
        configured_q     <= 1'b1;
        config_request_q <= 1'b0;
      end else if (!configured_q) begin
        config_request_q <= 1'b1;
      end
    end
  end

  // Status channel
  assign status_idle = !status_load_q & !status_request_q & !status_acknowledge_sync;
  assign capture     = snapshot_wanted_q & status_idle;

  tme_clock_gate u_status_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (status_clk)
  );

  // Held word for the ring. It has no reset, so a core reset never changes
  // it while the ring may still be sampling it.
  always_ff @(posedge status_clk) begin
    status_data_q <= {overflow_count_q, parity_count_q, 2'b00, prq_sum_q, 2'b00, umq_sum_q};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      snapshot_wanted_q <= 1'b0;
      status_load_q     <= 1'b0;
      status_request_q  <= 1'b0;
    end else begin
      snapshot_wanted_q <= (land & command_data[1]) | (snapshot_wanted_q & !capture);
      status_load_q     <= capture;
      if (status_load_q) begin
        status_request_q <= 1'b1;
      end else if (status_acknowledge_sync) begin
        status_request_q <= 1'b0;
      end
    end
  end

  // Event counters, 16-bit and wrapping
  always_ff @(posedge clk) begin
    if (rst) begin
      overflow_q     <= '0;
      parity_q       <= '0;
      overflow_add_q <= '0;
      parity_add_q   <= '0;
    end else begin
      overflow_q     <= evt_overflow;
      parity_q       <= evt_parity;
      overflow_add_q <= ones(overflow_q);
      parity_add_q   <= ones(parity_q);
    end
  end

  tme_clock_gate u_overflow_gate (
    .clk         (clk),
    .enable      (rst | (overflow_add_q != 4'd0)),
    .test_enable (scan_en),
    .gated_clk   (overflow_clk)
  );

  tme_clock_gate u_parity_gate (
    .clk         (clk),
    .enable      (rst | (parity_add_q != 4'd0)),
    .test_enable (scan_en),
    .gated_clk   (parity_clk)
  );

  always_ff @(posedge overflow_clk) begin
    if (rst) begin
      overflow_count_q <= '0;
    end else begin
      overflow_count_q <= overflow_count_q + 16'(overflow_add_q);
    end
  end

  always_ff @(posedge parity_clk) begin
    if (rst) begin
      parity_count_q <= '0;
    end else begin
      parity_count_q <= parity_count_q + 16'(parity_add_q);
    end
  end

  // Occupancy sums in three adder stages. They settle long before the
  // first snapshot can be taken after a reset, so they carry no reset.
  always_ff @(posedge clk) begin
    occ_prq_q <= occ_prq;
    occ_umq_q <= occ_umq;
    for (int pair = 0; pair < 4; pair++) begin
      prq_sum1_q[pair] <= 12'(occ_prq_q[2 * pair]) + 12'(occ_prq_q[2 * pair + 1]);
      umq_sum1_q[pair] <= 12'(occ_umq_q[2 * pair]) + 12'(occ_umq_q[2 * pair + 1]);
    end
    for (int pair = 0; pair < 2; pair++) begin
      prq_sum2_q[pair] <= 13'(prq_sum1_q[2 * pair]) + 13'(prq_sum1_q[2 * pair + 1]);
      umq_sum2_q[pair] <= 13'(umq_sum1_q[2 * pair]) + 13'(umq_sum1_q[2 * pair + 1]);
    end
    prq_sum_q <= 14'(prq_sum2_q[0]) + 14'(prq_sum2_q[1]);
    umq_sum_q <= 14'(umq_sum2_q[0]) + 14'(umq_sum2_q[1]);
  end

  assign command_acknowledge = command_acknowledge_q;
  assign status_request      = status_request_q;
  assign status_data         = status_data_q;
  assign core_running        = core_running_q;
  assign config_request      = config_request_q;
  assign accept_enable       = configured_q;
  assign threshold           = threshold_q;
  assign inject_prq          = inject_prq_q;
  assign inject_umq          = inject_umq_q;

endmodule
