// Count table: 2,048 16-bit counts of lines cached per region index, in four banks
// of 128 rows of four lanes. Snoops have the first claim on a bank's read port. In
// every cycle each bank that the snoop leaves free takes the oldest queued update
// for it, so several updates issue together, and each bank adds or subtracts one
// with saturation in its own pipeline and writes the lane two cycles after the read.
// A fill that is queued or not yet written counts as non-zero for a snoop of its
// index. After reset a sweep writes zero to row r of every bank in cycle r.
// Update credits keep the L2 at six at most, and its credits and the queued
// updates together at twelve at most, so that updates held by a snoop to their
// bank leave the L2 credits for the other banks.

module count_table
  import core_filter_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    lookup_valid,
  input  logic [INDEX_WIDTH-1:0]  lookup_index,
  output logic                    count_nonzero,

  input  logic                    update_valid,
  input  logic [REGION_WIDTH-1:0] update_region,
  input  logic                    update_fill,
  input  logic                    update_sent,
  input  logic                    credit_start,
  output logic                    update_credit,

  output logic                    sweep_active
);

  localparam int unsigned CREDIT_WIDTH = $clog2(UPDATE_CREDITS + 1);
  localparam int unsigned RESERVED_WIDTH = $clog2(UPDATE_QUEUE_DEPTH + 1);
  localparam int unsigned WORD_WIDTH = INDEX_WIDTH - 2;
  localparam int unsigned SHIFT_WIDTH = $clog2(UPDATE_QUEUE_DEPTH) + 1;

  logic [INDEX_WIDTH-1:0]        update_index;
  logic [INDEX_WIDTH-1:0]        queue_index [UPDATE_QUEUE_DEPTH];
  logic [UPDATE_QUEUE_DEPTH-1:0] queue_fill;
  logic [UPDATE_QUEUE_DEPTH-1:0] queue_valid;
  logic [UPDATE_QUEUE_DEPTH-1:0] queue_pending_fill;
  logic [UPDATE_QUEUE_DEPTH-1:0] queue_older_same_bank;
  logic [UPDATE_QUEUE_DEPTH-1:0] queue_oldest;
  logic [UPDATE_QUEUE_DEPTH-1:0] queue_issue;
  logic [UPDATE_QUEUE_DEPTH-1:0] queue_stay;
  logic [SHIFT_WIDTH-1:0]        issued_below [UPDATE_QUEUE_DEPTH];
  logic [UPDATE_QUEUE_DEPTH-1:0] kept_valid;
  logic [INDEX_WIDTH-1:0]        kept_index [UPDATE_QUEUE_DEPTH];
  logic [UPDATE_QUEUE_DEPTH-1:0] kept_fill;
  logic [UPDATE_QUEUE_DEPTH-1:0] free_slot;
  logic [UPDATE_QUEUE_DEPTH-1:0] append;
  logic [SHIFT_WIDTH-1:0]        issue_count;

  logic [BANKS-1:0]              snoop_reads_bank;
  logic [BANKS-1:0]              bank_candidate;
  logic [BANKS-1:0]              bank_issue;
  logic [WORD_WIDTH-1:0]         bank_issue_word [BANKS];
  logic [BANKS-1:0]              bank_issue_fill;
  logic [BANKS-1:0]              bank_read_enable;
  logic [ROW_ADDRESS_WIDTH-1:0]  bank_read_address [BANKS];
  logic [ROW_WIDTH-1:0]          bank_read_data [BANKS];
  logic [BANKS-1:0]              bank_write_enable;
  logic [ROW_ADDRESS_WIDTH-1:0]  bank_write_address [BANKS];
  logic [ROW_WIDTH-1:0]          bank_write_data [BANKS];
  logic [ROW_WIDTH-1:0]          bank_write_mask [BANKS];

  logic                          check_valid;
  logic [INDEX_WIDTH-1:0]        check_index;
  logic [ROW_WIDTH-1:0]          check_row;
  logic [COUNT_WIDTH-1:0]        check_count;
  logic [BANKS-1:0]              bank_pending_fill;
  logic                          pending_fill;

  // Read-modify-write pipeline of each bank. A word is the index without its bank
  // bits: row [6:0] and lane [8:7].
  logic [BANKS-1:0]              modify_valid;
  logic [WORD_WIDTH-1:0]         modify_word [BANKS];
  logic [BANKS-1:0]              modify_fill;
  logic [BANKS-1:0]              modify_from_write;
  logic [BANKS-1:0]              modify_from_done;
  logic [COUNT_WIDTH-1:0]        modify_old_count [BANKS];
  logic [COUNT_WIDTH-1:0]        modify_toggle [BANKS];
  logic [BANKS-1:0]              modify_saturated;
  logic [COUNT_WIDTH-1:0]        modify_new_count [BANKS];
  logic [COUNT_WIDTH-1:0]        low_mask;

  logic [BANKS-1:0]              write_valid;
  logic [WORD_WIDTH-1:0]         write_word [BANKS];
  logic [BANKS-1:0]              write_fill;
  logic [COUNT_WIDTH-1:0]        write_count [BANKS];

  logic [BANKS-1:0]              done_valid;
  logic [WORD_WIDTH-1:0]         done_word [BANKS];
  logic [BANKS-1:0]              done_fill;
  logic [COUNT_WIDTH-1:0]        done_count [BANKS];

  logic [ROW_ADDRESS_WIDTH-1:0]  sweep_row;
  logic                          update_unqueued;
  logic                          credits_on;
  logic                          credits_on_next;
  logic [CREDIT_WIDTH-1:0]       credits_held;
  logic [CREDIT_WIDTH-1:0]       held_kept;
  logic [CREDIT_WIDTH-1:0]       held_spent;
  logic [RESERVED_WIDTH-1:0]     credits_reserved;
  logic [RESERVED_WIDTH-1:0]     reserved_kept;
  logic [RESERVED_WIDTH-1:0]     reserved_freed;
  logic                          room_kept;
  logic                          room_spent;
  logic                          space_kept;
  logic                          space_freed;

  // Index of an arriving update
  region_hash u_update_hash (
    .region (update_region),
    .index  (update_index)
  );

  // Issue choice
  // Each bank's candidate is its oldest entry, found from the queue alone, and it
  // issues unless the snoop reads the bank. So updates of one index stay in order,
  // and the snoop's bank enters only in the last gate.
  always_comb begin
    for (int i = 0; i < UPDATE_QUEUE_DEPTH; i++) begin
      queue_older_same_bank[i] = 1'b0;
      for (int j = 0; j < i; j++) begin
        queue_older_same_bank[i] = queue_older_same_bank[i] | (queue_valid[j] & (queue_index[j][1:0] == queue_index[i][1:0]));
      end
      queue_oldest[i] = queue_valid[i] & ~queue_older_same_bank[i];
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      snoop_reads_bank[b] = lookup_valid & (lookup_index[1:0] == 2'(b));
      bank_candidate[b] = 1'b0;
      bank_issue_word[b] = '0;
      bank_issue_fill[b] = 1'b0;
      for (int i = 0; i < UPDATE_QUEUE_DEPTH; i++) begin
        if (queue_oldest[i] && queue_index[i][1:0] == 2'(b)) begin
          bank_candidate[b] = 1'b1;
          bank_issue_word[b] = bank_issue_word[b] | queue_index[i][INDEX_WIDTH-1:2];
          bank_issue_fill[b] = bank_issue_fill[b] | queue_fill[i];
        end
      end
      bank_issue[b] = bank_candidate[b] & ~snoop_reads_bank[b];
    end
    for (int i = 0; i < UPDATE_QUEUE_DEPTH; i++) begin
      queue_issue[i] = queue_oldest[i] & ~snoop_reads_bank[queue_index[i][1:0]];
    end
  end

  // Update queue, oldest entry first
  // The entries that issue leave together and the others close up in order. The
  // lowest free entry after that takes the port in every cycle, so the valid only
  // sets its valid bit and stays off the wide enables.
  assign queue_stay = queue_valid & ~queue_issue;

  always_comb begin
    issued_below[0] = '0;
    for (int j = 1; j < UPDATE_QUEUE_DEPTH; j++) begin
      issued_below[j] = issued_below[j - 1] + SHIFT_WIDTH'(queue_issue[j - 1]);
    end
    issue_count = issued_below[UPDATE_QUEUE_DEPTH - 1] + SHIFT_WIDTH'(queue_issue[UPDATE_QUEUE_DEPTH - 1]);
  end

  always_comb begin
    for (int i = 0; i < UPDATE_QUEUE_DEPTH; i++) begin
      kept_valid[i] = 1'b0;
      kept_index[i] = '0;
      kept_fill[i] = 1'b0;
      for (int j = i; j < UPDATE_QUEUE_DEPTH; j++) begin
        if (queue_stay[j] && issued_below[j] == SHIFT_WIDTH'(j - i)) begin
          kept_valid[i] = 1'b1;
          kept_index[i] = kept_index[i] | queue_index[j];
          kept_fill[i] = kept_fill[i] | queue_fill[j];
        end
      end
    end
    free_slot[0] = ~kept_valid[0];
    for (int i = 1; i < UPDATE_QUEUE_DEPTH; i++) begin
      free_slot[i] = ~kept_valid[i] & kept_valid[i - 1];
    end
  end

  assign append = update_valid ? free_slot : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid <= '0;
    end else begin
      queue_valid <= kept_valid | append;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < UPDATE_QUEUE_DEPTH; i++) begin
      queue_index[i] <= free_slot[i] ? update_index : kept_index[i];
      queue_fill[i] <= free_slot[i] ? update_fill : kept_fill[i];
    end
  end

  // Bank read ports, snoop first
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_read_enable[b] = snoop_reads_bank[b] | bank_issue[b];
      bank_read_address[b] = snoop_reads_bank[b] ? lookup_index[8:2] : bank_issue_word[b][6:0];
    end
  end

  // Bank write ports, sweep or the bank's own update pipeline
  // The mask is decoded lane by lane with constant part-selects. Yosys turns a
  // part-select write at a variable offset into a part-select with a negative
  // start, which Verilator reads as lane 0, so a simulation of the Yosys netlist
  // would lose every write to lanes 1 to 3.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_write_enable[b] = sweep_active | write_valid[b];
      bank_write_address[b] = sweep_active ? sweep_row : write_word[b][6:0];
      bank_write_data[b] = sweep_active ? '0 : {LANES{write_count[b]}};
      for (int lane = 0; lane < LANES; lane++) begin
        bank_write_mask[b][lane * COUNT_WIDTH +: COUNT_WIDTH] = {COUNT_WIDTH{sweep_active | (write_word[b][8:7] == 2'(lane))}};
      end
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : gen_bank
    ram_128x64 u_bank (
      .clk           (clk),
      .read_enable   (bank_read_enable[b]),
      .read_address  (bank_read_address[b]),
      .read_data     (bank_read_data[b]),
      .write_enable  (bank_write_enable[b]),
      .write_address (bank_write_address[b]),
      .write_data    (bank_write_data[b]),
      .write_mask    (bank_write_mask[b])
    );
  end

  // Zeroing sweep
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_active <= 1'b1;
      sweep_row <= '0;
    end else if (sweep_active) begin
      sweep_row <= sweep_row + 1'b1;
      if (sweep_row == ROW_ADDRESS_WIDTH'(ROWS - 1)) begin
        sweep_active <= 1'b0;
      end
    end
  end

  // Snoop count word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= lookup_valid;
    end
  end

  always_ff @(posedge clk) begin
    check_index <= lookup_index;
  end

  assign check_row = bank_read_data[check_index[1:0]];
  assign check_count = check_row[check_index[10:9] * COUNT_WIDTH +: COUNT_WIDTH];

  // Pending fills
  // Every stage up to one cycle past the write counts, since a snoop read captured
  // at the same edge as the write returns the old row. Only the snoop's own bank
  // can hold its index, and that bank's modify stage is always empty here, because
  // the snoop itself read the bank in the cycle before.
  always_comb begin
    for (int i = 0; i < UPDATE_QUEUE_DEPTH; i++) begin
      queue_pending_fill[i] = queue_valid[i] & queue_fill[i] & (queue_index[i] == check_index);
    end
    for (int b = 0; b < BANKS; b++) begin
      bank_pending_fill[b] = (check_index[1:0] == 2'(b))
                           & ((write_valid[b] & write_fill[b] & (write_word[b] == check_index[INDEX_WIDTH-1:2]))
                            | (done_valid[b] & done_fill[b] & (done_word[b] == check_index[INDEX_WIDTH-1:2])));
    end
  end

  assign pending_fill = (|queue_pending_fill) | (|bank_pending_fill);

  always_ff @(posedge clk) begin
    count_nonzero <= check_valid & ((|check_count) | pending_fill);
  end

  // Read-modify-write of each bank
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      modify_valid <= '0;
      write_valid <= '0;
      done_valid <= '0;
    end else begin
      modify_valid <= bank_issue;
      write_valid <= modify_valid;
      done_valid <= write_valid;
    end
  end

  // The forwarding choice is made from the bank's candidate, against the updates
  // that will be one and two stages ahead of it, so the compare stays off the
  // adder's path and off the snoop's
  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      modify_word[b] <= bank_issue_word[b];
      modify_fill[b] <= bank_issue_fill[b];
      modify_from_write[b] <= modify_valid[b] & (modify_word[b] == bank_issue_word[b]);
      modify_from_done[b] <= write_valid[b] & (write_word[b] == bank_issue_word[b]);
      write_word[b] <= modify_word[b];
      write_fill[b] <= modify_fill[b];
      write_count[b] <= modify_new_count[b];
      done_word[b] <= write_word[b];
      done_fill[b] <= write_fill[b];
      done_count[b] <= write_count[b];
    end
  end

  // Forwarding from the updates one and two stages ahead in the same bank, the
  // nearer one first, and a saturating increment or decrement. Bit k turns over
  // when every bit below it is 1 (fill) or 0 (evict).
  always_comb begin
    low_mask = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (modify_from_write[b]) begin
        modify_old_count[b] = write_count[b];
      end else if (modify_from_done[b]) begin
        modify_old_count[b] = done_count[b];
      end else begin
        modify_old_count[b] = bank_read_data[b][modify_word[b][8:7] * COUNT_WIDTH +: COUNT_WIDTH];
      end

      for (int k = 0; k < COUNT_WIDTH; k++) begin
        low_mask = (COUNT_WIDTH'(1) << k) - COUNT_WIDTH'(1);
        modify_toggle[b][k] = modify_fill[b] ? &(modify_old_count[b] | ~low_mask) : ~|(modify_old_count[b] & low_mask);
      end
      modify_saturated[b] = modify_fill[b] ? &modify_old_count[b] : ~|modify_old_count[b];
      modify_new_count[b] = modify_saturated[b] ? modify_old_count[b] : modify_old_count[b] ^ modify_toggle[b];
    end
  end

  // Update credits
  // credits_held counts the L2's credits: each pulse adds one and each update
  // sent, whatever its operation, takes one. credits_reserved counts those and
  // the queued updates together: each pulse adds one, and each issue and each
  // update with operation 00 or 11 takes one. The pulse of the next cycle comes
  // while the L2 would hold fewer than six credits and both together would be
  // fewer than twelve at the end of this cycle, so the queue never overflows.
  // The update port's valid and operation bits come late, so each count is
  // worked out both ways ahead and the port only selects.
  assign update_unqueued = update_sent & ~update_valid;
  assign credits_on_next = credits_on | credit_start;
  assign held_kept = credits_held + CREDIT_WIDTH'(update_credit);
  assign held_spent = held_kept - CREDIT_WIDTH'(1);
  assign reserved_kept = credits_reserved + RESERVED_WIDTH'(update_credit) - RESERVED_WIDTH'(issue_count);
  assign reserved_freed = reserved_kept - RESERVED_WIDTH'(1);
  assign room_kept = held_kept < CREDIT_WIDTH'(UPDATE_CREDITS);
  assign room_spent = held_spent < CREDIT_WIDTH'(UPDATE_CREDITS);
  assign space_kept = reserved_kept < RESERVED_WIDTH'(UPDATE_QUEUE_DEPTH);
  assign space_freed = reserved_freed < RESERVED_WIDTH'(UPDATE_QUEUE_DEPTH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_credit <= 1'b0;
      credits_on <= 1'b0;
      credits_held <= '0;
      credits_reserved <= '0;
    end else begin
      update_credit <= credits_on_next & (update_sent ? room_spent : room_kept) & (update_unqueued ? space_freed : space_kept);
      credits_on <= credits_on_next;
      credits_held <= update_sent ? held_spent : held_kept;
      credits_reserved <= update_unqueued ? reserved_freed : reserved_kept;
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
  // The reserved count is the L2's credits and the queued updates
  logic [RESERVED_WIDTH-1:0] queued;

  always_comb begin
    queued = '0;
    for (int i = 0; i < UPDATE_QUEUE_DEPTH; i++) begin
      queued = queued + RESERVED_WIDTH'(queue_valid[i]);
    end
  end

  update_queue_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) update_valid |-> !(&kept_valid));
  update_sent_without_credit: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) update_sent |-> credits_held != '0);
  update_credits_held: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) credits_held <= CREDIT_WIDTH'(UPDATE_CREDITS));
  update_credits_reserved: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
                                            credits_reserved == RESERVED_WIDTH'(credits_held) + queued
                                            && credits_reserved <= RESERVED_WIDTH'(UPDATE_QUEUE_DEPTH));

endmodule
