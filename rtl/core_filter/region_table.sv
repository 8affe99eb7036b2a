// Region table: the regions that no other core caches, held as tags in flops.
// Four comparators see every entry in parallel: the snoop port, the inval port, the
// miss port and the allocation's duplicate check. A match on the snoop port or the
// inval port is registered and clears the entry one cycle later, and searches in
// that cycle already mask it out. An allocation writes at the end of its cycle into
// the first free entry, or else the round-robin victim.

module region_table
  import core_filter_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    snoop_search_valid,
  input  logic [REGION_WIDTH-1:0] snoop_search_region,

  input  logic                    inval_search_valid,
  input  logic [REGION_WIDTH-1:0] inval_search_region,

  input  logic [REGION_WIDTH-1:0] miss_search_region,
  output logic                    miss_search_hit,

  input  logic                    allocate_valid,
  input  logic [REGION_WIDTH-1:0] allocate_region
);

  localparam int unsigned ENTRIES = REGION_TABLE_ENTRIES;
  localparam int unsigned GROUP_SIZE = 8;
  localparam int unsigned GROUPS = (ENTRIES + GROUP_SIZE - 1) / GROUP_SIZE;
  localparam int unsigned PADDED = GROUPS * GROUP_SIZE;

  logic [ENTRIES-1:0]            entry_valid;
  logic [ENTRIES-1:0]            snoop_equal;
  logic [ENTRIES-1:0]            inval_equal;
  logic [ENTRIES-1:0]            miss_equal;
  logic [ENTRIES-1:0]            allocate_equal;
  logic [ENTRIES-1:0]            snoop_invalidate;
  logic [ENTRIES-1:0]            inval_invalidate;
  logic [ENTRIES-1:0]            surviving;
  logic [ENTRIES-1:0]            free_entry;
  logic [PADDED-1:0]             free_padded;
  logic [GROUPS-1:0]             group_free;
  logic [GROUPS-1:0]             first_group;
  logic [PADDED-1:0]             first_free_padded;
  logic [ENTRIES-1:0]            first_free;
  logic [ENTRIES-1:0]            victim;
  logic [ENTRIES-1:0]            write_entry;
  logic [ENTRY_NUMBER_WIDTH-1:0] victim_number;
  logic                          any_free;
  logic                          allocate_present;
  logic                          snoop_same_region;
  logic                          inval_same_region;
  logic                          allocate_write;

  // Tag entries and compares
  for (genvar i = 0; i < ENTRIES; i++) begin : gen_entry
    logic                    tag_clk;
    logic [REGION_WIDTH-1:0] tag;

    clock_gate u_tag_gate (
      .clk         (clk),
      .enable      (write_entry[i]),
      .test_enable (scan_en),
      .gated_clk   (tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      tag <= allocate_region;
    end

    assign snoop_equal[i] = tag == snoop_search_region;
    assign inval_equal[i] = tag == inval_search_region;
    assign miss_equal[i] = tag == miss_search_region;
    assign allocate_equal[i] = tag == allocate_region;
  end

  // Entries left after the invalidations applied at this edge
  assign surviving = entry_valid & ~snoop_invalidate & ~inval_invalidate;

  assign miss_search_hit = |(miss_equal & surviving);

  // Allocation
  // A snoop or inval captured at the same edge as the allocation carries a region
  // that crossed the west edge first, so it wins and the allocation is dropped.
  assign allocate_present = |(allocate_equal & surviving);
  assign snoop_same_region = snoop_search_valid & (allocate_region == snoop_search_region);
  assign inval_same_region = inval_search_valid & (allocate_region == inval_search_region);
  assign allocate_write = allocate_valid & ~allocate_present & ~snoop_same_region & ~inval_same_region;

  // Replacement
  assign free_entry = ~surviving;
  assign any_free = |free_entry;
  assign victim = ENTRIES'(1) << victim_number;
  assign write_entry = allocate_write ? (any_free ? first_free : victim) : '0;

  // First free entry, searched in groups of eight
  // A flat search would be one long carry chain in front of the tag clock gates,
  // so the groups are searched side by side.
  assign free_padded = PADDED'(free_entry);

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_free[g] = |free_padded[g * GROUP_SIZE +: GROUP_SIZE];
    end
  end

  assign first_group = group_free & -group_free;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      first_free_padded[g * GROUP_SIZE +: GROUP_SIZE] = {GROUP_SIZE{first_group[g]}} & free_padded[g * GROUP_SIZE +: GROUP_SIZE] & -free_padded[g * GROUP_SIZE +: GROUP_SIZE];
    end
  end

  assign first_free = first_free_padded[ENTRIES-1:0];

  // Victim pointer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      victim_number <= '0;
    end else if (allocate_write && !any_free) begin
      victim_number <= (victim_number == ENTRY_NUMBER_WIDTH'(ENTRIES - 1)) ? '0 : victim_number + 1'b1;
    end
  end

  // Valid bits
  // The allocation wins over an invalidation of the old contents at the same edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= surviving | write_entry;
    end
  end

  // Pending invalidations
  // An entry rewritten at this edge is taken out, so the search of its old
  // contents cannot clear the new region one cycle later.
  always_ff @(posedge clk) begin
    snoop_invalidate <= {ENTRIES{snoop_search_valid}} & snoop_equal & surviving & ~write_entry;
    inval_invalidate <= {ENTRIES{inval_search_valid}} & inval_equal & surviving & ~write_entry;
  end

endmodule
