// West channels: snoop and hint input registers, request register and their credits

module mesh_port
  import snoop_filter_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         credit_enable,

  input  logic                         mesh_snoop_valid,
  input  logic [SNOOP_WIDTH-1:0]       mesh_snoop_data,
  output logic                         snoop_valid,
  output logic [SNOOP_WIDTH-1:0]       snoop_data,

  input  logic                         mesh_hint_valid,
  input  logic [HINT_WIDTH-1:0]        mesh_hint_data,
  output logic                         mesh_hint_credit,
  output logic                         hint_valid,
  output logic [HINT_WIDTH-1:0]        hint_data,

  input  logic                         mesh_request_credit,
  output logic                         mesh_request_valid,
  output logic [REQUEST_FIELDS-1:0]    mesh_request_fields,
  input  logic                         request_send,
  input  logic [REQUEST_FIELDS-1:0]    request_fields,
  output logic                         request_credit_available
);

  localparam int unsigned HINT_OWED_WIDTH = $clog2(HINT_CREDITS + 1);

  logic [HINT_OWED_WIDTH-1:0]      hint_credit_owed;
  logic                            hint_credit_return;
  logic                            request_credit_received;
  logic [REQUEST_CREDIT_WIDTH-1:0] request_credits;
  logic                            request_load;

  // Snoop input register, also the hub snoop lane
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snoop_valid <= 1'b0;
    end else begin
      snoop_valid <= mesh_snoop_valid;
    end
  end

  always_ff @(posedge clk) begin
    snoop_data <= mesh_snoop_data;
  end

  // Hint input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hint_valid <= 1'b0;
    end else begin
      hint_valid <= mesh_hint_valid;
    end
  end

  always_ff @(posedge clk) begin
    hint_data <= mesh_hint_data;
  end

  // Hint credits
  // The hint pipeline takes a hint every cycle and never stalls, so a hint is
  // processed in the cycle after capture and its credit is owed from then on.
  assign hint_credit_return = credit_enable & (|hint_credit_owed);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hint_credit_owed <= HINT_OWED_WIDTH'(HINT_CREDITS);
      mesh_hint_credit <= 1'b0;
    end else begin
      hint_credit_owed <= hint_credit_owed - HINT_OWED_WIDTH'(hint_credit_return) + HINT_OWED_WIDTH'(hint_valid);
      mesh_hint_credit <= hint_credit_return;
    end
  end

  // Request credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_credit_received <= 1'b0;
      request_credits <= '0;
    end else begin
      request_credit_received <= mesh_request_credit;
      request_credits <= request_credits + REQUEST_CREDIT_WIDTH'(request_credit_received) - REQUEST_CREDIT_WIDTH'(request_send);
    end
  end

  assign request_credit_available = |request_credits;

  // Checks start once reset has acted, since every flop is random before it
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // Credit check
  request_credit_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) request_credit_received |-> !(&request_credits) || request_send);

  // Request register
  // Fields are zero in every cycle without a request. The grant register can
  // still offer a request at the first edge of a reset, so the fields load
  // under the same condition as the valid, reset included.
  assign request_load = rst_n & request_send;

  always_ff @(posedge clk) begin
    mesh_request_valid <= request_load;
    mesh_request_fields <= request_load ? request_fields : '0;
  end

endmodule
