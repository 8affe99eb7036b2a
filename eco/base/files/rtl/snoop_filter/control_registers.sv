// Control and status registers, reset epoch and start-up timers.
//
// Registers are read and written one access at a time from the register bridge.
// After each mesh reset a timer starts the credits of the top's receivers and,
// HINT_LIFETIME cycles later, lets broadcasts be tracked again. The reset epoch
// toggles in the first cycle of each mesh reset and has no reset of its own.

module control_registers
  import snoop_filter_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic [CLUSTER_WIDTH-1:0]       cluster_number,

  input  logic                           access_valid,
  input  logic                           access_write,
  input  logic [RING_REGISTER_WIDTH-1:0] access_address,
  input  logic [REGISTER_WRITE_WIDTH-1:0] access_write_data,
  output logic [RING_DATA_WIDTH-1:0]     access_read_data,

  input  logic [CORES-1:0]               hub_update_dropped,
  input  logic                           hint_dropped,
  input  logic                           hint_latency_valid,
  input  logic [TIME_WIDTH-1:0]          hint_latency,
  input  logic [CORES-1:0]               withheld,
  input  logic                           request_valid,
  input  logic                           request_broadcast,
  input  logic [CORE_WIDTH-1:0]          request_core,

  output logic                           filter_enable,
  output logic                           direct_enable,
  output logic                           allocation_enable,
  output logic                           epoch,
  output logic                           credit_enable
);

  localparam int unsigned CREDIT_START = SWEEP_CYCLES + CREDIT_START_DELAY - 1;
  localparam int unsigned TRACKING_START = CREDIT_START + 1 + HINT_LIFETIME;
  localparam int unsigned TIMER_WIDTH = $clog2(TRACKING_START + 1);
  localparam int unsigned COUNTERS = 3 * CORES;

  logic                                          write_strobe;
  logic [2:0]                                    control;
  logic [1:0]                                    errors;
  logic [STATISTIC_WIDTH-1:0]                    updates_dropped;
  logic [STATISTIC_WIDTH-1:0]                    hints_dropped;
  logic [TIME_WIDTH-1:0]                         hint_latency_max;
  logic [COUNTERS-1:0][STATISTIC_WIDTH-1:0]      counter;
  logic [COUNTERS-1:0]                           counter_event;
  logic [COUNTERS-1:0][RING_REGISTER_WIDTH-1:0]  counter_address;
  logic [2:0]                                    updates_dropped_now;
  logic [STATISTIC_WIDTH:0]                      updates_dropped_sum;
  logic [TIMER_WIDTH-1:0]                        timer;
  logic                                          tracking_started;

  assign write_strobe = access_valid & access_write;

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control <= 3'b111;
    end else if (write_strobe && access_address == ADDRESS_CONTROL) begin
      control <= access_write_data[2:0];
    end
  end

  assign filter_enable = control[0];
  assign direct_enable = control[1];

  // ERRORS, write 1 to clear, a new error wins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      errors <= '0;
    end else begin
      if (write_strobe && access_address == ADDRESS_ERRORS) begin
        errors <= (errors & ~access_write_data[1:0]) | {hint_dropped, |hub_update_dropped};
      end else begin
        errors <= errors | {hint_dropped, |hub_update_dropped};
      end
    end
  end

  // Drop counters and the longest hint latency, a write clears
  assign updates_dropped_now = 3'(hub_update_dropped[0]) + 3'(hub_update_dropped[1]) + 3'(hub_update_dropped[2]) + 3'(hub_update_dropped[3]);
  assign updates_dropped_sum = {1'b0, updates_dropped} + (STATISTIC_WIDTH+1)'(updates_dropped_now);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      updates_dropped <= '0;
      hints_dropped <= '0;
      hint_latency_max <= '0;
    end else begin
      if (write_strobe && access_address == ADDRESS_UPDATES_DROPPED) begin
        updates_dropped <= '0;
      end else if (updates_dropped_sum[STATISTIC_WIDTH]) begin
        updates_dropped <= '1;
      end else begin
        updates_dropped <= updates_dropped_sum[STATISTIC_WIDTH-1:0];
      end
      if (write_strobe && access_address == ADDRESS_HINTS_DROPPED) begin
        hints_dropped <= '0;
      end else if (hint_dropped && !(&hints_dropped)) begin
        hints_dropped <= hints_dropped + 1'b1;
      end
      if (write_strobe && access_address == ADDRESS_HINT_LATENCY_MAX) begin
        hint_latency_max <= '0;
      end else if (hint_latency_valid && hint_latency > hint_latency_max) begin
        hint_latency_max <= hint_latency;
      end
    end
  end

  // Per-core counters: WITHHELD, DIRECT and BROADCAST, saturating, a write clears
  always_comb begin
    for (int core = 0; core < CORES; core++) begin
      counter_address[core] = ADDRESS_WITHHELD + RING_REGISTER_WIDTH'(core);
      counter_address[CORES + core] = ADDRESS_DIRECT + RING_REGISTER_WIDTH'(core);
      counter_address[2 * CORES + core] = ADDRESS_BROADCAST + RING_REGISTER_WIDTH'(core);
      counter_event[core] = withheld[core];
      counter_event[CORES + core] = request_valid & ~request_broadcast & (request_core == CORE_WIDTH'(core));
      counter_event[2 * CORES + core] = request_valid & request_broadcast & (request_core == CORE_WIDTH'(core));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counter <= '0;
    end else begin
      for (int index = 0; index < COUNTERS; index++) begin
        if (write_strobe && access_address == counter_address[index]) begin
          counter[index] <= '0;
        end else if (counter_event[index] && !(&counter[index])) begin
          counter[index] <= counter[index] + 1'b1;
        end
      end
    end
  end

  // Read data
  always_comb begin
    access_read_data = '0;
    case (access_address)
      ADDRESS_CONTROL: access_read_data[2:0] = control;
      ADDRESS_CLUSTER: access_read_data[CLUSTER_WIDTH-1:0] = cluster_number;
      ADDRESS_ERRORS: access_read_data[1:0] = errors;
      ADDRESS_UPDATES_DROPPED: access_read_data[STATISTIC_WIDTH-1:0] = updates_dropped;
      ADDRESS_HINTS_DROPPED: access_read_data[STATISTIC_WIDTH-1:0] = hints_dropped;
      ADDRESS_HINT_LATENCY_MAX: access_read_data[TIME_WIDTH-1:0] = hint_latency_max;
      default: begin
        for (int index = 0; index < COUNTERS; index++) begin
          if (access_address == counter_address[index]) begin
            access_read_data[STATISTIC_WIDTH-1:0] = counter[index];
          end
        end
      end
    endcase
  end

  // Start-up timer
  // Credits start 16 cycles after the partitions' 128-cycle sweep, and tracking
  // HINT_LIFETIME cycles after that, so no hint from before a reset can allocate.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timer <= '0;
    end else if (!tracking_started) begin
      timer <= timer + 1'b1;
    end
  end

  assign credit_enable = timer >= TIMER_WIDTH'(CREDIT_START);
  assign tracking_started = timer == TIMER_WIDTH'(TRACKING_START);
  assign allocation_enable = control[2] & tracking_started;

  // Reset epoch
  // The timer is cleared by a reset and non-zero from the second cycle after it, so a
  // reset cycle with the timer non-zero is the first of that reset.
  reset_epoch u_reset_epoch (
    .clk     (clk),
    .rst_n   (rst_n),
    .running (timer != '0),
    .epoch   (epoch)
  );

endmodule
