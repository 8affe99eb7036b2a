// Update throughput of snoop_filter under a snoop a cycle, with the update queue replayed from the ports

`timescale 1ns/1ps

module update_throughput_tb;

  // Every core must take one update in every cycle of every window
  localparam int WINDOW = 1000;

  localparam int CLUSTER = 2;

  // Both resets are held past the longer minimum, 4 clk_ring cycles or 36
  // clk_mesh cycles. The first update credit comes 146 or 147 cycles after
  // the pin rises. It is cycle 144 of the credit rule, which is checked from
  // the cycle after it.
  localparam int RESET_CYCLES = 48;
  localparam int FIRST_CREDIT_EARLIEST = 146;
  localparam int FIRST_CREDIT_LATEST = 147;
  localparam int FIRST_CREDIT_WAIT = 400;
  localparam int SETTLE_CYCLES = 64;

  // Update credits and queue
  localparam int UPDATE_CREDITS = 6;
  localparam int UPDATE_QUEUE_DEPTH = 12;
  localparam int SNOOP_BANK_READ = 2;
  localparam int BANKS = 4;

  // Credits of the west snoop input and buffers of the far ends
  localparam int SNOOP_CREDITS = 16;
  localparam int CREDIT_DELAY = 16;
  localparam int L2_SNOOP_ENTRIES = 16;
  localparam int REQUEST_ENTRIES = 16;
  localparam int RING_OUT_ENTRIES = 2;

  localparam bit [1:0] FILL = 2'b01;
  localparam bit [1:0] EVICT = 2'b10;
  localparam int FEED_A = 0;
  localparam int FEED_B = 1;
  localparam int FEED_C = 2;
  localparam int FEEDS = 3;

  // Feed C: half the snoops go to one region, which moves every
  // HOT_REGION_SNOOPS snoops, and one update in DROPPED_EVERY has operation 00 or 11
  localparam int HOT_PERCENT = 50;
  localparam int HOT_REGION_SNOOPS = 1024;
  localparam int DROPPED_EVERY = 32;

  // Ports of the design
  logic clk_mesh = 0;
  logic rst_mesh_n = 0;
  logic [4:0] cluster_number = 5'(CLUSTER);
  logic mesh_snoop_valid = 0;
  logic [79:0] mesh_snoop_data = 0;
  wire mesh_snoop_credit;
  wire mesh_request_valid;
  wire [79:0] mesh_request_data;
  logic mesh_request_credit = 0;
  logic mesh_hint_valid = 0;
  logic [23:0] mesh_hint_data = 0;
  wire mesh_hint_credit;
  logic [3:0] l2_miss_valid = 0;
  logic [79:0] l2_miss_data = 0;
  wire [3:0] l2_miss_credit;
  wire [3:0] l2_snoop_valid;
  wire [79:0] l2_snoop_data [4];
  logic [3:0] l2_snoop_credit = 0;
  logic [3:0] l2_update_valid = 0;
  logic [39:0] l2_update_data [4] = '{default: 0};
  wire [3:0] l2_update_credit;
  logic clk_ring = 0;
  logic rst_ring_n = 0;
  logic ring_in_valid = 0;
  logic [43:0] ring_in_data = 0;
  wire ring_in_credit;
  wire ring_out_valid;
  wire [43:0] ring_out_data;
  logic ring_out_credit = 0;
  logic scan_en = 0;
  logic [20:0] scan_in = 0;
  wire [20:0] scan_out;

  snoop_filter dut (
    .clk_mesh(clk_mesh),
    .rst_mesh_n(rst_mesh_n),
    .cluster_number(cluster_number),
    .mesh_snoop_valid(mesh_snoop_valid),
    .mesh_snoop_data(mesh_snoop_data),
    .mesh_snoop_credit(mesh_snoop_credit),
    .mesh_request_valid(mesh_request_valid),
    .mesh_request_data(mesh_request_data),
    .mesh_request_credit(mesh_request_credit),
    .mesh_hint_valid(mesh_hint_valid),
    .mesh_hint_data(mesh_hint_data),
    .mesh_hint_credit(mesh_hint_credit),
    .l2_0_miss_valid(l2_miss_valid[0]),
    .l2_0_miss_data(l2_miss_data),
    .l2_0_miss_credit(l2_miss_credit[0]),
    .l2_0_snoop_valid(l2_snoop_valid[0]),
    .l2_0_snoop_data(l2_snoop_data[0]),
    .l2_0_snoop_credit(l2_snoop_credit[0]),
    .l2_0_update_valid(l2_update_valid[0]),
    .l2_0_update_data(l2_update_data[0]),
    .l2_0_update_credit(l2_update_credit[0]),
    .l2_1_miss_valid(l2_miss_valid[1]),
    .l2_1_miss_data(l2_miss_data),
    .l2_1_miss_credit(l2_miss_credit[1]),
    .l2_1_snoop_valid(l2_snoop_valid[1]),
    .l2_1_snoop_data(l2_snoop_data[1]),
    .l2_1_snoop_credit(l2_snoop_credit[1]),
    .l2_1_update_valid(l2_update_valid[1]),
    .l2_1_update_data(l2_update_data[1]),
    .l2_1_update_credit(l2_update_credit[1]),
    .l2_2_miss_valid(l2_miss_valid[2]),
    .l2_2_miss_data(l2_miss_data),
    .l2_2_miss_credit(l2_miss_credit[2]),
    .l2_2_snoop_valid(l2_snoop_valid[2]),
    .l2_2_snoop_data(l2_snoop_data[2]),
    .l2_2_snoop_credit(l2_snoop_credit[2]),
    .l2_2_update_valid(l2_update_valid[2]),
    .l2_2_update_data(l2_update_data[2]),
    .l2_2_update_credit(l2_update_credit[2]),
    .l2_3_miss_valid(l2_miss_valid[3]),
    .l2_3_miss_data(l2_miss_data),
    .l2_3_miss_credit(l2_miss_credit[3]),
    .l2_3_snoop_valid(l2_snoop_valid[3]),
    .l2_3_snoop_data(l2_snoop_data[3]),
    .l2_3_snoop_credit(l2_snoop_credit[3]),
    .l2_3_update_valid(l2_update_valid[3]),
    .l2_3_update_data(l2_update_data[3]),
    .l2_3_update_credit(l2_update_credit[3]),
    .clk_ring(clk_ring),
    .rst_ring_n(rst_ring_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_in_credit(ring_in_credit),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .ring_out_credit(ring_out_credit),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Clocks. clk_ring starts at an odd phase, so the two never share an edge.
  always #0.5555 clk_mesh = ~clk_mesh;

  initial begin
    #3.137;
    forever #5.0 clk_ring = ~clk_ring;
  end

  // xorshift64*, so that every simulator draws the same traffic from a seed
  class traffic_random;
    bit [63:0] state;

    function new(longint seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ seed;
      if (state == 0)
        state = 1;
    endfunction

    function bit [63:0] next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int below(int limit);
      bit [63:0] draw;
      draw = next();
      return int'(draw[62:0] % limit);
    endfunction
  endclass

  int error_count = 0;
  longint mesh_cycle = 0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 50)
      $display("ERROR mesh cycle %0d: %s", mesh_cycle, message);
  endfunction

  // Far end of an output channel. Its buffer drains at once, so every
  // transfer is answered by a credit pulse in the next cycle.
  class far_receiver;
    string name;
    int entries;
    int to_return;
    int wait_count;
    int given;
    int received;
    bit live;

    function new(string name, int entries);
      this.name = name;
      this.entries = entries;
      reset();
    endfunction

    function void reset();
      live = 0;
      to_return = 0;
      wait_count = 0;
      given = 0;
      received = 0;
    endfunction

    function void release_reset();
      live = 1;
    endfunction

    function void arrival();
      if (!live)
        return;
      received++;
      to_return++;
      if (received > given)
        fail($sformatf("%s: transfer without a credit (%0d transfers, %0d credits given)", name, received, given));
    endfunction

    function bit step();
      if (!live)
        return 0;
      if (wait_count < CREDIT_DELAY) begin
        wait_count++;
        if (wait_count == CREDIT_DELAY)
          to_return = entries;
        return 0;
      end
      if (to_return == 0)
        return 0;
      to_return--;
      given++;
      return 1;
    endfunction
  endclass

  function automatic bit [1:0] region_bank(bit [37:0] region);
    bit [10:0] index;
    index = region[10:0] ^ region[21:11] ^ region[32:22] ^ {6'b0, region[37:33]};
    return index[1:0];
  endfunction

  // Run settings
  int seeds = 4;
  int measure_cycles = 20000;
  int feed_count = 2;
  // An L2 that sends whenever it can runs dry in cycle t + 1 only when it held
  // at most one credit in t - 1 and no pulse came in t, so Q(t - 1) is 11 or 12
  int bound = UPDATE_QUEUE_DEPTH - 1;
  bit explained_windows = 0;
  longint watchdog_cycles;

  // Far ends
  traffic_random traffic;
  far_receiver l2_snoop_receiver [4];
  far_receiver request_receiver;
  far_receiver ring_receiver;
  int snoop_credits = 0;
  int update_credits [4];

  // State of one run
  int feed = FEED_A;
  bit mesh_live = 0;
  bit snoops_on = 0;
  bit measuring = 0;
  bit cycle_measured = 0;
  longint release_cycle = 0;
  longint first_credit_cycle [4];
  bit [37:0] pair_region [4];
  bit pair_evict [4];
  bit [37:0] hot_region;
  int hot_snoops_left = 0;

  // Update queue replayed from the ports, per core and bank. The snoop
  // history holds the banks of the snoops of the last two cycles.
  int queued [4][BANKS];
  int queue_now [4];
  int queue_last [4];
  int held_now [4];
  bit snoop_read_valid [2];
  bit [1:0] snoop_read_bank [2];

  // Windows and counts of one run
  bit update_history [4][WINDOW];
  bit snoop_history [WINDOW];
  int update_window [4];
  int snoop_window;
  int measured_count;
  int run_lowest;
  int run_lowest_core;
  int run_lowest_start;
  int run_snoop_lowest;
  int run_short_windows;
  int run_highest_queue;
  longint run_starved;
  longint run_explained;
  longint run_rule_breaks;
  longint run_updates [4];

  // Results per feed
  int feed_lowest [FEEDS];
  int feed_highest_queue [FEEDS];
  longint feed_short_windows [FEEDS];
  longint feed_starved [FEEDS];
  longint feed_explained [FEEDS];
  longint feed_rule_breaks [FEEDS];
  int runs_done = 0;
  int short_runs = 0;
  int short_snoop_runs = 0;

  // Flits
  function automatic bit [79:0] remote_snoop();
    bit [79:0] flit;
    int source;
    source = traffic.below(96 - 4);
    if (source >= 4 * CLUSTER)
      source += 4;
    flit = {traffic.next(), traffic.next()};
    flit[56:50] = 7'(source);

    if (feed == FEED_C) begin
      if (hot_snoops_left == 0) begin
        hot_region = flit[45:8];
        hot_snoops_left = HOT_REGION_SNOOPS;
      end
      hot_snoops_left--;
      if (traffic.below(100) < HOT_PERCENT)
        flit[45:8] = hot_region;
    end
    return flit;
  endfunction

  function automatic bit [39:0] next_update(int core);
    bit [63:0] draw;
    draw = traffic.next();
    if (feed == FEED_C && draw[63:58] % DROPPED_EVERY == 0)
      return {(draw[39] ? 2'b11 : 2'b00), draw[37:0]};
    if (feed != FEED_B)
      return {(draw[38] ? EVICT : FILL), draw[37:0]};

    // Feed B: a fill, then an evict of its region
    if (!pair_evict[core]) begin
      pair_region[core] = draw[37:0];
      pair_evict[core] = 1;
      return {FILL, pair_region[core]};
    end
    pair_evict[core] = 0;
    return {EVICT, pair_region[core]};
  endfunction

  // Credit rule and bound for the cycle just ended, then the replay of its
  // bank reads. queue_now and held_now still hold the previous cycle.
  function automatic void check_core(int c);
    bit expected;
    int snooped_bank;
    int total;

    if (first_credit_cycle[c] >= 0 && mesh_cycle > first_credit_cycle[c]) begin
      expected = held_now[c] < UPDATE_CREDITS && held_now[c] + queue_now[c] < UPDATE_QUEUE_DEPTH;
      if (l2_update_credit[c] !== expected) begin
        run_rule_breaks++;
        fail($sformatf("core %0d: update credit %b, expected %b with %0d credits held and %0d updates queued in the cycle before",
                       c, l2_update_credit[c], expected, held_now[c], queue_now[c]));
      end
    end

    // An L2 with an update ready sends whenever it holds a credit
    if (cycle_measured && l2_update_valid[c] !== 1) begin
      run_starved++;
      if (queue_last[c] >= bound)
        run_explained++;
      else
        fail($sformatf("core %0d: no update credit with %0d updates queued two cycles before, the bound needs %0d",
                       c, queue_last[c], bound));
    end

    snooped_bank = snoop_read_valid[SNOOP_BANK_READ - 1] ? int'(snoop_read_bank[SNOOP_BANK_READ - 1]) : -1;
    for (int b = 0; b < BANKS; b++)
      if (queued[c][b] > 0 && b != snooped_bank)
        queued[c][b]--;
    if (l2_update_valid[c] === 1 && (l2_update_data[c][39:38] == FILL || l2_update_data[c][39:38] == EVICT))
      queued[c][region_bank(l2_update_data[c][37:0])]++;

    total = 0;
    for (int b = 0; b < BANKS; b++)
      total += queued[c][b];
    queue_last[c] = queue_now[c];
    queue_now[c] = total;
    held_now[c] = update_credits[c];

    if (total > UPDATE_QUEUE_DEPTH)
      fail($sformatf("core %0d: %0d updates queued, more than %0d", c, total, UPDATE_QUEUE_DEPTH));
    if (held_now[c] > UPDATE_CREDITS)
      fail($sformatf("core %0d: the L2 holds %0d update credits, more than %0d", c, held_now[c], UPDATE_CREDITS));
    if (total > run_highest_queue)
      run_highest_queue = total;
  endfunction

  // Sliding windows over the measured cycles
  function automatic void count_windows();
    int start;
    int slot;

    slot = measured_count % WINDOW;
    for (int c = 0; c < 4; c++) begin
      update_window[c] += int'(l2_update_valid[c] === 1) - int'(update_history[c][slot]);
      update_history[c][slot] = l2_update_valid[c] === 1;
      run_updates[c] += longint'(l2_update_valid[c] === 1);
    end
    snoop_window += int'(mesh_snoop_valid) - int'(snoop_history[slot]);
    snoop_history[slot] = mesh_snoop_valid;
    measured_count++;

    if (measured_count < WINDOW)
      return;
    start = measured_count - WINDOW;
    for (int c = 0; c < 4; c++) begin
      if (update_window[c] < WINDOW)
        run_short_windows++;
      if (update_window[c] < run_lowest) begin
        run_lowest = update_window[c];
        run_lowest_core = c;
        run_lowest_start = start;
      end
    end
    if (snoop_window < run_snoop_lowest)
      run_snoop_lowest = snoop_window;
  endfunction

  // Sampling at the rising edge that ends a cycle
  always @(posedge clk_mesh) begin
    mesh_cycle++;

    // Watchdog
    if (mesh_cycle > watchdog_cycles) begin
      $display("UPDATE THROUGHPUT FAIL: watchdog after %0d cycles, %0d of %0d runs done", mesh_cycle, runs_done, feed_count * seeds);
      $fatal(1, "watchdog");
    end

    if (mesh_live) begin
      if ($isunknown({mesh_snoop_credit, mesh_request_valid, l2_snoop_valid, l2_update_credit}))
        fail($sformatf("unknown control output: snoop credit %b, request valid %b, L2 snoop valid %b, update credit %b",
                       mesh_snoop_credit, mesh_request_valid, l2_snoop_valid, l2_update_credit));
      if (mesh_snoop_credit === 1) begin
        snoop_credits++;
        if (snoop_credits > SNOOP_CREDITS)
          fail($sformatf("the mesh stop holds %0d snoop credits, more than %0d", snoop_credits, SNOOP_CREDITS));
      end
      if (mesh_request_valid === 1)
        request_receiver.arrival();

      for (int c = 0; c < 4; c++) begin
        if (l2_update_credit[c] === 1) begin
          update_credits[c]++;
          if (first_credit_cycle[c] < 0) begin
            first_credit_cycle[c] = mesh_cycle;
            if (mesh_cycle - release_cycle < FIRST_CREDIT_EARLIEST || mesh_cycle - release_cycle > FIRST_CREDIT_LATEST)
              fail($sformatf("core %0d: first update credit %0d cycles after the mesh reset pin rose", c, mesh_cycle - release_cycle));
          end
        end
        if (l2_snoop_valid[c] === 1)
          l2_snoop_receiver[c].arrival();
        check_core(c);
      end

      snoop_read_valid[1] = snoop_read_valid[0];
      snoop_read_bank[1] = snoop_read_bank[0];
      snoop_read_valid[0] = mesh_snoop_valid;
      snoop_read_bank[0] = region_bank(mesh_snoop_data[45:8]);
    end

    if (cycle_measured)
      count_windows();
  end

  // Driving from the falling edge. An L2 counts a credit pulse at the
  // rising edge that ends its cycle and sends in the next one.
  function automatic void drive_mesh();
    for (int c = 0; c < 4; c++)
      l2_snoop_credit[c] = l2_snoop_receiver[c].step();
    mesh_request_credit = request_receiver.step();

    mesh_snoop_valid = 0;
    if (snoops_on && snoop_credits > 0) begin
      snoop_credits--;
      mesh_snoop_valid = 1;
      mesh_snoop_data = remote_snoop();
    end

    for (int c = 0; c < 4; c++) begin
      l2_update_valid[c] = 0;
      if (measuring && update_credits[c] > 0) begin
        update_credits[c]--;
        l2_update_valid[c] = 1;
        l2_update_data[c] = next_update(c);
      end
    end
    cycle_measured = measuring;
  endfunction

  task automatic mesh_step();
    @(negedge clk_mesh);
    drive_mesh();
  endtask

  // Ring output credits, with the ring reset
  always @(posedge clk_ring)
    if (rst_ring_n && ring_out_valid === 1)
      ring_receiver.arrival();

  always @(negedge clk_ring) begin
    if (!rst_ring_n)
      ring_receiver.reset();
    else if (!ring_receiver.live)
      ring_receiver.release_reset();
    ring_out_credit = ring_receiver.step();
  end

  function automatic string feed_name(int feed_number);
    return feed_number == FEED_A ? "A" : feed_number == FEED_B ? "B" : "C";
  endfunction

  task automatic run_feed(int feed_number, int seed);
    longint waited;
    longint sent;

    feed = feed_number;
    traffic = new(seed + 1000 * feed_number);

    // Both resets, with every far end and the replay reset alongside
    mesh_live = 0;
    snoops_on = 0;
    rst_mesh_n = 0;
    rst_ring_n = 0;
    snoop_credits = 0;
    request_receiver.reset();
    for (int c = 0; c < 4; c++) begin
      update_credits[c] = 0;
      l2_snoop_receiver[c].reset();
      first_credit_cycle[c] = -1;
      pair_evict[c] = 0;
      queue_now[c] = 0;
      queue_last[c] = 0;
      held_now[c] = 0;
      run_updates[c] = 0;
      update_window[c] = 0;
      for (int b = 0; b < BANKS; b++)
        queued[c][b] = 0;
      for (int i = 0; i < WINDOW; i++)
        update_history[c][i] = 0;
    end
    for (int i = 0; i < WINDOW; i++)
      snoop_history[i] = 0;
    snoop_read_valid = '{0, 0};
    hot_snoops_left = 0;
    snoop_window = 0;
    measured_count = 0;
    run_lowest = WINDOW + 1;
    run_lowest_core = 0;
    run_lowest_start = 0;
    run_snoop_lowest = WINDOW + 1;
    run_short_windows = 0;
    run_highest_queue = 0;
    run_starved = 0;
    run_explained = 0;
    run_rule_breaks = 0;
    repeat (RESET_CYCLES)
      mesh_step();

    rst_mesh_n = 1;
    rst_ring_n = 1;
    release_cycle = mesh_cycle + 1;
    request_receiver.release_reset();
    for (int c = 0; c < 4; c++)
      l2_snoop_receiver[c].release_reset();
    mesh_live = 1;
    snoops_on = 1;

    // The L2s collect their six credits while the snoops start
    waited = 0;
    while ((first_credit_cycle[0] < 0 || first_credit_cycle[1] < 0 || first_credit_cycle[2] < 0 || first_credit_cycle[3] < 0)
           && waited < FIRST_CREDIT_WAIT) begin
      mesh_step();
      waited++;
    end
    if (waited >= FIRST_CREDIT_WAIT)
      fail($sformatf("feed %s seed %0d: no update credit on some core %0d cycles after the reset", feed_name(feed), seed, FIRST_CREDIT_WAIT));
    repeat (SETTLE_CYCLES)
      mesh_step();

    // Measured cycles
    measuring = 1;
    repeat (measure_cycles)
      mesh_step();
    measuring = 0;
    snoops_on = 0;
    mesh_step();
    mesh_step();

    sent = run_updates[run_lowest_core];
    $display("feed %s seed %0d: lowest core %0d, worst window %0d per %0d cycles (from measured cycle %0d, %0d updates in %0d cycles), highest queue %0d, %0d cycles without a credit, %0d explained by the bound, %0d credit pulses off the rule, snoops worst window %0d per %0d cycles",
             feed_name(feed), seed, run_lowest_core, run_lowest, WINDOW, run_lowest_start, sent, measure_cycles,
             run_highest_queue, run_starved, run_explained, run_rule_breaks, run_snoop_lowest, WINDOW);

    runs_done++;
    if (run_lowest < WINDOW)
      short_runs++;
    if (run_snoop_lowest < WINDOW)
      short_snoop_runs++;
    if (run_lowest < feed_lowest[feed])
      feed_lowest[feed] = run_lowest;
    if (run_highest_queue > feed_highest_queue[feed])
      feed_highest_queue[feed] = run_highest_queue;
    feed_short_windows[feed] += run_short_windows;
    feed_starved[feed] += run_starved;
    feed_explained[feed] += run_explained;
    feed_rule_breaks[feed] += run_rule_breaks;
  endtask

  initial begin
    string feeds;
    feeds = "AB";
    if ($value$plusargs("seeds=%d", seeds))
      ;
    if ($value$plusargs("cycles=%d", measure_cycles))
      ;
    if ($value$plusargs("feeds=%s", feeds))
      ;
    if ($value$plusargs("bound=%d", bound))
      ;
    if ($value$plusargs("explained_windows=%d", explained_windows))
      ;
    feed_count = feeds == "ABC" ? 3 : 2;
    watchdog_cycles = feed_count * seeds * (RESET_CYCLES + FIRST_CREDIT_WAIT + SETTLE_CYCLES + measure_cycles + 3) + 1000;

    request_receiver = new("mesh_request", REQUEST_ENTRIES);
    ring_receiver = new("ring_out", RING_OUT_ENTRIES);
    for (int c = 0; c < 4; c++)
      l2_snoop_receiver[c] = new($sformatf("l2_%0d_snoop", c), L2_SNOOP_ENTRIES);
    for (int f = 0; f < FEEDS; f++) begin
      feed_lowest[f] = WINDOW + 1;
      feed_highest_queue[f] = 0;
      feed_short_windows[f] = 0;
      feed_starved[f] = 0;
      feed_explained[f] = 0;
      feed_rule_breaks[f] = 0;
    end

    $display("update_throughput_tb: cluster %0d, feeds %s, %0d seeds a feed, %0d measured cycles a run, windows of %0d cycles, bound Q >= %0d",
             CLUSTER, feeds, seeds, measure_cycles, WINDOW, bound);
    if (feeds != "AB" && feeds != "ABC")
      fail($sformatf("feeds %s: AB or ABC", feeds));
    if (seeds < 1 || measure_cycles < WINDOW)
      fail($sformatf("%0d seeds and %0d cycles measure no window", seeds, measure_cycles));

    for (int f = 0; f < feed_count; f++)
      for (int seed = 1; seed <= seeds; seed++)
        run_feed(f, seed);

    for (int f = 0; f < feed_count; f++)
      $display("feed %s: lowest window %0d per %0d cycles, highest queue %0d, %0d core windows below %0d, %0d cycles without a credit, %0d explained by the bound, %0d credit pulses off the rule",
               feed_name(f), feed_lowest[f], WINDOW, feed_highest_queue[f], feed_short_windows[f], WINDOW,
               feed_starved[f], feed_explained[f], feed_rule_breaks[f]);

    if (short_snoop_runs > 0)
      fail($sformatf("the snoop stream fell below one a cycle in %0d runs", short_snoop_runs));
    if (runs_done != feed_count * seeds)
      fail($sformatf("%0d of %0d runs done", runs_done, feed_count * seeds));
    if (short_runs > 0 && !explained_windows)
      fail($sformatf("%0d of %0d runs below %0d updates per %0d cycles", short_runs, runs_done, WINDOW, WINDOW));
    if (error_count == 0) begin
      $display("UPDATE THROUGHPUT PASS");
    end else begin
      $error("%0d errors", error_count);
      $display("UPDATE THROUGHPUT FAIL");
    end
    $finish;
  end

endmodule
