# snoop_filter ECO round on the routed database of the 64-row derivative:
# lighter delay cells where hold repair left more hold than the path needs
# next to a setup miss, hold of the input ports with sign-off's allowance,
# then release 2.0's round

# Release 2.0's round repairs hold only under 8 ps, up to the flow's 10 ps.
# Sign-off read the hold of this level's input ports up to 5.1 ps under the
# router's extraction: scan_in[17] into a top flop's scan input at +7.8 ps
# against +12.9 ps, its HB3xp67 behind the port's wire at 43.6 against
# 58.9 ps, and the L2 miss inputs into the partitions at +8.7 ps (top run
# T17). So this round first repairs hold under 12 ps to 12 ps, with the L2
# and scan inputs of clk_mesh timed 5 ps early.
set hold_floor 12.0
set hold_input_allowance 5.0
set hold_inputs {}
foreach port [get_ports -filter "direction == input" {l2_* scan_in*}] {
  # scan_in[20] feeds the clk_ring chain
  if {[get_full_name $port] ni {{scan_in[20]} {scan_in\[20\]}}} {
    lappend hold_inputs $port
  }
}

# Hold repair runs at both of its stages with the L2 inputs 8 ps ahead of the
# rest (setup.tcl) and adds whole delay cells, so an L2 input into a
# partition often carries two of them, from the tree and from global routing.
# In the clean build of commit aab958f, l2_1_update_data[4] carried two
# HB2xp67 (114 ps at SS) and met setup here by 0.5 ps with 35.1 ps of hold at
# FF, and flat timing over both levels, which counts the inputs' budget from
# the mean arrival over the partitions' registers too (about 15 ps later at
# SS), missed setup there by 9.6 ps. On the routed wires, each delay cell of
# the hold repair on a path within 30 ps of setup here becomes the next
# lighter cell of its kind (HB3xp67 to HB2xp67, HB2xp67 to HB1xp67, same
# threshold voltage), the heaviest first, one cell a path, where the hold
# slack through it stays at least 17 ps at FF: the 12 ps that this round
# keeps and the inputs' 5 ps. Each swap is timed on the router's extraction
# of the routed wires, and taken back if it leaves less.
set lighter_setup_limit 30.0
set lighter_hold_keep [expr {$hold_floor + $hold_input_allowance}]
set lighter_of {HB3xp67 HB2xp67 HB2xp67 HB1xp67}

# The L2 inputs' allowance for routing (setup.tcl) is spent once routed
set_input_delay {*}[at_mean_arrival clk_mesh] -min 0 [get_ports -filter "direction == input" l2_*]
read_extracted_parasitics 5_route

set swapped {}
set refused 0
set paths [find_timing_paths -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $lighter_setup_limit]
foreach path $paths {
  # The path's delay cells from hold repair, heaviest first
  set cells {}
  set touched 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set inst [$pin instance]
    if {$inst eq "NULL" || [get_property $pin direction] ne "output"} {
      continue
    }
    set name [get_full_name $inst]
    if {![string match hold* $name]} {
      continue
    }
    if {[dict exists $swapped $name]} {
      set touched 1
    }
    set master [get_property $inst ref_name]
    if {![regexp {^(HB[0-9]xp67)(_ASAP7_75t_\w+)$} $master -> kind flavour] || ![dict exists $lighter_of $kind]} {
      continue
    }
    set arcs [get_timing_edges -from [get_pins $name/A] -to $pin]
    set delay [tcl::mathfunc::max {*}[lmap arc $arcs {get_property $arc delay_max_fall}] \
      {*}[lmap arc $arcs {get_property $arc delay_max_rise}]]
    lappend cells [list $name $master "[dict get $lighter_of $kind]$flavour" $delay]
  }
  if {$touched} {
    continue
  }
  foreach cell [lsort -real -decreasing -index 3 $cells] {
    lassign $cell name master new delay
    set before [get_property [get_pins $name/Y] slack_min]
    replace_cell $name $new
    set hold [get_property [get_pins $name/Y] slack_min]
    if {$hold >= $lighter_hold_keep} {
      dict set swapped $name [list $master $new]
      puts [format "eco: %s %s to %s on %s (setup %.1f ps), hold %.1f to %.1f ps" $name $master $new \
        [get_full_name [get_property $path startpoint]] [get_property $path slack] $before $hold]
      break
    }
    replace_cell $name $master
    incr refused
  }
}
puts "eco: [dict size $swapped] delay cells made lighter on [llength $paths] paths within\
  $lighter_setup_limit ps of setup, $refused swaps taken back"

set_input_delay {*}[at_mean_arrival clk_mesh] -min -$hold_input_allowance $hold_inputs
set hold_slack [worst_slack -corner fast -min]
puts [format "eco: hold WNS %.1f ps with %d inputs %.0f ps early, repaired up to %.0f ps if under it" \
  $hold_slack [llength $hold_inputs] $hold_input_allowance $hold_floor]

# The swapped cells' wires go, and the router connects their new pins; the
# hold repair's new buffers get slew and load repaired on estimated wires
if {[dict size $swapped] || $hold_slack < $hold_floor} {
  global_route -start_incremental
  set block [ord::get_db_block]
  dict for {name masters} $swapped {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  if {$hold_slack < $hold_floor} {
    repair_hold $hold_floor
    estimate_parasitics -placement
    repair_design
  }
  detailed_placement
  global_route -end_incremental
  detailed_route -bottom_routing_layer M2 -top_routing_layer $::env(TOP_ROUTING_LAYER) \
    -output_drc [report_file 6_final drc_lighter] -droute_end_iter 64 -verbose 1
}
set_input_delay {*}[at_mean_arrival clk_mesh] -min 0 $hold_inputs

source flow/snoop_filter/eco.tcl
