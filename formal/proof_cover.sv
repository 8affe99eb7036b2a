// Cover read apart from the wrappers, whose RTL is read without its own SVA

module proof_cover (
  input logic condition
);

  always_comb begin
    cover (condition);
  end

endmodule
