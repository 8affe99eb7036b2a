# snoop_filter ECO round on the routed database

# Repair works on extracted wires and only on the side that fails, so a
# layout that meets setup and hold passes through unchanged. Hold counts as
# failing under the flow's own margin: on the 360 um top, sign-off read the
# partition pins' hold 6 ps below the router's extraction (1.3 against
# -4.9 ps at FF, record snoop_filter_09).

read_extracted_parasitics 5_route
set setup_slack [worst_slack -corner slow -max]
set hold_slack [worst_slack -corner fast -min]
puts "eco: setup WNS [format %.1f $setup_slack] ps, hold WNS [format %.1f $hold_slack] ps before"

set hold_floor $::env(HOLD_MARGIN)
if {$setup_slack < 0 || $hold_slack < $hold_floor} {
  global_route -start_incremental
  if {$setup_slack < 0} {
    repair_timing -setup
  }
  if {$hold_slack < $hold_floor} {
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
  }
  detailed_placement
  global_route -end_incremental
  detailed_route -bottom_routing_layer M2 -top_routing_layer $::env(TOP_ROUTING_LAYER) \
    -output_drc [report_file 6_final drc] -droute_end_iter 64 -verbose 1
}
