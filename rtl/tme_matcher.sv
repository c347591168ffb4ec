// One matcher partition: headers search the PRQ and are stored in the UMQ on
// a miss, posted receives search the UMQ and are stored in the PRQ. Each
// arrival cycle's header and post form one slot (header first), which is
// compared against the row registers of its lists and then resolved in a
// one-cycle loop, so the next slot sees the previous removal. A request takes
// an older one of the other kind still in flight by finding it in the tail
// row once it is appended, except within a slot, where the post takes the
// header directly. Completions leave through a credit-controlled queue.
module tme_matcher
  import tme_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out,
  input  logic         hdr_valid,
  input  logic [127:0] hdr_data,
  output logic         hdr_credit,
  input  logic         post_valid,
  input  logic [127:0] post_data,
  output logic         post_credit,
  output logic         cpl_valid,
  output logic [127:0] cpl_data,
  input  logic         cpl_credit,
  input  logic         cfg_inject_prq,
  input  logic         cfg_inject_umq,
  output logic         evt_overflow,
  output logic         evt_parity,
  output logic [10:0]  occ_prq,
  output logic [10:0]  occ_umq
);

  // Only two and four lanes divide the four key memories of a list
  generate
    if (LANES != 2 && LANES != 4) begin : g_lanes_unsupported
      tme_matcher_lanes_must_be_2_or_4 u_unsupported ();
    end
  endgenerate

  // Scan chains are stitched in layout
  assign scan_out = 2'b00;

  // Reset, registered at the pin like every other input. Each list and the
  // completion queue get their own copy, to keep the fan-out of each small.
  logic reset;
  logic prq_reset;
  logic umq_reset;
  logic completion_reset;

  always_ff @(posedge clk) begin
    reset            <= rst;
    prq_reset        <= rst;
    umq_reset        <= rst;
    completion_reset <= rst;
  end

  // Header: tag, source, context, message descriptor
  localparam int HEADER_BITS = 92;
  // Post: tag, source, context, wildcards, receive buffer
  localparam int POST_BITS   = 94;

  logic                   header_empty;
  logic                   header_full_unused;
  logic [HEADER_BITS-1:0] header_head;
  logic                   post_empty;
  logic                   post_full_unused;
  logic [POST_BITS-1:0]   post_head;
  logic                   order_empty;
  logic                   order_full_unused;
  logic [1:0]             order_head;
  logic                   slot_load;
  logic                   slot_from_fifo;
  logic                   slot_bypass;
  logic                   header_in_valid;
  logic [HEADER_BITS-1:0] header_in;
  logic                   post_in_valid;
  logic [POST_BITS-1:0]   post_in;
  logic                   header_in_clk;
  logic                   post_in_clk;
  logic [1:0]             slot_kinds;
  logic [HEADER_BITS-1:0] slot_header;
  logic [POST_BITS-1:0]   slot_post;
  logic                   compare_valid;
  logic                   resolve_accept;

  // Input registers
  tme_clock_gate u_header_in_gate (
    .clk         (clk),
    .enable      (hdr_valid),
    .test_enable (scan_en),
    .gated_clk   (header_in_clk)
  );

  tme_clock_gate u_post_in_gate (
    .clk         (clk),
    .enable      (post_valid),
    .test_enable (scan_en),
    .gated_clk   (post_in_clk)
  );

  always_ff @(posedge header_in_clk) begin
    header_in <= {hdr_data[95:64], hdr_data[59:0]};
  end

  always_ff @(posedge post_in_clk) begin
    post_in <= {post_data[95:64], post_data[61:0]};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      header_in_valid <= 1'b0;
      post_in_valid   <= 1'b0;
    end else begin
      header_in_valid <= hdr_valid;
      post_in_valid   <= post_valid;
    end
  end

  // A slot goes straight from the input registers to the compare stage when
  // no older slot waits, else it is queued
  assign slot_from_fifo = ~order_empty;
  assign slot_bypass    = order_empty & (header_in_valid | post_in_valid) & (~compare_valid | resolve_accept);
  assign slot_load      = (slot_from_fifo & (~compare_valid | resolve_accept)) | slot_bypass;
  assign slot_kinds     = slot_from_fifo ? order_head : {post_in_valid, header_in_valid};
  assign slot_header    = slot_from_fifo ? header_head : header_in;
  assign slot_post      = slot_from_fifo ? post_head : post_in;

  // Input FIFOs and arrival order
  tme_fifo #(.WIDTH(HEADER_BITS), .DEPTH(HDR_DEPTH)) u_header_fifo (
    .clk       (clk),
    .rst       (reset),
    .scan_en   (scan_en),
    .push      (header_in_valid & ~slot_bypass),
    .push_data (header_in),
    .pop       (slot_load & slot_from_fifo & order_head[0]),
    .pop_data  (header_head),
    .empty     (header_empty),
    .full      (header_full_unused)
  );

  tme_fifo #(.WIDTH(POST_BITS), .DEPTH(POST_DEPTH)) u_post_fifo (
    .clk       (clk),
    .rst       (reset),
    .scan_en   (scan_en),
    .push      (post_in_valid & ~slot_bypass),
    .push_data (post_in),
    .pop       (slot_load & slot_from_fifo & order_head[1]),
    .pop_data  (post_head),
    .empty     (post_empty),
    .full      (post_full_unused)
  );

  tme_fifo #(.WIDTH(2), .DEPTH(HDR_DEPTH + POST_DEPTH)) u_order_fifo (
    .clk       (clk),
    .rst       (reset),
    .scan_en   (scan_en),
    .push      ((header_in_valid | post_in_valid) & ~slot_bypass),
    .push_data ({post_in_valid, header_in_valid}),
    .pop       (slot_load & slot_from_fifo),
    .pop_data  (order_head),
    .empty     (order_empty),
    .full      (order_full_unused)
  );

  // Credit return
  always_ff @(posedge clk) begin
    if (reset) begin
      hdr_credit  <= 1'b0;
      post_credit <= 1'b0;
    end else begin
      hdr_credit  <= slot_load & slot_kinds[0];
      post_credit <= slot_load & slot_kinds[1];
    end
  end

  // Compare stage registers
  logic        compare_has_header;
  logic        compare_has_post;
  logic [31:0] compare_header_tag;
  logic [15:0] compare_header_source;
  logic [11:0] compare_header_context;
  logic [31:0] compare_header_descriptor;
  logic [31:0] compare_post_tag;
  logic [15:0] compare_post_source;
  logic [11:0] compare_post_context;
  logic        compare_post_wild_source;
  logic        compare_post_wild_tag;
  logic [31:0] compare_post_buffer;

  logic compare_clk;

  tme_clock_gate u_compare_gate (
    .clk         (clk),
    .enable      (slot_load),
    .test_enable (scan_en),
    .gated_clk   (compare_clk)
  );

  always_ff @(posedge compare_clk) begin
    compare_header_tag        <= slot_header[31:0];
    compare_header_source     <= slot_header[47:32];
    compare_header_context    <= slot_header[59:48];
    compare_header_descriptor <= slot_header[91:60];
    compare_post_tag          <= slot_post[31:0];
    compare_post_source       <= slot_post[47:32];
    compare_post_context      <= slot_post[59:48];
    compare_post_wild_source  <= slot_post[60];
    compare_post_wild_tag     <= slot_post[61];
    compare_post_buffer       <= slot_post[93:62];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      compare_valid      <= 1'b0;
      compare_has_header <= 1'b0;
      compare_has_post   <= 1'b0;
    end else if (slot_load) begin
      compare_valid      <= 1'b1;
      compare_has_header <= slot_kinds[0];
      compare_has_post   <= slot_kinds[1];
    end else if (resolve_accept) begin
      compare_valid      <= 1'b0;
      compare_has_header <= 1'b0;
      compare_has_post   <= 1'b0;
    end
  end

  // Resolve stage registers
  logic        resolve_valid;
  logic        resolve_header_pending;
  logic        resolve_post_pending;
  logic        resolve_post_takes_header;
  logic [31:0] resolve_header_tag;
  logic [15:0] resolve_header_source;
  logic [11:0] resolve_header_context;
  logic [31:0] resolve_header_descriptor;
  logic [31:0] resolve_post_tag;
  logic [15:0] resolve_post_source;
  logic [11:0] resolve_post_context;
  logic        resolve_post_wild_source;
  logic        resolve_post_wild_tag;
  logic [31:0] resolve_post_buffer;
  logic [1:0]  resolve_header_parity;
  logic [1:0]  resolve_post_parity;

  // In-flight matches of the compare slot against older requests
  logic header_takes_resolve_post;
  logic post_takes_resolve_header;
  logic post_takes_compare_header;

  assign header_takes_resolve_post = (compare_header_context == resolve_post_context)
                                   & (resolve_post_wild_source | (compare_header_source == resolve_post_source))
                                   & (resolve_post_wild_tag | (compare_header_tag == resolve_post_tag));
  assign post_takes_resolve_header = (resolve_header_context == compare_post_context)
                                   & (compare_post_wild_source | (resolve_header_source == compare_post_source))
                                   & (compare_post_wild_tag | (resolve_header_tag == compare_post_tag));
  assign post_takes_compare_header = compare_has_header
                                   & (compare_header_context == compare_post_context)
                                   & (compare_post_wild_source | (compare_header_source == compare_post_source))
                                   & (compare_post_wild_tag | (compare_header_tag == compare_post_tag));

  // Lists
  logic        prq_found;
  logic        prq_bad;
  logic        prq_miss;
  logic [63:0] prq_key;
  logic [31:0] prq_descriptor;
  logic        prq_append_request;
  logic        prq_append_valid;
  logic [63:0] prq_append_key;
  logic        prq_append_ready;
  logic        prq_full;
  logic [10:0] prq_count;
  logic        prq_search_hold;
  logic        prq_inflight;

  logic        umq_found;
  logic        umq_bad;
  logic        umq_miss;
  logic [63:0] umq_key;
  logic [31:0] umq_descriptor;
  logic        umq_append_request;
  logic        umq_append_valid;
  logic [63:0] umq_append_key;
  logic        umq_append_ready;
  logic        umq_full;
  logic [10:0] umq_count;
  logic        umq_search_hold;
  logic        umq_inflight;

  logic        room;
  logic        header_enable;
  logic        post_enable;
  logic        header_done;
  logic        post_done;
  logic        header_hit;
  logic        post_hit;
  logic        post_takes_header;
  logic        header_overflow;
  logic        post_overflow;
  logic        prq_full_for_post;
  logic        inject_prq;
  logic        inject_umq;
  logic        resolve_finish;

  tme_list #(.LANES(LANES)) u_prq (
    .clk                 (clk),
    .rst                 (prq_reset),
    .scan_en             (scan_en),
    .compare_tag         (compare_header_tag),
    .compare_source      (compare_header_source),
    .compare_context     (compare_header_context),
    .compare_wild_source (1'b0),
    .compare_wild_tag    (1'b0),
    .search_tag          (resolve_header_tag),
    .search_source       (resolve_header_source),
    .search_context      (resolve_header_context),
    .search_wild_source  (1'b0),
    .search_wild_tag     (1'b0),
    .search_load         (resolve_accept & compare_has_header),
    .search_active       (resolve_valid & resolve_header_pending),
    .search_enable       (header_enable),
    .search_hold         (prq_search_hold),
    .search_inflight     (prq_inflight),
    .result_found        (prq_found),
    .result_bad          (prq_bad),
    .result_miss         (prq_miss),
    .result_key          (prq_key),
    .result_descriptor   (prq_descriptor),
    .append_request      (prq_append_request),
    .append_valid        (prq_append_valid),
    .append_key          (prq_append_key),
    .append_descriptor   (resolve_post_buffer),
    .append_ready        (prq_append_ready),
    .full                (prq_full),
    .count               (prq_count)
  );

  tme_list #(.LANES(LANES)) u_umq (
    .clk                 (clk),
    .rst                 (umq_reset),
    .scan_en             (scan_en),
    .compare_tag         (compare_post_tag),
    .compare_source      (compare_post_source),
    .compare_context     (compare_post_context),
    .compare_wild_source (compare_post_wild_source),
    .compare_wild_tag    (compare_post_wild_tag),
    .search_tag          (resolve_post_tag),
    .search_source       (resolve_post_source),
    .search_context      (resolve_post_context),
    .search_wild_source  (resolve_post_wild_source),
    .search_wild_tag     (resolve_post_wild_tag),
    .search_load         (resolve_accept & compare_has_post),
    .search_active       (resolve_valid & resolve_post_pending),
    .search_enable       (post_enable),
    .search_hold         (umq_search_hold),
    .search_inflight     (umq_inflight),
    .result_found        (umq_found),
    .result_bad          (umq_bad),
    .result_miss         (umq_miss),
    .result_key          (umq_key),
    .result_descriptor   (umq_descriptor),
    .append_request      (umq_append_request),
    .append_valid        (umq_append_valid),
    .append_key          (umq_append_key),
    .append_descriptor   (resolve_header_descriptor),
    .append_ready        (umq_append_ready),
    .full                (umq_full),
    .count               (umq_count)
  );

  // Header part of the slot
  assign header_enable   = resolve_valid & resolve_header_pending & room;
  assign header_hit      = prq_found & ~prq_bad;
  assign header_overflow = prq_miss & umq_full;

  // The post of the same slot takes the header when both miss their lists and
  // the header would be stored with good parity
  assign post_takes_header = header_enable & resolve_post_pending & resolve_post_takes_header
                           & prq_miss & ~umq_full & ~inject_umq & umq_miss;

  assign umq_append_request = header_enable & prq_miss & ~umq_full & ~post_takes_header;
  assign umq_append_valid   = umq_append_request & umq_append_ready;
  assign header_done        = header_enable & (header_hit | header_overflow | post_takes_header | umq_append_valid);

  // Post part: waits for the header of its slot, and one cycle more when that
  // header is stored with injected parity. A bad entry is removed by every
  // younger search that reaches it, matching or not, so the post must find it
  // in the tail row.
  assign post_enable = resolve_valid & resolve_post_pending & room
                     & (~resolve_header_pending | (header_done & ~(umq_append_valid & (resolve_post_takes_header | inject_umq))));

  assign post_hit          = umq_found & ~umq_bad;
  assign prq_full_for_post = prq_full & ~(header_enable & header_hit);
  assign post_overflow     = umq_miss & ~post_takes_header & prq_full_for_post;

  assign prq_append_request = post_enable & umq_miss & ~post_takes_header & ~prq_full_for_post;
  assign prq_append_valid   = prq_append_request & prq_append_ready;
  assign post_done          = post_takes_header
                            | (post_enable & (post_hit | post_overflow | prq_append_valid));

  assign resolve_finish = resolve_valid & (~resolve_header_pending | header_done) & (~resolve_post_pending | post_done);
  assign resolve_accept = compare_valid & (~resolve_valid | resolve_finish);

  assign prq_search_hold = resolve_valid & resolve_header_pending & ~header_done;
  assign umq_search_hold = resolve_valid & resolve_post_pending & ~post_done;
  assign prq_inflight    = resolve_accept & compare_has_header & header_takes_resolve_post;
  assign umq_inflight    = resolve_accept ? (compare_has_post & post_takes_resolve_header) : resolve_post_takes_header;

  // Parity injection
  logic inject_prq_request;
  logic inject_umq_request;

  always_ff @(posedge clk) begin
    if (reset) begin
      inject_prq_request <= 1'b0;
      inject_umq_request <= 1'b0;
      inject_prq         <= 1'b0;
      inject_umq         <= 1'b0;
    end else begin
      inject_prq_request <= cfg_inject_prq;
      inject_umq_request <= cfg_inject_umq;
      inject_prq         <= inject_prq_request | (inject_prq & ~prq_append_valid);
      inject_umq         <= inject_umq_request | (inject_umq & ~umq_append_valid);
    end
  end

  logic [61:0] prq_append_fields;
  logic [61:0] umq_append_fields;

  assign prq_append_fields = {resolve_post_wild_tag, resolve_post_wild_source, resolve_post_context, resolve_post_source, resolve_post_tag};
  assign umq_append_fields = {2'b00, resolve_header_context, resolve_header_source, resolve_header_tag};
  assign prq_append_key    = {resolve_post_parity[1], resolve_post_parity[0] ^ inject_prq, prq_append_fields};
  assign umq_append_key    = {resolve_header_parity[1], resolve_header_parity[0] ^ inject_umq, umq_append_fields};

  // Resolve stage update; the parity of a key that may be appended is
  // computed on the way in, away from the append path
  logic resolve_clk;

  tme_clock_gate u_resolve_gate (
    .clk         (clk),
    .enable      (resolve_accept),
    .test_enable (scan_en),
    .gated_clk   (resolve_clk)
  );

  always_ff @(posedge resolve_clk) begin
    resolve_header_tag         <= compare_header_tag;
    resolve_header_source      <= compare_header_source;
    resolve_header_context     <= compare_header_context;
    resolve_header_descriptor  <= compare_header_descriptor;
    resolve_post_tag           <= compare_post_tag;
    resolve_post_source        <= compare_post_source;
    resolve_post_context       <= compare_post_context;
    resolve_post_wild_source   <= compare_post_wild_source;
    resolve_post_wild_tag      <= compare_post_wild_tag;
    resolve_post_buffer        <= compare_post_buffer;
    resolve_header_parity      <= {^{compare_header_context, compare_header_source}, ^compare_header_tag};
    resolve_post_parity        <= {^{compare_post_wild_tag, compare_post_wild_source, compare_post_context, compare_post_source},
                                   ^compare_post_tag};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      resolve_valid             <= 1'b0;
      resolve_header_pending    <= 1'b0;
      resolve_post_pending      <= 1'b0;
      resolve_post_takes_header <= 1'b0;
    end else if (resolve_accept) begin
      resolve_valid             <= 1'b1;
      resolve_header_pending    <= compare_has_header;
      resolve_post_pending      <= compare_has_post;
      resolve_post_takes_header <= compare_has_post & post_takes_compare_header;
    end else begin
      resolve_header_pending <= resolve_header_pending & ~header_done;
      resolve_post_pending   <= resolve_post_pending & ~post_done;
      resolve_valid          <= resolve_valid & ~resolve_finish;
    end
  end

  // Completion format
  logic         header_completion;
  logic         post_completion;
  logic [127:0] header_format;
  logic [127:0] post_format;

  assign header_completion = header_enable & (prq_found | header_overflow);
  assign post_completion   = post_takes_header | (post_enable & (umq_found | post_overflow));

  always_comb begin
    if (prq_found & prq_bad)
      header_format = {32'd0, prq_descriptor, 1'b0, 1'b0, CPL_PARITY_ERROR, prq_key[59:0]};
    else if (prq_found)
      header_format = {resolve_header_descriptor, prq_descriptor, 1'b0, 1'b0, CPL_RECEIVE_MATCHED,
                       resolve_header_context, resolve_header_source, resolve_header_tag};
    else
      header_format = {resolve_header_descriptor, 32'd0, 1'b0, 1'b1, CPL_OVERFLOW,
                       resolve_header_context, resolve_header_source, resolve_header_tag};
  end

  always_comb begin
    if (post_takes_header)
      post_format = {resolve_header_descriptor, resolve_post_buffer, 1'b0, 1'b0, CPL_UNEXPECTED_MATCHED,
                     resolve_header_context, resolve_header_source, resolve_header_tag};
    else if (umq_found & umq_bad)
      post_format = {umq_descriptor, 32'd0, 1'b0, 1'b1, CPL_PARITY_ERROR, umq_key[59:0]};
    else if (umq_found)
      post_format = {umq_descriptor, resolve_post_buffer, 1'b0, 1'b0, CPL_UNEXPECTED_MATCHED, umq_key[59:0]};
    else
      post_format = {32'd0, resolve_post_buffer, 1'b0, 1'b0, CPL_OVERFLOW,
                     resolve_post_context, resolve_post_source, resolve_post_tag};
  end

  logic         first_valid;
  logic [127:0] first_data;
  logic         second_valid;
  logic [127:0] second_data;
  logic         format_enable;
  logic         format_clk;

  assign format_enable = header_completion | post_completion;

  tme_clock_gate u_format_gate (
    .clk         (clk),
    .enable      (format_enable),
    .test_enable (scan_en),
    .gated_clk   (format_clk)
  );

  // The header's completion goes first, so a lone one always takes the first slot
  always_ff @(posedge format_clk) begin
    first_data  <= header_completion ? header_format : post_format;
    second_data <= post_format;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      first_valid  <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      first_valid  <= header_completion | post_completion;
      second_valid <= header_completion & post_completion;
    end
  end

  tme_matcher_completion #(.DEPTH(4), .CREDITS(CPL_CREDITS)) u_completion (
    .clk           (clk),
    .rst           (completion_reset),
    .scan_en       (scan_en),
    .first_valid   (first_valid),
    .first_data    (first_data),
    .second_valid  (second_valid),
    .second_data   (second_data),
    .credit_return (cpl_credit),
    .room          (room),
    .cpl_valid     (cpl_valid),
    .cpl_data      (cpl_data),
    .evt_overflow  (evt_overflow),
    .evt_parity    (evt_parity)
  );

  // Occupancy
  always_ff @(posedge clk) begin
    if (reset) begin
      occ_prq <= '0;
      occ_umq <= '0;
    end else begin
      occ_prq <= prq_count;
      occ_umq <= umq_count;
    end
  end

endmodule
