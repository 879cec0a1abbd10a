// Proof claim
module proof_check (
  input wire bad
);

  // The claim is that bad never rises
  always @* assert (!bad);

endmodule
