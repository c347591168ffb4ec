// Dispatcher: bus credits and the sixteen request bus registers
//
// The head slot goes as a whole when every part of it can go: its header
// needs a credit on the header bus of its partition, a receive one on the
// post bus of its partition, and a send room in the send engine. Each bus
// register sits below its matcher column and drives the matcher pins with
// nothing in between. Partitions arrive one-hot from the port units.
module tme_dispatcher
  import tme_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,

  input  logic                        slot_valid,
  input  logic                        header_present,
  input  logic [91:0]                 header_fields,
  input  logic [PARTITIONS-1:0]        header_partition,
  input  logic                        receive_present,
  input  logic [93:0]                 receive_fields,
  input  logic [PARTITIONS-1:0]        receive_partition,
  input  logic                        send_present,
  input  logic                        send_room,
  output logic                        slot_pop,
  output logic                        send_push,

  output logic [PARTITIONS-1:0]        hdr_valid,
  output logic [PARTITIONS-1:0][127:0] hdr_data,
  input  logic [PARTITIONS-1:0]        hdr_credit,
  output logic [PARTITIONS-1:0]        post_valid,
  output logic [PARTITIONS-1:0][127:0] post_data,
  input  logic [PARTITIONS-1:0]        post_credit
);

  localparam int HDR_COUNT_BITS  = $clog2(HDR_DEPTH + 1);
  localparam int POST_COUNT_BITS = $clog2(POST_DEPTH + 1);

  logic [PARTITIONS-1:0] header_credit_ready;
  logic [PARTITIONS-1:0] post_credit_ready;
  logic                  header_go;
  logic                  receive_go;
  logic                  send_go;
  logic                  go;

  // Slot decision
  assign header_go  = !header_present | ((header_credit_ready & header_partition) != '0);
  assign receive_go = !receive_present | ((post_credit_ready & receive_partition) != '0);
  assign send_go    = !send_present | send_room;
  assign go         = slot_valid & header_go & receive_go & send_go;

  assign slot_pop  = go;
  assign send_push = go & send_present;

  // Buses and credits per partition
  for (genvar part = 0; part < PARTITIONS; part++) begin : g_partition
    logic                       header_load;
    logic                       post_load;
    logic                       header_clk;
    logic                       post_clk;
    logic                       header_valid_q;
    logic [91:0]                header_data_q;
    logic                       post_valid_q;
    logic [93:0]                post_data_q;
    logic                       header_credit_q;
    logic                       post_credit_q;
    logic [HDR_COUNT_BITS-1:0]  header_count_q;
    logic [POST_COUNT_BITS-1:0] post_count_q;
    logic [HDR_COUNT_BITS-1:0]  header_count_next;
    logic [POST_COUNT_BITS-1:0] post_count_next;

    assign header_load = go & header_present & header_partition[part];
    assign post_load   = go & receive_present & receive_partition[part];

    // Request bus registers
    tme_clock_gate u_header_gate (
      .clk         (clk),
      .enable      (header_load),
      .test_enable (scan_en),
      .gated_clk   (header_clk)
    );

    tme_clock_gate u_post_gate (
      .clk         (clk),
      .enable      (post_load),
      .test_enable (scan_en),
      .gated_clk   (post_clk)
    );

    always_ff @(posedge header_clk) begin
      header_data_q <= header_fields;
    end

    always_ff @(posedge post_clk) begin
      post_data_q <= receive_fields;
    end

    // Credit counters. A returned credit lands in a flop and can be spent
    // in the cycle after it lands.
    assign header_count_next = header_count_q + HDR_COUNT_BITS'(header_credit_q) - HDR_COUNT_BITS'(header_load);
    assign post_count_next   = post_count_q + POST_COUNT_BITS'(post_credit_q) - POST_COUNT_BITS'(post_load);

    always_ff @(posedge clk) begin
      if (rst) begin
        header_valid_q  <= 1'b0;
        post_valid_q    <= 1'b0;
        header_credit_q <= 1'b0;
        post_credit_q   <= 1'b0;
        header_count_q  <= HDR_COUNT_BITS'(HDR_DEPTH);
        post_count_q    <= POST_COUNT_BITS'(POST_DEPTH);
      end else begin
        header_valid_q  <= header_load;
        post_valid_q    <= post_load;
        header_credit_q <= hdr_credit[part];
        post_credit_q   <= post_credit[part];
        header_count_q  <= header_count_next;
        post_count_q    <= post_count_next;
      end
    end

    assign header_credit_ready[part] = (header_count_q != '0) | header_credit_q;
    assign post_credit_ready[part]   = (post_count_q != '0) | post_credit_q;

    // Only the bits a matcher reads are registered, the rest are tied low
    assign hdr_valid[part]  = header_valid_q;
    assign hdr_data[part]   = {32'd0, header_data_q[91:60], 4'd0, header_data_q[59:0]};
    assign post_valid[part] = post_valid_q;
    assign post_data[part]  = {32'd0, post_data_q[93:62], 2'd0, post_data_q[61:0]};
  end

endmodule
