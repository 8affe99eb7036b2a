# snoop_filter ECO round on the routed database

# Repair works on extracted wires and only on the side that needs it, so a
# layout that meets setup, hold with 8 ps in hand, and slew and load passes
# through unchanged. On the 360 um top, sign-off read the partition pins'
# hold 6 ps below the router's extraction (1.3 against -4.9 ps at FF, record
# snoop_filter_09), so hold under 8 ps is repaired, to the flow's margin.

# Slew is held 10% inside the cells' 320 ps limit here, because sign-off's
# extraction read an L2 output of a partition at 348 ps where the router's
# read it under the limit.
set_max_transition 288 [current_design]

# The L2 inputs' allowance for routing (setup.tcl) is spent once routed
set_input_delay {*}[at_mean_arrival clk_mesh] -min 0 [get_ports -filter "direction == input" l2_*]

# Setup is repaired to 15 ps in hand once routed. At 1.111 ns the hold
# repair of this round took 27 ps of the partition's setup slack (55.5 to
# 28.2 ps, partition run 15), and a round that only reaches zero leaves
# nothing for sign-off's own extraction.
set setup_target 15.0

# A second round runs on the first round's wires, because a hold buffer
# added on estimated wires can meet a longer wire once routed, and its wires
# can push a long top net past the slew limit.
foreach parasitics {5_route 6_eco} {
  read_extracted_parasitics $parasitics
  set setup_slack [worst_slack -corner slow -max]
  set hold_slack [worst_slack -corner fast -min]
  puts "eco: setup WNS [format %.1f $setup_slack] ps, hold WNS [format %.1f $hold_slack] ps before"

  with_output_to_variable electrical { report_check_types -max_slew -max_capacitance -violators }
  set electrical_misses [regexp -all {VIOLATED} $electrical]
  puts "eco: $electrical_misses slew or load misses before"

  set hold_short [expr {$hold_slack < 8.0}]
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

    # New buffers have no extracted wires: slew and load are repaired on
    # estimated wires for the buffers of the hold repair
    estimate_parasitics -placement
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
