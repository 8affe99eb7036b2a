// Count table against its copy with done_valid reset to all ones, from one start state

module count_table_miter
  import core_filter_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    lookup_valid,
  input  logic [INDEX_WIDTH-1:0]  lookup_index,
  input  logic                    update_valid,
  input  logic [REGION_WIDTH-1:0] update_region,
  input  logic                    update_fill,
  input  logic                    update_sent,
  input  logic                    credit_start
);

  logic original_count_nonzero;
  logic original_update_credit;
  logic original_sweep_active;
  logic mutant_count_nonzero;
  logic mutant_update_credit;
  logic mutant_sweep_active;
  logic started = 1'b0;

  count_table u_original (
    .clk            (clk),
    .rst_n          (rst_n),
    .lookup_valid   (lookup_valid),
    .lookup_index   (lookup_index),
    .count_nonzero  (original_count_nonzero),
    .update_valid   (update_valid),
    .update_region  (update_region),
    .update_fill    (update_fill),
    .update_sent    (update_sent),
    .credit_start   (credit_start),
    .update_credit  (original_update_credit),
    .sweep_active   (original_sweep_active)
  );

  count_table_mutant u_mutant (
    .clk            (clk),
    .rst_n          (rst_n),
    .lookup_valid   (lookup_valid),
    .lookup_index   (lookup_index),
    .count_nonzero  (mutant_count_nonzero),
    .update_valid   (update_valid),
    .update_region  (update_region),
    .update_fill    (update_fill),
    .update_sent    (update_sent),
    .credit_start   (credit_start),
    .update_credit  (mutant_update_credit),
    .sweep_active   (mutant_sweep_active)
  );

  // Reset in the first cycle
  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  proof_assume u_reset_first (.condition (started || !rst_n));

  // One start state for both copies
  // The memories are cut out by the proof script and both copies read the same
  // free data, which stands for any common contents of the banks.
  logic same_state;

  always_comb begin
    same_state = u_original.queue_valid == u_mutant.queue_valid
               && u_original.queue_fill == u_mutant.queue_fill
               && u_original.sweep_active == u_mutant.sweep_active
               && u_original.sweep_row == u_mutant.sweep_row
               && u_original.check_valid == u_mutant.check_valid
               && u_original.check_index == u_mutant.check_index
               && u_original.count_nonzero == u_mutant.count_nonzero
               && u_original.modify_valid == u_mutant.modify_valid
               && u_original.modify_fill == u_mutant.modify_fill
               && u_original.modify_from_write == u_mutant.modify_from_write
               && u_original.modify_from_done == u_mutant.modify_from_done
               && u_original.write_valid == u_mutant.write_valid
               && u_original.write_fill == u_mutant.write_fill
               && u_original.done_fill == u_mutant.done_fill
               && u_original.update_credit == u_mutant.update_credit
               && u_original.credits_on == u_mutant.credits_on
               && u_original.credits_held == u_mutant.credits_held
               && u_original.credits_reserved == u_mutant.credits_reserved;
    for (int i = 0; i < UPDATE_QUEUE_DEPTH; i++) begin
      same_state = same_state && u_original.queue_index[i] == u_mutant.queue_index[i];
    end
    for (int b = 0; b < BANKS; b++) begin
      same_state = same_state
                 && u_original.modify_word[b] == u_mutant.modify_word[b]
                 && u_original.write_word[b] == u_mutant.write_word[b]
                 && u_original.write_count[b] == u_mutant.write_count[b]
                 && u_original.done_word[b] == u_mutant.done_word[b]
                 && u_original.done_count[b] == u_mutant.done_count[b];
    end
  end

  proof_assume u_same_start (.condition (started || (same_state && u_original.done_valid == u_mutant.done_valid)));

  // Outputs
  proof_assert u_same_count_nonzero (.condition (!started || original_count_nonzero == mutant_count_nonzero));
  proof_assert u_same_update_credit (.condition (!started || original_update_credit == mutant_update_credit));
  proof_assert u_same_sweep_active (.condition (!started || original_sweep_active == mutant_sweep_active));

  // Bank ports, address and data where enabled
  logic same_read_ports;
  logic same_write_ports;

  always_comb begin
    same_read_ports = 1'b1;
    same_write_ports = 1'b1;
    for (int b = 0; b < BANKS; b++) begin
      same_read_ports = same_read_ports
                      && u_original.bank_read_enable[b] == u_mutant.bank_read_enable[b]
                      && (!u_original.bank_read_enable[b] || u_original.bank_read_address[b] == u_mutant.bank_read_address[b]);
      same_write_ports = same_write_ports
                       && u_original.bank_write_enable[b] == u_mutant.bank_write_enable[b]
                       && (!u_original.bank_write_enable[b]
                           || (u_original.bank_write_address[b] == u_mutant.bank_write_address[b]
                               && u_original.bank_write_data[b] == u_mutant.bank_write_data[b]
                               && u_original.bank_write_mask[b] == u_mutant.bank_write_mask[b]));
    end
  end

  proof_assert u_same_read_ports (.condition (!started || same_read_ports));
  proof_assert u_same_write_ports (.condition (!started || same_write_ports));

`ifndef OUTPUTS_ONLY
  // Induction strengthening
  // The copies hold the same state apart from done_valid, which differs only in
  // the cycles after a reset edge. No snoop word is checked and no update is in
  // flight in any bank then.
  logic done_apart_safe;

  assign done_apart_safe = u_original.done_valid == u_mutant.done_valid
                         || (u_original.done_valid == '0 && !u_original.check_valid
                             && u_original.modify_valid == '0 && u_original.write_valid == '0);

  proof_assert u_same_state (.condition (!started || same_state));
  proof_assert u_done_apart_safe (.condition (!started || done_apart_safe));
`endif

endmodule
