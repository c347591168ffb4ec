// Network header port: port register, skid buffer and the header's used fields
module tme_net_in (
  input  logic         clk,
  input  logic         rst,
  input  logic         reset_ahead,
  input  logic         scan_en,
  input  logic         accept_enable,

  input  logic         nh_valid,
  input  logic [127:0] nh_data,
  output logic         nh_ready,

  input  logic         host_port_valid,
  output logic         port_valid,

  output logic         slot_valid,
  output logic         header_present,
  output logic [91:0]  header_fields,
  output logic [7:0]   header_partition,
  input  logic         slot_pop
);

  // Stored header without its reserved bits: tag, source and context in
  // [59:0], message descriptor in [91:60]
  tme_top_slot_buffer #(
    .WIDTH (92)
  ) u_buffer (
    .clk                (clk),
    .rst                (rst),
    .reset_ahead        (reset_ahead),
    .scan_en            (scan_en),
    .accept_enable      (accept_enable),
    .in_valid           (nh_valid),
    .in_data            ({nh_data[95:64], nh_data[59:0]}),
    .in_ready           (nh_ready),
    .partner_port_valid (host_port_valid),
    .port_valid         (port_valid),
    .slot_valid         (slot_valid),
    .head_present       (header_present),
    .head_data          (header_fields),
    .head_partition     (header_partition),
    .port_data          (),
    .port_mark          (1'b0),
    .head_mark          (),
    .slot_pop           (slot_pop)
  );

endmodule
