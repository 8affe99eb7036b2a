// Region snoop filter of one four-core cluster, with four core_filter partitions.
//
// The top holds the west ports, the snoop distribution and the response slot, the
// miss arbiter and the broadcast table, and on clk_ring the ring node and the
// register bridge. Each partition talks to it over the hub ports.

module snoop_filter
  import snoop_filter_pkg::*;
(
  // West
  input  logic        clk_mesh,
  input  logic        rst_mesh_n,
  input  logic [4:0]  cluster_number,
  input  logic        mesh_snoop_valid,
  input  logic [79:0] mesh_snoop_data,
  output logic        mesh_snoop_credit,
  output logic        mesh_request_valid,
  output logic [79:0] mesh_request_data,
  input  logic        mesh_request_credit,
  input  logic        mesh_hint_valid,
  input  logic [23:0] mesh_hint_data,
  output logic        mesh_hint_credit,

  // East
  input  logic        l2_0_miss_valid,
  input  logic [79:0] l2_0_miss_data,
  output logic        l2_0_miss_credit,
  output logic        l2_0_snoop_valid,
  output logic [79:0] l2_0_snoop_data,
  input  logic        l2_0_snoop_credit,
  input  logic        l2_0_update_valid,
  input  logic [39:0] l2_0_update_data,
  output logic        l2_0_update_credit,
  input  logic        l2_1_miss_valid,
  input  logic [79:0] l2_1_miss_data,
  output logic        l2_1_miss_credit,
  output logic        l2_1_snoop_valid,
  output logic [79:0] l2_1_snoop_data,
  input  logic        l2_1_snoop_credit,
  input  logic        l2_1_update_valid,
  input  logic [39:0] l2_1_update_data,
  output logic        l2_1_update_credit,
  input  logic        l2_2_miss_valid,
  input  logic [79:0] l2_2_miss_data,
  output logic        l2_2_miss_credit,
  output logic        l2_2_snoop_valid,
  output logic [79:0] l2_2_snoop_data,
  input  logic        l2_2_snoop_credit,
  input  logic        l2_2_update_valid,
  input  logic [39:0] l2_2_update_data,
  output logic        l2_2_update_credit,
  input  logic        l2_3_miss_valid,
  input  logic [79:0] l2_3_miss_data,
  output logic        l2_3_miss_credit,
  output logic        l2_3_snoop_valid,
  output logic [79:0] l2_3_snoop_data,
  input  logic        l2_3_snoop_credit,
  input  logic        l2_3_update_valid,
  input  logic [39:0] l2_3_update_data,
  output logic        l2_3_update_credit,

  // North
  input  logic        clk_ring,
  input  logic        rst_ring_n,
  input  logic        ring_in_valid,
  input  logic [43:0] ring_in_data,
  output logic        ring_in_credit,
  output logic        ring_out_valid,
  output logic [43:0] ring_out_data,
  input  logic        ring_out_credit,

  // South
  input  logic        scan_en,
  input  logic [20:0] scan_in,
  output logic [20:0] scan_out
);

  // Resets
  logic                                rst_mesh_sync_n;
  logic                                rst_ring_sync_n;
  logic                                mesh_ready;

  // West lanes
  logic                                snoop_valid;
  logic [SNOOP_WIDTH-1:0]              snoop_data;
  logic                                hint_valid;
  logic [HINT_WIDTH-1:0]               hint_data;
  logic [REQUEST_FIELDS-1:0]           mesh_request_fields;
  logic                                request_credit_available;
  logic                                request_send;
  logic [REQUEST_FIELDS-1:0]           request_fields;
  logic                                response_valid;
  logic                                response_present;

  // Hub
  logic [CORES-1:0]                    hub_snoop_deliver;
  logic                                hub_snoop_unfiltered;
  logic [CORES-1:0]                    hub_alloc_valid;
  logic [REGION_WIDTH-1:0]             hub_alloc_region;
  logic [CORES-1:0]                    hub_inval_valid;
  logic [REGION_WIDTH-1:0]             hub_inval_region;
  logic [CORES-1:0]                    hub_miss_credit;
  logic [CORES-1:0]                    hub_miss_valid;
  logic [CORES-1:0][MISS_WIDTH-1:0]    hub_miss_data;
  logic [CORES-1:0]                    hub_miss_hit;
  logic [CORES-1:0]                    hub_region_present;
  logic [CORES-1:0]                    hub_snoop_free;
  logic [CORES-1:0]                    hub_update_dropped;

  // Broadcast table
  logic                                table_hit;
  logic                                allocation_request;
  logic [CORE_WIDTH-1:0]               allocation_core;
  logic                                allocation_tracked;
  logic [TABLE_INDEX_WIDTH-1:0]        allocation_index;
  logic                                payload_write;
  logic [TABLE_INDEX_WIDTH-1:0]        payload_index;
  logic [REQUEST_FIELDS-1:0]           payload_fields;
  logic                                hint_dropped;
  logic                                hint_latency_valid;
  logic [TIME_WIDTH-1:0]               hint_latency;

  // Control
  logic                                filter_enable;
  logic                                direct_enable;
  logic                                allocation_enable;
  logic                                epoch;
  logic                                credit_enable;
  logic [CORES-1:0]                    withheld;

  // Register access
  logic                                access_start;
  logic                                access_start_write;
  logic [RING_REGISTER_WIDTH-1:0]      access_start_address;
  logic [REGISTER_WRITE_WIDTH-1:0]     access_start_data;
  logic                                access_busy;
  logic                                access_done;
  logic                                access_error;
  logic [RING_REGISTER_WIDTH-1:0]      access_done_address;
  logic [RING_DATA_WIDTH-1:0]          access_done_data;
  logic                                register_valid;
  logic                                register_write;
  logic [RING_REGISTER_WIDTH-1:0]      register_address;
  logic [REGISTER_WRITE_WIDTH-1:0]     register_write_data;
  logic [RING_DATA_WIDTH-1:0]          register_read_data;

  // Reset synchronizers
  reset_sync u_reset_sync_mesh (
    .clk         (clk_mesh),
    .rst_async_n (rst_mesh_n),
    .rst_sync_n  (rst_mesh_sync_n)
  );

  reset_sync u_reset_sync_ring (
    .clk         (clk_ring),
    .rst_async_n (rst_ring_n),
    .rst_sync_n  (rst_ring_sync_n)
  );

  // Mesh reset state, seen by the ring node
  sync_cell u_mesh_ready_sync (
    .clk (clk_ring),
    .d   (rst_mesh_sync_n),
    .q   (mesh_ready)
  );

  // Scan chains [19:16] and [20] are stitched after synthesis
  assign scan_out[20:16] = '0;

  // Partitions
  core_filter u_core_filter0 (
    .clk_mesh             (clk_mesh),
    .rst_n                (rst_mesh_sync_n),
    .scan_en              (scan_en),
    .scan_in              (scan_in[3:0]),
    .scan_out             (scan_out[3:0]),
    .l2_miss_valid        (l2_0_miss_valid),
    .l2_miss_data         (l2_0_miss_data),
    .l2_miss_credit       (l2_0_miss_credit),
    .l2_snoop_valid       (l2_0_snoop_valid),
    .l2_snoop_data        (l2_0_snoop_data),
    .l2_snoop_credit      (l2_0_snoop_credit),
    .l2_update_valid      (l2_0_update_valid),
    .l2_update_data       (l2_0_update_data),
    .l2_update_credit     (l2_0_update_credit),
    .hub_snoop_valid      (snoop_valid),
    .hub_snoop_data       (snoop_data),
    .hub_snoop_deliver    (hub_snoop_deliver[0]),
    .hub_snoop_unfiltered (hub_snoop_unfiltered),
    .hub_alloc_valid      (hub_alloc_valid[0]),
    .hub_alloc_region     (hub_alloc_region),
    .hub_inval_valid      (hub_inval_valid[0]),
    .hub_inval_region     (hub_inval_region),
    .hub_miss_credit      (hub_miss_credit[0]),
    .hub_miss_valid       (hub_miss_valid[0]),
    .hub_miss_data        (hub_miss_data[0]),
    .hub_miss_hit         (hub_miss_hit[0]),
    .hub_region_present   (hub_region_present[0]),
    .hub_snoop_free       (hub_snoop_free[0]),
    .hub_update_dropped   (hub_update_dropped[0])
  );

  core_filter u_core_filter1 (
    .clk_mesh             (clk_mesh),
    .rst_n                (rst_mesh_sync_n),
    .scan_en              (scan_en),
    .scan_in              (scan_in[7:4]),
    .scan_out             (scan_out[7:4]),
    .l2_miss_valid        (l2_1_miss_valid),
    .l2_miss_data         (l2_1_miss_data),
    .l2_miss_credit       (l2_1_miss_credit),
    .l2_snoop_valid       (l2_1_snoop_valid),
    .l2_snoop_data        (l2_1_snoop_data),
    .l2_snoop_credit      (l2_1_snoop_credit),
    .l2_update_valid      (l2_1_update_valid),
    .l2_update_data       (l2_1_update_data),
    .l2_update_credit     (l2_1_update_credit),
    .hub_snoop_valid      (snoop_valid),
    .hub_snoop_data       (snoop_data),
    .hub_snoop_deliver    (hub_snoop_deliver[1]),
    .hub_snoop_unfiltered (hub_snoop_unfiltered),
    .hub_alloc_valid      (hub_alloc_valid[1]),
    .hub_alloc_region     (hub_alloc_region),
    .hub_inval_valid      (hub_inval_valid[1]),
    .hub_inval_region     (hub_inval_region),
    .hub_miss_credit      (hub_miss_credit[1]),
    .hub_miss_valid       (hub_miss_valid[1]),
    .hub_miss_data        (hub_miss_data[1]),
    .hub_miss_hit         (hub_miss_hit[1]),
    .hub_region_present   (hub_region_present[1]),
    .hub_snoop_free       (hub_snoop_free[1]),
    .hub_update_dropped   (hub_update_dropped[1])
  );

  core_filter u_core_filter2 (
    .clk_mesh             (clk_mesh),
    .rst_n                (rst_mesh_sync_n),
    .scan_en              (scan_en),
    .scan_in              (scan_in[11:8]),
    .scan_out             (scan_out[11:8]),
    .l2_miss_valid        (l2_2_miss_valid),
    .l2_miss_data         (l2_2_miss_data),
    .l2_miss_credit       (l2_2_miss_credit),
    .l2_snoop_valid       (l2_2_snoop_valid),
    .l2_snoop_data        (l2_2_snoop_data),
    .l2_snoop_credit      (l2_2_snoop_credit),
    .l2_update_valid      (l2_2_update_valid),
    .l2_update_data       (l2_2_update_data),
    .l2_update_credit     (l2_2_update_credit),
    .hub_snoop_valid      (snoop_valid),
    .hub_snoop_data       (snoop_data),
    .hub_snoop_deliver    (hub_snoop_deliver[2]),
    .hub_snoop_unfiltered (hub_snoop_unfiltered),
    .hub_alloc_valid      (hub_alloc_valid[2]),
    .hub_alloc_region     (hub_alloc_region),
    .hub_inval_valid      (hub_inval_valid[2]),
    .hub_inval_region     (hub_inval_region),
    .hub_miss_credit      (hub_miss_credit[2]),
    .hub_miss_valid       (hub_miss_valid[2]),
    .hub_miss_data        (hub_miss_data[2]),
    .hub_miss_hit         (hub_miss_hit[2]),
    .hub_region_present   (hub_region_present[2]),
    .hub_snoop_free       (hub_snoop_free[2]),
    .hub_update_dropped   (hub_update_dropped[2])
  );

  core_filter u_core_filter3 (
    .clk_mesh             (clk_mesh),
    .rst_n                (rst_mesh_sync_n),
    .scan_en              (scan_en),
    .scan_in              (scan_in[15:12]),
    .scan_out             (scan_out[15:12]),
    .l2_miss_valid        (l2_3_miss_valid),
    .l2_miss_data         (l2_3_miss_data),
    .l2_miss_credit       (l2_3_miss_credit),
    .l2_snoop_valid       (l2_3_snoop_valid),
    .l2_snoop_data        (l2_3_snoop_data),
    .l2_snoop_credit      (l2_3_snoop_credit),
    .l2_update_valid      (l2_3_update_valid),
    .l2_update_data       (l2_3_update_data),
    .l2_update_credit     (l2_3_update_credit),
    .hub_snoop_valid      (snoop_valid),
    .hub_snoop_data       (snoop_data),
    .hub_snoop_deliver    (hub_snoop_deliver[3]),
    .hub_snoop_unfiltered (hub_snoop_unfiltered),
    .hub_alloc_valid      (hub_alloc_valid[3]),
    .hub_alloc_region     (hub_alloc_region),
    .hub_inval_valid      (hub_inval_valid[3]),
    .hub_inval_region     (hub_inval_region),
    .hub_miss_credit      (hub_miss_credit[3]),
    .hub_miss_valid       (hub_miss_valid[3]),
    .hub_miss_data        (hub_miss_data[3]),
    .hub_miss_hit         (hub_miss_hit[3]),
    .hub_region_present   (hub_region_present[3]),
    .hub_snoop_free       (hub_snoop_free[3]),
    .hub_update_dropped   (hub_update_dropped[3])
  );

  // West port
  mesh_port u_mesh_port (
    .clk                      (clk_mesh),
    .rst_n                    (rst_mesh_sync_n),
    .credit_enable            (credit_enable),
    .mesh_snoop_valid         (mesh_snoop_valid),
    .mesh_snoop_data          (mesh_snoop_data),
    .snoop_valid              (snoop_valid),
    .snoop_data               (snoop_data),
    .mesh_hint_valid          (mesh_hint_valid),
    .mesh_hint_data           (mesh_hint_data[HINT_WIDTH-1:0]),
    .mesh_hint_credit         (mesh_hint_credit),
    .hint_valid               (hint_valid),
    .hint_data                (hint_data),
    .mesh_request_credit      (mesh_request_credit),
    .mesh_request_valid       (mesh_request_valid),
    .mesh_request_fields      (mesh_request_fields),
    .request_send             (request_send),
    .request_fields           (request_fields),
    .request_credit_available (request_credit_available)
  );

  assign mesh_request_data[REQUEST_FIELDS-1:0] = mesh_request_fields;
  assign mesh_request_data[REQUEST_RESPONSE_VALID] = response_valid;
  assign mesh_request_data[REQUEST_REGION_PRESENT] = response_present;

  // Snoop lane and snoop credits
  snoop_distributor u_snoop_distributor (
    .clk                  (clk_mesh),
    .rst_n                (rst_mesh_sync_n),
    .credit_enable        (credit_enable),
    .filter_enable        (filter_enable),
    .cluster_number       (cluster_number),
    .mesh_snoop_source    (mesh_snoop_data[SNOOP_SOURCE_LOW +: SOURCE_WIDTH]),
    .mesh_snoop_credit    (mesh_snoop_credit),
    .hub_snoop_deliver    (hub_snoop_deliver),
    .hub_snoop_unfiltered (hub_snoop_unfiltered),
    .hub_snoop_free       (hub_snoop_free)
  );

  // Miss arbiter
  miss_arbiter u_miss_arbiter (
    .clk                      (clk_mesh),
    .rst_n                    (rst_mesh_sync_n),
    .scan_en                  (scan_en),
    .cluster_number           (cluster_number),
    .credit_enable            (credit_enable),
    .direct_enable            (direct_enable),
    .epoch                    (epoch),
    .hub_miss_valid           (hub_miss_valid),
    .hub_miss_data            (hub_miss_data),
    .hub_miss_hit             (hub_miss_hit),
    .hub_miss_credit          (hub_miss_credit),
    .raw_snoop_valid          (mesh_snoop_valid),
    .raw_snoop_region         (mesh_snoop_data[SNOOP_REGION_LOW +: REGION_WIDTH]),
    .raw_snoop_source         (mesh_snoop_data[SNOOP_SOURCE_LOW +: SOURCE_WIDTH]),
    .snoop_valid              (snoop_valid),
    .snoop_region             (snoop_data[SNOOP_REGION_LOW +: REGION_WIDTH]),
    .snoop_deliver            (hub_snoop_deliver),
    .event_cores              (hub_inval_valid),
    .event_region             (hub_inval_region),
    .allocation_request       (allocation_request),
    .allocation_core          (allocation_core),
    .allocation_tracked       (allocation_tracked),
    .allocation_index         (allocation_index),
    .request_credit_available (request_credit_available),
    .request_send             (request_send),
    .request_fields           (request_fields),
    .payload_write            (payload_write),
    .payload_index            (payload_index),
    .payload_fields           (payload_fields)
  );

  // Broadcast table
  broadcast_table u_broadcast_table (
    .clk                (clk_mesh),
    .rst_n              (rst_mesh_sync_n),
    .scan_en            (scan_en),
    .snoop_valid        (snoop_valid),
    .snoop_region       (snoop_data[SNOOP_REGION_LOW +: REGION_WIDTH]),
    .snoop_deliver      (hub_snoop_deliver),
    .snoop_hit          (table_hit),
    .event_cores        (hub_inval_valid),
    .event_region       (hub_inval_region),
    .allocation_request (allocation_request),
    .allocation_core    (allocation_core),
    .allocation_enable  (allocation_enable),
    .allocation_tracked (allocation_tracked),
    .allocation_index   (allocation_index),
    .payload_write      (payload_write),
    .payload_index      (payload_index),
    .payload_fields     (payload_fields),
    .hint_valid         (hint_valid),
    .hint_data          (hint_data),
    .hub_alloc_valid    (hub_alloc_valid),
    .hub_alloc_region   (hub_alloc_region),
    .hint_dropped       (hint_dropped),
    .hint_latency_valid (hint_latency_valid),
    .hint_latency       (hint_latency)
  );

  // Response slot
  response_combiner u_response_combiner (
    .clk                (clk_mesh),
    .rst_n              (rst_mesh_sync_n),
    .snoop_valid        (snoop_valid),
    .snoop_deliver      (hub_snoop_deliver),
    .table_hit          (table_hit),
    .hub_region_present (hub_region_present),
    .response_valid     (response_valid),
    .response_present   (response_present),
    .withheld           (withheld)
  );

  // Registers
  control_registers u_control_registers (
    .clk                (clk_mesh),
    .rst_n              (rst_mesh_sync_n),
    .cluster_number     (cluster_number),
    .access_valid       (register_valid),
    .access_write       (register_write),
    .access_address     (register_address),
    .access_write_data  (register_write_data),
    .access_read_data   (register_read_data),
    .hub_update_dropped (hub_update_dropped),
    .hint_dropped       (hint_dropped),
    .hint_latency_valid (hint_latency_valid),
    .hint_latency       (hint_latency),
    .withheld           (withheld),
    .request_valid      (mesh_request_valid),
    .request_broadcast  (mesh_request_fields[REQUEST_BROADCAST]),
    .request_core       (mesh_request_fields[REQUEST_CORE_LOW +: CORE_WIDTH]),
    .filter_enable      (filter_enable),
    .direct_enable      (direct_enable),
    .allocation_enable  (allocation_enable),
    .epoch              (epoch),
    .credit_enable      (credit_enable)
  );

  // Ring
  ring_node u_ring_node (
    .clk                 (clk_ring),
    .rst_n               (rst_ring_sync_n),
    .ring_in_valid       (ring_in_valid),
    .ring_in_data        (ring_in_data),
    .ring_in_credit      (ring_in_credit),
    .ring_out_valid      (ring_out_valid),
    .ring_out_data       (ring_out_data),
    .ring_out_credit     (ring_out_credit),
    .mesh_ready          (mesh_ready),
    .access_start        (access_start),
    .access_write        (access_start_write),
    .access_address      (access_start_address),
    .access_write_data   (access_start_data),
    .access_busy         (access_busy),
    .access_done         (access_done),
    .access_error        (access_error),
    .access_done_address (access_done_address),
    .access_read_data    (access_done_data)
  );

  register_bridge u_register_bridge (
    .clk_ring          (clk_ring),
    .rst_ring_n        (rst_ring_sync_n),
    .clk_mesh          (clk_mesh),
    .rst_mesh_n        (rst_mesh_sync_n),
    .mesh_ready        (mesh_ready),
    .start             (access_start),
    .start_write       (access_start_write),
    .start_address     (access_start_address),
    .start_write_data  (access_start_data),
    .busy              (access_busy),
    .done              (access_done),
    .done_error        (access_error),
    .done_address      (access_done_address),
    .done_read_data    (access_done_data),
    .access_valid      (register_valid),
    .access_write      (register_write),
    .access_address    (register_address),
    .access_write_data (register_write_data),
    .access_read_data  (register_read_data)
  );

endmodule
