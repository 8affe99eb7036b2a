// Sizes, flit fields and credits of the snoop filter top

package snoop_filter_pkg;

  // Cluster
  localparam int unsigned CORES = 4;
  localparam int unsigned CORE_WIDTH = 2;
  localparam int unsigned CLUSTER_WIDTH = 5;
  localparam int unsigned SOURCE_WIDTH = 7;
  localparam int unsigned REGION_WIDTH = 38;

  // Broadcast table
  localparam int unsigned TABLE_ENTRIES = 32;
  localparam int unsigned TABLE_INDEX_WIDTH = 5;
  localparam int unsigned PAYLOAD_WIDTH = 92;
  localparam int unsigned PAYLOAD_HALF_WIDTH = 46;
  localparam int unsigned TIME_WIDTH = 12;

  // Pipelines
  localparam int unsigned RESPONSE_LATENCY = 6;
  localparam int unsigned SWEEP_CYCLES = 128;
  localparam int unsigned CREDIT_START_DELAY = 16;
  localparam int unsigned HINT_LIFETIME = 1024;
  localparam int unsigned MISS_BUFFER_DEPTH = 4;
  localparam int unsigned RING_BUFFER_DEPTH = 2;

  // Hint pipeline: a hint at the port in cycle h is checked in cycle h + 2,
  // and a request loaded at the end of cycle y is at the port in cycle y + 1
  localparam int unsigned HINT_TIME_OFFSET = 3;

  // Credits
  localparam int unsigned SNOOP_CREDITS = 16;
  localparam int unsigned HINT_CREDITS = 4;
  localparam int unsigned HUB_MISS_CREDITS = 4;
  localparam int unsigned RING_CREDITS = 2;
  localparam int unsigned REQUEST_CREDIT_WIDTH = 5;

  // Snoop flit
  localparam int unsigned SNOOP_WIDTH = 80;
  localparam int unsigned SNOOP_REGION_LOW = 8;
  localparam int unsigned SNOOP_SOURCE_LOW = 50;

  // Miss flit
  localparam int unsigned MISS_WIDTH = 68;
  localparam int unsigned MISS_REGION_LOW = 8;
  localparam int unsigned TRANSACTION_WIDTH = 10;
  localparam int unsigned MISS_TRANSACTION_LOW = 50;

  // Request flit, miss fields in [67:0]
  localparam int unsigned REQUEST_FIELDS = 78;
  localparam int unsigned REQUEST_EPOCH = 68;
  localparam int unsigned REQUEST_CORE_LOW = 69;
  localparam int unsigned REQUEST_BROADCAST = 71;
  localparam int unsigned REQUEST_TRACKED = 72;
  localparam int unsigned REQUEST_INDEX_LOW = 73;
  localparam int unsigned REQUEST_RESPONSE_VALID = 78;
  localparam int unsigned REQUEST_REGION_PRESENT = 79;

  // Payload: the request fields as sent, two bits of zero, the send time
  localparam int unsigned PAYLOAD_TIME_LOW = 80;

  // Hint flit, [23:19] reserved
  localparam int unsigned HINT_WIDTH = 19;
  localparam int unsigned HINT_INDEX_LOW = 0;
  localparam int unsigned HINT_NOT_SHARED = 5;
  localparam int unsigned HINT_TRANSACTION_LOW = 6;
  localparam int unsigned HINT_CORE_LOW = 16;
  localparam int unsigned HINT_EPOCH = 18;

  // Ring packet
  localparam int unsigned RING_WIDTH = 44;
  localparam int unsigned RING_DATA_WIDTH = 32;
  localparam int unsigned REGISTER_WRITE_WIDTH = 3;
  localparam int unsigned RING_REGISTER_LOW = 32;
  localparam int unsigned RING_REGISTER_WIDTH = 5;
  localparam int unsigned RING_HOP_LOW = 37;
  localparam int unsigned RING_HOP_WIDTH = 5;
  localparam int unsigned RING_TYPE_LOW = 42;
  localparam logic [1:0] RING_READ = 2'd0;
  localparam logic [1:0] RING_WRITE = 2'd1;
  localparam logic [1:0] RING_RESPONSE = 2'd2;
  localparam logic [1:0] RING_ERROR = 2'd3;

  // Register addresses
  localparam logic [4:0] ADDRESS_CONTROL = 5'd0;
  localparam logic [4:0] ADDRESS_CLUSTER = 5'd1;
  localparam logic [4:0] ADDRESS_ERRORS = 5'd2;
  localparam logic [4:0] ADDRESS_UPDATES_DROPPED = 5'd3;
  localparam logic [4:0] ADDRESS_HINTS_DROPPED = 5'd4;
  localparam logic [4:0] ADDRESS_HINT_LATENCY_MAX = 5'd5;
  localparam logic [4:0] ADDRESS_WITHHELD = 5'd8;
  localparam logic [4:0] ADDRESS_DIRECT = 5'd12;
  localparam logic [4:0] ADDRESS_BROADCAST = 5'd16;
  localparam int unsigned STATISTIC_WIDTH = 16;

endpackage
