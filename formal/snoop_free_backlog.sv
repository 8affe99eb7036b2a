// Snoop path of one core under the top's free-slot rule

module snoop_free_backlog
  import core_filter_pkg::*;
#(
  parameter int unsigned SLOTS = 16
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    hub_snoop_valid,
  input  logic [SNOOP_WIDTH-1:0]  hub_snoop_data,
  input  logic                    hub_snoop_deliver,
  input  logic                    hub_snoop_unfiltered,
  input  logic                    count_nonzero,
  input  logic                    l2_snoop_credit
);

  logic                    hub_snoop_free;
  logic                    l2_snoop_valid;
  logic [5:0]              free_slots;
  logic [5:0]              l2_held;
  logic                    started = 1'b0;

  snoop_path u_snoop_path (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (1'b0),
    .hub_snoop_valid      (hub_snoop_valid),
    .hub_snoop_data       (hub_snoop_data),
    .hub_snoop_deliver    (hub_snoop_deliver),
    .hub_snoop_unfiltered (hub_snoop_unfiltered),
    .hub_alloc_valid      (1'b0),
    .hub_alloc_region     ('0),
    .hub_inval_valid      (1'b0),
    .hub_inval_region     ('0),
    .lookup_valid         (),
    .lookup_region        (),
    .lookup_index         (),
    .count_nonzero        (count_nonzero),
    .allocate_valid       (),
    .allocate_region      (),
    .inval_valid          (),
    .inval_region         (),
    .hub_region_present   (),
    .hub_snoop_free       (hub_snoop_free),
    .l2_snoop_valid       (l2_snoop_valid),
    .l2_snoop_data        (),
    .l2_snoop_credit      (l2_snoop_credit)
  );

  // Reset in the first cycle
  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  proof_assume u_reset_first (.condition (started || !rst_n));

  // Free slots at the top
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_slots <= 6'(SLOTS);
    end else begin
      free_slots <= free_slots - 6'(hub_snoop_valid) + 6'(hub_snoop_free);
    end
  end

  proof_assume u_slot_rule (.condition (!rst_n || !hub_snoop_valid || free_slots != '0));

  // The L2 returns at most 31 credits more than the snoops it has taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l2_held <= 6'(L2_SNOOP_CREDITS_MAX);
    end else begin
      l2_held <= l2_held - 6'(l2_snoop_credit) + 6'(l2_snoop_valid);
    end
  end

  proof_assume u_l2_credit_rule (.condition (!l2_snoop_credit || l2_held != '0));

  // Snoops held by the path
  logic [5:0] queued;
  logic [5:0] held;

  assign queued = 6'(5'(u_snoop_path.queue_write_pointer - u_snoop_path.queue_read_pointer));
  assign held = 6'(u_snoop_path.lookup_valid) + 6'(u_snoop_path.count_valid) + 6'(u_snoop_path.decide_valid)
              + queued + 6'(u_snoop_path.free_backlog) + 6'(u_snoop_path.hub_snoop_free);

  // Induction strengthening
  proof_assert u_slots_in_range (.condition (!started || free_slots <= 6'(SLOTS)));
  proof_assert u_queue_in_range (.condition (!started || queued <= 6'(SNOOP_QUEUE_DEPTH)));
  proof_assert u_every_slot_held (.condition (!started || held == 6'(SLOTS) - free_slots));
  proof_assert u_backlog_behind_pulse (.condition (!started || u_snoop_path.free_backlog == '0 || u_snoop_path.hub_snoop_free));

  // Backlog bound
  proof_assert u_backlog_bound (.condition (!started || u_snoop_path.free_backlog <= 5'd15));

endmodule
