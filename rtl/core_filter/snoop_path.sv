// Snoop lookup and the east snoop queue of one core.
// The hub input registers take the snoop, alloc and inval lanes of the ordered path
// at one edge. A snoop is hashed and looked up in the cycle after capture, its count
// word comes back one cycle later, and in the cycle after that the zero test sets the
// region bit and either queues the snoop for the L2 or withholds it. Every snoop gives
// back exactly one hub_snoop_free pulse, when it is withheld or when it leaves the queue.

module snoop_path
  import core_filter_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    hub_snoop_valid,
  input  logic [SNOOP_WIDTH-1:0]  hub_snoop_data,
  input  logic                    hub_snoop_deliver,
  input  logic                    hub_snoop_unfiltered,
  input  logic                    hub_alloc_valid,
  input  logic [REGION_WIDTH-1:0] hub_alloc_region,
  input  logic                    hub_inval_valid,
  input  logic [REGION_WIDTH-1:0] hub_inval_region,

  output logic                    lookup_valid,
  output logic [REGION_WIDTH-1:0] lookup_region,
  output logic [INDEX_WIDTH-1:0]  lookup_index,
  input  logic                    count_nonzero,

  output logic                    allocate_valid,
  output logic [REGION_WIDTH-1:0] allocate_region,
  output logic                    inval_valid,
  output logic [REGION_WIDTH-1:0] inval_region,

  output logic                    hub_region_present,
  output logic                    hub_snoop_free,

  output logic                    l2_snoop_valid,
  output logic [SNOOP_WIDTH-1:0]  l2_snoop_data,
  input  logic                    l2_snoop_credit
);

  localparam int unsigned POINTER_WIDTH = $clog2(SNOOP_QUEUE_DEPTH);
  localparam int unsigned CREDIT_WIDTH = $clog2(L2_SNOOP_CREDITS_MAX + 1);
  localparam int unsigned FREE_WIDTH = $clog2(SNOOP_QUEUE_DEPTH) + 1;

  logic [SNOOP_WIDTH-1:0]  lookup_data;
  logic                    lookup_deliver;
  logic                    lookup_unfiltered;
  logic                    count_valid;
  logic [SNOOP_WIDTH-1:0]  count_data;
  logic                    count_deliver;
  logic                    count_unfiltered;
  logic                    decide_valid;
  logic [SNOOP_WIDTH-1:0]  decide_data;
  logic                    decide_deliver;
  logic                    decide_unfiltered;
  logic                    region_present;
  logic                    enqueue;
  logic                    withheld;

  logic [SNOOP_WIDTH-1:0]  queue_entry [SNOOP_QUEUE_DEPTH];
  logic [POINTER_WIDTH:0]  queue_write_pointer;
  logic [POINTER_WIDTH:0]  queue_read_pointer;
  logic                    queue_empty;
  logic                    send;
  logic                    l2_credit_return;
  logic [CREDIT_WIDTH-1:0] l2_credits;
  logic [FREE_WIDTH-1:0]   free_backlog;
  logic [FREE_WIDTH-1:0]   free_total;

  // Hub input registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
      allocate_valid <= 1'b0;
      inval_valid <= 1'b0;
    end else begin
      lookup_valid <= hub_snoop_valid;
      allocate_valid <= hub_alloc_valid;
      inval_valid <= hub_inval_valid;
    end
  end

  always_ff @(posedge clk) begin
    lookup_data <= hub_snoop_data;
    lookup_deliver <= hub_snoop_deliver;
    lookup_unfiltered <= hub_snoop_unfiltered;
    allocate_region <= hub_alloc_region;
    inval_region <= hub_inval_region;
  end

  // Lookup
  assign lookup_region = lookup_data[REGION_LOW +: REGION_WIDTH];

  region_hash u_hash (
    .region (lookup_region),
    .index  (lookup_index)
  );

  // Count and decide stages
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_valid <= 1'b0;
      decide_valid <= 1'b0;
    end else begin
      count_valid <= lookup_valid;
      decide_valid <= count_valid;
    end
  end

  always_ff @(posedge clk) begin
    count_data <= lookup_data;
    count_deliver <= lookup_deliver;
    count_unfiltered <= lookup_unfiltered;
    decide_data <= count_data;
    decide_deliver <= count_deliver;
    decide_unfiltered <= count_unfiltered;
  end

  // Zero test
  assign region_present = count_nonzero | decide_unfiltered;
  assign enqueue = decide_valid & decide_deliver & region_present;
  assign withheld = decide_valid & ~enqueue;

  // The bit is 0 in every cycle without a result, also after a reset's first edge
  always_ff @(posedge clk) begin
    hub_region_present <= rst_n & decide_valid & region_present;
  end

  // East snoop queue
  for (genvar i = 0; i < SNOOP_QUEUE_DEPTH; i++) begin : gen_queue_entry
    logic                   entry_clk;
    logic [SNOOP_WIDTH-1:0] entry;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (enqueue && queue_write_pointer[POINTER_WIDTH-1:0] == POINTER_WIDTH'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= decide_data;
    end

    assign queue_entry[i] = entry;
  end

  assign queue_empty = queue_write_pointer == queue_read_pointer;
  assign send = ~queue_empty & ((|l2_credits) | l2_credit_return);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write_pointer <= '0;
      queue_read_pointer <= '0;
    end else begin
      if (enqueue) begin
        queue_write_pointer <= queue_write_pointer + 1'b1;
      end
      if (send) begin
        queue_read_pointer <= queue_read_pointer + 1'b1;
      end
    end
  end

  // L2 snoop port and its credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l2_snoop_valid <= 1'b0;
      l2_credit_return <= 1'b0;
      l2_credits <= '0;
    end else begin
      l2_snoop_valid <= send;
      l2_credit_return <= l2_snoop_credit;
      l2_credits <= l2_credits + CREDIT_WIDTH'(l2_credit_return) - CREDIT_WIDTH'(send);
    end
  end

  always_ff @(posedge clk) begin
    l2_snoop_data <= queue_entry[queue_read_pointer[POINTER_WIDTH-1:0]];
  end

  // Free pulses
  // A withheld snoop and a sent one can both free a slot in one cycle, so the
  // second pulse waits in a backlog.
  assign free_total = free_backlog + FREE_WIDTH'(withheld) + FREE_WIDTH'(send);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hub_snoop_free <= 1'b0;
      free_backlog <= '0;
    end else begin
      hub_snoop_free <= |free_total;
      free_backlog <= free_total - FREE_WIDTH'(|free_total);
    end
  end

  // Checks start once reset has acted, since every flop is random before it
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // Credit checks
  // The top sends no more snoops than the queue holds, and the L2 returns no
  // more credits than the counter holds.
  snoop_queue_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) enqueue |-> queue_write_pointer != {~queue_read_pointer[POINTER_WIDTH], queue_read_pointer[POINTER_WIDTH-1:0]});
  l2_snoop_credit_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) l2_credit_return |-> !(&l2_credits) || send);

endmodule
