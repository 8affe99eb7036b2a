// Two-flop synchronizer for one bit

module sync_cell (
  input  logic clk,
  input  logic d,
  output logic q
);

  // No reset, on purpose. A clear would show q low for two cycles after
  // the domain's reset ends while d may be high, which a four-phase
  // handshake could take for an acknowledge. Without it q only ever
  // follows d, and the first stage feeds nothing but the second.
  (* async_reg = "true" *) logic metastable;
  (* async_reg = "true" *) logic synchronized;

  always_ff @(posedge clk) begin
    metastable   <= d;
    synchronized <= metastable;
  end

  assign q = synchronized;

endmodule
