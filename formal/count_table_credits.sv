// Count table update credits under an L2 that spends only the credits it holds

module count_table_credits
  import core_filter_pkg::*;
#(
  parameter int unsigned EXTRA_CREDITS = 0,
  parameter bit          REACHABLE_PAIR = 1'b0
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    lookup_valid,
  input  logic [INDEX_WIDTH-1:0]  lookup_index,
  input  logic                    update_valid,
  input  logic [REGION_WIDTH-1:0] update_region,
  input  logic                    update_fill,
  input  logic                    send_dropped,
  input  logic                    credit_start
);

  logic       update_dropped;
  logic       update_credit;
  logic       credits_started;
  logic [3:0] l2_credits;
  logic       started = 1'b0;

  count_table u_count_table (
    .clk            (clk),
    .rst_n          (rst_n),
    .lookup_valid   (lookup_valid),
    .lookup_index   (lookup_index),
    .count_nonzero  (),
    .update_valid   (update_valid),
    .update_region  (update_region),
    .update_fill    (update_fill),
    .update_dropped (update_dropped),
    .credit_start   (credit_start),
    .update_credit  (update_credit),
    .sweep_active   ()
  );

  // Reset in the first cycle
  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  proof_assume u_reset_first (.condition (started || !rst_n));

  // Credit start, once after each reset and at any time
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_started <= 1'b0;
    end else if (credit_start) begin
      credits_started <= 1'b1;
    end
  end

  proof_assume u_start_once (.condition (!credit_start || (rst_n && !credits_started)));

  // L2 credits
  // An update with operation 00 or 11 spends a credit like any other and comes
  // back as update_dropped in the next cycle. EXTRA_CREDITS hands the L2 more
  // credits at the credit start than the queue has entries.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l2_credits <= '0;
      update_dropped <= 1'b0;
    end else begin
      l2_credits <= l2_credits + 4'(update_credit) - 4'(update_valid) - 4'(send_dropped)
                  + (credit_start ? 4'(EXTRA_CREDITS) : '0);
      update_dropped <= send_dropped;
    end
  end

  proof_assume u_one_update (.condition (!(update_valid && send_dropped)));
  proof_assume u_spend_held (.condition (!(update_valid || send_dropped) || (rst_n && l2_credits != '0)));

  // Credits in the loop
  logic [5:0] queued;
  logic [5:0] loop_credits;

  always_comb begin
    queued = '0;
    for (int i = 0; i < UPDATE_QUEUE_DEPTH; i++) begin
      queued = queued + 6'(u_count_table.queue_valid[i]);
    end
  end

  assign loop_credits = 6'(l2_credits) + queued + 6'(u_count_table.credit_owed)
                      + 6'(update_dropped) + 6'(update_credit);

`ifndef BOUNDS_ONLY
  // Induction strengthening
  // Every credit of the queue is held by the L2, a queue entry, the backlog,
  // a dropped update on its way or the credit pulse register. Queue entries
  // fill from entry 0 up, and a non-zero backlog comes with a pulse.
  logic queue_packed;

  always_comb begin
    queue_packed = 1'b1;
    for (int i = 1; i < UPDATE_QUEUE_DEPTH; i++) begin
      queue_packed = queue_packed && (!u_count_table.queue_valid[i] || u_count_table.queue_valid[i - 1]);
    end
  end

  proof_assert u_every_credit_held (.condition (!started
                                                 || loop_credits == (credits_started ? 6'(UPDATE_QUEUE_DEPTH) : '0)));
  proof_assert u_queue_packed (.condition (!started || queue_packed));
  proof_assert u_backlog_behind_pulse (.condition (!started || u_count_table.credit_owed == '0 || update_credit));

  // Tighter bounds
  // One of the credits due always goes out as the pulse, so the backlog peaks
  // one below the queue depth, right after the credit start. The credits also
  // keep a fourth bank's update from being ready in a cycle in which three
  // others are, so at most three updates issue together.
  proof_assert u_backlog_below_depth (.condition (!started || 6'(u_count_table.credit_owed) < 6'(UPDATE_QUEUE_DEPTH)));
  proof_assert u_three_issues_at_most (.condition (!started || u_count_table.issue_count <= 3));
`endif

`ifdef QUEUE_PAIRS
  // Same-bank entry pairs
  // Entry i waits on exactly one older entry j of its bank only for the seven
  // pairs with i below 4, or i = 4 on j = 3. For the other eight pairs that
  // would take more than six credits. REACHABLE_PAIR states the same for the
  // pair (3, 4) alone, which traffic does reach.
  logic [UPDATE_QUEUE_DEPTH-1:0] same_bank [UPDATE_QUEUE_DEPTH];
  logic [UPDATE_QUEUE_DEPTH-1:0] only_older [UPDATE_QUEUE_DEPTH];
  logic                          unreachable_pair_held;

  always_comb begin
    for (int i = 0; i < UPDATE_QUEUE_DEPTH; i++) begin
      for (int j = 0; j < UPDATE_QUEUE_DEPTH; j++) begin
        same_bank[i][j] = u_count_table.queue_valid[i] && u_count_table.queue_valid[j]
                          && u_count_table.queue_index[i][1:0] == u_count_table.queue_index[j][1:0];
      end
    end
    for (int i = 0; i < UPDATE_QUEUE_DEPTH; i++) begin
      for (int j = 0; j < UPDATE_QUEUE_DEPTH; j++) begin
        only_older[i][j] = j < i && same_bank[i][j];
        for (int k = 0; k < i; k++) begin
          if (k != j && same_bank[i][k]) begin
            only_older[i][j] = 1'b0;
          end
        end
      end
    end
    unreachable_pair_held = 1'b0;
    if (REACHABLE_PAIR) begin
      unreachable_pair_held = only_older[4][3];
    end else begin
      for (int j = 0; j < 5; j++) begin
        unreachable_pair_held = unreachable_pair_held || only_older[5][j];
      end
      for (int j = 0; j < 3; j++) begin
        unreachable_pair_held = unreachable_pair_held || only_older[4][j];
      end
    end
  end

  proof_assert u_no_unreachable_pair (.condition (!started || !unreachable_pair_held));
`endif

  // Backlog bound and queue overflow
  proof_assert u_backlog_bound (.condition (!started || 6'(u_count_table.credit_owed) <= 6'(UPDATE_QUEUE_DEPTH)));
  proof_assert u_no_overflow (.condition (!started || !rst_n || !update_valid || !(&u_count_table.kept_valid)));

endmodule
