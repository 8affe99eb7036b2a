# core_filter ECO round on the routed database

# Repair works on extracted wires and only on the side that needs it, so a
# layout that meets setup, and hold with the flow's margin, passes through
# unchanged. Routing eats into the hold margin of the earlier stages, and flat
# timing at the top reads hold inside the partition a few ps worse, so hold
# is repaired whenever it has less than that margin in hand.

read_extracted_parasitics 5_route
set setup_slack [worst_slack -corner slow -max]
set hold_slack [worst_slack -corner fast -min]
puts "eco: setup WNS [format %.1f $setup_slack] ps, hold WNS [format %.1f $hold_slack] ps before"

set hold_short [expr {$hold_slack < $::env(HOLD_MARGIN)}]
if {$setup_slack < 0 || $hold_short} {
  global_route -start_incremental
  if {$setup_slack < 0} {
    repair_timing -setup
  }
  if {$hold_short} {
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
  }

  # New buffers have no extracted wires, and a weak hold buffer can end up
  # driving a bank's fanned-out write data. Slew and load are repaired on
  # estimated wires, and hold once more after the sizes change.
  estimate_parasitics -placement
  repair_design
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
  detailed_placement
  global_route -end_incremental
  detailed_route -bottom_routing_layer M1 -top_routing_layer $::env(TOP_ROUTING_LAYER) \
    -output_drc [report_file 6_final drc] -droute_end_iter 64 -verbose 1
}
