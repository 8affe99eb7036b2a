// Sizes, queue depths and the region hash of the core filter partition

package core_filter_pkg;

  // Region table
  localparam int unsigned REGION_TABLE_ENTRIES = 48;
  localparam int unsigned ENTRY_NUMBER_WIDTH = $clog2(REGION_TABLE_ENTRIES);

  // Flits
  localparam int unsigned SNOOP_WIDTH = 80;
  localparam int unsigned MISS_WIDTH = 68;
  localparam int unsigned REGION_WIDTH = 38;
  localparam int unsigned REGION_LOW = 8;

  // Count table
  localparam int unsigned INDEX_WIDTH = 11;
  localparam int unsigned COUNT_WIDTH = 16;
  localparam int unsigned BANKS = 4;
  localparam int unsigned ROWS = 128;
  localparam int unsigned ROW_ADDRESS_WIDTH = 7;
  localparam int unsigned LANES = 4;
  localparam int unsigned ROW_WIDTH = LANES * COUNT_WIDTH;

  // Queues and credits
  localparam int unsigned SNOOP_QUEUE_DEPTH = 16;
  localparam int unsigned MISS_QUEUE_DEPTH = 4;
  localparam int unsigned UPDATE_QUEUE_DEPTH = 12;
  localparam int unsigned UPDATE_CREDITS = 6;
  localparam int unsigned HUB_MISS_CREDITS = 4;
  localparam int unsigned L2_SNOOP_CREDITS_MAX = 31;
  localparam int unsigned CREDIT_START_DELAY = 16;

  // Index fields: bank [1:0], row [8:2], lane [10:9]
  function automatic logic [INDEX_WIDTH-1:0] region_index(input logic [REGION_WIDTH-1:0] region);
    region_index = region[10:0] ^ region[21:11] ^ region[32:22] ^ {6'b0, region[37:33]};
  endfunction

endpackage
