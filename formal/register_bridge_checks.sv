// Handshake properties of one register bridge copy

module register_bridge_checks
  import snoop_filter_pkg::*;
#(
  // Bits 0 to 3 enable the request, held access, access count and done checks
  parameter logic [3:0] CHECKS = 4'b1111
) (
  input  logic                            clk_ring,
  input  logic                            clk_mesh,
  input  logic                            rst_ring_n,
  input  logic                            rst_mesh_n,
  input  logic                            start,
  input  logic                            start_write,
  input  logic [RING_REGISTER_WIDTH-1:0]  start_address,
  input  logic [REGISTER_WRITE_WIDTH-1:0] start_write_data,
  input  logic [RING_DATA_WIDTH-1:0]      access_read_data
);

  logic                            mesh_ready;
  logic                            busy;
  logic                            done;
  logic                            done_error;
  logic [RING_REGISTER_WIDTH-1:0]  done_address;
  logic [RING_DATA_WIDTH-1:0]      done_read_data;
  logic                            access_valid;
  logic                            access_write;
  logic [RING_REGISTER_WIDTH-1:0]  access_address;
  logic [REGISTER_WRITE_WIDTH-1:0] access_write_data;

  // Mesh reset state as the top gives it to the ring side
  sync_cell u_mesh_ready_sync (
    .clk (clk_ring),
    .d   (rst_mesh_n),
    .q   (mesh_ready)
  );

  register_bridge_mutant u_bridge (
    .clk_ring          (clk_ring),
    .rst_ring_n        (rst_ring_n),
    .clk_mesh          (clk_mesh),
    .rst_mesh_n        (rst_mesh_n),
    .mesh_ready        (mesh_ready),
    .start             (start),
    .start_write       (start_write),
    .start_address     (start_address),
    .start_write_data  (start_write_data),
    .busy              (busy),
    .done              (done),
    .done_error        (done_error),
    .done_address      (done_address),
    .done_read_data    (done_read_data),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_read_data  (access_read_data)
  );

  // Power-up reset, never asserted again
  // Both resets stay asserted until each clock has had three edges while the
  // other domain was already in reset. That flushes the synchronizers, which
  // have no reset, and is shorter than either minimum reset length of the
  // interface at the nominal clocks. With a reset at the first edge only, a
  // request from before the reset can reach an armed mesh side.
  logic       ring_started = 1'b0;
  logic       mesh_started = 1'b0;
  logic [1:0] ring_reset_edges = 2'd0;
  logic [1:0] mesh_reset_edges = 2'd0;
  logic       in_reset;

  always_ff @(posedge clk_ring) begin
    ring_started <= 1'b1;
    if (mesh_started && ring_reset_edges != 2'd3) begin
      ring_reset_edges <= ring_reset_edges + 2'd1;
    end
  end

  always_ff @(posedge clk_mesh) begin
    mesh_started <= 1'b1;
    if (ring_started && mesh_reset_edges != 2'd3) begin
      mesh_reset_edges <= mesh_reset_edges + 2'd1;
    end
  end

  assign in_reset = ring_reset_edges != 2'd3 || mesh_reset_edges != 2'd3;

  proof_assume u_ring_reset (.condition (rst_ring_n == !in_reset));
  proof_assume u_mesh_reset (.condition (rst_mesh_n == !in_reset));

  // The ring node starts an access only while the mesh side is ready
  proof_assume u_start_ready (.condition (!start || mesh_ready));

  // Ring side history
  logic                             starting;
  logic                             request_before;
  logic                             acknowledge_before;
  logic                             mesh_sampling_before;
  logic                             mesh_reset_seen = 1'b0;
  logic [RING_REGISTER_WIDTH+REGISTER_WRITE_WIDTH:0] held_before;
  logic [1:0]                       started_accesses;
  logic [1:0]                       open_accesses;

  assign starting = rst_ring_n && start && !busy;

  always_ff @(posedge clk_ring) begin
    request_before <= u_bridge.request;
    acknowledge_before <= u_bridge.acknowledge_ring;
    mesh_sampling_before <= (u_bridge.armed & u_bridge.request_mesh) | u_bridge.acknowledge;
    mesh_reset_seen <= mesh_started;
    held_before <= {u_bridge.held_write, u_bridge.held_address, u_bridge.held_write_data};
  end

  always_ff @(posedge clk_ring) begin
    if (!ring_started) begin
      started_accesses <= '0;
      open_accesses <= '0;
    end else begin
      started_accesses <= started_accesses + 2'(starting);
      open_accesses <= open_accesses + 2'(starting) - 2'(done);
    end
  end

  // Mesh side history
  logic [1:0] performed_accesses;
  logic       access_before;

  always_ff @(posedge clk_mesh) begin
    if (!mesh_started) begin
      performed_accesses <= '0;
      access_before <= 1'b0;
    end else begin
      performed_accesses <= performed_accesses + 2'(access_valid);
      access_before <= access_valid;
    end
  end

  // Request rises only while the synchronized acknowledge is low
  logic request_rise_safe;

  assign request_rise_safe = !u_bridge.request || request_before || !acknowledge_before;

  proof_assert u_request_rise (.condition (!CHECKS[0] || !ring_started || request_rise_safe));

  // Held access unchanged while the mesh side can sample it
  // Sampling means an armed request or a raised acknowledge, because after a
  // mesh reset a request seen high is ignored until it has been seen low.
  // The check starts at the first ring edge after the mesh reset, since the
  // held registers have no reset and may load in the ring reset cycle.
  logic held_safe;

  assign held_safe = !mesh_sampling_before
                   || held_before == {u_bridge.held_write, u_bridge.held_address, u_bridge.held_write_data};

  proof_assert u_held_stable (.condition (!CHECKS[1] || !mesh_reset_seen || held_safe));

  // One access per started access
  // A start is counted at the edge where request rises, so the difference is
  // 1 while an access waits and 0 once the mesh side has performed it. No
  // mesh reset follows the power-up reset here, so no access is refused.
  logic [1:0] unanswered;

  assign unanswered = started_accesses - performed_accesses;

  proof_assert u_one_access (.condition (!CHECKS[2] || !mesh_started || !ring_started || unanswered <= 2'd1));
  proof_assert u_access_single_cycle (.condition (!CHECKS[2] || !mesh_started || !access_valid || !access_before));

  // One done per started access
  proof_assert u_one_done (.condition (!CHECKS[3] || !ring_started || open_accesses <= 2'd1));
  proof_assert u_done_when_open (.condition (!CHECKS[3] || !ring_started || !done || open_accesses == 2'd1));

endmodule
