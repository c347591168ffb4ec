// Register ring node on ring_clk
//
// Every beat is registered and forwarded one cycle later. For a frame with
// our node id the header beat decides whether we take it, and a taken
// frame leaves with its acknowledge bit set and, for a read, our register
// value in place of its data beat. Writes to the threshold, INJECT and
// SNAPSHOT go to the core one message at a time on a four-phase handshake,
// and snapshots come back on a second one.
module tme_ring_node
  import tme_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst,

  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,

  output logic        command_request,
  output logic [35:0] command_data,
  input  logic        command_acknowledge,
  input  logic        status_request,
  input  logic [63:0] status_data,
  output logic        status_acknowledge,
  input  logic        core_running,
  input  logic        config_request
);

  localparam logic [7:0] ADDRESS_ID             = 8'h00;
  localparam logic [7:0] ADDRESS_THRESH_LO      = 8'h01;
  localparam logic [7:0] ADDRESS_THRESH_HI      = 8'h02;
  localparam logic [7:0] ADDRESS_INJECT         = 8'h03;
  localparam logic [7:0] ADDRESS_SNAPSHOT       = 8'h04;
  localparam logic [7:0] ADDRESS_STAT_OVERFLOW  = 8'h08;
  localparam logic [7:0] ADDRESS_STAT_PARITY    = 8'h09;
  localparam logic [7:0] ADDRESS_STAT_PRQ_OCC   = 8'h0A;
  localparam logic [7:0] ADDRESS_STAT_UMQ_OCC   = 8'h0B;

  logic        command_acknowledge_sync;
  logic        status_request_sync;
  logic        core_running_sync;
  logic        config_request_sync;

  logic        live_q;
  logic        data_phase_q;
  logic        taken_q;
  logic        write_q;
  logic [7:0]  address_q;
  logic        reserved_q;
  logic        out_valid_q;
  logic [15:0] out_data_q;

  logic [15:0] thresh_lo_q;
  logic [15:0] thresh_hi_q;
  logic        snapshot_pending_q;
  logic [15:0] stat_overflow_q;
  logic [15:0] stat_parity_q;
  logic [15:0] stat_prq_q;
  logic [15:0] stat_umq_q;

  logic        resend_pending_q;
  logic        command_load_q;
  logic        command_request_q;
  logic [35:0] command_data_q;
  logic        status_acknowledge_q;

  logic        header_beat;
  logic        data_beat;
  logic [7:0]  header_address;
  logic        own_frame;
  logic        core_bound_address;
  logic        status_address;
  logic        command_free;
  logic        internal_wanted;
  logic        internal_start;
  logic        allowed;
  logic        take;
  logic        frame_write;
  logic        frame_start;
  logic [35:0] frame_message;
  logic [15:0] read_value;
  logic        status_land;

  // Crossings from the core
  tme_sync u_command_acknowledge_sync (
    .clk      (ring_clk),
    .data_in  (command_acknowledge),
    .data_out (command_acknowledge_sync)
  );

  tme_sync u_status_request_sync (
    .clk      (ring_clk),
    .data_in  (status_request),
    .data_out (status_request_sync)
  );

  tme_sync u_core_running_sync (
    .clk      (ring_clk),
    .data_in  (core_running),
    .data_out (core_running_sync)
  );

  tme_sync u_config_request_sync (
    .clk      (ring_clk),
    .data_in  (config_request),
    .data_out (config_request_sync)
  );

  // Beat decode
  assign header_beat    = live_q & ring_in_valid & !data_phase_q;
  assign data_beat      = live_q & ring_in_valid & data_phase_q;
  assign header_address = ring_in_data[7:0];
  // A frame that arrives acknowledged has been served and passes unchanged
  assign own_frame      = (ring_in_data[13:8] == RING_NODE_ID) & !ring_in_data[14];

  assign core_bound_address = (header_address == ADDRESS_THRESH_LO) |
                              (header_address == ADDRESS_THRESH_HI) |
                              (header_address == ADDRESS_INJECT) |
                              (header_address == ADDRESS_SNAPSHOT);
  assign status_address     = (header_address[7:2] == 6'b000010);

  // Core-bound channel state
  assign command_free    = !command_load_q & !command_request_q & !command_acknowledge_sync & !reserved_q;
  assign internal_wanted = config_request_sync | resend_pending_q;
  assign internal_start  = internal_wanted & command_free;

  // Taking a frame. Reads of the core-bound registers are served from the
  // ring's own copies, so only their writes wait for the core.
  always_comb begin
    if (core_bound_address & ring_in_data[15]) begin
      allowed = core_running_sync & command_free & !internal_wanted;
    end else if (status_address) begin
      allowed = core_running_sync;
    end else begin
      allowed = 1'b1;
    end
  end

  assign take        = header_beat & own_frame & allowed;
  assign frame_write = data_beat & taken_q & write_q;
  assign frame_start = frame_write & reserved_q;

  always_comb begin
    frame_message = {thresh_hi_q, thresh_lo_q, 4'b0000};
    case (address_q)
      ADDRESS_THRESH_LO: frame_message[19:4] = ring_in_data;
      ADDRESS_THRESH_HI: frame_message[35:20] = ring_in_data;
      ADDRESS_INJECT:    frame_message[3:2] = {ring_in_data[0], ring_in_data[1]};
      ADDRESS_SNAPSHOT:  frame_message[1] = 1'b1;
      default:           ;
    endcase
  end

  always_comb begin
    case (address_q)
      ADDRESS_ID:            read_value = RING_ID_VALUE;
      ADDRESS_THRESH_LO:     read_value = thresh_lo_q;
      ADDRESS_THRESH_HI:     read_value = thresh_hi_q;
      ADDRESS_SNAPSHOT:      read_value = {15'd0, snapshot_pending_q};
      ADDRESS_STAT_OVERFLOW: read_value = stat_overflow_q;
      ADDRESS_STAT_PARITY:   read_value = stat_parity_q;
      ADDRESS_STAT_PRQ_OCC:  read_value = stat_prq_q;
      ADDRESS_STAT_UMQ_OCC:  read_value = stat_umq_q;
      default:               read_value = 16'd0;
    endcase
  end

  // Frame tracking and the forwarded beat. After a ring reset nothing is
  // decoded or forwarded until the input has been idle for a cycle, so a
  // frame cut by the reset is never taken from its middle.
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      live_q       <= 1'b0;
      data_phase_q <= 1'b0;
      taken_q      <= 1'b0;
      write_q      <= 1'b0;
      address_q    <= 8'd0;
      reserved_q   <= 1'b0;
      out_valid_q  <= 1'b0;
      out_data_q   <= 16'd0;
    end else begin
      if (!ring_in_valid) begin
        live_q <= 1'b1;
      end
      data_phase_q <= header_beat;
      reserved_q   <= take & ring_in_data[15] & core_bound_address;
      if (header_beat) begin
        taken_q   <= take;
        write_q   <= ring_in_data[15];
        address_q <= header_address;
      end
      out_valid_q <= live_q & ring_in_valid;
      if (take) begin
        out_data_q <= ring_in_data | 16'h4000;
      end else if (data_beat & taken_q & !write_q) begin
        out_data_q <= read_value;
      end else begin
        out_data_q <= ring_in_data;
      end
    end
  end

  // Ring registers
  assign status_land = status_request_sync & !status_acknowledge_q;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      thresh_lo_q          <= THRESHOLD_DEFAULT[15:0];
      thresh_hi_q          <= THRESHOLD_DEFAULT[31:16];
      snapshot_pending_q   <= 1'b0;
      stat_overflow_q      <= 16'd0;
      stat_parity_q        <= 16'd0;
      stat_prq_q           <= 16'd0;
      stat_umq_q           <= 16'd0;
      status_acknowledge_q <= 1'b0;
    end else begin
      if (frame_write & (address_q == ADDRESS_THRESH_LO)) begin
        thresh_lo_q <= ring_in_data;
      end
      if (frame_write & (address_q == ADDRESS_THRESH_HI)) begin
        thresh_hi_q <= ring_in_data;
      end
      if (status_land) begin
        stat_overflow_q <= status_data[63:48];
        stat_parity_q   <= status_data[47:32];
        stat_prq_q      <= status_data[31:16];
        stat_umq_q      <= status_data[15:0];
      end
      if (frame_write & (address_q == ADDRESS_SNAPSHOT)) begin
        snapshot_pending_q <= 1'b1;
      end else if (status_land | !core_running_sync) begin
        snapshot_pending_q <= 1'b0;
      end
      if (status_land) begin
        status_acknowledge_q <= 1'b1;
      end else if (!status_request_sync) begin
        status_acknowledge_q <= 1'b0;
      end
    end
  end

  // Core-bound messages: a taken write, the answer to config_request, or
  // the reset threshold once after a ring reset
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      resend_pending_q  <= 1'b1;
      command_load_q    <= 1'b0;
      command_request_q <= 1'b0;
    end else begin
      if (internal_start) begin
        resend_pending_q <= 1'b0;
      end
      command_load_q <= internal_start | frame_start;
      if (command_load_q) begin
        command_request_q <= 1'b1;
      end else if (command_acknowledge_sync) begin
        command_request_q <= 1'b0;
      end
    end
  end

  // Held word for the core. It has no reset, so a ring reset never changes
  // it while the core may still be sampling it.
  always_ff @(posedge ring_clk) begin
    if (internal_start) begin
      command_data_q <= {thresh_hi_q, thresh_lo_q, 3'b000, config_request_sync};
    end else if (frame_start) begin
      command_data_q <= frame_message;
    end
  end

  assign ring_out_valid     = out_valid_q;
  assign ring_out_data      = out_data_q;
  assign command_request    = command_request_q;
  assign command_data       = command_data_q;
  assign status_acknowledge = status_acknowledge_q;

endmodule
