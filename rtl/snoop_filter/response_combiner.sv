// Response slot of the request flit and the region bit.
//
// Every snoop accepted at the west port is followed through a shift register to
// its slot six cycles later, and the slot carries the region bit: the present bits
// of the partitions it may be delivered to, or a live broadcast of another local
// core. The shift register has no reset and keeps running through a mesh reset,
// and a snoop that a reset caught in flight is answered with the region present.

module response_combiner
  import snoop_filter_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic             snoop_valid,
  input  logic [CORES-1:0] snoop_deliver,
  input  logic             table_hit,
  input  logic [CORES-1:0] hub_region_present,

  output logic             response_valid,
  output logic             response_present,
  output logic [CORES-1:0] withheld
);

  // Stages 2 to 5 follow the snoop in cycles s + 2 to s + 5
  localparam int unsigned FIRST = 2;
  localparam int unsigned LAST = RESPONSE_LATENCY - 1;

  logic [LAST:FIRST]            slot_valid;
  logic [LAST:FIRST]            slot_cut;
  logic [LAST:FIRST][CORES-1:0] slot_deliver;
  logic [LAST:FIRST+1]          slot_table_hit;
  logic                         present;

  // Slot tracker, running through reset
  always_ff @(posedge clk) begin
    slot_valid[FIRST] <= snoop_valid;
    slot_cut[FIRST] <= ~rst_n;
    slot_deliver[FIRST] <= snoop_deliver;
    slot_table_hit[FIRST+1] <= table_hit;
    for (int stage = FIRST + 1; stage <= LAST; stage++) begin
      slot_valid[stage] <= slot_valid[stage-1];
      slot_cut[stage] <= slot_cut[stage-1] | ~rst_n;
      slot_deliver[stage] <= slot_deliver[stage-1];
    end
    for (int stage = FIRST + 2; stage <= LAST; stage++) begin
      slot_table_hit[stage] <= slot_table_hit[stage-1];
    end
  end

  // Region bit
  assign present = (|(hub_region_present & slot_deliver[LAST])) | slot_table_hit[LAST] | slot_cut[LAST];

  always_ff @(posedge clk) begin
    response_valid <= slot_valid[LAST];
    response_present <= slot_valid[LAST] & present;
  end

  // Withheld snoops for the statistics
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      withheld <= '0;
    end else begin
      withheld <= {CORES{slot_valid[LAST] & ~slot_cut[LAST]}} & slot_deliver[LAST] & ~hub_region_present;
    end
  end

endmodule
