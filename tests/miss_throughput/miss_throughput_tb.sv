// Miss throughput of snoop_filter for every set of streaming L2 ports

`timescale 1ns/1ps

module miss_throughput_tb;

  localparam int CLUSTER = 2;

  // Both resets are held past the longer minimum, 4 clk_ring cycles or 36
  // clk_mesh cycles. Times below count from the cycle in which the mesh
  // reset pin is first high.
  localparam int RESET_CYCLES = 48;
  localparam int FIRST_CREDIT_EARLIEST = 146;
  localparam int FIRST_CREDIT_LATEST = 147;
  localparam int FIRST_CREDIT_WAIT = 400;

  // Broadcasts are tracked from 1,170 or 1,171 cycles after the pin rises.
  // The first setup miss goes a few cycles later to stay clear of the edge.
  localparam int TRACKING_WAIT = 1180;

  // Credits the block gives, and buffers of the far ends
  localparam int MISS_CREDITS = 4;
  localparam int HINT_CREDITS = 4;
  localparam int CREDIT_DELAY = 16;
  localparam int REQUEST_ENTRIES = 16;
  localparam int L2_SNOOP_ENTRIES = 16;
  localparam int RING_OUT_ENTRIES = 2;

  // Miss and hint timing
  localparam int MISS_LATENCY = 5;
  localparam int MISS_WAIT = 100;
  localparam int QUIET_CYCLES = 4;
  localparam int HINT_DELAY = 8;
  localparam int HINT_SETTLE = 16;

  // Phases
  localparam int REGIONS_PER_CORE = 8;
  localparam int SETTLE_CYCLES = 100;
  localparam int DRAIN_CYCLES = 100;
  localparam int BROADCAST = 0;
  localparam int DIRECT = 1;
  localparam int MIXED = 2;
  localparam int KINDS = 3;
  localparam int PORT_SETS = 15;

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
  logic [79:0] l2_miss_data [4] = '{default: 0};
  wire [3:0] l2_miss_credit;
  wire [3:0] l2_snoop_valid;
  wire [79:0] l2_snoop_data [4];
  logic [3:0] l2_snoop_credit = 0;
  logic [3:0] l2_update_valid = 0;
  logic [39:0] l2_update_data = 0;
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
    .l2_0_miss_data(l2_miss_data[0]),
    .l2_0_miss_credit(l2_miss_credit[0]),
    .l2_0_snoop_valid(l2_snoop_valid[0]),
    .l2_0_snoop_data(l2_snoop_data[0]),
    .l2_0_snoop_credit(l2_snoop_credit[0]),
    .l2_0_update_valid(l2_update_valid[0]),
    .l2_0_update_data(l2_update_data),
    .l2_0_update_credit(l2_update_credit[0]),
    .l2_1_miss_valid(l2_miss_valid[1]),
    .l2_1_miss_data(l2_miss_data[1]),
    .l2_1_miss_credit(l2_miss_credit[1]),
    .l2_1_snoop_valid(l2_snoop_valid[1]),
    .l2_1_snoop_data(l2_snoop_data[1]),
    .l2_1_snoop_credit(l2_snoop_credit[1]),
    .l2_1_update_valid(l2_update_valid[1]),
    .l2_1_update_data(l2_update_data),
    .l2_1_update_credit(l2_update_credit[1]),
    .l2_2_miss_valid(l2_miss_valid[2]),
    .l2_2_miss_data(l2_miss_data[2]),
    .l2_2_miss_credit(l2_miss_credit[2]),
    .l2_2_snoop_valid(l2_snoop_valid[2]),
    .l2_2_snoop_data(l2_snoop_data[2]),
    .l2_2_snoop_credit(l2_snoop_credit[2]),
    .l2_2_update_valid(l2_update_valid[2]),
    .l2_2_update_data(l2_update_data),
    .l2_2_update_credit(l2_update_credit[2]),
    .l2_3_miss_valid(l2_miss_valid[3]),
    .l2_3_miss_data(l2_miss_data[3]),
    .l2_3_miss_credit(l2_miss_credit[3]),
    .l2_3_snoop_valid(l2_snoop_valid[3]),
    .l2_3_snoop_data(l2_snoop_data[3]),
    .l2_3_snoop_credit(l2_snoop_credit[3]),
    .l2_3_update_valid(l2_update_valid[3]),
    .l2_3_update_data(l2_update_data),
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
      live = 0;
      to_return = 0;
      wait_count = 0;
      given = 0;
      received = 0;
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

  typedef struct {
    bit [79:0] flit;
    bit direct;
    bit isolated;
    bit must_track;
    longint cycle;
  } sent_miss_t;

  typedef struct {
    bit [23:0] flit;
    longint ready;
  } hint_t;

  // Run settings
  int window = 1200;
  int seed = 1;
  longint watchdog_cycles;

  // Far ends
  traffic_random traffic;
  far_receiver l2_snoop_receiver [4];
  far_receiver request_receiver;
  far_receiver ring_receiver;
  int miss_credits [4] = '{default: 0};
  int hint_credits = 0;
  longint first_credit_cycle [4] = '{default: -1};

  // Traffic state
  bit mesh_live = 0;
  bit measuring = 0;
  bit cycle_measured = 0;
  bit allocating = 0;
  int kind = BROADCAST;
  bit [3:0] streaming = 0;
  longint release_cycle = 0;
  bit [9:0] transaction [4] = '{default: 0};
  int next_direct [4] = '{default: 0};
  bit single_pending [4] = '{default: 0};
  bit [37:0] single_region [4];
  bit single_direct [4];
  bit single_track [4];
  sent_miss_t outstanding [4][$];
  hint_t hints [$];
  int hints_sent = 0;

  // Counts of one window
  int window_requests;
  int window_core [4];
  int window_off_set;
  int window_wrong_kind;
  int window_direct;
  int window_tracked;

  // Setup results
  int setup_untracked = 0;
  int setup_direct = 0;

  function automatic bit [37:0] direct_region(int core, int number);
    return {2'b01, 28'h5A5_C3E1, 2'(core), 6'(number)};
  endfunction

  // A new region's top bit is 1, so it never meets a direct region
  function automatic bit [37:0] new_region();
    bit [63:0] draw;
    draw = traffic.next();
    return {1'b1, draw[36:0]};
  endfunction

  function automatic void send_miss(int core, bit [37:0] region, bit direct, bit isolated, bit must_track);
    bit [79:0] flit;
    bit [63:0] draw;
    draw = traffic.next();
    flit = 0;
    flit[45:0] = {region, draw[7:0]};
    flit[49:46] = draw[11:8];
    flit[59:50] = transaction[core];
    flit[67:60] = draw[19:12];
    transaction[core]++;

    miss_credits[core]--;
    l2_miss_valid[core] = 1;
    l2_miss_data[core] = flit;
    outstanding[core].push_back('{flit: flit, direct: direct, isolated: isolated, must_track: must_track, cycle: mesh_cycle + 1});
  endfunction

  function automatic void stream_miss(int core);
    bit direct;
    direct = kind == DIRECT || (kind == MIXED && traffic.below(2) == 1);
    if (direct) begin
      send_miss(core, direct_region(core, next_direct[core]), 1, 0, 0);
      next_direct[core] = (next_direct[core] + 1) % REGIONS_PER_CORE;
    end else begin
      send_miss(core, new_region(), 0, 0, 0);
    end
  endfunction

  // A request must carry the oldest outstanding miss of its core, since
  // requests of one core leave in the order of their misses
  function automatic void take_request();
    bit [79:0] request;
    int core;
    sent_miss_t miss;

    request = mesh_request_data;
    if ($isunknown(request[67:0]) || $isunknown(request[79:69])) begin
      fail($sformatf("request with unknown bits: %h", request));
      return;
    end
    core = int'(request[70:69]);
    if (outstanding[core].size() == 0) begin
      fail($sformatf("request of core %0d with no miss outstanding: %h", core, request));
      return;
    end
    miss = outstanding[core].pop_front();

    if (request[67:0] != miss.flit[67:0])
      fail($sformatf("core %0d: request fields %h, oldest miss %h", core, request[67:0], miss.flit[67:0]));
    if (request[71] == miss.direct)
      fail($sformatf("core %0d: request of region %h is %s, expected %s", core, miss.flit[45:8],
                     request[71] ? "a broadcast" : "direct", miss.direct ? "direct" : "a broadcast"));
    if (!request[71] && request[77:72] != 0)
      fail($sformatf("core %0d: direct request with tracked %b and index %0d", core, request[72], request[77:73]));
    if (miss.isolated && mesh_cycle - miss.cycle != MISS_LATENCY)
      fail($sformatf("core %0d: miss of cycle %0d left in cycle %0d, expected after %0d cycles", core, miss.cycle, mesh_cycle, MISS_LATENCY));
    if (miss.must_track && !request[72]) begin
      setup_untracked++;
      fail($sformatf("core %0d: broadcast of region %h untracked after tracking started", core, miss.flit[45:8]));
    end
    if (miss.isolated && miss.direct && !request[71])
      setup_direct++;

    // The mesh answers every tracked broadcast
    if (request[72] && !$isunknown(request[68]))
      hints.push_back('{flit: {5'b0, request[68], request[70:69], request[59:50], allocating, request[77:73]},
                        ready: mesh_cycle + HINT_DELAY});
    else if (request[72])
      fail($sformatf("core %0d: tracked request with an unknown epoch", core));

    if (cycle_measured) begin
      window_core[core]++;
      if (!streaming[core])
        window_off_set++;
      if (!request[71])
        window_direct++;
      if (request[72])
        window_tracked++;
      if (kind == DIRECT && request[71])
        window_wrong_kind++;
    end
  endfunction

  // Sampling at the rising edge that ends a cycle
  always @(posedge clk_mesh) begin
    mesh_cycle++;

    if (mesh_cycle > watchdog_cycles) begin
      $display("MISS THROUGHPUT FAIL: watchdog after %0d cycles", mesh_cycle);
      $fatal(1, "watchdog");
    end

    if (mesh_live) begin
      if ($isunknown({mesh_request_valid, mesh_hint_credit, l2_miss_credit, l2_snoop_valid}))
        fail($sformatf("unknown control output: request valid %b, hint credit %b, miss credit %b, L2 snoop valid %b",
                       mesh_request_valid, mesh_hint_credit, l2_miss_credit, l2_snoop_valid));

      for (int c = 0; c < 4; c++) begin
        if (l2_miss_credit[c] === 1) begin
          miss_credits[c]++;
          if (miss_credits[c] > MISS_CREDITS)
            fail($sformatf("core %0d: the L2 holds %0d miss credits, more than %0d", c, miss_credits[c], MISS_CREDITS));
          if (first_credit_cycle[c] < 0) begin
            first_credit_cycle[c] = mesh_cycle;
            if (mesh_cycle - release_cycle < FIRST_CREDIT_EARLIEST || mesh_cycle - release_cycle > FIRST_CREDIT_LATEST)
              fail($sformatf("core %0d: first miss credit %0d cycles after the mesh reset pin rose", c, mesh_cycle - release_cycle));
          end
        end
        if (l2_snoop_valid[c] === 1)
          l2_snoop_receiver[c].arrival();
      end

      if (mesh_hint_credit === 1) begin
        hint_credits++;
        if (hint_credits > HINT_CREDITS)
          fail($sformatf("the mesh stop holds %0d hint credits, more than %0d", hint_credits, HINT_CREDITS));
      end

      if (mesh_request_valid === 1) begin
        request_receiver.arrival();
        take_request();
      end
    end

    if (cycle_measured && mesh_request_valid === 1)
      window_requests++;
  end

  // Driving from the falling edge. A credit pulse counted at the rising
  // edge that ends its cycle is spent in the next cycle.
  function automatic void drive_mesh();
    for (int c = 0; c < 4; c++)
      l2_snoop_credit[c] = l2_snoop_receiver[c].step();
    mesh_request_credit = request_receiver.step();

    mesh_hint_valid = 0;
    if (hints.size() > 0 && hint_credits > 0 && hints[0].ready <= mesh_cycle + 1) begin
      hint_credits--;
      hints_sent++;
      mesh_hint_valid = 1;
      mesh_hint_data = hints[0].flit;
      hints.pop_front();
    end

    for (int c = 0; c < 4; c++) begin
      l2_miss_valid[c] = 0;
      if (miss_credits[c] == 0)
        continue;
      if (streaming[c]) begin
        stream_miss(c);
      end else if (single_pending[c]) begin
        single_pending[c] = 0;
        send_miss(c, single_region[c], single_direct[c], 1, single_track[c]);
      end
    end
    cycle_measured = measuring;
  endfunction

  task automatic mesh_step();
    @(negedge clk_mesh);
    drive_mesh();
  endtask

  // Ring output credits
  always @(posedge clk_ring)
    if (rst_ring_n && ring_out_valid === 1)
      ring_receiver.arrival();

  always @(negedge clk_ring) begin
    if (rst_ring_n)
      ring_receiver.live = 1;
    ring_out_credit = ring_receiver.step();
  end

  // One miss with the block otherwise idle, waited for until its request leaves
  task automatic isolated_miss(int core, bit [37:0] region, bit direct, bit must_track);
    int waited;
    single_region[core] = region;
    single_direct[core] = direct;
    single_track[core] = must_track;
    single_pending[core] = 1;
    waited = 0;
    while ((single_pending[core] || outstanding[core].size() > 0) && waited < MISS_WAIT) begin
      mesh_step();
      waited++;
    end
    if (waited >= MISS_WAIT)
      fail($sformatf("core %0d: no request for the miss to region %h after %0d cycles", core, region, MISS_WAIT));
    repeat (QUIET_CYCLES)
      mesh_step();
  endtask

  function automatic string kind_name(int traffic_kind);
    return traffic_kind == BROADCAST ? "broadcast" : traffic_kind == DIRECT ? "direct" : "mixed";
  endfunction

  function automatic string port_list(bit [3:0] ports);
    string text;
    text = "";
    for (int c = 0; c < 4; c++)
      if (ports[c])
        text = text == "" ? $sformatf("%0d", c) : $sformatf("%s,%0d", text, c);
    return text;
  endfunction

  int phases_failed = 0;
  int phases_run = 0;

  task automatic run_phase(int traffic_kind, bit [3:0] ports);
    int errors_before;
    int share;
    int share_misses;
    int short_cycles;
    bit phase_failed;
    string label;

    errors_before = error_count;
    label = $sformatf("phase %s ports %s", kind_name(traffic_kind), port_list(ports));
    kind = traffic_kind;
    streaming = ports;
    repeat (SETTLE_CYCLES)
      mesh_step();

    // Window
    window_requests = 0;
    window_core = '{default: 0};
    window_off_set = 0;
    window_wrong_kind = 0;
    window_direct = 0;
    window_tracked = 0;
    measuring = 1;
    repeat (window)
      mesh_step();
    measuring = 0;
    mesh_step();

    // Round robin over k backlogged ports gives each port exactly one grant
    // in every k, and the window is a multiple of 12, so the share is exact.
    share = window / $countones(ports);
    share_misses = 0;
    for (int c = 0; c < 4; c++)
      if (ports[c] && window_core[c] != share)
        share_misses++;
    short_cycles = window - window_requests;

    if (short_cycles > 0)
      fail($sformatf("%s: %0d of %0d cycles without a request", label, short_cycles, window));
    if (share_misses > 0)
      fail($sformatf("%s: %0d ports off the share of %0d, per core %0d %0d %0d %0d", label, share_misses, share,
                     window_core[0], window_core[1], window_core[2], window_core[3]));
    if (window_off_set > 0)
      fail($sformatf("%s: %0d requests of cores that do not stream", label, window_off_set));
    if (window_wrong_kind > 0)
      fail($sformatf("%s: %0d broadcasts", label, window_wrong_kind));

    phase_failed = error_count > errors_before;
    phases_run++;
    if (phase_failed)
      phases_failed++;
    $display("%s: %0d requests in %0d cycles, per core %0d %0d %0d %0d, share %0d, %0d direct, %0d tracked, %0d off the set, %0d errors, %s",
             label, window_requests, window, window_core[0], window_core[1], window_core[2], window_core[3], share,
             window_direct, window_tracked, window_off_set, error_count - errors_before, phase_failed ? "FAIL" : "pass");
  endtask

  initial begin
    int waited;

    if ($value$plusargs("window=%d", window))
      ;
    if ($value$plusargs("seed=%d", seed))
      ;
    watchdog_cycles = RESET_CYCLES + FIRST_CREDIT_WAIT + TRACKING_WAIT + 2 * 4 * REGIONS_PER_CORE * (MISS_WAIT + QUIET_CYCLES)
                      + MISS_WAIT + HINT_SETTLE + KINDS * PORT_SETS * (SETTLE_CYCLES + window + 1) + DRAIN_CYCLES;

    traffic = new(seed);
    request_receiver = new("mesh_request", REQUEST_ENTRIES);
    ring_receiver = new("ring_out", RING_OUT_ENTRIES);
    for (int c = 0; c < 4; c++)
      l2_snoop_receiver[c] = new($sformatf("l2_%0d_snoop", c), L2_SNOOP_ENTRIES);

    $display("miss_throughput_tb: cluster %0d, seed %0d, windows of %0d cycles after %0d settling, %0d direct regions a core",
             CLUSTER, seed, window, SETTLE_CYCLES, REGIONS_PER_CORE);
    if (window < 12 || window % 12 != 0)
      fail($sformatf("window of %0d cycles: the shares of 1 to 4 ports need a multiple of 12", window));

    // Both resets
    repeat (RESET_CYCLES)
      mesh_step();
    rst_mesh_n = 1;
    rst_ring_n = 1;
    release_cycle = mesh_cycle + 1;
    request_receiver.live = 1;
    for (int c = 0; c < 4; c++)
      l2_snoop_receiver[c].live = 1;
    mesh_live = 1;

    // Credits
    waited = 0;
    while ((miss_credits[0] < MISS_CREDITS || miss_credits[1] < MISS_CREDITS || miss_credits[2] < MISS_CREDITS
            || miss_credits[3] < MISS_CREDITS || hint_credits < HINT_CREDITS) && waited < FIRST_CREDIT_WAIT) begin
      mesh_step();
      waited++;
    end
    if (waited >= FIRST_CREDIT_WAIT)
      fail($sformatf("miss credits %0d %0d %0d %0d and %0d hint credits %0d cycles after the reset", miss_credits[0],
                     miss_credits[1], miss_credits[2], miss_credits[3], hint_credits, FIRST_CREDIT_WAIT));

    // Direct regions: a broadcast each, answered by a not-shared hint
    while (mesh_cycle + 1 - release_cycle < TRACKING_WAIT)
      mesh_step();
    allocating = 1;
    for (int c = 0; c < 4; c++)
      for (int i = 0; i < REGIONS_PER_CORE; i++)
        isolated_miss(c, direct_region(c, i), 0, 1);
    waited = 0;
    while ((hints.size() > 0 || hint_credits < HINT_CREDITS) && waited < MISS_WAIT) begin
      mesh_step();
      waited++;
    end
    if (waited >= MISS_WAIT)
      fail($sformatf("setup: %0d hints unsent and %0d hint credits back after %0d cycles", hints.size(), hint_credits, MISS_WAIT));
    allocating = 0;
    repeat (HINT_SETTLE)
      mesh_step();

    for (int c = 0; c < 4; c++)
      for (int i = 0; i < REGIONS_PER_CORE; i++)
        isolated_miss(c, direct_region(c, i), 1, 0);
    $display("setup: %0d not-shared hints for %0d regions, %0d broadcasts untracked, %0d of %0d misses to them direct",
             hints_sent, 4 * REGIONS_PER_CORE, setup_untracked, setup_direct, 4 * REGIONS_PER_CORE);
    if (hints_sent != 4 * REGIONS_PER_CORE || setup_direct != 4 * REGIONS_PER_CORE)
      fail("setup: the direct regions are not all allocated");

    // Phases
    for (int k = 0; k < KINDS; k++)
      for (int ports = 1; ports <= PORT_SETS; ports++)
        run_phase(k, 4'(ports));

    // Every miss must have left
    streaming = 0;
    repeat (DRAIN_CYCLES)
      mesh_step();
    for (int c = 0; c < 4; c++)
      if (outstanding[c].size() > 0)
        fail($sformatf("core %0d: %0d misses without a request", c, outstanding[c].size()));
    if (hints.size() > 0)
      fail($sformatf("%0d hints not sent", hints.size()));

    $display("phases: %0d of %0d run, %0d failed", phases_run, KINDS * PORT_SETS, phases_failed);
    if (phases_run != KINDS * PORT_SETS)
      fail($sformatf("%0d of %0d phases run", phases_run, KINDS * PORT_SETS));
    if (error_count == 0) begin
      $display("MISS THROUGHPUT PASS");
    end else begin
      $error("%0d errors", error_count);
      $display("MISS THROUGHPUT FAIL");
    end
    $finish;
  end

endmodule
