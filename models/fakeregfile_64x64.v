// Simulation model of the fakeregfile_64x64 macro, written from its LEF pins and Liberty arcs

module fakeregfile_64x64 (
  input  wire        rclk,
  input  wire        ren_in,
  input  wire [5:0]  raddr_in,
  output reg  [63:0] rdata_out,
  input  wire        wclk,
  input  wire        wen_in,
  input  wire [5:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in
);

  reg [63:0] rows [0:63];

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
