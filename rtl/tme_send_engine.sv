// Send engine: eager or rendezvous by length, send header queue and port register
module tme_send_engine (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [31:0]  threshold,

  input  logic [31:0]  classify_length,
  output logic         classify_rendezvous,

  input  logic         push,
  input  logic [123:0] push_fields,
  input  logic         push_rendezvous,
  output logic         room,

  output logic         sh_valid,
  input  logic         sh_ready,
  output logic [127:0] sh_data
);

  logic         queue_empty;
  logic         queue_full;
  logic [124:0] head_entry;
  logic         load;
  logic         take;
  logic         sh_valid_q;
  logic [127:0] sh_data_q;
  logic         data_clk;

  // Classification of the send in the host port register, eager up to and
  // including the threshold
  assign classify_rendezvous = (classify_length > threshold);

  // Sends waiting for the port register
  tme_fifo #(
    .WIDTH (125),
    .DEPTH (2)
  ) u_queue (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .push      (push),
    .push_data ({push_rendezvous, push_fields}),
    .pop       (take),
    .pop_data  (head_entry),
    .empty     (queue_empty),
    .full      (queue_full)
  );

  assign room = !queue_full;

  // Port register
  assign load = !sh_valid_q | sh_ready;
  assign take = load & !queue_empty;

  tme_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    sh_data_q <= {head_entry[123:60], 3'b000, head_entry[124], head_entry[59:0]};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sh_valid_q <= 1'b0;
    end else if (load) begin
      sh_valid_q <= !queue_empty;
    end
  end

  assign sh_valid = sh_valid_q;
  assign sh_data  = sh_data_q;

endmodule
