// Assertion read apart from the wrappers, whose RTL is read without its own SVA

module proof_assert (
  input logic condition
);

  always_comb begin
    assert (condition);
  end

endmodule
