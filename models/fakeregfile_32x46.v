// Simulation model of the fakeregfile_32x46 macro, written from its LEF pins and Liberty arcs

module fakeregfile_32x46 (
  input  wire        rclk,
  input  wire        ren_in,
  input  wire [4:0]  raddr_in,
  output reg  [45:0] rdata_out,
  input  wire        wclk,
  input  wire        wen_in,
  input  wire [4:0]  waddr_in,
  input  wire [45:0] wdata_in,
  input  wire [45:0] wmask_in
);

  reg [45:0] rows [0:31];

  // Synchronous read, output held while ren_in is low. A read of the row
  // written on the same edge returns the old data.
  always @(posedge rclk)
    if (ren_in)
      rdata_out <= rows[raddr_in];

  // Write, one bit for each set wmask_in bit
  always @(posedge wclk)
    if (wen_in)
      rows[waddr_in] <= (rows[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);

endmodule
