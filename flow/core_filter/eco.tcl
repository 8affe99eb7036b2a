# core_filter ECO round on the routed database

# Repair works on extracted wires and only on the side that needs it, so a
# layout that meets setup, and hold with the flow's margin, passes through
# unchanged. Routing eats into the hold margin of the earlier stages, and flat
# timing at the top reads hold inside the partition a few ps worse, so hold
# is repaired whenever it has less than that margin in hand.

# Setup is repaired to 15 ps in hand once routed. At 1.111 ns the hold
# repair of this round took 27 ps of the partition's setup slack (55.5 to
# 28.2 ps, partition run 15), and a round that only reaches zero leaves
# nothing for sign-off's own extraction.
set setup_target 15.0

# A second round runs on the first round's wires, because a hold buffer
# added on estimated wires can meet a longer wire once routed.
foreach parasitics {5_route 6_eco} {
  read_extracted_parasitics $parasitics
  set setup_slack [worst_slack -corner slow -max]
  set hold_slack [worst_slack -corner fast -min]
  puts "eco: setup WNS [format %.1f $setup_slack] ps, hold WNS [format %.1f $hold_slack] ps before"

  # Slew and load on the extracted wires: a hold buffer added late can drive a
  # longer wire than its estimate
  with_output_to_variable electrical { report_check_types -max_slew -max_capacitance -violators }
  set electrical_misses [regexp -all {VIOLATED} $electrical]
  puts "eco: $electrical_misses slew or load misses before"

  set hold_short [expr {$hold_slack < $::env(HOLD_MARGIN)}]
  if {$setup_slack < $setup_target || $hold_short || $electrical_misses} {
    global_route -start_incremental
    if {$electrical_misses} {
      repair_design
    }
    if {$setup_slack < $setup_target} {
      repair_timing -setup -setup_margin $setup_target
    }
    if {$hold_short} {
      repair_hold $::env(HOLD_MARGIN)
    }

    # New buffers have no extracted wires, and a weak hold buffer can end up
    # driving a bank's fanned-out write data. Slew and load are repaired on
    # estimated wires, hold once more after the sizes change, and slew and
    # load again for the buffers of that last hold repair.
    estimate_parasitics -placement
    repair_design
    repair_hold $::env(HOLD_MARGIN)
    repair_design
    detailed_placement
    global_route -end_incremental
    detailed_route -bottom_routing_layer M2 -top_routing_layer $::env(TOP_ROUTING_LAYER) \
      -output_drc [report_file 6_final drc] -droute_end_iter 64 -verbose 1
  }
  if {!($setup_slack < $setup_target || $hold_short || $electrical_misses)} {
    break
  }
}
