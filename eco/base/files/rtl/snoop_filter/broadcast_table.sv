// Broadcast table: the 32 tracked broadcasts in flight and their hints.
//
// Tags, core, live and mark bits sit in flops and are compared every cycle with
// the snoop lane and the event lane: a snoop or a local broadcast marks every live
// entry of another local core in its region, and the event of a granted broadcast
// also tells whether its own core already has the region live. The request as sent
// and its send time go into two payload macros. A hint reads its entry's payload,
// checks the echoes, and two cycles later sends the region to its core's partition
// on the alloc lane or drops it, freeing the entry if the echoes matched.

module broadcast_table
  import snoop_filter_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,

  input  logic                           snoop_valid,
  input  logic [REGION_WIDTH-1:0]        snoop_region,
  input  logic [CORES-1:0]               snoop_deliver,
  output logic                           snoop_hit,

  input  logic [CORES-1:0]               event_cores,
  input  logic [REGION_WIDTH-1:0]        event_region,

  input  logic                           allocation_request,
  input  logic [CORE_WIDTH-1:0]          allocation_core,
  input  logic                           allocation_enable,
  output logic                           allocation_tracked,
  output logic [TABLE_INDEX_WIDTH-1:0]   allocation_index,

  input  logic                           payload_write,
  input  logic [TABLE_INDEX_WIDTH-1:0]   payload_index,
  input  logic [REQUEST_FIELDS-1:0]      payload_fields,

  input  logic                           hint_valid,
  input  logic [HINT_WIDTH-1:0]          hint_data,

  output logic [CORES-1:0]               hub_alloc_valid,
  output logic [REGION_WIDTH-1:0]        hub_alloc_region,
  output logic                           hint_dropped,
  output logic                           hint_latency_valid,
  output logic [TIME_WIDTH-1:0]          hint_latency
);

  // Entries
  logic [TABLE_ENTRIES-1:0]                     live;
  logic [TABLE_ENTRIES-1:0]                     mark;
  logic [TABLE_ENTRIES-1:0]                     mark_next;
  logic [TABLE_ENTRIES-1:0][REGION_WIDTH-1:0]   tag_region;
  logic [TABLE_ENTRIES-1:0][CORE_WIDTH-1:0]     tag_core;
  logic [TABLE_ENTRIES-1:0]                     tag_clock;

  // Compares
  logic [TABLE_ENTRIES-1:0]                     snoop_match;
  logic [TABLE_ENTRIES-1:0]                     event_same_region;
  logic [TABLE_ENTRIES-1:0]                     event_match;
  logic [TABLE_ENTRIES-1:0]                     own_region;

  // Allocation
  logic [TABLE_ENTRIES-1:0]                     free_first;
  logic [TABLE_ENTRIES-1:0]                     allocate;
  logic [TABLE_ENTRIES-1:0]                     release_entry;

  // Payload
  logic [TIME_WIDTH-1:0]                        time_now;
  logic [PAYLOAD_WIDTH-1:0]                     payload_write_data;
  logic [PAYLOAD_WIDTH-1:0]                     payload_read_data;

  // Hint check stage, two cycles after the port
  logic                                         check_valid;
  logic [TABLE_INDEX_WIDTH-1:0]                 check_index;
  logic                                         check_not_shared;
  logic [TRANSACTION_WIDTH-1:0]                 check_transaction;
  logic [CORE_WIDTH-1:0]                        check_core;
  logic                                         check_epoch;
  logic                                         check_live;
  logic [CORE_WIDTH-1:0]                        check_tag_core;
  logic                                         check_marked;
  logic                                         check_matched;
  logic                                         check_allocate;
  logic                                         alloc_region_clock;

  // Hint release stage, three cycles after the port
  logic                                         release_valid;
  logic [TABLE_INDEX_WIDTH-1:0]                 release_index;

  // Tag compares on the snoop and event lanes
  always_comb begin
    for (int entry = 0; entry < TABLE_ENTRIES; entry++) begin
      snoop_match[entry] = live[entry] & snoop_valid & snoop_deliver[tag_core[entry]] & (tag_region[entry] == snoop_region);
      event_same_region[entry] = live[entry] & (tag_region[entry] == event_region);
      event_match[entry] = event_same_region[entry] & event_cores[tag_core[entry]];
      own_region[entry] = event_same_region[entry] & (tag_core[entry] == allocation_core);
    end
  end

  // Live broadcast of another local core, for the response slot
  always_ff @(posedge clk) begin
    snoop_hit <= |snoop_match;
  end

  // Allocation
  // A broadcast granted in cycle g is the event of cycle g + 1, so its region is
  // compared, and its entry written, from the event lane in that cycle.
  assign free_first = ~live & (live + 1'b1);
  assign allocation_tracked = allocation_request & allocation_enable & ~(&live) & ~(|own_region);
  assign allocate = allocation_tracked ? free_first : '0;

  always_comb begin
    allocation_index = '0;
    for (int entry = 0; entry < TABLE_ENTRIES; entry++) begin
      allocation_index = allocation_index | (free_first[entry] ? TABLE_INDEX_WIDTH'(entry) : '0);
    end
  end

  // Live and mark
  always_comb begin
    for (int entry = 0; entry < TABLE_ENTRIES; entry++) begin
      release_entry[entry] = release_valid & (release_index == TABLE_INDEX_WIDTH'(entry));
      mark_next[entry] = ~allocate[entry] & (mark[entry] | snoop_match[entry] | event_match[entry]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live <= '0;
    end else begin
      live <= allocate | (live & ~release_entry);
    end
  end

  always_ff @(posedge clk) begin
    mark <= mark_next;
  end

  // Tags, clock gated per entry
  for (genvar entry = 0; entry < TABLE_ENTRIES; entry++) begin : g_tag
    clock_gate u_tag_gate (
      .clk         (clk),
      .enable      (allocate[entry]),
      .test_enable (scan_en),
      .gated_clk   (tag_clock[entry])
    );

    logic [REGION_WIDTH-1:0] region;
    logic [CORE_WIDTH-1:0]   core;

    always_ff @(posedge tag_clock[entry]) begin
      region <= event_region;
      core <= allocation_core;
    end

    assign tag_region[entry] = region;
    assign tag_core[entry] = core;
  end

  // Send time
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      time_now <= '0;
    end else begin
      time_now <= time_now + 1'b1;
    end
  end

  // Payload macros
  assign payload_write_data = {time_now, 2'b00, payload_fields};

  ram_32x46 u_payload_low (
    .clk           (clk),
    .read_enable   (hint_valid),
    .read_address  (hint_data[HINT_INDEX_LOW +: TABLE_INDEX_WIDTH]),
    .read_data     (payload_read_data[PAYLOAD_HALF_WIDTH-1:0]),
    .write_enable  (payload_write),
    .write_address (payload_index),
    .write_data    (payload_write_data[PAYLOAD_HALF_WIDTH-1:0]),
    .write_mask    ('1)
  );

  ram_32x46 u_payload_high (
    .clk           (clk),
    .read_enable   (hint_valid),
    .read_address  (hint_data[HINT_INDEX_LOW +: TABLE_INDEX_WIDTH]),
    .read_data     (payload_read_data[PAYLOAD_WIDTH-1:PAYLOAD_HALF_WIDTH]),
    .write_enable  (payload_write),
    .write_address (payload_index),
    .write_data    (payload_write_data[PAYLOAD_WIDTH-1:PAYLOAD_HALF_WIDTH]),
    .write_mask    ('1)
  );

  // Hint check stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= hint_valid;
    end
  end

  always_ff @(posedge clk) begin
    check_index <= hint_data[HINT_INDEX_LOW +: TABLE_INDEX_WIDTH];
    check_not_shared <= hint_data[HINT_NOT_SHARED];
    check_transaction <= hint_data[HINT_TRANSACTION_LOW +: TRANSACTION_WIDTH];
    check_core <= hint_data[HINT_CORE_LOW +: CORE_WIDTH];
    check_epoch <= hint_data[HINT_EPOCH];
  end

  // The entry being released at this edge counts as free already.
  // The mark is taken as it will stand when the allocation enters the ordered path.
  assign check_live = live[check_index] & ~(release_valid & (release_index == check_index));
  assign check_tag_core = tag_core[check_index];
  assign check_marked = mark_next[check_index];
  assign check_matched = check_valid & check_live & (check_tag_core == check_core) & (payload_read_data[MISS_TRANSACTION_LOW +: TRANSACTION_WIDTH] == check_transaction) & (payload_read_data[REQUEST_EPOCH] == check_epoch);
  assign check_allocate = check_matched & check_not_shared & ~check_marked;

  // Alloc lane and release
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hub_alloc_valid <= '0;
      release_valid <= 1'b0;
      hint_dropped <= 1'b0;
      hint_latency_valid <= 1'b0;
    end else begin
      for (int core = 0; core < CORES; core++) begin
        hub_alloc_valid[core] <= check_allocate & (check_tag_core == CORE_WIDTH'(core));
      end
      release_valid <= check_matched;
      hint_dropped <= check_valid & (~check_matched | check_marked);
      hint_latency_valid <= check_matched;
    end
  end

  always_ff @(posedge clk) begin
    release_index <= check_index;
    hint_latency <= time_now - payload_read_data[PAYLOAD_TIME_LOW +: TIME_WIDTH] - TIME_WIDTH'(HINT_TIME_OFFSET);
  end

  // The alloc region is written for every not-shared hint. Its enable leaves out
  // the echo and mark checks, which come late in the cycle.
  clock_gate u_alloc_region_gate (
    .clk         (clk),
    .enable      (check_valid & check_not_shared),
    .test_enable (scan_en),
    .gated_clk   (alloc_region_clock)
  );

  always_ff @(posedge alloc_region_clock) begin
    hub_alloc_region <= payload_read_data[MISS_REGION_LOW +: REGION_WIDTH];
  end

endmodule
