// Miss path of one core: the east miss queue and the miss port of the region table.
// The head miss is searched in every cycle in which we hold a hub credit, and the
// result goes to the hub from registers at the end of that cycle. The L2 gets its
// credit back when the miss is searched.

module miss_path
  import core_filter_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    l2_miss_valid,
  input  logic [MISS_WIDTH-1:0]   l2_miss_data,
  output logic                    l2_miss_credit,
  input  logic                    credit_start,

  output logic [REGION_WIDTH-1:0] search_region,
  input  logic                    search_hit,

  input  logic                    hub_miss_credit,
  output logic                    hub_miss_valid,
  output logic [MISS_WIDTH-1:0]   hub_miss_data,
  output logic                    hub_miss_hit
);

  localparam int unsigned POINTER_WIDTH = $clog2(MISS_QUEUE_DEPTH);
  localparam int unsigned HUB_CREDIT_WIDTH = $clog2(HUB_MISS_CREDITS + 1);
  localparam int unsigned L2_CREDIT_WIDTH = $clog2(MISS_QUEUE_DEPTH) + 1;

  logic [MISS_WIDTH-1:0]       queue_entry [MISS_QUEUE_DEPTH];
  logic [POINTER_WIDTH:0]      queue_write_pointer;
  logic [POINTER_WIDTH:0]      queue_read_pointer;
  logic                        queue_empty;
  logic                        queue_full;
  logic [MISS_WIDTH-1:0]       head_data;
  logic                        credit_available;
  logic                        search;
  logic                        hub_credit_return;
  logic [HUB_CREDIT_WIDTH-1:0] hub_credits;
  logic [L2_CREDIT_WIDTH-1:0]  credit_owed;
  logic [L2_CREDIT_WIDTH-1:0]  credit_total;

  // East miss queue
  // The free entry at the write pointer takes the port in every cycle, so the
  // valid only moves the pointer and stays off the wide enables.
  always_ff @(posedge clk) begin
    for (int i = 0; i < MISS_QUEUE_DEPTH; i++) begin
      if (!queue_full && queue_write_pointer[POINTER_WIDTH-1:0] == POINTER_WIDTH'(i)) begin
        queue_entry[i] <= l2_miss_data;
      end
    end
  end

  assign queue_empty = queue_write_pointer == queue_read_pointer;
  assign queue_full = queue_write_pointer == {~queue_read_pointer[POINTER_WIDTH], queue_read_pointer[POINTER_WIDTH-1:0]};
  assign head_data = queue_entry[queue_read_pointer[POINTER_WIDTH-1:0]];

  // Search
  // A credit counts from the cycle after its pulse is captured, one cycle before
  // the counter shows it, so that four credits carry one miss a cycle.
  assign credit_available = (|hub_credits) | hub_credit_return;
  assign search = ~queue_empty & credit_available;
  assign search_region = head_data[REGION_LOW +: REGION_WIDTH];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write_pointer <= '0;
      queue_read_pointer <= '0;
    end else begin
      if (l2_miss_valid) begin
        queue_write_pointer <= queue_write_pointer + 1'b1;
      end
      if (search) begin
        queue_read_pointer <= queue_read_pointer + 1'b1;
      end
    end
  end

  // Hub miss port and its credits
  // hit is 0 whenever valid is, so it is reset with it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hub_miss_valid <= 1'b0;
      hub_miss_hit <= 1'b0;
      hub_credit_return <= 1'b0;
      hub_credits <= '0;
    end else begin
      hub_miss_valid <= search;
      hub_miss_hit <= search & search_hit;
      hub_credit_return <= hub_miss_credit;
      hub_credits <= hub_credits + HUB_CREDIT_WIDTH'(hub_credit_return) - HUB_CREDIT_WIDTH'(search);
    end
  end

  always_ff @(posedge clk) begin
    hub_miss_data <= head_data;
  end

  // L2 miss credits
  assign credit_total = credit_owed + (credit_start ? L2_CREDIT_WIDTH'(MISS_QUEUE_DEPTH) : '0) + L2_CREDIT_WIDTH'(search);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l2_miss_credit <= 1'b0;
      credit_owed <= '0;
    end else begin
      l2_miss_credit <= |credit_total;
      credit_owed <= credit_total - L2_CREDIT_WIDTH'(|credit_total);
    end
  end

  // Checks start once reset has acted, since every flop is random before it
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // Credit check
  miss_queue_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) l2_miss_valid |-> !queue_full);

endmodule
