// Host post port: port register, skid buffer, and the split into receives and sends
module tme_host_in (
  input  logic         clk,
  input  logic         rst,
  input  logic         reset_ahead,
  input  logic         scan_en,
  input  logic         accept_enable,

  input  logic         hp_valid,
  input  logic [127:0] hp_data,
  output logic         hp_ready,

  input  logic         net_port_valid,
  output logic         port_valid,

  output logic         receive_present,
  output logic [93:0]  receive_fields,
  output logic [7:0]   receive_partition,
  output logic         send_present,
  output logic [123:0] send_fields,
  output logic         send_rendezvous,
  input  logic         slot_pop,

  output logic [31:0]  port_length,
  input  logic         port_rendezvous
);

  logic         head_present;
  logic [126:0] head_data;
  logic         head_is_send;
  logic [126:0] port_data;

  // Stored post without its reserved bit 62: [61:0] key and wildcard
  // flags, [62] kind, [94:63] descriptor, [126:95] length
  tme_top_slot_buffer #(
    .WIDTH (127)
  ) u_buffer (
    .clk                (clk),
    .rst                (rst),
    .reset_ahead        (reset_ahead),
    .scan_en            (scan_en),
    .accept_enable      (accept_enable),
    .in_valid           (hp_valid),
    .in_data            ({hp_data[127:63], hp_data[61:0]}),
    .in_ready           (hp_ready),
    .partner_port_valid (net_port_valid),
    .port_valid         (port_valid),
    .slot_valid         (),
    .head_present       (head_present),
    .head_data          (head_data),
    .head_partition     (receive_partition),
    .port_data          (port_data),
    .port_mark          (port_rendezvous),
    .head_mark          (send_rendezvous),
    .slot_pop           (slot_pop)
  );

  // A send is classified by the send engine in the cycle after it was
  // accepted, against the threshold of that cycle
  assign port_length = port_data[126:95];

  // Split by kind
  assign head_is_send    = head_data[62];
  assign receive_present = head_present & !head_is_send;
  assign send_present    = head_present & head_is_send;

  // Receive: key and flags in [61:0], buffer descriptor in [93:62]
  assign receive_fields = {head_data[94:63], head_data[61:0]};

  // Send: tag, destination and context in [59:0], descriptor in [91:60],
  // length in [123:92]
  assign send_fields = {head_data[126:95], head_data[94:63], head_data[59:0]};

endmodule
