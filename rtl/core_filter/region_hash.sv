// Count table index of a region

module region_hash
  import core_filter_pkg::*;
(
  input  logic [REGION_WIDTH-1:0] region,
  output logic [INDEX_WIDTH-1:0]  index
);

  assign index = region_index(region);

endmodule
