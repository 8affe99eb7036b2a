# Metal-only ECO on a routed base: spares rewired by the patch, touched nets
# routed again, nothing placed

source $::env(FLOW_DIR)/setup.tcl
read_db $::env(ECO_BASE)
design_settings
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# The base's final stage timed the L2 inputs with their routing allowance
# spent, so the ECO's reports read them the same way
set l2_inputs [get_ports -quiet -filter "direction == input" l2_*]
if {[llength $l2_inputs]} {
  set_input_delay {*}[at_mean_arrival clk_mesh] -min 0 $l2_inputs
}

set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]

# Patch
# Each line: cell | function | pin=net ... | RTL signal. The function is
# checked against the cell's master, so that a line cannot land on the wrong
# kind of spare.
set masters_of {INV INVx NAND2 NAND2x NOR2 NOR2x AOI22 AOI22x OAI22 OAI22x AO22 AO22x XOR2 XOR2x XNOR2 XNOR2x
  BUF BUFx DFF SDFH}
set connections {}
set patched_flops {}
set channel [open $::env(ECO_PATCH)]
while {[gets $channel line] >= 0} {
  if {[string match "#*" [string trim $line]] || [string trim $line] eq ""} {
    continue
  }
  set fields [lmap field [split $line "|"] {string trim $field}]
  if {[llength $fields] != 4} {
    error "eco: unreadable patch line '$line'"
  }
  lassign $fields cell function pins
  set inst [$block findInst $cell]
  if {$inst eq "NULL"} {
    error "eco: no cell $cell in the base"
  }
  if {$function eq "DFF"} {
    lappend patched_flops $cell
  }
  if {![dict exists $masters_of $function]
      || ![string match "[dict get $masters_of $function]*" [[$inst getMaster] getName]]} {
    error "eco: $cell is a [[$inst getMaster] getName], not a $function"
  }
  foreach pin $pins {
    if {![regexp {^([A-Z0-9]+)=(\S+)$} $pin -> pin_name net_name]} {
      error "eco: unreadable pin '$pin' of $cell"
    }
    lappend connections $inst $pin_name $net_name
  }
}
close $channel

global_route -start_incremental

# Connections
# Spares and their tie nets are dont_touch, which also bars a change of
# connection: the mark is lifted for the edit and set again after it.
set held {}
foreach {inst pin_name net_name} $connections {
  set net [[$inst findITerm $pin_name] getNet]
  foreach object [list $inst $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
}
set touched [dict create]
set new_nets {}
foreach {inst pin_name net_name} $connections {
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin_name"
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    if {![string match eco_* $net_name]} {
      error "eco: no net $net_name in the base"
    }
    set net [odb::dbNet_create $block $net_name]
    lappend new_nets $net_name
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set touched [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set touched $net_name 1
}

foreach object $held {
  $object setDoNotTouch 1
}

# Every new net has one driver and a load
foreach net_name $new_nets {
  set net [$block findNet $net_name]
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$drivers != 1 || $loads == 0} {
    error "eco: net $net_name has $drivers drivers and $loads loads"
  }
}

# The wires of every touched net go, so that none keeps a branch to a pin
# that it lost
foreach net_name [dict keys $touched] {
  set wire [[$block findNet $net_name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [expr {[llength $connections] / 3}] pins connected, [llength $new_nets] new nets,\
  [dict size $touched] nets to route"

global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer $::env(TOP_ROUTING_LAYER) \
  -output_drc [report_file 6_final drc] -droute_end_iter 64 -verbose 1

# Nothing placed
set cells_after [llength [$block getInsts]]
if {$cells_after != $cells_before} {
  error "eco: $cells_before cells before and $cells_after after"
}

save_stage 6_final
write_verilog [stage_path 6_final v]

# Spares taken, and the routed nets' wire length
set channel [open [stage_path used_spares txt] w]
puts $channel "# Spares that the ECO patch takes, written by flow/common/6_eco.tcl"
foreach {inst pin_name net_name} $connections {
  set name [$inst getName]
  if {[string match spare_* $name] && ![info exists listed($name)]} {
    set listed($name) 1
    puts $channel $name
  }
}
close $channel
set channel [open [report_file 6_final eco_nets] w]
puts $channel [format "%-40s %10s" net wire_um]
foreach net_name [lsort [dict keys $touched]] {
  set wire [[$block findNet $net_name] getWire]
  set length [expr {$wire eq "NULL" ? 0 : [$wire getLength] / double([$block getDbUnitsPerMicron])}]
  puts $channel [format "%-40s %10.2f" $net_name $length]
}
close $channel

read_extracted_parasitics 6_final
report_stage 6_final

# Paths into and out of the patched flops, at both corners
set endpoints [lmap flop $patched_flops {get_pins $flop/D}]
set startpoints [lmap flop $patched_flops {get_pins $flop/CLK}]
report_checks -path_delay max -corner slow -to $endpoints -group_path_count 4 -fields {slew cap fanout} -digits 1 \
  > [report_file 6_final eco_setup]
report_checks -path_delay max -corner slow -from $startpoints -group_path_count 4 -digits 1 \
  >> [report_file 6_final eco_setup]
report_checks -path_delay min -corner fast -to $endpoints -group_path_count 4 -fields {slew cap fanout} -digits 1 \
  > [report_file 6_final eco_hold]
report_checks -path_delay min -corner fast -from $startpoints -group_path_count 4 -digits 1 \
  >> [report_file 6_final eco_hold]
