# snoop_filter: clk_ring hold delay at the launch side, before the hold repair

# clk_ring's 300 ps of hold uncertainty must be paid on every path within
# the clock. Repair at the endpoints pays it once per D pin, once per SI pin
# and once per output port, although most ring registers reach two or three
# such endpoints. Here each clk_ring register output, and each buffered ring
# input port (scan_en too, for chain 20's hold), gets one chain of delay cells
# in front of the loads that miss hold, sized for the worst of them, and
# the usual repair finishes the rest.
# A load stays off the chain where its setup slack at the slow corner could
# not take four times the chain's fast-corner delay (about twice its delay
# at the slow corner), which keeps the clk_ring to clk_mesh crossings
# (1,250 ps) out.
set hold_margin $::env(HOLD_MARGIN)
set delay_cell HB3xp67_ASAP7_75t_R
set cell_delay 31.0
set setup_factor 4.0
set setup_guard 100.0

set launch_pins [all_registers -clock clk_ring -output_pins]
foreach port [get_ports -filter "direction == input" {ring_* scan_in[20] scan_en}] {
  set net [get_nets -of_objects $port]
  set loads [get_pins -of_objects $net -filter "direction == input"]
  set buffer [get_cells -of_objects $loads]
  if {[llength $loads] == 1 && [regexp {^(BUF|HB)} [get_property $buffer ref_name]]} {
    lappend launch_pins [get_pins -of_objects $buffer -filter "direction == output"]
  }
}

# Delay cells in front of the given loads, each new one nearest the driver;
# gives the input pin of the chain's head
proc extend_chain {loads count location} {
  global delay_cell chain_cells
  for {set i 0} {$i < $count} {incr i} {
    set inst [insert_buffer -buffer_cell $delay_cell -load_pins $loads -location $location \
      -buffer_name hold_launch -net_name hold_launch]
    set loads [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"]
    incr chain_cells
  }
  return $loads
}

set built {}
set chains 0
set chain_cells 0
set skipped_loads 0
foreach pin $launch_pins {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    continue
  }
  set late_loads {}
  set need 0.0
  foreach load [get_pins -of_objects $net -filter "direction == input"] {
    set hold [get_property $load slack_min]
    if {$hold >= $hold_margin} {
      continue
    }
    lappend late_loads [list $load [expr {$hold_margin - $hold}] [get_property $load slack_max]]
    set need [expr {max($need, $hold_margin - $hold)}]
  }
  set count [expr {int($need / $cell_delay)}]
  if {$count < 1} {
    continue
  }

  set loads {}
  foreach item $late_loads {
    lassign $item load deficit setup
    if {$setup >= $setup_factor * $count * $cell_delay + $setup_guard} {
      lappend loads $load
    } else {
      incr skipped_loads
    }
  }
  if {![llength $loads]} {
    continue
  }

  # Each new cell goes between the driver and the head of the chain
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  set head [extend_chain $loads $count $location]
  lappend built [list $head $loads $location]
  incr chains
}

# The chains are sized on the cell's nominal delay, and a cell that drives
# the next one gives a few ps less. The rest is added at each chain's head
# once its delay is estimated, since the repair at the endpoints would pay
# it once a load.
estimate_parasitics -placement
set extended 0
foreach chain $built {
  lassign $chain head loads location
  set need 0.0
  foreach load $loads {
    foreach path [find_timing_paths -path_delay min -through $head -through $load] {
      set need [expr {max($need, $hold_margin - [get_property $path slack])}]
    }
  }
  set count [expr {int(ceil($need / $cell_delay))}]
  if {$count > 0} {
    extend_chain $head $count $location
    incr extended
  }
}
detailed_placement
puts "hold launch: $chains launch chains of $chain_cells $delay_cell, $extended of them extended after estimation, $skipped_loads late loads left to repair for setup"

