// Miss arbiter: the buffers of the four miss ports, round robin and demotion.
//
// Searched misses wait in a buffer of four per core, and one head a cycle is
// granted round robin into the grant register, which moves on to the request
// register while a mesh credit is held. A direct miss is compared with each snoop
// and local broadcast that could overtake it, in the buffer against the west input
// register and the event register (on arrival also against their last three
// cycles), and in the grant register also against the raw west input. A miss
// caught up to its grant is granted as a broadcast that may still be tracked, and
// one caught in the grant register goes out as an untracked broadcast.

module miss_arbiter
  import snoop_filter_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       rst_n,
  input  logic                                       scan_en,
  input  logic [CLUSTER_WIDTH-1:0]                   cluster_number,
  input  logic                                       credit_enable,
  input  logic                                       direct_enable,
  input  logic                                       epoch,

  input  logic [CORES-1:0]                           hub_miss_valid,
  input  logic [CORES-1:0][MISS_WIDTH-1:0]           hub_miss_data,
  input  logic [CORES-1:0]                           hub_miss_hit,
  output logic [CORES-1:0]                           hub_miss_credit,

  input  logic                                       raw_snoop_valid,
  input  logic [REGION_WIDTH-1:0]                    raw_snoop_region,
  input  logic [SOURCE_WIDTH-1:0]                    raw_snoop_source,

  input  logic                                       snoop_valid,
  input  logic [REGION_WIDTH-1:0]                    snoop_region,
  input  logic [CORES-1:0]                           snoop_deliver,

  output logic [CORES-1:0]                           event_cores,
  output logic [REGION_WIDTH-1:0]                    event_region,

  output logic                                       allocation_request,
  output logic [CORE_WIDTH-1:0]                      allocation_core,
  input  logic                                       allocation_tracked,
  input  logic [TABLE_INDEX_WIDTH-1:0]               allocation_index,

  input  logic                                       request_credit_available,
  output logic                                       request_send,
  output logic [REQUEST_FIELDS-1:0]                  request_fields,
  output logic                                       payload_write,
  output logic [TABLE_INDEX_WIDTH-1:0]               payload_index,
  output logic [REQUEST_FIELDS-1:0]                  payload_fields
);

  localparam int unsigned POINTER_WIDTH = $clog2(MISS_BUFFER_DEPTH);
  localparam int unsigned COUNT_WIDTH = $clog2(MISS_BUFFER_DEPTH + 1);
  localparam int unsigned OWED_WIDTH = $clog2(HUB_MISS_CREDITS + 1);
  localparam int unsigned HISTORY = 3;

  // Buffers
  logic [CORES-1:0][MISS_BUFFER_DEPTH-1:0][MISS_WIDTH-1:0] entry_data;
  logic [CORES-1:0][MISS_BUFFER_DEPTH-1:0]                 entry_direct;
  logic [CORES-1:0][MISS_BUFFER_DEPTH-1:0]                 entry_write;
  logic [CORES-1:0][MISS_BUFFER_DEPTH-1:0]                 entry_arrived;
  logic [CORES-1:0][MISS_BUFFER_DEPTH-1:0]                 entry_caught;
  logic [CORES-1:0][MISS_BUFFER_DEPTH-1:0]                 entry_clock;
  logic [CORES-1:0][POINTER_WIDTH-1:0]                     write_pointer;
  logic [CORES-1:0][POINTER_WIDTH-1:0]                     read_pointer;
  logic [CORES-1:0][COUNT_WIDTH-1:0]                       count;
  logic [CORES-1:0][OWED_WIDTH-1:0]                        credit_owed;
  logic [CORES-1:0]                                        credit_return;
  logic [CORES-1:0][REGION_WIDTH-1:0]                      arrival_region;
  logic [CORES-1:0]                                        arrival_caught;

  // Histories of the snoop and event lanes
  logic [HISTORY:1][CORES-1:0]                             snoop_history_cores;
  logic [HISTORY:1][REGION_WIDTH-1:0]                      snoop_history_region;
  logic [HISTORY:1][CORES-1:0]                             event_history_cores;
  logic [HISTORY:1][REGION_WIDTH-1:0]                      event_history_region;

  // Heads and arbitration
  logic [CORES-1:0]                                        buffer_full;
  logic [CORES-1:0]                                        head_valid;
  logic [CORES-1:0][MISS_WIDTH-1:0]                        head_data;
  logic [CORES-1:0]                                        head_direct;
  logic [CORES-1:0]                                        head_caught;
  logic [CORE_WIDTH-1:0]                                   last_port;
  logic [CORES-1:0]                                        winner;
  logic [CORES-1:0]                                        pop;
  logic                                                    grant_ready;
  logic                                                    grant;
  logic [MISS_WIDTH-1:0]                                   winner_data;
  logic [CORE_WIDTH-1:0]                                   winner_core;
  logic                                                    winner_direct;
  logic                                                    winner_event;

  // Grant register
  logic                                                    grant_valid;
  logic                                                    grant_new;
  logic [MISS_WIDTH-1:0]                                   grant_data;
  logic [CORE_WIDTH-1:0]                                   grant_core;
  logic                                                    grant_broadcast;
  logic                                                    grant_demoted;
  logic                                                    grant_tracked;
  logic [TABLE_INDEX_WIDTH-1:0]                            grant_index;
  logic [REGION_WIDTH-1:0]                                 grant_region;
  logic                                                    raw_snoop_qualifies;
  logic                                                    grant_caught;
  logic                                                    grant_demote;
  logic                                                    grant_leaving;
  logic                                                    request_tracked;
  logic [TABLE_INDEX_WIDTH-1:0]                            request_index;

  // Buffer write side
  for (genvar port = 0; port < CORES; port++) begin : g_port
    for (genvar entry = 0; entry < MISS_BUFFER_DEPTH; entry++) begin : g_entry
      assign entry_write[port][entry] = hub_miss_valid[port] & (write_pointer[port] == POINTER_WIDTH'(entry));

      clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (entry_write[port][entry]),
        .test_enable (scan_en),
        .gated_clk   (entry_clock[port][entry])
      );

      logic [MISS_WIDTH-1:0] data;

      always_ff @(posedge entry_clock[port][entry]) begin
        data <= hub_miss_data[port];
      end

      assign entry_data[port][entry] = data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      entry_arrived <= '0;
    end else begin
      for (int port = 0; port < CORES; port++) begin
        write_pointer[port] <= write_pointer[port] + POINTER_WIDTH'(hub_miss_valid[port]);
        read_pointer[port] <= read_pointer[port] + POINTER_WIDTH'(pop[port]);
        count[port] <= count[port] + COUNT_WIDTH'(hub_miss_valid[port]) - COUNT_WIDTH'(pop[port]);
      end
      entry_arrived <= entry_write;
    end
  end

  always_ff @(posedge clk) begin
    for (int port = 0; port < CORES; port++) begin
      arrival_region[port] <= hub_miss_data[port][MISS_REGION_LOW +: REGION_WIDTH];
    end
  end

  // Hub credits, one per entry popped
  // An entry's credit leaves in the cycle after its pop, so that four credits
  // cover the partition's four-cycle loop and one port alone gets one miss a
  // cycle. The owed count holds the start-up credits and any pop that meets
  // one of them.
  always_comb begin
    for (int port = 0; port < CORES; port++) begin
      credit_return[port] = credit_enable & ((|credit_owed[port]) | pop[port]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int port = 0; port < CORES; port++) begin
        credit_owed[port] <= OWED_WIDTH'(HUB_MISS_CREDITS);
      end
      hub_miss_credit <= '0;
    end else begin
      for (int port = 0; port < CORES; port++) begin
        credit_owed[port] <= credit_owed[port] - OWED_WIDTH'(credit_return[port]) + OWED_WIDTH'(pop[port]);
      end
      hub_miss_credit <= credit_return;
    end
  end

  // Lane histories
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snoop_history_cores <= '0;
      event_history_cores <= '0;
    end else begin
      snoop_history_cores[1] <= snoop_valid ? snoop_deliver : '0;
      event_history_cores[1] <= event_cores;
      for (int age = 2; age <= HISTORY; age++) begin
        snoop_history_cores[age] <= snoop_history_cores[age-1];
        event_history_cores[age] <= event_history_cores[age-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    snoop_history_region[1] <= snoop_region;
    event_history_region[1] <= event_region;
    for (int age = 2; age <= HISTORY; age++) begin
      snoop_history_region[age] <= snoop_history_region[age-1];
      event_history_region[age] <= event_history_region[age-1];
    end
  end

  // Demotion compares in the buffers
  // A miss searched in cycle x reaches the buffer at the end of x + 1. It must be
  // compared with every snoop from cycle x - 2 on and every event from cycle
  // x - 1 on, which the partition's search could not yet see.
  always_comb begin
    for (int port = 0; port < CORES; port++) begin
      arrival_caught[port] = 1'b0;
      for (int age = 1; age <= HISTORY; age++) begin
        arrival_caught[port] = arrival_caught[port]
                             | (snoop_history_cores[age][port] & (arrival_region[port] == snoop_history_region[age]))
                             | (event_history_cores[age][port] & (arrival_region[port] == event_history_region[age]));
      end
      for (int entry = 0; entry < MISS_BUFFER_DEPTH; entry++) begin
        entry_caught[port][entry] = (snoop_valid & snoop_deliver[port] & (entry_data[port][entry][MISS_REGION_LOW +: REGION_WIDTH] == snoop_region))
                                  | (event_cores[port] & (entry_data[port][entry][MISS_REGION_LOW +: REGION_WIDTH] == event_region))
                                  | (entry_arrived[port][entry] & arrival_caught[port]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int port = 0; port < CORES; port++) begin
      for (int entry = 0; entry < MISS_BUFFER_DEPTH; entry++) begin
        entry_direct[port][entry] <= entry_write[port][entry] ? hub_miss_hit[port] : entry_direct[port][entry] & ~entry_caught[port][entry];
      end
    end
  end

  // Heads
  always_comb begin
    for (int port = 0; port < CORES; port++) begin
      head_valid[port] = |count[port];
      buffer_full[port] = count[port] == COUNT_WIDTH'(MISS_BUFFER_DEPTH);
      head_data[port] = entry_data[port][read_pointer[port]];
      head_direct[port] = entry_direct[port][read_pointer[port]];
      head_caught[port] = entry_caught[port][read_pointer[port]];
    end
  end

  // Round robin
  assign grant_leaving = grant_valid & request_credit_available;
  assign grant_ready = ~grant_valid | grant_leaving;

  always_comb begin
    logic [CORE_WIDTH-1:0] candidate;
    winner = '0;
    for (int offset = 1; offset <= CORES; offset++) begin
      candidate = last_port + CORE_WIDTH'(offset);
      if (head_valid[candidate] && !(|winner)) begin
        winner[candidate] = 1'b1;
      end
    end
  end

  assign grant = grant_ready & (|head_valid);
  assign pop = grant ? winner : '0;

  always_comb begin
    winner_data = '0;
    winner_core = '0;
    for (int port = 0; port < CORES; port++) begin
      winner_data = winner_data | (winner[port] ? head_data[port] : '0);
      winner_core = winner_core | (winner[port] ? CORE_WIDTH'(port) : '0);
    end
  end

  // The table allocates in the cycle after the grant, so a miss caught in its
  // grant cycle is still a broadcast that may be tracked.
  assign winner_direct = direct_enable & (|(winner & head_direct & ~head_caught));
  assign winner_event = grant & ~winner_direct;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_port <= CORE_WIDTH'(CORES - 1);
    end else if (grant) begin
      last_port <= winner_core;
    end
  end

  // Grant register
  assign grant_region = grant_data[MISS_REGION_LOW +: REGION_WIDTH];
  assign raw_snoop_qualifies = raw_snoop_valid & (raw_snoop_source != {cluster_number, grant_core});
  assign grant_caught = (raw_snoop_qualifies & (raw_snoop_region == grant_region))
                      | (snoop_valid & snoop_deliver[grant_core] & (snoop_region == grant_region))
                      | (event_cores[grant_core] & (event_region == grant_region));
  assign grant_demote = grant_valid & ~grant_broadcast & ~grant_demoted & grant_caught;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_valid <= 1'b0;
      grant_new <= 1'b0;
    end else begin
      grant_valid <= grant | (grant_valid & ~grant_leaving);
      grant_new <= grant;
    end
  end

  always_ff @(posedge clk) begin
    if (grant) begin
      grant_data <= winner_data;
      grant_core <= winner_core;
      grant_broadcast <= ~winner_direct;
      grant_demoted <= 1'b0;
    end else begin
      grant_demoted <= grant_demoted | grant_demote;
    end
    if (grant_new) begin
      grant_tracked <= allocation_tracked;
      grant_index <= allocation_index;
    end
  end

  // Table allocation, in the first cycle in the grant register
  assign allocation_request = grant_valid & grant_new & grant_broadcast;
  assign allocation_core = grant_core;

  // Request
  assign request_tracked = grant_new ? allocation_tracked : grant_tracked;
  assign request_index = grant_new ? allocation_index : grant_index;
  assign request_send = grant_leaving;
  assign request_fields[MISS_WIDTH-1:0] = grant_data;
  assign request_fields[REQUEST_EPOCH] = epoch;
  assign request_fields[REQUEST_CORE_LOW +: CORE_WIDTH] = grant_core;
  assign request_fields[REQUEST_BROADCAST] = grant_broadcast | grant_demoted | grant_demote;
  assign request_fields[REQUEST_TRACKED] = request_tracked;
  assign request_fields[REQUEST_INDEX_LOW +: TABLE_INDEX_WIDTH] = request_tracked ? request_index : '0;

  // Payload of a tracked broadcast
  assign payload_write = grant_leaving & request_tracked;
  assign payload_index = request_index;
  assign payload_fields[MISS_WIDTH-1:0] = grant_data;
  assign payload_fields[REQUEST_EPOCH] = epoch;
  assign payload_fields[REQUEST_CORE_LOW +: CORE_WIDTH] = grant_core;
  assign payload_fields[REQUEST_BROADCAST] = 1'b1;
  assign payload_fields[REQUEST_TRACKED] = 1'b1;
  assign payload_fields[REQUEST_INDEX_LOW +: TABLE_INDEX_WIDTH] = request_index;

  // Checks start once reset has acted, since every flop is random before it
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // Credit check
  miss_buffer_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) !(|(hub_miss_valid & ~pop & buffer_full)));

  // Event register, also the inval lane
  // A broadcast granted in this cycle takes the lane ahead of a miss demoted in
  // the grant register, whose event is only ever an extra one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_cores <= '0;
    end else if (winner_event) begin
      event_cores <= ~(CORES'(1) << winner_core);
    end else if (grant_demote) begin
      event_cores <= ~(CORES'(1) << grant_core);
    end else begin
      event_cores <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (grant_demote && !winner_event) begin
      event_region <= grant_region;
    end else begin
      event_region <= winner_data[MISS_REGION_LOW +: REGION_WIDTH];
    end
  end

endmodule
