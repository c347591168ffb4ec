// Joist-TME top level
//
// Network headers and host posts enter through port registers and leave
// their skid buffers as one slot per acceptance cycle. The dispatcher sends
// each header and receive to the matcher of its context's partition, the
// send engine classifies sends, and the collector returns the matchers'
// completions one per cycle. The register ring node on ring_clk reaches
// the core through tme_status on two four-phase handshakes.
module tme_top
  import tme_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  input  logic         nh_valid,
  output logic         nh_ready,
  input  logic [127:0] nh_data,

  input  logic         hp_valid,
  output logic         hp_ready,
  input  logic [127:0] hp_data,

  output logic         sh_valid,
  input  logic         sh_ready,
  output logic [127:0] sh_data,

  output logic         cpl_valid,
  input  logic         cpl_ready,
  output logic [127:0] cpl_data,

  input  logic         ring_in_valid,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [15:0]  ring_out_data,

  input  logic         scan_en,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out
);

  logic                         core_reset;
  logic                         ring_reset;
  logic [5:0]                   unit_reset_q;
  logic [PARTITIONS-1:0]        matcher_reset_q;

  logic                         accept_enable;
  logic                         net_port_valid;
  logic                         host_port_valid;
  logic                         slot_valid;
  logic                         slot_pop;
  logic                         header_present;
  logic [91:0]                  header_fields;
  logic [PARTITIONS-1:0]        header_partition;
  logic                         receive_present;
  logic [93:0]                  receive_fields;
  logic [PARTITIONS-1:0]        receive_partition;
  logic                         send_present;
  logic [123:0]                 send_fields;
  logic                         send_push;
  logic                         send_rendezvous;
  logic [31:0]                  host_port_length;
  logic                         host_port_rendezvous;
  logic                         send_room;
  logic [31:0]                  threshold;

  logic [PARTITIONS-1:0]        hdr_valid;
  logic [PARTITIONS-1:0][127:0] hdr_data;
  logic [PARTITIONS-1:0]        hdr_credit;
  logic [PARTITIONS-1:0]        post_valid;
  logic [PARTITIONS-1:0][127:0] post_data;
  logic [PARTITIONS-1:0]        post_credit;
  logic [PARTITIONS-1:0]        matcher_cpl_valid;
  logic [PARTITIONS-1:0][127:0] matcher_cpl_data;
  logic [PARTITIONS-1:0]        matcher_cpl_credit;
  logic [PARTITIONS-1:0]        inject_prq;
  logic [PARTITIONS-1:0]        inject_umq;
  logic [PARTITIONS-1:0]        evt_overflow;
  logic [PARTITIONS-1:0]        evt_parity;
  logic [PARTITIONS-1:0][10:0]  occ_prq;
  logic [PARTITIONS-1:0][10:0]  occ_umq;

  logic                         command_request;
  logic [35:0]                  command_data;
  logic                         command_acknowledge;
  logic                         status_request;
  logic [63:0]                  status_data;
  logic                         status_acknowledge;
  logic                         core_running;
  logic                         config_request;

  // Resets
  tme_reset_sync u_core_reset_sync (
    .clk        (clk),
    .reset_n_in (rst_n),
    .reset      (core_reset)
  );

  tme_reset_sync u_ring_reset_sync (
    .clk        (ring_clk),
    .reset_n_in (ring_rst_n),
    .reset      (ring_reset)
  );

  // One registered copy per matcher and per south-strip unit, so that
  // every part of the core leaves reset on the same edge
  always_ff @(posedge clk) begin
    unit_reset_q    <= {6{core_reset}};
    matcher_reset_q <= {PARTITIONS{core_reset}};
  end

  // Request ports
  tme_net_in u_net_in (
    .clk              (clk),
    .rst              (unit_reset_q[0]),
    .reset_ahead      (core_reset),
    .scan_en          (scan_en),
    .accept_enable    (accept_enable),
    .nh_valid         (nh_valid),
    .nh_data          (nh_data),
    .nh_ready         (nh_ready),
    .host_port_valid  (host_port_valid),
    .port_valid       (net_port_valid),
    .slot_valid       (slot_valid),
    .header_present   (header_present),
    .header_fields    (header_fields),
    .header_partition (header_partition),
    .slot_pop         (slot_pop)
  );

  tme_host_in u_host_in (
    .clk               (clk),
    .rst               (unit_reset_q[1]),
    .reset_ahead       (core_reset),
    .scan_en           (scan_en),
    .accept_enable     (accept_enable),
    .hp_valid          (hp_valid),
    .hp_data           (hp_data),
    .hp_ready          (hp_ready),
    .net_port_valid    (net_port_valid),
    .port_valid        (host_port_valid),
    .receive_present   (receive_present),
    .receive_fields    (receive_fields),
    .receive_partition (receive_partition),
    .send_present      (send_present),
    .send_fields       (send_fields),
    .send_rendezvous   (send_rendezvous),
    .port_length       (host_port_length),
    .port_rendezvous   (host_port_rendezvous),
    .slot_pop          (slot_pop)
  );

  // Sends
  tme_send_engine u_send_engine (
    .clk                 (clk),
    .rst                 (unit_reset_q[2]),
    .scan_en             (scan_en),
    .threshold           (threshold),
    .classify_length     (host_port_length),
    .classify_rendezvous (host_port_rendezvous),
    .push                (send_push),
    .push_fields         (send_fields),
    .push_rendezvous     (send_rendezvous),
    .room                (send_room),
    .sh_valid            (sh_valid),
    .sh_ready            (sh_ready),
    .sh_data             (sh_data)
  );

  // Request buses
  tme_dispatcher u_dispatcher (
    .clk               (clk),
    .rst               (unit_reset_q[3]),
    .scan_en           (scan_en),
    .slot_valid        (slot_valid),
    .header_present    (header_present),
    .header_fields     (header_fields),
    .header_partition  (header_partition),
    .receive_present   (receive_present),
    .receive_fields    (receive_fields),
    .receive_partition (receive_partition),
    .send_present      (send_present),
    .send_room         (send_room),
    .slot_pop          (slot_pop),
    .send_push         (send_push),
    .hdr_valid         (hdr_valid),
    .hdr_data          (hdr_data),
    .hdr_credit        (hdr_credit),
    .post_valid        (post_valid),
    .post_data         (post_data),
    .post_credit       (post_credit)
  );

  // Completion buses
  tme_collector u_collector (
    .clk        (clk),
    .rst        (unit_reset_q[4]),
    .scan_en    (scan_en),
    .bus_valid  (matcher_cpl_valid),
    .bus_data   (matcher_cpl_data),
    .bus_credit (matcher_cpl_credit),
    .cpl_valid  (cpl_valid),
    .cpl_ready  (cpl_ready),
    .cpl_data   (cpl_data)
  );

  // Core side of the ring
  tme_status u_status (
    .clk                 (clk),
    .rst                 (unit_reset_q[5]),
    .scan_en             (scan_en),
    .evt_overflow        (evt_overflow),
    .evt_parity          (evt_parity),
    .occ_prq             (occ_prq),
    .occ_umq             (occ_umq),
    .command_request     (command_request),
    .command_data        (command_data),
    .command_acknowledge (command_acknowledge),
    .status_request      (status_request),
    .status_data         (status_data),
    .status_acknowledge  (status_acknowledge),
    .core_running        (core_running),
    .config_request      (config_request),
    .accept_enable       (accept_enable),
    .threshold           (threshold),
    .inject_prq          (inject_prq),
    .inject_umq          (inject_umq)
  );

  // Register ring
  tme_ring_node u_ring_node (
    .ring_clk            (ring_clk),
    .ring_rst            (ring_reset),
    .ring_in_valid       (ring_in_valid),
    .ring_in_data        (ring_in_data),
    .ring_out_valid      (ring_out_valid),
    .ring_out_data       (ring_out_data),
    .command_request     (command_request),
    .command_data        (command_data),
    .command_acknowledge (command_acknowledge),
    .status_request      (status_request),
    .status_data         (status_data),
    .status_acknowledge  (status_acknowledge),
    .core_running        (core_running),
    .config_request      (config_request)
  );

  // Matchers
  tme_matcher u_matcher_0 (
    .clk            (clk),
    .rst            (matcher_reset_q[0]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[1:0]),
    .scan_out       (scan_out[1:0]),
    .hdr_valid      (hdr_valid[0]),
    .hdr_data       (hdr_data[0]),
    .hdr_credit     (hdr_credit[0]),
    .post_valid     (post_valid[0]),
    .post_data      (post_data[0]),
    .post_credit    (post_credit[0]),
    .cpl_valid      (matcher_cpl_valid[0]),
    .cpl_data       (matcher_cpl_data[0]),
    .cpl_credit     (matcher_cpl_credit[0]),
    .cfg_inject_prq (inject_prq[0]),
    .cfg_inject_umq (inject_umq[0]),
    .evt_overflow   (evt_overflow[0]),
    .evt_parity     (evt_parity[0]),
    .occ_prq        (occ_prq[0]),
    .occ_umq        (occ_umq[0])
  );

  tme_matcher u_matcher_1 (
    .clk            (clk),
    .rst            (matcher_reset_q[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:2]),
    .scan_out       (scan_out[3:2]),
    .hdr_valid      (hdr_valid[1]),
    .hdr_data       (hdr_data[1]),
    .hdr_credit     (hdr_credit[1]),
    .post_valid     (post_valid[1]),
    .post_data      (post_data[1]),
    .post_credit    (post_credit[1]),
    .cpl_valid      (matcher_cpl_valid[1]),
    .cpl_data       (matcher_cpl_data[1]),
    .cpl_credit     (matcher_cpl_credit[1]),
    .cfg_inject_prq (inject_prq[1]),
    .cfg_inject_umq (inject_umq[1]),
    .evt_overflow   (evt_overflow[1]),
    .evt_parity     (evt_parity[1]),
    .occ_prq        (occ_prq[1]),
    .occ_umq        (occ_umq[1])
  );

  tme_matcher u_matcher_2 (
    .clk            (clk),
    .rst            (matcher_reset_q[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[5:4]),
    .scan_out       (scan_out[5:4]),
    .hdr_valid      (hdr_valid[2]),
    .hdr_data       (hdr_data[2]),
    .hdr_credit     (hdr_credit[2]),
    .post_valid     (post_valid[2]),
    .post_data      (post_data[2]),
    .post_credit    (post_credit[2]),
    .cpl_valid      (matcher_cpl_valid[2]),
    .cpl_data       (matcher_cpl_data[2]),
    .cpl_credit     (matcher_cpl_credit[2]),
    .cfg_inject_prq (inject_prq[2]),
    .cfg_inject_umq (inject_umq[2]),
    .evt_overflow   (evt_overflow[2]),
    .evt_parity     (evt_parity[2]),
    .occ_prq        (occ_prq[2]),
    .occ_umq        (occ_umq[2])
  );

  tme_matcher u_matcher_3 (
    .clk            (clk),
    .rst            (matcher_reset_q[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:6]),
    .scan_out       (scan_out[7:6]),
    .hdr_valid      (hdr_valid[3]),
    .hdr_data       (hdr_data[3]),
    .hdr_credit     (hdr_credit[3]),
    .post_valid     (post_valid[3]),
    .post_data      (post_data[3]),
    .post_credit    (post_credit[3]),
    .cpl_valid      (matcher_cpl_valid[3]),
    .cpl_data       (matcher_cpl_data[3]),
    .cpl_credit     (matcher_cpl_credit[3]),
    .cfg_inject_prq (inject_prq[3]),
    .cfg_inject_umq (inject_umq[3]),
    .evt_overflow   (evt_overflow[3]),
    .evt_parity     (evt_parity[3]),
    .occ_prq        (occ_prq[3]),
    .occ_umq        (occ_umq[3])
  );

  tme_matcher u_matcher_4 (
    .clk            (clk),
    .rst            (matcher_reset_q[4]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[9:8]),
    .scan_out       (scan_out[9:8]),
    .hdr_valid      (hdr_valid[4]),
    .hdr_data       (hdr_data[4]),
    .hdr_credit     (hdr_credit[4]),
    .post_valid     (post_valid[4]),
    .post_data      (post_data[4]),
    .post_credit    (post_credit[4]),
    .cpl_valid      (matcher_cpl_valid[4]),
    .cpl_data       (matcher_cpl_data[4]),
    .cpl_credit     (matcher_cpl_credit[4]),
    .cfg_inject_prq (inject_prq[4]),
    .cfg_inject_umq (inject_umq[4]),
    .evt_overflow   (evt_overflow[4]),
    .evt_parity     (evt_parity[4]),
    .occ_prq        (occ_prq[4]),
    .occ_umq        (occ_umq[4])
  );

  tme_matcher u_matcher_5 (
    .clk            (clk),
    .rst            (matcher_reset_q[5]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:10]),
    .scan_out       (scan_out[11:10]),
    .hdr_valid      (hdr_valid[5]),
    .hdr_data       (hdr_data[5]),
    .hdr_credit     (hdr_credit[5]),
    .post_valid     (post_valid[5]),
    .post_data      (post_data[5]),
    .post_credit    (post_credit[5]),
    .cpl_valid      (matcher_cpl_valid[5]),
    .cpl_data       (matcher_cpl_data[5]),
    .cpl_credit     (matcher_cpl_credit[5]),
    .cfg_inject_prq (inject_prq[5]),
    .cfg_inject_umq (inject_umq[5]),
    .evt_overflow   (evt_overflow[5]),
    .evt_parity     (evt_parity[5]),
    .occ_prq        (occ_prq[5]),
    .occ_umq        (occ_umq[5])
  );

  tme_matcher u_matcher_6 (
    .clk            (clk),
    .rst            (matcher_reset_q[6]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[13:12]),
    .scan_out       (scan_out[13:12]),
    .hdr_valid      (hdr_valid[6]),
    .hdr_data       (hdr_data[6]),
    .hdr_credit     (hdr_credit[6]),
    .post_valid     (post_valid[6]),
    .post_data      (post_data[6]),
    .post_credit    (post_credit[6]),
    .cpl_valid      (matcher_cpl_valid[6]),
    .cpl_data       (matcher_cpl_data[6]),
    .cpl_credit     (matcher_cpl_credit[6]),
    .cfg_inject_prq (inject_prq[6]),
    .cfg_inject_umq (inject_umq[6]),
    .evt_overflow   (evt_overflow[6]),
    .evt_parity     (evt_parity[6]),
    .occ_prq        (occ_prq[6]),
    .occ_umq        (occ_umq[6])
  );

  tme_matcher u_matcher_7 (
    .clk            (clk),
    .rst            (matcher_reset_q[7]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:14]),
    .scan_out       (scan_out[15:14]),
    .hdr_valid      (hdr_valid[7]),
    .hdr_data       (hdr_data[7]),
    .hdr_credit     (hdr_credit[7]),
    .post_valid     (post_valid[7]),
    .post_data      (post_data[7]),
    .post_credit    (post_credit[7]),
    .cpl_valid      (matcher_cpl_valid[7]),
    .cpl_data       (matcher_cpl_data[7]),
    .cpl_credit     (matcher_cpl_credit[7]),
    .cfg_inject_prq (inject_prq[7]),
    .cfg_inject_umq (inject_umq[7]),
    .evt_overflow   (evt_overflow[7]),
    .evt_parity     (evt_parity[7]),
    .occ_prq        (occ_prq[7]),
    .occ_umq        (occ_umq[7])
  );

  // The top's own chains are stitched in layout
  assign scan_out[19:16] = 4'b0000;

endmodule
