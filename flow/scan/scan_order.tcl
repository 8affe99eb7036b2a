# Scan chain order by clock tree, sourced once the tree is built

# The chains were stitched by location before the tree existed. A link whose
# two flops hang on different leaves of the tree misses hold by the on-chip
# variation of the branches below their common point, so nearly every such
# link took a delay cell. Here each clock's flops are walked through the tree
# depth first, sibling branches in the order that keeps the wire short, and
# the walk is cut into the same chains as before. Links then stay within a
# leaf or between sibling leaves wherever the flop counts allow.

set block [ord::get_db_block]
set design [$block getName]
set dbu [$block getDbUnitsPerMicron]
set chain_file [file join $::env(RESULTS_DIR) scan_chains.txt]

# Chains as stitched: bit, clock and flops from scan input to scan output
set chains {}
set channel [open $chain_file]
foreach line [split [read $channel] \n] {
  if {[regexp {^chain (\d+) \S+ \S+ (\S+) \d+$} $line -> bit clock]} {
    lappend chains [list $bit $clock {}]
  } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "scan_order: $name of $chain_file is not in the design"
    }
    lset chains end 2 [concat [lindex $chains end 2] [list $inst]]
  }
}
close $channel
if {![llength $chains]} {
  error "scan_order: $chain_file lists no chain"
}

proc order_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Clock nets from the port down to a flop's clock pin
proc tree_path {inst} {
  set path {}
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set path [linsert $path 0 $net]
    if {[llength [$net getBTerms]]} {
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    set input [$cell findITerm CLK]
    if {$input eq "NULL"} {
      set input [$cell findITerm A]
    }
    if {$input eq "NULL"} {
      error "scan_order: clock cell [$cell getName] has neither CLK nor A"
    }
    set net [$input getNet]
  }
  return $path
}

# Tree of one clock's units: children of each net, and the units on it. A
# unit is a flop, or a synchronizer's two stages, which stay together.
proc build_tree {units} {
  global tree_children tree_units tree_center
  array unset tree_children
  array unset tree_units
  array unset tree_center
  set root ""
  foreach unit $units {
    set path [tree_path [lindex $unit 0]]
    set root [lindex $path 0]
    set parent ""
    foreach net $path {
      if {$parent ne "" && ![info exists tree_children($parent,$net)]} {
        set tree_children($parent,$net) 1
        lappend tree_children($parent) $net
      }
      set parent $net
    }
    lappend tree_units($parent) $unit
  }
  return $root
}

# Subtree centers, as the mean of the units below
proc subtree_center {net} {
  global tree_children tree_units tree_center
  set x 0.0
  set y 0.0
  set count 0
  if {[info exists tree_units($net)]} {
    foreach unit $tree_units($net) {
      lassign [order_center [lindex $unit 0]] ux uy
      set x [expr {$x + $ux}]
      set y [expr {$y + $uy}]
      incr count
    }
  }
  if {[info exists tree_children($net)]} {
    foreach child $tree_children($net) {
      lassign [subtree_center $child] cx cy weight
      set x [expr {$x + $cx * $weight}]
      set y [expr {$y + $cy * $weight}]
      incr count $weight
    }
  }
  if {$count == 0} {
    set tree_center($net) {0 0 0}
  } else {
    set tree_center($net) [list [expr {$x / $count}] [expr {$y / $count}] $count]
  }
  return $tree_center($net)
}

# Depth-first walk. At each net the flops on it come first, nearest first,
# then each child subtree, nearest center first.
proc walk_tree {net cursor_name order_name} {
  global tree_children tree_units tree_center
  upvar $cursor_name cursor
  upvar $order_name order
  set pending [expr {[info exists tree_units($net)] ? $tree_units($net) : {}}]
  while {[llength $pending]} {
    set best 0
    set best_distance ""
    set index 0
    foreach unit $pending {
      lassign [order_center [lindex $unit 0]] x y
      set distance [expr {abs($x - [lindex $cursor 0]) + abs($y - [lindex $cursor 1])}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set unit [lindex $pending $best]
    set pending [lreplace $pending $best $best]
    lappend order $unit
    set cursor [lrange [order_center [lindex $unit end]] 0 1]
  }
  set pending [expr {[info exists tree_children($net)] ? $tree_children($net) : {}}]
  while {[llength $pending]} {
    set best 0
    set best_distance ""
    set index 0
    foreach child $pending {
      lassign $tree_center($child) x y
      set distance [expr {abs($x - [lindex $cursor 0]) + abs($y - [lindex $cursor 1])}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set child [lindex $pending $best]
    set pending [lreplace $pending $best $best]
    walk_tree $child cursor order
  }
}

proc unit_leaf {unit} {
  return [[[[lindex $unit 0] findITerm CLK] getNet] getName]
}

# Scan-only cells left without a load by the new links go
proc remove_unloaded_buffers {nets} {
  set removed 0
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[llength [$net getBTerms]] || [llength [$net getITerms]] != 1} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set cell [$driver getInst]
    if {![regexp {^(BUF|HB|INV)} [[$cell getMaster] getName]]} {
      continue
    }
    set input [[$cell findITerm A] getNet]
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $net
    incr removed
    if {$input ne "NULL"} {
      lappend nets $input
    }
  }
  return $removed
}

# Chains of each clock
set bits_by_clock [dict create]
set flops_by_clock [dict create]
foreach chain $chains {
  lassign $chain bit clock flops
  dict lappend bits_by_clock $clock $bit
  dict set flops_by_clock $clock [concat [expr {[dict exists $flops_by_clock $clock] ? [dict get $flops_by_clock $clock] : {}}] $flops]
}

set swapped_port_inverters 0
set report [open $chain_file.new w]
puts $report "# $design scan chains: chain, scan input, scan output, clock, length, then its flops from scan input to scan output"
set freed_nets {}
dict for {clock bits} $bits_by_clock {
  # By name, so that the order does not depend on the order read, which is
  # this stage's own output when the stage runs again
  set flops [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
    [dict get $flops_by_clock $clock]]

  # Synchronizer stages as units
  set partners [dict create]
  foreach inst $flops {
    set name [$inst getName]
    if {[string match *metastable* $name]} {
      set partner [$block findInst [string map {metastable synchronized} $name]]
      if {$partner in $flops} {
        dict set partners $inst $partner
      }
    }
  }
  set second_stages [dict values $partners]
  set units {}
  foreach inst $flops {
    if {$inst in $second_stages} {
      continue
    }
    if {[dict exists $partners $inst]} {
      lappend units [list $inst [dict get $partners $inst]]
    } else {
      lappend units [list $inst]
    }
  }

  # Walk from the scan input of the first chain
  set root [build_tree $units]
  subtree_center $root
  set first_in [$block findBTerm "scan_in\[[lindex $bits 0]\]"]
  set cursor [lrange [order_center [lindex $units 0 0]] 0 1]
  set pin_box [$first_in getBBox]
  if {[$pin_box xMax] > [$pin_box xMin]} {
    set cursor [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
  }
  set order {}
  walk_tree $root cursor order
  if {[llength $order] != [llength $units]} {
    error "scan_order: the walk of $clock reached [llength $order] of [llength $units] units"
  }

  # Cut into chains of the stitched lengths, the longer ones first; a
  # synchronizer pair may push a cut one flop on
  set total [llength $flops]
  set chain_count [llength $bits]
  set cut_units {}
  set current {}
  set counted 0
  set boundary 1
  foreach unit $order {
    lappend current $unit
    incr counted [llength $unit]
    if {$boundary < $chain_count && $counted >= $total * $boundary / double($chain_count)} {
      lappend cut_units $current
      set current {}
      incr boundary
    }
  }
  lappend cut_units $current

  foreach bit $bits units_of_chain $cut_units {
    set chain {}
    foreach unit $units_of_chain {
      lappend chain {*}$unit
    }
    set scan_in [$block findBTerm "scan_in\[$bit\]"]
    set scan_out [$block findBTerm "scan_out\[$bit\]"]

    # Head: the net behind scan_in's port buffer
    set head [$scan_in getNet]
    set port_loads {}
    foreach iterm [$head getITerms] {
      if {[$iterm isInputSignal]} {
        lappend port_loads $iterm
      }
    }
    if {[llength $port_loads] == 1 && [regexp {^BUF} [[[[lindex $port_loads 0] getInst] getMaster] getName]]} {
      set head [[[[lindex $port_loads 0] getInst] findITerm Y] getNet]
    }

    # Tail: scan_out's port buffer. Its input alone moves to the new last
    # flop; a repeater before it may also drive functional loads, so any that
    # serve scan alone go once they have no load.
    set tail_pin NULL
    set out_net [$scan_out getNet]
    if {$out_net ne "NULL" && [$out_net getFirstOutput] ne "NULL"} {
      set tail_pin [[[$out_net getFirstOutput] getInst] findITerm A]
    }
    if {$tail_pin eq "NULL" || [$tail_pin getNet] eq "NULL"} {
      error "scan_order: scan_out\[$bit\] has no port buffer with a connected input"
    }

    # The placement's repair may leave an inverter on the port, the second of
    # a pair whose first drives the old last flop's link. Linked to the new
    # last flop it would invert the chain's output (the derivative's top run
    # 8 flushed scan_out[20] inverted), so the port takes a buffer in its
    # place.
    set port_driver [$tail_pin getInst]
    if {[string match INV* [[$port_driver getMaster] getName]]} {
      $port_driver swapMaster [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
      incr swapped_port_inverters
    }

    # Ends toward their ports
    lassign [order_center [lindex $chain 0]] x0 y0
    lassign [order_center [lindex $chain end]] x1 y1
    set in_box [$scan_in getBBox]
    set in_x [expr {([$in_box xMin] + [$in_box xMax]) / 2}]
    set in_y [expr {([$in_box yMin] + [$in_box yMax]) / 2}]
    if {abs($x1 - $in_x) + abs($y1 - $in_y) < abs($x0 - $in_x) + abs($y0 - $in_y)} {
      set chain [lreverse $chain]
      for {set i 0} {$i < [llength $chain] - 1} {incr i} {
        set inst [lindex $chain $i]
        if {[string match *metastable* [$inst getName]] && [lindex $chain [expr {$i + 1}]] eq [dict get $partners $inst]} {
          error "scan_order: reversing chain $bit puts [$inst getName] behind its second stage"
        }
      }
    }
    if {[string match *metastable* [[lindex $chain end] getName]]} {
      error "scan_order: chain $bit ends on the synchronizer stage [[lindex $chain end] getName]"
    }

    # Links
    set net $head
    set wire 0
    set cross_leaf 0
    set previous ""
    foreach inst $chain {
      set scan_input [$inst findITerm SI]
      set old [$scan_input getNet]
      if {$old ne "NULL"} {
        $scan_input disconnect
        lappend freed_nets $old
      }
      $scan_input connect $net
      if {$previous ne ""} {
        lassign [order_center $previous] px py
        lassign [order_center $inst] cx cy
        incr wire [expr {abs($cx - $px) + abs($cy - $py)}]
        if {[[[$previous findITerm CLK] getNet] getName] ne [[[$inst findITerm CLK] getNet] getName]} {
          incr cross_leaf
        }
      }
      set output [$inst findITerm QN]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_chain_${bit}_[$inst getId]"]
        $output connect $net
      }
      set previous $inst
    }
    set old [$tail_pin getNet]
    $tail_pin disconnect
    lappend freed_nets $old
    $tail_pin connect $net

    puts $report "chain $bit scan_in\[$bit\] scan_out\[$bit\] $clock [llength $chain]"
    foreach inst $chain {
      puts $report "  [$inst getName]"
    }
    puts [format "scan_order: chain %d on %s, %d flops, %d links between leaves, %.0f um between them" \
      $bit $clock [llength $chain] $cross_leaf [expr {double($wire) / $dbu}]]
  }
}
close $report
file rename -force $chain_file.new $chain_file
puts "scan_order: [remove_unloaded_buffers $freed_nets] scan-only buffers removed, $swapped_port_inverters port\
  inverters replaced by buffers"
