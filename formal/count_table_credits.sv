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
  input  logic                    update_sent,
  input  logic                    update_operation_valid,
  input  logic [REGION_WIDTH-1:0] update_region,
  input  logic                    update_fill,
  input  logic                    credit_start
);

  logic       update_valid;
  logic       update_credit;
  logic       credits_started;
  logic [3:0] l2_credits;
  logic       started = 1'b0;

  assign update_valid = update_sent & update_operation_valid;

  count_table u_count_table (
    .clk           (clk),
    .rst_n         (rst_n),
    .lookup_valid  (lookup_valid),
    .lookup_index  (lookup_index),
    .count_nonzero (),
    .update_valid  (update_valid),
    .update_region (update_region),
    .update_fill   (update_fill),
    .update_sent   (update_sent),
    .credit_start  (credit_start),
    .update_credit (update_credit),
    .sweep_active  ()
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
  // Every update sent spends a credit, whatever its operation. EXTRA_CREDITS
  // hands the L2 credits at the credit start that the count table never gave.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l2_credits <= '0;
    end else begin
      l2_credits <= l2_credits + 4'(update_credit) - 4'(update_sent)
                  + (credit_start ? 4'(EXTRA_CREDITS) : '0);
    end
  end

  proof_assume u_spend_held (.condition (!update_sent || (rst_n && l2_credits != '0)));

  // Queued updates
  logic [4:0] queued;

  always_comb begin
    queued = '0;
    for (int i = 0; i < UPDATE_QUEUE_DEPTH; i++) begin
      queued = queued + 5'(u_count_table.queue_valid[i]);
    end
  end

`ifndef BOUNDS_ONLY
  // Induction strengthening
  // Nothing moves before the credit start, a pulse in flight always has room
  // under both limits, and the queue fills from entry 0 up.
  logic queue_packed;

  always_comb begin
    queue_packed = 1'b1;
    for (int i = 1; i < UPDATE_QUEUE_DEPTH; i++) begin
      queue_packed = queue_packed && (!u_count_table.queue_valid[i] || u_count_table.queue_valid[i - 1]);
    end
  end

  proof_assert u_credits_on (.condition (!started || u_count_table.credits_on == credits_started));
  proof_assert u_idle_before_start (.condition (!started || u_count_table.credits_on
                                                || (u_count_table.credits_held == '0
                                                    && u_count_table.credits_reserved == '0
                                                    && !update_credit)));
  proof_assert u_pulse_has_room (.condition (!started || !update_credit
                                             || (u_count_table.credits_held < 4'(UPDATE_CREDITS)
                                                 && u_count_table.credits_reserved < 5'(UPDATE_QUEUE_DEPTH))));
  proof_assert u_queue_packed (.condition (!started || queue_packed));

  // L2 agreement
  proof_assert u_l2_credits (.condition (!started || (l2_credits == u_count_table.credits_held
                                                      && l2_credits <= 4'(UPDATE_CREDITS))));

  // Credit starvation
  // The L2 can be left without a credit only behind a queue of eleven or more,
  // from the second cycle after the credit start on.
  logic       credits_on_before;
  logic [4:0] queued_before;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_on_before <= 1'b0;
    end else begin
      credits_on_before <= u_count_table.credits_on;
    end
    queued_before <= queued;
  end

  proof_assert u_starved_behind_queue (.condition (!started || !credits_on_before
                                                   || u_count_table.credits_held != '0
                                                   || queued_before >= 5'(UPDATE_QUEUE_DEPTH - 1)));
`endif

`ifdef BOUNDS_REACHED
  // Every bound reached
  proof_cover u_four_reads (.condition (started && rst_n && u_count_table.issue_count == 4));
  proof_cover u_six_held (.condition (started && u_count_table.credits_held == 4'(UPDATE_CREDITS)));
  proof_cover u_twelve_reserved (.condition (started && u_count_table.credits_reserved == 5'(UPDATE_QUEUE_DEPTH)));
  proof_cover u_starved (.condition (started && credits_on_before && u_count_table.credits_held == '0
                                     && queued_before == 5'(UPDATE_QUEUE_DEPTH - 1)));
`endif

`ifdef QUEUE_PAIRS
  // Same-bank entry pairs
  // Entry i waits on exactly one older entry j of its bank for every pair with
  // i up to 9, and for (9, 10). Eleven or more queued updates leave the L2 at
  // most one credit, and entries 0 to 8 of one bank.
  // REACHABLE_PAIR states the pair (9, 10) alone.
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
      unreachable_pair_held = only_older[10][9];
    end else begin
      for (int j = 0; j < 11; j++) begin
        unreachable_pair_held = unreachable_pair_held || only_older[11][j];
      end
      for (int j = 0; j < 9; j++) begin
        unreachable_pair_held = unreachable_pair_held || only_older[10][j];
      end
    end
  end

`ifndef BOUNDS_ONLY
  // Queue shape near full
  logic nearly_full_one_bank;
  logic full_one_bank;

  always_comb begin
    nearly_full_one_bank = 1'b1;
    for (int i = 1; i < 9; i++) begin
      nearly_full_one_bank = nearly_full_one_bank && same_bank[0][i];
    end
    full_one_bank = nearly_full_one_bank && same_bank[0][9] && same_bank[0][10];
  end

  proof_assert u_nearly_full_one_bank (.condition (!started || queued < 5'd11 || nearly_full_one_bank));
  proof_assert u_full_one_bank (.condition (!started || queued < 5'd12 || full_one_bank));
`endif

`ifdef PAIR_COVERS
  for (genvar i = 1; i < 11; i++) begin : gen_pair_entry
    for (genvar j = 0; j < i; j++) begin : gen_pair_older
      if (i < 10 || j == 9) begin : gen_reachable
        proof_cover u_pair (.condition (started && only_older[i][j]));
      end
    end
  end
`else
  proof_assert u_no_unreachable_pair (.condition (!started || !unreachable_pair_held));
`endif

  // Issues below entry 10
  // With entries 0 to 8 of one bank, only entries 0 and 9 can issue below a
  // valid entry 10. Sign-off's mutant 26 inverts bit 0 of the index that entry
  // 10 carries into slot 6, which takes four issues below it.
`ifdef PAIR_COVERS
  proof_cover u_entry_ten_two_below (.condition (started && rst_n && u_count_table.queue_stay[10]
                                                 && u_count_table.issued_below[10] == 5'd2));
`else
`ifndef BOUNDS_ONLY
  // Slot 6 under mutant 26
  logic [INDEX_WIDTH-1:0] mutant_slot_six_index;

  always_comb begin
    mutant_slot_six_index = '0;
    for (int j = 6; j < UPDATE_QUEUE_DEPTH; j++) begin
      if (u_count_table.queue_stay[j] && u_count_table.issued_below[j] == 5'(j - 6)) begin
        mutant_slot_six_index = mutant_slot_six_index | u_count_table.queue_index[j];
        if (j == 10) begin
          mutant_slot_six_index[0] = ~mutant_slot_six_index[0];
        end
      end
    end
  end

  proof_assert u_entry_ten_issued_below (.condition (!started || !u_count_table.queue_valid[10]
                                                     || u_count_table.issued_below[10] <= 5'd2));
  proof_assert u_mutant_slot_six (.condition ((mutant_slot_six_index != u_count_table.kept_index[6])
                                              == (u_count_table.queue_stay[10]
                                                  && u_count_table.issued_below[10] == 5'd4)));
`endif
`endif
`endif

  // Credit bounds and queue overflow
  proof_assert u_held_bound (.condition (!started || u_count_table.credits_held <= 4'(UPDATE_CREDITS)));
  proof_assert u_reserved_sum (.condition (!started || u_count_table.credits_reserved
                                                       == 5'(u_count_table.credits_held) + queued));
  proof_assert u_reserved_bound (.condition (!started || u_count_table.credits_reserved <= 5'(UPDATE_QUEUE_DEPTH)));
  proof_assert u_no_overflow (.condition (!started || !rst_n || !update_valid || !(&u_count_table.kept_valid)));

endmodule
