// Reset synchronizer: asynchronous active-low reset in, synchronized active-low reset out

module reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  output logic rst_sync_n
);

  // No ASAP7 scan flop has an asynchronous clear, so the reset is taken in
  // through a plain synchronizer and both edges are synchronous. rst_sync_n
  // falls and rises two clk edges after rst_async_n, and only while clk
  // runs. To give the logic behind it N cycles of reset, rst_async_n must
  // be held low for at least N + 1 clk periods, the extra period covering
  // a first sample that lands on the falling edge of rst_async_n.
  sync_cell u_sync (
    .clk (clk),
    .d   (rst_async_n),
    .q   (rst_sync_n)
  );

endmodule
