// Update throughput of snoop_filter beside a snoop to a random bank in every cycle

`timescale 1ns/1ps

module update_throughput_tb;
  import snoop_filter_model_pkg::*;

  // Every core must take one update in every cycle of every window
  localparam int WINDOW = 1000;

  localparam int CLUSTER = 2;

  // Both resets are held past the longer minimum, 4 clk_ring cycles or 36
  // clk_mesh cycles. The first update credit comes 146 or 147 cycles after
  // the pin rises, so a core still without one after FIRST_CREDIT_WAIT
  // cycles has failed.
  localparam int RESET_CYCLES = 48;
  localparam int FIRST_CREDIT_WAIT = 400;
  localparam int SETTLE_CYCLES = 64;

  // Buffers of the far ends that take snoops, requests and ring packets
  localparam int L2_SNOOP_ENTRIES = 16;
  localparam int REQUEST_ENTRIES = 16;
  localparam int RING_OUT_ENTRIES = 2;

  localparam bit [1:0] FILL = 2'b01;
  localparam bit [1:0] EVICT = 2'b10;
  localparam int FEED_A = 0;
  localparam int FEED_B = 1;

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

  // Run settings
  int seeds = 4;
  int measure_cycles = 20000;
  longint watchdog_cycles;

  // Far end models
  bench_random traffic;
  bench_random receiver_random;
  bench_random ring_random;
  credit_sender snoop_sender;
  credit_sender update_sender [4];
  credit_receiver l2_snoop_receiver [4];
  credit_receiver request_receiver;
  credit_receiver ring_receiver;

  // State of one run
  longint mesh_cycle = 0;
  int feed = FEED_A;
  bit mesh_live = 0;
  bit traffic_on = 0;
  bit measuring = 0;
  longint first_credit_cycle [4];
  region_t pair_region [4];
  bit pair_evict [4];
  int update_prefix [4][$];
  int snoop_prefix [$];

  // Results
  int runs_done = 0;
  int short_runs = 0;
  int short_snoop_runs = 0;
  int overall_lowest = WINDOW;

  // Flits
  function automatic bit [79:0] remote_snoop();
    bit [79:0] flit;
    int source;
    source = traffic.below(96 - 4);
    if (source >= 4 * CLUSTER)
      source += 4;
    flit = {traffic.next(), traffic.next()};
    flit[56:50] = 7'(source);
    return flit;
  endfunction

  function automatic bit [39:0] next_update(int core);
    bit [63:0] draw;
    draw = traffic.next();
    if (feed == FEED_A)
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

  // Sampling at the rising edge that ends a cycle
  always @(posedge clk_mesh) begin
    mesh_cycle++;
    snoop_filter_model_pkg::mesh_now = mesh_cycle;

    // Watchdog
    if (mesh_cycle > watchdog_cycles) begin
      $display("UPDATE THROUGHPUT FAIL: watchdog after %0d cycles, %0d of %0d runs done", mesh_cycle, runs_done, 2 * seeds);
      $fatal(1, "watchdog");
    end

    if (mesh_live) begin
      if ($isunknown({mesh_snoop_credit, mesh_request_valid, l2_snoop_valid, l2_update_credit}))
        fail($sformatf("unknown control output: snoop credit %b, request valid %b, L2 snoop valid %b, update credit %b",
                       mesh_snoop_credit, mesh_request_valid, l2_snoop_valid, l2_update_credit));
      if (mesh_snoop_credit === 1)
        snoop_sender.pulse();
      if (mesh_request_valid === 1)
        request_receiver.arrival();
      for (int c = 0; c < 4; c++) begin
        if (l2_update_credit[c] === 1) begin
          update_sender[c].pulse();
          if (first_credit_cycle[c] < 0)
            first_credit_cycle[c] = mesh_cycle;
        end
        if (l2_snoop_valid[c] === 1)
          l2_snoop_receiver[c].arrival();
      end
    end

    if (measuring) begin
      for (int c = 0; c < 4; c++)
        update_prefix[c].push_back(update_prefix[c][$] + int'(l2_update_valid[c]));
      snoop_prefix.push_back(snoop_prefix[$] + int'(mesh_snoop_valid));
    end
  end

  // Driving from the falling edge. An L2 counts a credit pulse at the
  // rising edge that ends its cycle and sends in the next one.
  function automatic void drive_mesh();
    for (int c = 0; c < 4; c++)
      l2_snoop_credit[c] = l2_snoop_receiver[c].step(receiver_random);
    mesh_request_credit = request_receiver.step(receiver_random);

    mesh_snoop_valid = 0;
    if (traffic_on && snoop_sender.credits > 0) begin
      snoop_sender.spend();
      mesh_snoop_valid = 1;
      mesh_snoop_data = remote_snoop();
    end

    for (int c = 0; c < 4; c++) begin
      l2_update_valid[c] = 0;
      if (traffic_on && update_sender[c].credits > 0) begin
        update_sender[c].spend();
        l2_update_valid[c] = 1;
        l2_update_data[c] = next_update(c);
      end
    end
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
    else if (ring_receiver.in_reset)
      ring_receiver.release_reset();
    ring_out_credit = ring_receiver.step(ring_random);
  end

  // Lowest count over every window of WINDOW cycles in a prefix sum
  function automatic int lowest_window(ref int prefix [$], output int start);
    int lowest;
    lowest = WINDOW + 1;
    start = 0;
    for (int i = 0; i + WINDOW < prefix.size(); i++)
      if (prefix[i + WINDOW] - prefix[i] < lowest) begin
        lowest = prefix[i + WINDOW] - prefix[i];
        start = i;
      end
    return lowest;
  endfunction

  task automatic run_feed(int feed_number, int seed);
    string feed_name;
    int lowest;
    int lowest_core;
    int lowest_start;
    int snoop_lowest;
    int snoop_start;
    longint waited;

    feed_name = feed_number == FEED_A ? "A" : "B";
    feed = feed_number;
    traffic = new(seed + 1000 * feed_number);

    // Both resets, with every far end reset alongside
    mesh_live = 0;
    traffic_on = 0;
    rst_mesh_n = 0;
    rst_ring_n = 0;
    snoop_sender.reset();
    request_receiver.reset();
    for (int c = 0; c < 4; c++) begin
      update_sender[c].reset();
      l2_snoop_receiver[c].reset();
      first_credit_cycle[c] = -1;
      pair_evict[c] = 0;
    end
    repeat (RESET_CYCLES)
      mesh_step();
    rst_mesh_n = 1;
    rst_ring_n = 1;
    request_receiver.release_reset();
    for (int c = 0; c < 4; c++)
      l2_snoop_receiver[c].release_reset();
    mesh_live = 1;
    traffic_on = 1;

    // Initial credits
    waited = 0;
    while ((first_credit_cycle[0] < 0 || first_credit_cycle[1] < 0 || first_credit_cycle[2] < 0 || first_credit_cycle[3] < 0)
           && waited < FIRST_CREDIT_WAIT) begin
      mesh_step();
      waited++;
    end
    if (waited >= FIRST_CREDIT_WAIT)
      fail($sformatf("feed %s seed %0d: no update credit on some core %0d cycles after the reset", feed_name, seed, FIRST_CREDIT_WAIT));
    repeat (SETTLE_CYCLES)
      mesh_step();

    // Measured cycles
    snoop_prefix = '{0};
    for (int c = 0; c < 4; c++)
      update_prefix[c] = '{0};
    measuring = 1;
    repeat (measure_cycles)
      mesh_step();
    measuring = 0;
    traffic_on = 0;
    mesh_step();

    lowest = WINDOW + 1;
    lowest_core = 0;
    lowest_start = 0;
    for (int c = 0; c < 4; c++) begin
      int core_lowest;
      int core_start;
      core_lowest = lowest_window(update_prefix[c], core_start);
      if (core_lowest < lowest) begin
        lowest = core_lowest;
        lowest_core = c;
        lowest_start = core_start;
      end
    end
    snoop_lowest = lowest_window(snoop_prefix, snoop_start);

    $display("feed %s seed %0d: lowest core %0d, worst window %0d per %0d cycles (from measured cycle %0d, %0d updates in %0d cycles), snoops worst window %0d per %0d cycles",
             feed_name, seed, lowest_core, lowest, WINDOW, lowest_start, update_prefix[lowest_core][$], measure_cycles, snoop_lowest, WINDOW);
    runs_done++;
    if (lowest < WINDOW)
      short_runs++;
    if (lowest < overall_lowest)
      overall_lowest = lowest;

    // With fewer snoops than one a cycle the traffic is not the one asked for
    if (snoop_lowest < WINDOW)
      short_snoop_runs++;
  endtask

  initial begin
    if ($value$plusargs("seeds=%d", seeds))
      ;
    if ($value$plusargs("cycles=%d", measure_cycles))
      ;
    watchdog_cycles = 2 * seeds * (RESET_CYCLES + FIRST_CREDIT_WAIT + SETTLE_CYCLES + measure_cycles + 2) + 1000;
    receiver_random = new(1);
    ring_random = new(2);
    snoop_sender = new("mesh_snoop", SNOOP_CREDITS);
    request_receiver = new("mesh_request", REQUEST_ENTRIES);
    ring_receiver = new("ring_out", RING_OUT_ENTRIES);
    for (int c = 0; c < 4; c++) begin
      update_sender[c] = new($sformatf("l2_%0d_update", c), UPDATE_CREDITS);
      l2_snoop_receiver[c] = new($sformatf("l2_%0d_snoop", c), L2_SNOOP_ENTRIES);
    end
    $display("update_throughput_tb: cluster %0d, %0d seeds a feed, %0d measured cycles a run, windows of %0d cycles",
             CLUSTER, seeds, measure_cycles, WINDOW);
    if (seeds < 1 || measure_cycles < WINDOW)
      fail($sformatf("%0d seeds and %0d cycles measure no window", seeds, measure_cycles));

    for (int seed = 1; seed <= seeds; seed++)
      run_feed(FEED_A, seed);
    for (int seed = 1; seed <= seeds; seed++)
      run_feed(FEED_B, seed);

    if (short_snoop_runs > 0)
      fail($sformatf("the snoop stream fell below one a cycle in %0d runs", short_snoop_runs));
    if (runs_done != 2 * seeds)
      fail($sformatf("%0d of %0d runs done", runs_done, 2 * seeds));
    if (short_runs == 0 && error_count == 0) begin
      $display("UPDATE THROUGHPUT PASS");
    end else begin
      $error("%0d of %0d runs below %0d updates per %0d cycles (lowest %0d), %0d errors",
             short_runs, runs_done, WINDOW, WINDOW, overall_lowest, error_count);
      $display("UPDATE THROUGHPUT FAIL");
    end
    $finish;
  end

endmodule
