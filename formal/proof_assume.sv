// Assumption read apart from the wrappers, whose RTL is read without its own SVA

module proof_assume (
  input logic condition
);

  always_comb begin
    assume (condition);
  end

endmodule
