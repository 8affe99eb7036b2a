// Reset epoch of the mesh domain, toggled as each mesh reset begins

module reset_epoch (
  input  logic clk,
  input  logic rst_n,
  input  logic running,
  output logic epoch
);

  // No reset, so that the four-state check can start this one flop from a random two-state value.
  always_ff @(posedge clk) begin
    if (!rst_n && running) begin
      epoch <= ~epoch;
    end
  end

endmodule
