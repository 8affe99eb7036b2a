// Core filter partition: count table, region table, snoop and miss paths of one core.
// The hub ports on the west side carry the ordered path from the top and the results
// back to it, and the l2 ports on the east side face the core's L2. After reset the
// count table sweeps its banks, and the east credits start a fixed delay later.

module core_filter
  import core_filter_pkg::*;
(
  input  logic                    clk_mesh,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic [3:0]              scan_in,
  output logic [3:0]              scan_out,

  input  logic                    l2_miss_valid,
  input  logic [79:0]             l2_miss_data,
  output logic                    l2_miss_credit,
  output logic                    l2_snoop_valid,
  output logic [79:0]             l2_snoop_data,
  input  logic                    l2_snoop_credit,
  input  logic                    l2_update_valid,
  input  logic [39:0]             l2_update_data,
  output logic                    l2_update_credit,

  input  logic                    hub_snoop_valid,
  input  logic [79:0]             hub_snoop_data,
  input  logic                    hub_snoop_deliver,
  input  logic                    hub_snoop_unfiltered,
  input  logic                    hub_alloc_valid,
  input  logic [37:0]             hub_alloc_region,
  input  logic                    hub_inval_valid,
  input  logic [37:0]             hub_inval_region,
  input  logic                    hub_miss_credit,
  output logic                    hub_miss_valid,
  output logic [67:0]             hub_miss_data,
  output logic                    hub_miss_hit,
  output logic                    hub_region_present,
  output logic                    hub_snoop_free,
  output logic                    hub_update_dropped
);

  localparam int unsigned DELAY_WIDTH = $clog2(CREDIT_START_DELAY);

  logic                    lookup_valid;
  logic [REGION_WIDTH-1:0] lookup_region;
  logic [INDEX_WIDTH-1:0]  lookup_index;
  logic                    count_nonzero;
  logic                    allocate_valid;
  logic [REGION_WIDTH-1:0] allocate_region;
  logic                    inval_valid;
  logic [REGION_WIDTH-1:0] inval_region;
  logic [REGION_WIDTH-1:0] miss_search_region;
  logic                    miss_search_hit;
  logic                    update_operation_valid;
  logic                    update_accepted;
  logic                    update_rejected;
  logic                    sweep_active;
  logic [DELAY_WIDTH-1:0]  start_delay;
  logic                    credits_started;
  logic                    credit_start;

  // Scan is stitched after synthesis
  assign scan_out = '0;

  // Update operation, 01 fill and 10 evict
  assign update_operation_valid = l2_update_data[39] ^ l2_update_data[38];
  assign update_accepted = l2_update_valid & update_operation_valid;
  assign update_rejected = l2_update_valid & ~update_operation_valid;

  always_ff @(posedge clk_mesh) begin
    if (!rst_n) begin
      hub_update_dropped <= 1'b0;
    end else begin
      hub_update_dropped <= update_rejected;
    end
  end

  // Credit start, a fixed delay after the sweep
  always_ff @(posedge clk_mesh) begin
    if (!rst_n) begin
      start_delay <= '0;
      credits_started <= 1'b0;
    end else if (!sweep_active && !credits_started) begin
      start_delay <= start_delay + 1'b1;
      credits_started <= credit_start;
    end
  end

  assign credit_start = !sweep_active && !credits_started && start_delay == DELAY_WIDTH'(CREDIT_START_DELAY - 1);

  snoop_path u_snoop_path (
    .clk                  (clk_mesh),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .hub_snoop_valid      (hub_snoop_valid),
    .hub_snoop_data       (hub_snoop_data),
    .hub_snoop_deliver    (hub_snoop_deliver),
    .hub_snoop_unfiltered (hub_snoop_unfiltered),
    .hub_alloc_valid      (hub_alloc_valid),
    .hub_alloc_region     (hub_alloc_region),
    .hub_inval_valid      (hub_inval_valid),
    .hub_inval_region     (hub_inval_region),
    .lookup_valid         (lookup_valid),
    .lookup_region        (lookup_region),
    .lookup_index         (lookup_index),
    .count_nonzero        (count_nonzero),
    .allocate_valid       (allocate_valid),
    .allocate_region      (allocate_region),
    .inval_valid          (inval_valid),
    .inval_region         (inval_region),
    .hub_region_present   (hub_region_present),
    .hub_snoop_free       (hub_snoop_free),
    .l2_snoop_valid       (l2_snoop_valid),
    .l2_snoop_data        (l2_snoop_data),
    .l2_snoop_credit      (l2_snoop_credit)
  );

  count_table u_count_table (
    .clk            (clk_mesh),
    .rst_n          (rst_n),
    .lookup_valid   (lookup_valid),
    .lookup_index   (lookup_index),
    .count_nonzero  (count_nonzero),
    .update_valid   (update_accepted),
    .update_region  (l2_update_data[37:0]),
    .update_fill    (l2_update_data[38]),
    .update_sent    (l2_update_valid),
    .credit_start   (credit_start),
    .update_credit  (l2_update_credit),
    .sweep_active   (sweep_active)
  );

  region_table u_region_table (
    .clk                 (clk_mesh),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .snoop_search_valid  (lookup_valid),
    .snoop_search_region (lookup_region),
    .inval_search_valid  (inval_valid),
    .inval_search_region (inval_region),
    .miss_search_region  (miss_search_region),
    .miss_search_hit     (miss_search_hit),
    .allocate_valid      (allocate_valid),
    .allocate_region     (allocate_region)
  );

  miss_path u_miss_path (
    .clk              (clk_mesh),
    .rst_n            (rst_n),
    .l2_miss_valid    (l2_miss_valid),
    .l2_miss_data     (l2_miss_data[MISS_WIDTH-1:0]),
    .l2_miss_credit   (l2_miss_credit),
    .credit_start     (credit_start),
    .search_region    (miss_search_region),
    .search_hit       (miss_search_hit),
    .hub_miss_credit  (hub_miss_credit),
    .hub_miss_valid   (hub_miss_valid),
    .hub_miss_data    (hub_miss_data),
    .hub_miss_hit     (hub_miss_hit)
  );

endmodule
