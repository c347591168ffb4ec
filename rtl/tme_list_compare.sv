// Key compare of one request against one row, with the stored parity check
module tme_list_compare #(
  parameter int LANES = 4
) (
  input  logic [31:0]            request_tag,
  input  logic [15:0]            request_source,
  input  logic [11:0]            request_context,
  input  logic                   request_wild_source,
  input  logic                   request_wild_tag,
  input  logic [LANES-1:0][63:0] row_key,
  output logic [LANES-1:0]       match,
  output logic [LANES-1:0]       parity_bad
);

  // Only one side of a compare carries wildcard flags, so they are ORed
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      match[lane] = (row_key[lane][59:48] == request_context)
                  & (request_wild_source | row_key[lane][60] | (row_key[lane][47:32] == request_source))
                  & (request_wild_tag | row_key[lane][61] | (row_key[lane][31:0] == request_tag));
      parity_bad[lane] = (^{row_key[lane][31:0], row_key[lane][62]}) | (^{row_key[lane][61:32], row_key[lane][63]});
    end
  end

endmodule
