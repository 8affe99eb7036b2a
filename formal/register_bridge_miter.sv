// Register bridge against its copy without the release state, from one start state

module register_bridge_miter
  import snoop_filter_pkg::*;
(
  input  logic                            clk_ring,
  input  logic                            clk_mesh,
  input  logic                            rst_ring_n,
  input  logic                            rst_mesh_n,
  input  logic                            mesh_ready_free,
  input  logic                            start,
  input  logic                            start_write,
  input  logic [RING_REGISTER_WIDTH-1:0]  start_address,
  input  logic [REGISTER_WRITE_WIDTH-1:0] start_write_data,
  input  logic [RING_DATA_WIDTH-1:0]      access_read_data,
  input  logic                            ring_in_valid,
  input  logic [RING_WIDTH-1:0]           ring_in_data,
  input  logic                            ring_out_credit
);

  // Both copies have the same signals, read through these
  logic                            busy [2];
  logic                            done [2];
  logic                            done_error [2];
  logic [RING_REGISTER_WIDTH-1:0]  done_address [2];
  logic [RING_DATA_WIDTH-1:0]      done_read_data [2];
  logic                            access_valid [2];
  logic                            access_write [2];
  logic [RING_REGISTER_WIDTH-1:0]  access_address [2];
  logic [REGISTER_WRITE_WIDTH-1:0] access_write_data [2];
  logic                            bridge_start [2];
  logic                            bridge_write [2];
  logic [RING_REGISTER_WIDTH-1:0]  bridge_address [2];
  logic [REGISTER_WRITE_WIDTH-1:0] bridge_write_data [2];
  logic                            mesh_ready;

`ifdef IDLE_START
  // Mesh reset state as the top gives it to the ring side
  sync_cell u_mesh_ready_sync (
    .clk (clk_ring),
    .d   (rst_mesh_n),
    .q   (mesh_ready)
  );
`else
  assign mesh_ready = mesh_ready_free;
`endif

`ifdef RING_PORTS
  // Ring nodes in front of the bridges, wired as in the top
  logic                            ring_in_credit [2];
  logic                            ring_out_valid [2];
  logic [RING_WIDTH-1:0]           ring_out_data [2];

  for (genvar side = 0; side < 2; side++) begin : g_node
    ring_node u_ring_node (
      .clk                 (clk_ring),
      .rst_n               (rst_ring_n),
      .ring_in_valid       (ring_in_valid),
      .ring_in_data        (ring_in_data),
      .ring_in_credit      (ring_in_credit[side]),
      .ring_out_valid      (ring_out_valid[side]),
      .ring_out_data       (ring_out_data[side]),
      .ring_out_credit     (ring_out_credit),
      .mesh_ready          (mesh_ready),
      .access_start        (bridge_start[side]),
      .access_write        (bridge_write[side]),
      .access_address      (bridge_address[side]),
      .access_write_data   (bridge_write_data[side]),
      .access_busy         (busy[side]),
      .access_done         (done[side]),
      .access_error        (done_error[side]),
      .access_done_address (done_address[side]),
      .access_read_data    (done_read_data[side])
    );
  end
`else
  for (genvar side = 0; side < 2; side++) begin : g_input
    assign bridge_start[side] = start;
    assign bridge_write[side] = start_write;
    assign bridge_address[side] = start_address;
    assign bridge_write_data[side] = start_write_data;
  end
`endif

  register_bridge u_original (
    .clk_ring          (clk_ring),
    .rst_ring_n        (rst_ring_n),
    .clk_mesh          (clk_mesh),
    .rst_mesh_n        (rst_mesh_n),
    .mesh_ready        (mesh_ready),
    .start             (bridge_start[0]),
    .start_write       (bridge_write[0]),
    .start_address     (bridge_address[0]),
    .start_write_data  (bridge_write_data[0]),
    .busy              (busy[0]),
    .done              (done[0]),
    .done_error        (done_error[0]),
    .done_address      (done_address[0]),
    .done_read_data    (done_read_data[0]),
    .access_valid      (access_valid[0]),
    .access_write      (access_write[0]),
    .access_address    (access_address[0]),
    .access_write_data (access_write_data[0]),
    .access_read_data  (access_read_data)
  );

  // The sanity run puts the unmutated bridge on both sides
`ifdef SAME_RTL
  register_bridge u_mutant (
`else
  register_bridge_mutant u_mutant (
`endif
    .clk_ring          (clk_ring),
    .rst_ring_n        (rst_ring_n),
    .clk_mesh          (clk_mesh),
    .rst_mesh_n        (rst_mesh_n),
    .mesh_ready        (mesh_ready),
    .start             (bridge_start[1]),
    .start_write       (bridge_write[1]),
    .start_address     (bridge_address[1]),
    .start_write_data  (bridge_write_data[1]),
    .busy              (busy[1]),
    .done              (done[1]),
    .done_error        (done_error[1]),
    .done_address      (done_address[1]),
    .done_read_data    (done_read_data[1]),
    .access_valid      (access_valid[1]),
    .access_write      (access_write[1]),
    .access_address    (access_address[1]),
    .access_write_data (access_write_data[1]),
    .access_read_data  (access_read_data)
  );

`ifdef IDLE_START
  // Start after a completed reset, with both resets inactive
  // Running the reset sequence itself left the clock interleavings too many
  // for the solver, so the search starts from a state that follows it. The
  // bridges start idle. With the ring nodes, an access has just been
  // acknowledged and the next packet waits at the head of the buffer, because
  // a search from the idle state had not reached a difference after 10 minutes.
  logic ring_started = 1'b0;
  logic mesh_started = 1'b0;
  logic quiet_start;

  always_ff @(posedge clk_ring) begin
    ring_started <= 1'b1;
  end

  always_ff @(posedge clk_mesh) begin
    mesh_started <= 1'b1;
  end

`ifdef RING_PORTS
  assign quiet_start = u_original.ring_state == 2'd1
                     && u_original.request
                     && u_original.u_acknowledge_sync.metastable
                     && u_original.u_acknowledge_sync.synchronized
                     && u_original.u_request_sync.metastable
                     && u_original.u_request_sync.synchronized
                     && u_original.armed
                     && u_original.acknowledge
                     && u_mesh_ready_sync.metastable
                     && u_mesh_ready_sync.synchronized
                     && g_node[0].u_ring_node.count == 2'd1
                     && !g_node[0].u_ring_node.own_valid
                     && !g_node[0].u_ring_node.ring_out_valid
                     && g_node[0].u_ring_node.credit_enable
                     && g_node[0].u_ring_node.in_credit_owed == 2'd1
                     && !g_node[0].u_ring_node.ring_in_credit
                     && 3'(g_node[0].u_ring_node.out_credits) + 3'(g_node[0].u_ring_node.out_credit_received) <= 3'(RING_CREDITS);
`else
  assign quiet_start = u_original.ring_state == 2'd0
                     && !u_original.request
                     && !u_original.u_acknowledge_sync.metastable
                     && !u_original.u_acknowledge_sync.synchronized
                     && !u_original.u_request_sync.metastable
                     && !u_original.u_request_sync.synchronized
                     && u_original.armed
                     && !u_original.acknowledge
                     && u_mesh_ready_sync.metastable
                     && u_mesh_ready_sync.synchronized;
`endif

  proof_assume u_quiet_start (.condition (ring_started || mesh_started || quiet_start));
  proof_assume u_ring_reset_inactive (.condition (rst_ring_n));
  proof_assume u_mesh_reset_inactive (.condition (rst_mesh_n));
`else
  // Each reset at the first edge of its clock, free after that
  logic ring_started = 1'b0;
  logic mesh_started = 1'b0;

  always_ff @(posedge clk_ring) begin
    ring_started <= 1'b1;
  end

  always_ff @(posedge clk_mesh) begin
    mesh_started <= 1'b1;
  end

  proof_assume u_ring_reset_first (.condition (ring_started || !rst_ring_n));
  proof_assume u_mesh_reset_first (.condition (mesh_started || !rst_mesh_n));
`endif

  // One start state for both copies, synchronizers included
  logic same_start;

  always_comb begin
    same_start = u_original.ring_state == u_mutant.ring_state
               && u_original.request == u_mutant.request
               && u_original.held_write == u_mutant.held_write
               && u_original.held_address == u_mutant.held_address
               && u_original.held_write_data == u_mutant.held_write_data
               && u_original.u_acknowledge_sync.metastable == u_mutant.u_acknowledge_sync.metastable
               && u_original.u_acknowledge_sync.synchronized == u_mutant.u_acknowledge_sync.synchronized
               && u_original.u_request_sync.metastable == u_mutant.u_request_sync.metastable
               && u_original.u_request_sync.synchronized == u_mutant.u_request_sync.synchronized
               && u_original.armed == u_mutant.armed
               && u_original.acknowledge == u_mutant.acknowledge
               && u_original.held_read_data == u_mutant.held_read_data;
`ifdef RING_PORTS
    same_start = same_start
               && g_node[0].u_ring_node.buffer == g_node[1].u_ring_node.buffer
               && g_node[0].u_ring_node.write_pointer == g_node[1].u_ring_node.write_pointer
               && g_node[0].u_ring_node.read_pointer == g_node[1].u_ring_node.read_pointer
               && g_node[0].u_ring_node.count == g_node[1].u_ring_node.count
               && g_node[0].u_ring_node.own_valid == g_node[1].u_ring_node.own_valid
               && g_node[0].u_ring_node.own_type == g_node[1].u_ring_node.own_type
               && g_node[0].u_ring_node.own_register == g_node[1].u_ring_node.own_register
               && g_node[0].u_ring_node.own_data == g_node[1].u_ring_node.own_data
               && g_node[0].u_ring_node.ring_out_valid == g_node[1].u_ring_node.ring_out_valid
               && g_node[0].u_ring_node.ring_out_data == g_node[1].u_ring_node.ring_out_data
               && g_node[0].u_ring_node.start_timer == g_node[1].u_ring_node.start_timer
               && g_node[0].u_ring_node.in_credit_owed == g_node[1].u_ring_node.in_credit_owed
               && g_node[0].u_ring_node.ring_in_credit == g_node[1].u_ring_node.ring_in_credit
               && g_node[0].u_ring_node.out_credit_received == g_node[1].u_ring_node.out_credit_received
               && g_node[0].u_ring_node.out_credits == g_node[1].u_ring_node.out_credits;
`endif
  end

  proof_assume u_same_start (.condition (ring_started || mesh_started || same_start));

`ifdef RING_PORTS
  // Neighbours keep to the credits of both nodes
  // The nodes return input credits and send at different times, so a transfer
  // is offered only where it is legal for both.
  logic ring_in_legal;
  logic ring_out_credit_legal;

  assign ring_in_legal = (g_node[0].u_ring_node.count != 2'(RING_BUFFER_DEPTH) || g_node[0].u_ring_node.pop)
                       && (g_node[1].u_ring_node.count != 2'(RING_BUFFER_DEPTH) || g_node[1].u_ring_node.pop);
  assign ring_out_credit_legal = 3'(g_node[0].u_ring_node.out_credits) + 3'(g_node[0].u_ring_node.out_credit_received) < 3'(RING_CREDITS)
                               && 3'(g_node[1].u_ring_node.out_credits) + 3'(g_node[1].u_ring_node.out_credit_received) < 3'(RING_CREDITS);

  proof_assume u_ring_in_legal (.condition (!ring_in_valid || ring_in_legal));
  proof_assume u_ring_out_credit_legal (.condition (!ring_out_credit || ring_out_credit_legal));

  // Ring ports
  proof_assert u_same_ring_out_valid (.condition (ring_out_valid[0] == ring_out_valid[1]));
  proof_assert u_same_ring_out_data (.condition (!ring_out_valid[0] || ring_out_data[0] == ring_out_data[1]));
  proof_assert u_same_ring_in_credit (.condition (ring_in_credit[0] == ring_in_credit[1]));
`elsif FIRST_BUSY
  proof_assert u_same_busy (.condition (busy[0] == busy[1]));
`elsif FIRST_DONE
  proof_assert u_same_done (.condition (done[0] == done[1]));
`elsif FIRST_ACCESS
  proof_assert u_same_access_valid (.condition (access_valid[0] == access_valid[1]));
`else
  // Every output, raw
  proof_assert u_same_busy (.condition (busy[0] == busy[1]));
  proof_assert u_same_done (.condition (done[0] == done[1]));
  proof_assert u_same_done_error (.condition (done_error[0] == done_error[1]));
  proof_assert u_same_done_address (.condition (done_address[0] == done_address[1]));
  proof_assert u_same_done_read_data (.condition (done_read_data[0] == done_read_data[1]));
  proof_assert u_same_access_valid (.condition (access_valid[0] == access_valid[1]));
  proof_assert u_same_access_write (.condition (access_write[0] == access_write[1]));
  proof_assert u_same_access_address (.condition (access_address[0] == access_address[1]));
  proof_assert u_same_access_write_data (.condition (access_write_data[0] == access_write_data[1]));
`endif

endmodule
