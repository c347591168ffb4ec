// Matcher inputs for the mutant proofs: functional mode only
module tme_matcher_env (
  input logic scan_en
);

  always_comb
    assume (~scan_en);

endmodule

bind tme_matcher tme_matcher_env u_env (.*);
