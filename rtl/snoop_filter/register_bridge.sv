// Register bridge between the ring node (clk_ring) and the control registers (clk_mesh).
//
// One access at a time crosses by a four-phase handshake: the ring side holds the
// access in its registers and raises request, the mesh side performs it once and
// raises acknowledge with the read data held in its registers, and both return to
// low. Only request and acknowledge pass through synchronizers. The mesh side acts
// only on a request it has seen low since its reset, and the ring side gives up
// with an error when it sees the mesh side in reset while it waits.

module register_bridge
  import snoop_filter_pkg::*;
(
  input  logic                           clk_ring,
  input  logic                           rst_ring_n,
  input  logic                           clk_mesh,
  input  logic                           rst_mesh_n,

  // Ring side
  input  logic                           mesh_ready,
  input  logic                           start,
  input  logic                           start_write,
  input  logic [RING_REGISTER_WIDTH-1:0] start_address,
  input  logic [REGISTER_WRITE_WIDTH-1:0] start_write_data,
  output logic                           busy,
  output logic                           done,
  output logic                           done_error,
  output logic [RING_REGISTER_WIDTH-1:0] done_address,
  output logic [RING_DATA_WIDTH-1:0]     done_read_data,

  // Mesh side
  output logic                           access_valid,
  output logic                           access_write,
  output logic [RING_REGISTER_WIDTH-1:0] access_address,
  output logic [REGISTER_WRITE_WIDTH-1:0] access_write_data,
  input  logic [RING_DATA_WIDTH-1:0]     access_read_data
);

  typedef enum logic [1:0] {
    IDLE,
    WAITING,
    RELEASING
  } ring_state_t;

  ring_state_t                       ring_state;
  logic                              request;
  logic                              held_write;
  logic [RING_REGISTER_WIDTH-1:0]    held_address;
  logic [REGISTER_WRITE_WIDTH-1:0]   held_write_data;
  logic                              acknowledge_ring;

  logic                              request_mesh;
  logic                              armed;
  logic                              acknowledge;
  logic [RING_DATA_WIDTH-1:0]        held_read_data;

  // Ring side
  sync_cell u_acknowledge_sync (
    .clk (clk_ring),
    .d   (acknowledge),
    .q   (acknowledge_ring)
  );

  // After a ring reset the acknowledge of a dropped access may still be high,
  // so a new access starts only once it is seen low.
  assign busy = (ring_state != IDLE) | acknowledge_ring;
  assign done = (ring_state == WAITING) & (acknowledge_ring | ~mesh_ready);
  assign done_error = ~acknowledge_ring;
  assign done_address = held_address;
  assign done_read_data = held_read_data;

  always_ff @(posedge clk_ring) begin
    if (!rst_ring_n) begin
      ring_state <= IDLE;
      request <= 1'b0;
    end else begin
      case (ring_state)
        IDLE: begin
          if (start && !busy) begin
            ring_state <= WAITING;
            request <= 1'b1;
          end
        end
        WAITING: begin
          if (done) begin
            ring_state <= RELEASING;
            request <= 1'b0;
          end
        end
        default: begin
          if (!acknowledge_ring) begin
            ring_state <= IDLE;
          end
        end
      endcase
    end
  end

  // Held stable from before request rises until the acknowledge is seen
  always_ff @(posedge clk_ring) begin
    if (start && !busy) begin
      held_write <= start_write;
      held_address <= start_address;
      held_write_data <= start_write_data;
    end
  end

  // Mesh side
  sync_cell u_request_sync (
    .clk (clk_mesh),
    .d   (request),
    .q   (request_mesh)
  );

  assign access_valid = armed & request_mesh & ~acknowledge;
  assign access_write = held_write;
  assign access_address = held_address;
  assign access_write_data = held_write_data;

  always_ff @(posedge clk_mesh) begin
    if (!rst_mesh_n) begin
      armed <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      armed <= armed | ~request_mesh;
      acknowledge <= access_valid | (acknowledge & request_mesh);
    end
  end

  // A write answers with zero data
  always_ff @(posedge clk_mesh) begin
    if (access_valid) begin
      held_read_data <= held_write ? '0 : access_read_data;
    end
  end

endmodule
