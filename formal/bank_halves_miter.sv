// Count table bank of two 64-row halves against the single-macro bank, on the same inputs

module bank_halves_miter (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask
);

  logic [63:0] halves_read_data;
  logic [63:0] single_read_data;
  logic        started = 1'b0;
  logic        read_seen = 1'b0;

  ram_128x64_halves u_halves (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (halves_read_data),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .write_mask    (write_mask)
  );

  ram_128x64_single u_single (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (single_read_data),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .write_mask    (write_mask)
  );

  always_ff @(posedge clk) begin
    started <= 1'b1;
    if (read_enable)
      read_seen <= 1'b1;
  end

  // Row by row contents
  // Lower half rows hold bank rows 0 to 63 and upper half rows 64 to 127.
  logic same_rows;

  always_comb begin
    same_rows = 1'b1;
    for (int row = 0; row < 64; row++) begin
      same_rows = same_rows
                && u_halves.u_lower.rows[row] == u_single.u_macro.rows[row]
                && u_halves.u_upper.rows[row] == u_single.u_macro.rows[row + 64];
    end
  end

  // Same unknown contents at the start
  proof_assume u_same_start (.condition (started || same_rows));

`ifndef OUTPUTS_ONLY
  // Contents, the induction invariant
  proof_assert u_same_rows (.condition (same_rows));
`endif

  // Read data, unknown in both banks until the first read
  proof_assert u_same_read_data (.condition (!read_seen || halves_read_data == single_read_data));

endmodule
