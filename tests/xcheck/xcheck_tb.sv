// Four-state check: no control output of snoop_filter, and no data that it sends, is unknown after reset.
// The reset epoch flop has no reset, so it alone must start from a random two-state value.

`timescale 1ns/1ps

module xcheck_tb;

  logic clk_mesh = 0;
  logic rst_mesh_n = 0;
  logic [4:0] cluster_number = 5'd3;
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
    .l2_0_miss_data(l2_miss_data),
    .l2_0_miss_credit(l2_miss_credit[0]),
    .l2_0_snoop_valid(l2_snoop_valid[0]),
    .l2_0_snoop_data(l2_snoop_data[0]),
    .l2_0_snoop_credit(l2_snoop_credit[0]),
    .l2_0_update_valid(l2_update_valid[0]),
    .l2_0_update_data(l2_update_data),
    .l2_0_update_credit(l2_update_credit[0]),
    .l2_1_miss_valid(l2_miss_valid[1]),
    .l2_1_miss_data(l2_miss_data),
    .l2_1_miss_credit(l2_miss_credit[1]),
    .l2_1_snoop_valid(l2_snoop_valid[1]),
    .l2_1_snoop_data(l2_snoop_data[1]),
    .l2_1_snoop_credit(l2_snoop_credit[1]),
    .l2_1_update_valid(l2_update_valid[1]),
    .l2_1_update_data(l2_update_data),
    .l2_1_update_credit(l2_update_credit[1]),
    .l2_2_miss_valid(l2_miss_valid[2]),
    .l2_2_miss_data(l2_miss_data),
    .l2_2_miss_credit(l2_miss_credit[2]),
    .l2_2_snoop_valid(l2_snoop_valid[2]),
    .l2_2_snoop_data(l2_snoop_data[2]),
    .l2_2_snoop_credit(l2_snoop_credit[2]),
    .l2_2_update_valid(l2_update_valid[2]),
    .l2_2_update_data(l2_update_data),
    .l2_2_update_credit(l2_update_credit[2]),
    .l2_3_miss_valid(l2_miss_valid[3]),
    .l2_3_miss_data(l2_miss_data),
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

  always #0.625 clk_mesh = ~clk_mesh;

  initial begin
    #3.137;
    forever #5.0 clk_ring = ~clk_ring;
  end

  int mesh_cycle = 0;
  int ring_cycle = 0;
  int unknown_count = 0;
  bit mesh_checking = 0;
  bit ring_checking = 0;
  int requests = 0;
  int snoops = 0;
  int ring_packets = 0;
  int mesh_credits = 0;
  bit [79:0] last_request = 0;
  int direct_requests = 0;
  int tracked_requests = 0;

  always @(posedge clk_mesh) begin
    mesh_cycle <= mesh_cycle + 1;
    if (mesh_request_valid === 1) begin
      requests++;
      last_request = mesh_request_data;
      if (mesh_request_data[71] === 0)
        direct_requests++;
      if (mesh_request_data[72] === 1)
        tracked_requests++;
    end
    if (l2_snoop_valid[0] === 1)
      snoops++;
    if (mesh_snoop_credit === 1)
      mesh_credits++;
    if (mesh_checking && $isunknown({mesh_snoop_credit, mesh_request_valid, mesh_hint_credit, l2_miss_credit, l2_snoop_valid, l2_update_credit})) begin
      unknown_count++;
      $error("mesh cycle %0d: unknown control output: snoop_credit %b request_valid %b hint_credit %b miss_credit %b snoop_valid %b update_credit %b",
             mesh_cycle, mesh_snoop_credit, mesh_request_valid, mesh_hint_credit, l2_miss_credit, l2_snoop_valid, l2_update_credit);
    end

    // The request flit carries the response slot in every cycle, and zeros
    // while valid is 0
    if (mesh_checking && $isunknown(mesh_request_data)) begin
      unknown_count++;
      $error("mesh cycle %0d: unknown bits in mesh_request_data %h", mesh_cycle, mesh_request_data);
    end
    for (int c = 0; c < 4; c++)
      if (mesh_checking && l2_snoop_valid[c] === 1 && $isunknown(l2_snoop_data[c])) begin
        unknown_count++;
        $error("mesh cycle %0d: unknown bits in l2_%0d_snoop_data %h", mesh_cycle, c, l2_snoop_data[c]);
      end
  end

  always @(posedge clk_ring) begin
    ring_cycle <= ring_cycle + 1;
    if (ring_out_valid === 1)
      ring_packets++;
    if (ring_checking && $isunknown({ring_in_credit, ring_out_valid})) begin
      unknown_count++;
      $error("ring cycle %0d: unknown control output: ring_in_credit %b ring_out_valid %b", ring_cycle, ring_in_credit, ring_out_valid);
    end
    if (ring_checking && ring_out_valid === 1 && $isunknown(ring_out_data)) begin
      unknown_count++;
      $error("ring cycle %0d: unknown bits in ring_out_data %h", ring_cycle, ring_out_data);
    end
  end

  task automatic mesh_cycles(int cycles);
    repeat (cycles) @(negedge clk_mesh);
  endtask

  // One transfer of every kind once the credits are back, with credits
  // returned to the design's senders
  initial begin
    mesh_cycles(32);
    mesh_checking = 1;
    rst_mesh_n = 1;
    mesh_cycles(180);
    mesh_request_credit = 1;
    l2_snoop_credit = 4'hf;
    mesh_cycles(4);
    mesh_request_credit = 0;
    l2_snoop_credit = 0;

    mesh_snoop_data = {23'd1, 7'd20, 4'd0, 38'h12_3456_789a, 8'd0};
    mesh_snoop_valid = 1;
    l2_update_data = {2'b01, 38'h12_3456_789a};
    l2_update_valid = 4'b0011;
    mesh_cycles(1);
    mesh_snoop_valid = 0;
    l2_update_valid = 0;
    mesh_cycles(4);
    mesh_snoop_data = {23'd2, 7'd20, 4'd0, 38'h12_3456_789a, 8'd0};
    mesh_snoop_valid = 1;
    l2_miss_data = {12'd0, 8'd0, 10'd5, 4'd0, 38'h0a_bcde_f012, 8'd0};
    l2_miss_valid = 4'hf;
    mesh_cycles(1);
    mesh_snoop_valid = 0;
    l2_miss_valid = 0;
    mesh_cycles(40);
    mesh_hint_data = {5'd0, 1'b0, 2'd0, 10'd5, 1'b1, 5'd0};
    mesh_hint_valid = 1;
    l2_update_data = {2'b10, 38'h12_3456_789a};
    l2_update_valid = 4'b0011;
    mesh_cycles(1);
    mesh_hint_valid = 0;
    l2_update_valid = 0;
    mesh_cycles(300);

    // Once the hint lifetime after reset has passed, a broadcast of core 1
    // is tracked. Its echo and a not-shared hint that echoes its epoch
    // allocate the region, and the next miss leaves direct.
    while (mesh_cycle < 1400)
      mesh_cycles(1);
    mesh_request_credit = 1;
    mesh_cycles(2);
    mesh_request_credit = 0;
    l2_miss_data = {12'd0, 8'd0, 10'd9, 4'd0, 38'h05_0607_0809, 8'd0};
    l2_miss_valid = 4'b0010;
    mesh_cycles(1);
    l2_miss_valid = 0;
    mesh_cycles(20);
    mesh_snoop_data = {23'd3, 7'd13, 4'd0, 38'h05_0607_0809, 8'd0};
    mesh_snoop_valid = 1;
    mesh_cycles(1);
    mesh_snoop_valid = 0;
    mesh_cycles(20);
    mesh_hint_data = {5'd0, last_request[68], last_request[70:69], last_request[59:50], 1'b1, last_request[77:73]};
    mesh_hint_valid = 1;
    mesh_cycles(1);
    mesh_hint_valid = 0;
    mesh_cycles(30);
    l2_miss_data = {12'd0, 8'd0, 10'd10, 4'd0, 38'h05_0607_0809, 8'd1};
    l2_miss_valid = 4'b0010;
    mesh_cycles(1);
    l2_miss_valid = 0;
    mesh_cycles(40);

    // The transfers must have flowed, or the check saw only idle outputs
    if (mesh_credits != 19 || requests != 6 || snoops != 2 || ring_packets != 2 || tracked_requests != 1 || direct_requests != 1) begin
      unknown_count++;
      $error("traffic did not flow: %0d snoop credits, %0d requests (%0d tracked, %0d direct), %0d snoops to core 0, %0d ring packets",
             mesh_credits, requests, tracked_requests, direct_requests, snoops, ring_packets);
    end
    $display("reset epoch %b", last_request[68]);
    if (unknown_count == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL: %0d failed checks", unknown_count);
    $finish;
  end

  initial begin
    repeat (4) @(negedge clk_ring);
    ring_checking = 1;
    rst_ring_n = 1;
    repeat (24) @(negedge clk_ring);
    ring_out_credit = 1;
    repeat (2) @(negedge clk_ring);
    ring_out_credit = 0;
    ring_in_data = {2'd0, 5'd0, 5'd1, 32'd0};
    ring_in_valid = 1;
    @(negedge clk_ring);
    ring_in_data = {2'd0, 5'd2, 5'd4, 32'hA500_0000};
    @(negedge clk_ring);
    ring_in_valid = 0;
  end

endmodule
