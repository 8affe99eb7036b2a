// Snoop lane flags to the partitions and the snoop credits over all four.
//
// The deliver flags are set up from the raw west input in the same cycle the
// snoop is captured, so that they reach the partitions beside the snoop from the
// west input register. Each partition has a 16-entry east queue, and a snoop
// takes a slot in every one of them. For each partition we count the slots that
// are free and not yet promised to the mesh, and return a snoop credit only while
// every partition has one.

module snoop_distributor
  import snoop_filter_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     credit_enable,
  input  logic                     filter_enable,
  input  logic [CLUSTER_WIDTH-1:0] cluster_number,

  input  logic [SOURCE_WIDTH-1:0]  mesh_snoop_source,
  output logic                     mesh_snoop_credit,

  output logic [CORES-1:0]         hub_snoop_deliver,
  output logic                     hub_snoop_unfiltered,
  input  logic [CORES-1:0]         hub_snoop_free
);

  localparam int unsigned SLOT_WIDTH = $clog2(SNOOP_CREDITS + 1);

  logic                                  source_local;
  logic [CORES-1:0][SLOT_WIDTH-1:0]      slots_available;
  logic [CORES-1:0]                      slot_available;
  logic                                  credit_return;

  // Deliver and filter flags of the snoop lane
  // A snoop is never sent back to its own core in this cluster.
  assign source_local = mesh_snoop_source[SOURCE_WIDTH-1:CORE_WIDTH] == cluster_number;

  always_ff @(posedge clk) begin
    for (int core = 0; core < CORES; core++) begin
      hub_snoop_deliver[core] <= ~(source_local & (mesh_snoop_source[CORE_WIDTH-1:0] == CORE_WIDTH'(core)));
    end
    hub_snoop_unfiltered <= ~filter_enable;
  end

  // Snoop credits
  always_comb begin
    for (int core = 0; core < CORES; core++) begin
      slot_available[core] = |slots_available[core];
    end
  end

  assign credit_return = credit_enable & (&slot_available);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int core = 0; core < CORES; core++) begin
        slots_available[core] <= SLOT_WIDTH'(SNOOP_CREDITS);
      end
      mesh_snoop_credit <= 1'b0;
    end else begin
      for (int core = 0; core < CORES; core++) begin
        slots_available[core] <= slots_available[core] - SLOT_WIDTH'(credit_return) + SLOT_WIDTH'(hub_snoop_free[core]);
      end
      mesh_snoop_credit <= credit_return;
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
  // A partition frees no more slots than the snoops it was sent.
  for (genvar core = 0; core < CORES; core++) begin : g_check
    snoop_slot_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) hub_snoop_free[core] |-> slots_available[core] != SLOT_WIDTH'(SNOOP_CREDITS) || credit_return);
  end

endmodule
