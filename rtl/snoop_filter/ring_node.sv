// Ring node of the register ring, in clk_ring.
//
// Packets wait in an input buffer of two. A read or write whose hop count is zero
// is consumed and handed to the register bridge, or answered at once with an error
// while the mesh side is in reset; any other packet is forwarded, reads and writes
// with their hop count decremented. The node's own response goes out ahead of
// forwarded packets.

module ring_node
  import snoop_filter_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,

  input  logic                           ring_in_valid,
  input  logic [RING_WIDTH-1:0]          ring_in_data,
  output logic                           ring_in_credit,
  output logic                           ring_out_valid,
  output logic [RING_WIDTH-1:0]          ring_out_data,
  input  logic                           ring_out_credit,

  input  logic                           mesh_ready,
  output logic                           access_start,
  output logic                           access_write,
  output logic [RING_REGISTER_WIDTH-1:0] access_address,
  output logic [REGISTER_WRITE_WIDTH-1:0] access_write_data,
  input  logic                           access_busy,
  input  logic                           access_done,
  input  logic                           access_error,
  input  logic [RING_REGISTER_WIDTH-1:0] access_done_address,
  input  logic [RING_DATA_WIDTH-1:0]     access_read_data
);

  localparam int unsigned POINTER_WIDTH = $clog2(RING_BUFFER_DEPTH);
  localparam int unsigned COUNT_WIDTH = $clog2(RING_BUFFER_DEPTH + 1);
  localparam int unsigned START_WIDTH = $clog2(CREDIT_START_DELAY);
  localparam int unsigned OUT_CREDIT_WIDTH = $clog2(RING_CREDITS + 1);

  logic [RING_BUFFER_DEPTH-1:0][RING_WIDTH-1:0] buffer;
  logic [POINTER_WIDTH-1:0]                     write_pointer;
  logic [POINTER_WIDTH-1:0]                     read_pointer;
  logic [COUNT_WIDTH-1:0]                       count;
  logic [RING_WIDTH-1:0]                        head;
  logic                                         head_valid;
  logic [1:0]                                   head_type;
  logic [RING_HOP_WIDTH-1:0]                    head_hop;
  logic                                         head_access;
  logic                                         head_consume;
  logic                                         head_forward;
  logic                                         consume;
  logic                                         pop;

  logic                                         own_valid;
  logic [1:0]                                   own_type;
  logic [RING_REGISTER_WIDTH-1:0]               own_register;
  logic [RING_DATA_WIDTH-1:0]                   own_data;
  logic                                         own_error_now;

  logic [START_WIDTH-1:0]                       start_timer;
  logic                                         credit_enable;
  logic [COUNT_WIDTH-1:0]                       in_credit_owed;
  logic                                         in_credit_return;
  logic                                         out_credit_received;
  logic [OUT_CREDIT_WIDTH-1:0]                  out_credits;
  logic                                         send;
  logic                                         send_own;
  logic                                         send_forward;

  // Input buffer
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < RING_BUFFER_DEPTH; entry++) begin
      if (ring_in_valid && write_pointer == POINTER_WIDTH'(entry)) begin
        buffer[entry] <= ring_in_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      write_pointer <= write_pointer + POINTER_WIDTH'(ring_in_valid);
      read_pointer <= read_pointer + POINTER_WIDTH'(pop);
      count <= count + COUNT_WIDTH'(ring_in_valid) - COUNT_WIDTH'(pop);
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
  ring_buffer_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) ring_in_valid |-> count != COUNT_WIDTH'(RING_BUFFER_DEPTH) || pop);

  // Head decode
  assign head = buffer[read_pointer];
  assign head_valid = |count;
  assign head_type = head[RING_TYPE_LOW +: 2];
  assign head_hop = head[RING_HOP_LOW +: RING_HOP_WIDTH];
  assign head_access = (head_type == RING_READ) | (head_type == RING_WRITE);
  assign head_consume = head_valid & head_access & (head_hop == '0);
  assign head_forward = head_valid & ~head_consume;

  // Consume, one access at a time
  assign consume = head_consume & ~own_valid & ~access_busy;
  assign own_error_now = consume & ~mesh_ready;
  assign access_start = consume & mesh_ready;
  assign access_write = head_type == RING_WRITE;
  assign access_address = head[RING_REGISTER_LOW +: RING_REGISTER_WIDTH];
  assign access_write_data = head[REGISTER_WRITE_WIDTH-1:0];

  // Output, own response first
  assign send = |out_credits;
  assign send_own = send & own_valid;
  assign send_forward = send & ~own_valid & head_forward;
  assign pop = consume | send_forward;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      own_valid <= 1'b0;
    end else begin
      own_valid <= own_error_now | access_done | (own_valid & ~send_own);
    end
  end

  always_ff @(posedge clk) begin
    if (own_error_now) begin
      own_type <= RING_ERROR;
      own_register <= access_address;
      own_data <= '0;
    end else if (access_done) begin
      own_type <= access_error ? RING_ERROR : RING_RESPONSE;
      own_register <= access_done_address;
      own_data <= access_error ? '0 : access_read_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= send_own | send_forward;
    end
  end

  always_ff @(posedge clk) begin
    if (send_own) begin
      ring_out_data <= {own_type, RING_HOP_WIDTH'(0), own_register, own_data};
    end else if (send_forward) begin
      ring_out_data <= {head_type, head_access ? head_hop - 1'b1 : head_hop, head[RING_HOP_LOW-1:0]};
    end
  end

  // Credits
  // The input credits start 16 cycles after the ring reset, longer than the
  // release skew between neighbouring nodes.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_timer <= '0;
    end else if (!credit_enable) begin
      start_timer <= start_timer + 1'b1;
    end
  end

  assign credit_enable = start_timer == START_WIDTH'(CREDIT_START_DELAY - 1);
  assign in_credit_return = credit_enable & (|in_credit_owed);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_credit_owed <= COUNT_WIDTH'(RING_CREDITS);
      ring_in_credit <= 1'b0;
      out_credit_received <= 1'b0;
      out_credits <= '0;
    end else begin
      in_credit_owed <= in_credit_owed - COUNT_WIDTH'(in_credit_return) + COUNT_WIDTH'(pop);
      ring_in_credit <= in_credit_return;
      out_credit_received <= ring_out_credit;
      out_credits <= out_credits + OUT_CREDIT_WIDTH'(out_credit_received) - OUT_CREDIT_WIDTH'(send_own | send_forward);
    end
  end

endmodule
