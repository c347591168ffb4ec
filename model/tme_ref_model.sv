// Reference model of one matcher and of the send classification
`timescale 1ns/1ps
package tme_ref_pkg;

  localparam int LIST_LIMIT = 1024;

  // Completion kinds
  localparam logic [1:0] KIND_RECEIVE_MATCHED    = 2'd0;
  localparam logic [1:0] KIND_UNEXPECTED_MATCHED = 2'd1;
  localparam logic [1:0] KIND_OVERFLOW           = 2'd2;
  localparam logic [1:0] KIND_PARITY_ERROR       = 2'd3;

  // The argument is named ctx because "context" is a SystemVerilog keyword
  function automatic logic [2:0] partition_of(logic [11:0] ctx);
    return ctx[2:0] ^ ctx[5:3] ^ ctx[8:6] ^ ctx[11:9];
  endfunction

  // Send header: eager up to the threshold, rendezvous above it
  function automatic logic [127:0] send_header(logic [127:0] post, logic [31:0] threshold);
    logic [127:0] header;
    header = '0;
    header[59:0]    = post[59:0];
    header[60]      = post[127:96] > threshold;
    header[95:64]   = post[95:64];
    header[127:96]  = post[127:96];
    return header;
  endfunction

  // Key with both parity bits set for even parity
  function automatic logic [63:0] make_key(logic [127:0] data, bit with_wildcards);
    logic [63:0] key;
    key = '0;
    key[59:0] = data[59:0];
    if (with_wildcards)
      key[61:60] = data[61:60];
    key[62] = ^key[31:0];
    key[63] = ^key[61:32];
    return key;
  endfunction

  function automatic bit key_parity_ok(logic [63:0] key);
    return (^{key[31:0], key[62]} == 1'b0) && (^{key[61:32], key[63]} == 1'b0);
  endfunction

  // A request matches an entry within one context; either side's wildcard
  // flags apply, and only one side ever carries them
  function automatic bit key_match(logic [63:0] entry, logic [63:0] request);
    bit any_source;
    bit any_tag;
    any_source = entry[60] | request[60];
    any_tag    = entry[61] | request[61];
    return entry[59:48] == request[59:48]
        && (any_source || entry[47:32] == request[47:32])
        && (any_tag || entry[31:0] == request[31:0]);
  endfunction

  function automatic logic [127:0] completion(logic [1:0] kind, bit list, logic [47:0] tag_source,
                                              logic [11:0] ctx, logic [31:0] buffer,
                                              logic [31:0] message);
    logic [127:0] word;
    word = '0;
    word[47:0]    = tag_source;
    word[59:48]   = ctx;
    word[61:60]   = kind;
    word[62]      = list;
    word[95:64]   = buffer;
    word[127:96]  = message;
    return word;
  endfunction

  typedef struct packed {
    logic [63:0] key;
    logic [31:0] descriptor;
  } tme_ref_entry_t;

  class tme_ref_matcher;

    tme_ref_entry_t prq[$];
    tme_ref_entry_t umq[$];
    bit inject_prq;
    bit inject_umq;

    // Totals since reset
    int overflow_count;
    int parity_count;

    function new();
      reset();
    endfunction

    function void reset();
      prq.delete();
      umq.delete();
      inject_prq = 0;
      inject_umq = 0;
      overflow_count = 0;
      parity_count = 0;
    endfunction

    function void arm_inject(bit prq_flag, bit umq_flag);
      if (prq_flag)
        inject_prq = 1;
      if (umq_flag)
        inject_umq = 1;
    endfunction

    function int occupancy_prq();
      return prq.size();
    endfunction

    function int occupancy_umq();
      return umq.size();
    endfunction

    // Scan one list oldest first: drop bad-parity entries with a parity
    // completion each, and remove the first match into found
    function bit scan(bit umq_side, logic [63:0] request, ref logic [127:0] completions[$],
                      output tme_ref_entry_t found);
      int index;
      tme_ref_entry_t entry;
      index = 0;
      found = '0;
      while (index < (umq_side ? umq.size() : prq.size())) begin
        entry = umq_side ? umq[index] : prq[index];
        if (!key_parity_ok(entry.key)) begin
          completions.push_back(completion(KIND_PARITY_ERROR, umq_side, entry.key[47:0],
                                           entry.key[59:48],
                                           umq_side ? 32'h0 : entry.descriptor,
                                           umq_side ? entry.descriptor : 32'h0));
          parity_count++;
          if (umq_side)
            umq.delete(index);
          else
            prq.delete(index);
        end else if (key_match(entry.key, request)) begin
          found = entry;
          if (umq_side)
            umq.delete(index);
          else
            prq.delete(index);
          return 1;
        end else begin
          index++;
        end
      end
      return 0;
    endfunction

    function void append(bit umq_side, logic [63:0] key, logic [31:0] descriptor);
      tme_ref_entry_t entry;
      entry.key = key;
      entry.descriptor = descriptor;
      if (umq_side) begin
        if (inject_umq)
          entry.key[62] = ~entry.key[62];
        inject_umq = 0;
        umq.push_back(entry);
      end else begin
        if (inject_prq)
          entry.key[62] = ~entry.key[62];
        inject_prq = 0;
        prq.push_back(entry);
      end
    endfunction

    // Network header: search the PRQ, else store in the UMQ
    function void header(logic [127:0] data, ref logic [127:0] completions[$]);
      logic [63:0] key;
      tme_ref_entry_t found;
      key = make_key(data, 0);
      if (scan(0, key, completions, found)) begin
        completions.push_back(completion(KIND_RECEIVE_MATCHED, 0, data[47:0], data[59:48],
                                         found.descriptor, data[95:64]));
      end else if (umq.size() >= LIST_LIMIT) begin
        completions.push_back(completion(KIND_OVERFLOW, 1, data[47:0], data[59:48],
                                         32'h0, data[95:64]));
        overflow_count++;
      end else begin
        append(1, key, data[95:64]);
      end
    endfunction

    // Posted receive: search the UMQ, else store in the PRQ
    function void post(logic [127:0] data, ref logic [127:0] completions[$]);
      logic [63:0] key;
      tme_ref_entry_t found;
      key = make_key(data, 1);
      if (scan(1, key, completions, found)) begin
        completions.push_back(completion(KIND_UNEXPECTED_MATCHED, 0, found.key[47:0],
                                         found.key[59:48], data[95:64], found.descriptor));
      end else if (prq.size() >= LIST_LIMIT) begin
        completions.push_back(completion(KIND_OVERFLOW, 0, data[47:0], data[59:48],
                                         data[95:64], 32'h0));
        overflow_count++;
      end else begin
        append(0, key, data[95:64]);
      end
    endfunction

  endclass

endpackage
