// Count table: 2,048 16-bit counts of lines cached per region index, in four banks
// of 128 rows of four lanes. Snoops have the first claim on a bank's read port.
// Updates issue from their queue in order within a bank, and one whose bank is free
// may go ahead of older ones that wait for theirs. An issued update adds or subtracts
// one with saturation and writes its lane two cycles after the read. A fill that is
// queued or not yet written counts as non-zero for a snoop of its index. After reset
// a sweep writes zero to row r of every bank in cycle r.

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
  input  logic                    update_dropped,
  input  logic                    credit_start,
  output logic                    update_credit,

  output logic                    sweep_active
);

  localparam int unsigned CREDIT_WIDTH = $clog2(UPDATE_QUEUE_DEPTH) + 1;

  logic [INDEX_WIDTH-1:0]        update_index;
  logic [INDEX_WIDTH-1:0]        queue_index [UPDATE_QUEUE_DEPTH];
  logic [UPDATE_QUEUE_DEPTH-1:0] queue_fill;
  logic [UPDATE_QUEUE_DEPTH-1:0] queue_valid;
  logic [UPDATE_QUEUE_DEPTH-1:0] queue_new;
  logic [UPDATE_QUEUE_DEPTH-1:0] queue_pending_fill;
  logic [UPDATE_QUEUE_DEPTH-1:0] queue_older_same_bank;
  logic [UPDATE_QUEUE_DEPTH-1:0] queue_ready;
  logic [UPDATE_QUEUE_DEPTH-1:0] queue_new_evict;
  logic [UPDATE_QUEUE_DEPTH-1:0] queue_pick;
  logic [UPDATE_QUEUE_DEPTH-1:0] queue_shift;
  logic [UPDATE_QUEUE_DEPTH-1:0] kept_valid;
  logic [INDEX_WIDTH-1:0]        kept_index [UPDATE_QUEUE_DEPTH];
  logic [UPDATE_QUEUE_DEPTH-1:0] kept_fill;
  logic [UPDATE_QUEUE_DEPTH-1:0] free_slot;
  logic [UPDATE_QUEUE_DEPTH-1:0] append;
  logic [INDEX_WIDTH-1:0]        head_index;
  logic                          head_fill;
  logic                          issue;

  logic [BANKS-1:0]              snoop_reads_bank;
  logic [BANKS-1:0]              update_reads_bank;
  logic [BANKS-1:0]              bank_read_enable;
  logic [ROW_ADDRESS_WIDTH-1:0]  bank_read_address [BANKS];
  logic [ROW_WIDTH-1:0]          bank_read_data [BANKS];
  logic [BANKS-1:0]              bank_write_enable;
  logic [ROW_ADDRESS_WIDTH-1:0]  bank_write_address;
  logic [ROW_WIDTH-1:0]          bank_write_data;
  logic [ROW_WIDTH-1:0]          bank_write_mask;

  logic                          check_valid;
  logic [INDEX_WIDTH-1:0]        check_index;
  logic [ROW_WIDTH-1:0]          check_row;
  logic [COUNT_WIDTH-1:0]        check_count;
  logic                          modify_pending_fill;
  logic                          write_pending_fill;
  logic                          done_pending_fill;
  logic                          pending_fill;

  logic                          modify_valid;
  logic [INDEX_WIDTH-1:0]        modify_index;
  logic                          modify_fill;
  logic [ROW_WIDTH-1:0]          modify_row;
  logic [COUNT_WIDTH-1:0]        modify_old_count;
  logic [COUNT_WIDTH-1:0]        modify_step;
  logic                          modify_saturated;
  logic [COUNT_WIDTH-1:0]        modify_new_count;

  logic                          write_valid;
  logic [INDEX_WIDTH-1:0]        write_index;
  logic                          write_fill;
  logic [COUNT_WIDTH-1:0]        write_count;

  logic                          done_valid;
  logic [INDEX_WIDTH-1:0]        done_index;
  logic                          done_fill;
  logic [COUNT_WIDTH-1:0]        done_count;

  logic [ROW_ADDRESS_WIDTH-1:0]  sweep_row;
  logic [CREDIT_WIDTH-1:0]       credit_owed;
  logic [CREDIT_WIDTH-1:0]       credit_total;

  // Index of an arriving update
  region_hash u_update_hash (
    .region (update_region),
    .index  (update_index)
  );

  // Issue choice
  // An entry may issue unless the snoop reads its bank or an older entry waits for
  // the same bank, so the updates of one index stay in order. An evict captured at
  // the last edge goes first, then the oldest entry, so an evict that no snoop to
  // its bank holds back always reads its bank in the cycle after it is accepted.
  // A fill may wait, because it counts as pending until it is written.
  always_comb begin
    for (int i = 0; i < UPDATE_QUEUE_DEPTH; i++) begin
      queue_older_same_bank[i] = 1'b0;
      for (int j = 0; j < i; j++) begin
        queue_older_same_bank[i] = queue_older_same_bank[i] | (queue_valid[j] & (queue_index[j][1:0] == queue_index[i][1:0]));
      end
      queue_ready[i] = queue_valid[i] & ~queue_older_same_bank[i] & ~(lookup_valid & (lookup_index[1:0] == queue_index[i][1:0]));
    end
  end

  assign queue_new_evict = queue_ready & queue_new & ~queue_fill;
  assign queue_pick = (|queue_new_evict) ? queue_new_evict : (queue_ready & -queue_ready);
  assign issue = |queue_ready;

  always_comb begin
    head_index = '0;
    head_fill = 1'b0;
    for (int i = 0; i < UPDATE_QUEUE_DEPTH; i++) begin
      head_index = head_index | (queue_pick[i] ? queue_index[i] : '0);
      head_fill = head_fill | (queue_pick[i] & queue_fill[i]);
    end
  end

  // Update queue, oldest entry first
  // Entries above the issued one move down by one, and the lowest free entry after
  // that takes the port in every cycle, so the valid only sets its valid bit and
  // stays off the wide enables.
  assign queue_shift = ~(queue_pick - 1'b1);

  always_comb begin
    for (int i = 0; i < UPDATE_QUEUE_DEPTH - 1; i++) begin
      kept_valid[i] = queue_shift[i] ? queue_valid[i + 1] : queue_valid[i];
      kept_index[i] = queue_shift[i] ? queue_index[i + 1] : queue_index[i];
      kept_fill[i] = queue_shift[i] ? queue_fill[i + 1] : queue_fill[i];
    end
    kept_valid[UPDATE_QUEUE_DEPTH - 1] = queue_valid[UPDATE_QUEUE_DEPTH - 1] & ~queue_shift[UPDATE_QUEUE_DEPTH - 1];
    kept_index[UPDATE_QUEUE_DEPTH - 1] = queue_index[UPDATE_QUEUE_DEPTH - 1];
    kept_fill[UPDATE_QUEUE_DEPTH - 1] = queue_fill[UPDATE_QUEUE_DEPTH - 1];
    free_slot[0] = ~kept_valid[0];
    for (int i = 1; i < UPDATE_QUEUE_DEPTH; i++) begin
      free_slot[i] = ~kept_valid[i] & kept_valid[i - 1];
    end
  end

  assign append = update_valid ? free_slot : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid <= '0;
      queue_new <= '0;
    end else begin
      queue_valid <= kept_valid | append;
      queue_new <= append;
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
      snoop_reads_bank[b] = lookup_valid & (lookup_index[1:0] == 2'(b));
      update_reads_bank[b] = issue & (head_index[1:0] == 2'(b));
      bank_read_enable[b] = snoop_reads_bank[b] | update_reads_bank[b];
      bank_read_address[b] = snoop_reads_bank[b] ? lookup_index[8:2] : head_index[8:2];
    end
  end

  // Bank write ports, sweep or one update lane
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_write_enable[b] = sweep_active | (write_valid & (write_index[1:0] == 2'(b)));
    end
    bank_write_address = sweep_active ? sweep_row : write_index[8:2];
    bank_write_data = sweep_active ? '0 : {LANES{write_count}};
    // The mask is decoded lane by lane with constant part-selects. Yosys turns a
    // part-select write at a variable offset into a part-select with a negative
    // start, which Verilator reads as lane 0, so a simulation of the Yosys netlist
    // would lose every write to lanes 1 to 3.
    for (int lane = 0; lane < LANES; lane++) begin
      bank_write_mask[lane * COUNT_WIDTH +: COUNT_WIDTH] = {COUNT_WIDTH{sweep_active | (write_index[10:9] == 2'(lane))}};
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : gen_bank
    ram_128x64 u_bank (
      .clk           (clk),
      .read_enable   (bank_read_enable[b]),
      .read_address  (bank_read_address[b]),
      .read_data     (bank_read_data[b]),
      .write_enable  (bank_write_enable[b]),
      .write_address (bank_write_address),
      .write_data    (bank_write_data),
      .write_mask    (bank_write_mask)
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
  // at the same edge as the write returns the old row.
  always_comb begin
    for (int i = 0; i < UPDATE_QUEUE_DEPTH; i++) begin
      queue_pending_fill[i] = queue_valid[i] & queue_fill[i] & (queue_index[i] == check_index);
    end
  end

  assign modify_pending_fill = modify_valid & modify_fill & (modify_index == check_index);
  assign write_pending_fill = write_valid & write_fill & (write_index == check_index);
  assign done_pending_fill = done_valid & done_fill & (done_index == check_index);
  assign pending_fill = (|queue_pending_fill) | modify_pending_fill | write_pending_fill | done_pending_fill;

  always_ff @(posedge clk) begin
    count_nonzero <= check_valid & ((|check_count) | pending_fill);
  end

  // Read-modify-write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      modify_valid <= 1'b0;
      write_valid <= 1'b0;
      done_valid <= 1'b0;
    end else begin
      modify_valid <= issue;
      write_valid <= modify_valid;
      done_valid <= write_valid;
    end
  end

  always_ff @(posedge clk) begin
    modify_index <= head_index;
    modify_fill <= head_fill;
    write_index <= modify_index;
    write_fill <= modify_fill;
    write_count <= modify_new_count;
    done_index <= write_index;
    done_fill <= write_fill;
    done_count <= write_count;
  end

  // Forwarding from the updates one and two stages ahead, the nearer one first
  assign modify_row = bank_read_data[modify_index[1:0]];

  always_comb begin
    if (write_valid && write_index == modify_index) begin
      modify_old_count = write_count;
    end else if (done_valid && done_index == modify_index) begin
      modify_old_count = done_count;
    end else begin
      modify_old_count = modify_row[modify_index[10:9] * COUNT_WIDTH +: COUNT_WIDTH];
    end
  end

  // Saturating increment or decrement, one adder for both
  assign modify_step = modify_fill ? COUNT_WIDTH'(1) : '1;
  assign modify_saturated = modify_fill ? &modify_old_count : ~|modify_old_count;
  assign modify_new_count = modify_saturated ? modify_old_count : modify_old_count + modify_step;

  // Update credits
  // An issue takes the pulse of this cycle directly, so the late issue decision
  // only selects and never passes through the adder.
  assign credit_total = credit_owed + (credit_start ? CREDIT_WIDTH'(UPDATE_QUEUE_DEPTH) : '0) + CREDIT_WIDTH'(update_dropped);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_credit <= 1'b0;
      credit_owed <= '0;
    end else begin
      update_credit <= issue | (|credit_total);
      credit_owed <= issue ? credit_total : credit_total - CREDIT_WIDTH'(|credit_total);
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
  update_queue_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) update_valid |-> !(&kept_valid));

endmodule
