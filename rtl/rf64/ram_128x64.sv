// Count table bank of the 64-row derivative: two fakeregfile_64x64 halves,
// with the ports and timing of the single-macro bank.
//
// Address bit 6 picks the half. Only the addressed half sees its read or
// write enable. The half of the last read is registered with the read, so
// the muxed read data stays valid from the cycle after the address until
// the next read, as the macro's own output does.

module ram_128x64 (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask
);

  logic        read_upper;
  logic [63:0] lower_data;
  logic [63:0] upper_data;

  always_ff @(posedge clk)
    if (read_enable)
      read_upper <= read_address[6];

  assign read_data = read_upper ? upper_data : lower_data;

  fakeregfile_64x64 u_lower (
    .rclk      (clk),
    .ren_in    (read_enable & ~read_address[6]),
    .raddr_in  (read_address[5:0]),
    .rdata_out (lower_data),
    .wclk      (clk),
    .wen_in    (write_enable & ~write_address[6]),
    .waddr_in  (write_address[5:0]),
    .wdata_in  (write_data),
    .wmask_in  (write_mask)
  );

  fakeregfile_64x64 u_upper (
    .rclk      (clk),
    .ren_in    (read_enable & read_address[6]),
    .raddr_in  (read_address[5:0]),
    .rdata_out (upper_data),
    .wclk      (clk),
    .wen_in    (write_enable & write_address[6]),
    .waddr_in  (write_address[5:0]),
    .wdata_in  (write_data),
    .wmask_in  (write_mask)
  );

endmodule
