# Manufacturability rules on a level's routed layout. Run in the router from the repository root:
#   CHECK_LEVEL=core_filter CHECK_DB=build/flow/core_filter/6_final.def ROUTER -exit scripts/check_rules.tcl
# A DEF is read with TECH_LEF, CELL_LEFS, MACRO_LEFS and, at the top, PARTITION_LEFS.

proc fail {message} {
  puts "FAIL rules: $message"
  exit 1
}
proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

# Level settings
set level [setting CHECK_LEVEL]
set partition_master core_filter
set partition_count 4
switch $level {
  core_filter {
    set trunk_layers {M5 M6}
    set clock_ports {clk_mesh}
    set die_reserved_layer M6
  }
  snoop_filter {
    set trunk_layers {M6 M7}
    set clock_ports {clk_mesh clk_ring}
    set die_reserved_layer M7
  }
  default {
    fail "unknown level $level"
  }
}
if {[info exists ::env(CHECK_CLOCK_PORTS)]} {
  set clock_ports $::env(CHECK_CLOCK_PORTS)
}

# A lower layer may carry a trunk net's via stack and pin access, no further than this from a pin
set pin_reach 1.0

# Every fourth track of the layer's grid, from its first, is reserved. The
# partition's first M6 track sits 0.016 um above its origin, which is how the
# top maps the partition's reserved tracks into its own coordinates.
set reserved_period 4
set partition_first_track 0.016

set register_patterns {DFF* SDF* DHL* DLL* ASYNC_DFF*}
set clock_gate_patterns {ICG*}
set free_patterns {FILLER* DECAP*}
set padded_pin_count 5

# Layout
set db_file [setting CHECK_DB]
if {![file readable $db_file]} {
  fail "cannot read $db_file"
}
if {[file extension $db_file] eq ".odb"} {
  read_db $db_file
} else {
  set lefs [list [setting TECH_LEF]]
  foreach name {CELL_LEFS MACRO_LEFS PARTITION_LEFS} {
    if {[info exists ::env($name)]} {
      lappend lefs {*}$::env($name)
    }
  }
  foreach lef $lefs {
    if {![file readable $lef]} {
      fail "cannot read $lef"
    }
    read_lef $lef
  }
  read_def $db_file
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "no design in $db_file"
}
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
foreach layer_name [concat $trunk_layers $die_reserved_layer] {
  if {[$tech findLayer $layer_name] eq "NULL"} {
    fail "layer $layer_name not found"
  }
}

proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}
proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set report_lines {}
set shown_per_rule 20
array set violations {trunk 0 padding 0 reserved 0}
proc violation {rule text} {
  global violations report_lines shown_per_rule
  incr violations($rule)
  lappend report_lines "$rule: $text"
  if {$violations($rule) <= $shown_per_rule} {
    puts "  $rule: $text"
  }
}

# Wire shapes of a net: {layer x0 y0 x1 y1 via} for each segment and for
# each layer of a via, where via is "" for a segment and "NAME X Y" for a via
proc placed_via {via shape} {
  set origin [$via getBBox]
  set dx [expr {[$shape xMin] - [$origin xMin]}]
  set dy [expr {[$shape yMin] - [$origin yMin]}]
  set key "[$via getName] [$shape xMin] [$shape yMin]"
  set boxes {}
  foreach box [$via getBoxes] {
    lappend boxes [list [[$box getTechLayer] getName] [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
      [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}] $key]
  }
  return $boxes
}
proc net_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          lappend shapes {*}[placed_via $via $shape]
        } else {
          lappend shapes [list [[$shape getTechLayer] getName] \
            [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] ""]
        }
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lappend shapes {*}[placed_via $via $box]
      } else {
        lappend shapes [list [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax] ""]
      }
    }
  }
  return $shapes
}

proc box_text {x0 y0 x1 y1} {
  return "([um $x0] [um $y0])-([um $x1] [um $y1])"
}

# Rule 1: clock trunks
# Clock nets are traced from the clock ports, and from nets marked as clock,
# through every cell that is not a register or a macro. A trunk net drives
# clock-tree cells only (buffers, inverters, clock gates); a net with any
# register, latch, macro or partition load is a leaf net. Every wire of a
# trunk net must lie on the trunk layers, and every via must join two of
# them. The exceptions are wires and vias that lie wholly within pin_reach of
# the bounding box of one of the net's pins, which is where via stacks and
# pin access are.
set roots {}
foreach port $clock_ports {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "clock port $port not found"
  }
  lappend roots [$bterm getNet]
}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    lappend roots $net
  }
}
array set seen {}
set clock_nets {}
set trunk_nets {}
while {[llength $roots]} {
  set net [lindex $roots end]
  set roots [lrange $roots 0 end-1]
  if {[info exists seen([$net getName])]} {
    continue
  }
  set seen([$net getName]) 1
  lappend clock_nets $net
  set tree_loads 0
  set sink_loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [matches [$master getName] $register_patterns]} {
      incr sink_loads
      continue
    }
    incr tree_loads
    foreach output [$inst getITerms] {
      if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
        lappend roots [$output getNet]
      }
    }
  }
  if {$tree_loads && !$sink_loads} {
    lappend trunk_nets $net
  }
}

puts "clock nets [llength $clock_nets], trunk nets [llength $trunk_nets], trunk layers [join $trunk_layers -], pin reach $pin_reach um"
if {![llength $trunk_nets]} {
  violation trunk "no clock trunk net found from ports $clock_ports"
}
set reach [expr {round($pin_reach * $dbu)}]
foreach net $trunk_nets {
  set pins {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set shapes [net_shapes $net]
  if {![llength $shapes]} {
    violation trunk "[$net getName] has no routed wire"
    continue
  }
  array unset via_done
  foreach shape $shapes {
    lassign $shape layer x0 y0 x1 y1 via_key
    if {$via_key ne ""} {
      # A via counts once, by its two routing layers
      if {[info exists via_done($via_key)]} {
        continue
      }
      set via_done($via_key) 1
      set via_name [lindex $via_key 0]
      set via [$tech findVia $via_name]
      if {$via eq "NULL"} {
        set via [$block findVia $via_name]
      }
      set ok [expr {[[$via getBottomLayer] getName] in $trunk_layers && [[$via getTopLayer] getName] in $trunk_layers}]
      set layer "via $via_name"
    } else {
      set ok [expr {$layer in $trunk_layers}]
    }
    if {$ok} {
      continue
    }
    foreach pin $pins {
      lassign $pin px0 py0 px1 py1
      if {$x0 >= $px0 - $reach && $y0 >= $py0 - $reach && $x1 <= $px1 + $reach && $y1 <= $py1 + $reach} {
        set ok 1
        break
      }
    }
    if {!$ok} {
      violation trunk "[$net getName] $layer at [box_text $x0 $y0 $x1 $y1], more than $pin_reach um from its pins"
    }
  }
}

# Rule 2: one free site each side of flops, latches, clock gates and cells of
# five or more signal pins. Only fill and decap count as free, a tap does not,
# and the end of a row is free.
proc signal_pins {master} {
  set count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr count
    }
  }
  return $count
}
set rows [$block getRows]
if {![llength $rows]} {
  fail "no rows"
}
set site [[[lindex $rows 0] getSite] getWidth]
array set padded_master {}
array set row_cells {}
set macro_boxes {}
set padded_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    lappend macro_boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    continue
  }
  if {[matches $name $free_patterns]} {
    continue
  }
  if {![info exists padded_master($name)]} {
    set padded_master($name) [expr {[$master getType] eq "CORE" &&
      ([matches $name [concat $register_patterns $clock_gate_patterns]] ||
       [signal_pins $master] >= $padded_pin_count)}]
  }
  if {![$inst isPlaced]} {
    if {$padded_master($name)} {
      violation padding "[$inst getName] ($name) is not placed"
    }
    continue
  }
  lappend row_cells([$box yMin]) [list [$box xMin] [$box xMax] [$inst getName] $padded_master($name) $name]
  incr padded_count $padded_master($name)
}
puts "padded instances $padded_count, site [um $site] um"
if {!$padded_count} {
  fail "no flop, clock gate or five-pin cell found"
}
foreach row [array names row_cells] {
  set cells [lsort -integer -index 0 $row_cells($row)]
  set count [llength $cells]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $cells $i] x0 x1 inst_name is_padded master_name
    if {!$is_padded} {
      continue
    }
    if {$i > 0} {
      lassign [lindex $cells [expr {$i - 1}]] left_x0 left_x1 left_name
      if {$left_x1 > $x0 - $site} {
        violation padding "$inst_name ($master_name) at ([um $x0] [um $row]): [um [expr {$x0 - $left_x1}]] um to $left_name on its left"
      }
    }
    if {$i < $count - 1} {
      lassign [lindex $cells [expr {$i + 1}]] right_x0 right_x1 right_name
      if {$right_x0 < $x1 + $site} {
        violation padding "$inst_name ($master_name) at ([um $x0] [um $row]): [um [expr {$right_x0 - $x1}]] um to $right_name on its right"
      }
    }
    foreach macro $macro_boxes {
      lassign $macro macro_name mx0 my0 mx1 my1
      if {$row >= $my0 && $row < $my1 && $x0 - $site < $mx1 && $x1 + $site > $mx0} {
        violation padding "$inst_name ($master_name) at ([um $x0] [um $row]): within a site of macro $macro_name"
      }
    }
  }
}

# Rule 3: reserved tracks
# Every shape of the level on the layer counts: wires, via enclosures,
# special wires and pins. Routing obstructions are the flow's own keep-outs
# and are not shapes, and the shapes inside cells, macros and partitions are
# their own level's. A shape must keep the layer's spacing for its width from
# the edge of a minimum-width wire on a reserved track.
proc reserved_tracks {layer_name} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if {$grid eq "NULL"} {
    fail "no track grid on $layer_name"
  }
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set tracks [lsort -integer -unique [$grid getGridY]]
  } else {
    set tracks [lsort -integer -unique [$grid getGridX]]
  }
  if {![llength $tracks]} {
    fail "empty track grid on $layer_name"
  }
  set reserved {}
  for {set i 0} {$i < [llength $tracks]} {incr i $::reserved_period} {
    lappend reserved [lindex $tracks $i]
  }
  return $reserved
}

# Regions to check: {layer name x0 y0 x1 y1 tracks}, with tracks across the
# layer's direction
set die [$block getDieArea]
set die_tracks [reserved_tracks $die_reserved_layer]
set regions [list [list $die_reserved_layer die [$die xMin] [$die yMin] [$die xMax] [$die yMax] $die_tracks]]
puts "reserved $die_reserved_layer tracks [llength $die_tracks] over the die, first at [um [lindex $die_tracks 0]] um, every [um [expr {[lindex $die_tracks 1] - [lindex $die_tracks 0]}]] um"

if {$level eq "snoop_filter"} {
  set m6 [$tech findLayer M6]
  set top_tracks [reserved_tracks M6]
  set step [expr {$reserved_period * [$m6 getPitch]}]
  set first [expr {round($partition_first_track * $dbu)}]
  set partitions 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition_master} {
      continue
    }
    incr partitions
    set box [$inst getBBox]
    set height [[$inst getMaster] getHeight]
    set orient [$inst getOrient]
    set mapped {}
    for {set y $first} {$y < $height} {incr y $step} {
      switch $orient {
        R0 - MY { lappend mapped [expr {[$box yMin] + $y}] }
        MX - R180 { lappend mapped [expr {[$box yMin] + $height - $y}] }
        default { fail "[$inst getName] has orientation $orient" }
      }
    }
    set mapped [lsort -integer $mapped]
    set off_grid 0
    set top_first [lindex $top_tracks 0]
    foreach y $mapped {
      if {($y - $top_first) % $step} {
        incr off_grid
      }
    }
    if {$off_grid} {
      violation reserved "[$inst getName] ($orient at [um [$box xMin]] [um [$box yMin]]): $off_grid of its [llength $mapped] reserved M6 tracks miss the top's"
    }
    lappend regions [list M6 [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $mapped]
  }
  if {$partitions != $partition_count} {
    violation reserved "$partitions $partition_master instances, expected $partition_count"
  }
  puts "reserved M6 tracks mapped from $partitions partitions"
}

set checked_layers [lsort -unique [lmap region $regions {lindex $region 0}]]
set shapes {}
foreach net [$block getNets] {
  foreach shape [net_shapes $net] {
    if {[lindex $shape 0] in $checked_layers} {
      lappend shapes [linsert $shape 0 [$net getName]]
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer in $checked_layers} {
        lappend shapes [list "pin [$bterm getName]" $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] ""]
      }
    }
  }
}

array set spacing_of {}
set checked_shapes 0
foreach region $regions {
  lassign $region layer_name region_name rx0 ry0 rx1 ry1 tracks
  set layer [$tech findLayer $layer_name]
  set half_width [expr {[$layer getWidth] / 2}]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  foreach shape $shapes {
    lassign $shape owner shape_layer x0 y0 x1 y1 via_key
    if {$shape_layer ne $layer_name || $x1 <= $rx0 || $x0 >= $rx1 || $y1 <= $ry0 || $y0 >= $ry1} {
      continue
    }
    incr checked_shapes
    if {$horizontal} {
      set low $y0
      set high $y1
    } else {
      set low $x0
      set high $x1
    }
    set width [expr {min($x1 - $x0, $y1 - $y0)}]
    set length [expr {max($x1 - $x0, $y1 - $y0)}]
    if {![info exists spacing_of($layer_name,$width,$length)]} {
      set spacing_of($layer_name,$width,$length) [$layer getSpacing $width $length]
    }
    set clearance [expr {$half_width + $spacing_of($layer_name,$width,$length)}]
    set index [lsearch -sorted -integer -bisect $tracks [expr {$high + $clearance - 1}]]
    if {$index >= 0 && [lindex $tracks $index] > $low - $clearance} {
      set kind [expr {$via_key eq "" ? "wire" : "via [lindex $via_key 0]"}]
      violation reserved "$owner $layer_name $kind at [box_text $x0 $y0 $x1 $y1] within [um $clearance] um of the reserved track at [um [lindex $tracks $index]] over $region_name"
    }
  }
}
puts "shapes on [join $checked_layers " "] checked against reserved tracks: $checked_shapes"

# Summary
if {[info exists ::env(CHECK_REPORT)] && $::env(CHECK_REPORT) ne ""} {
  file mkdir [file dirname $::env(CHECK_REPORT)]
  set channel [open $::env(CHECK_REPORT) w]
  puts $channel [join $report_lines \n]
  close $channel
}
set total [expr {$violations(trunk) + $violations(padding) + $violations(reserved)}]
puts [format "%-10s %6d violations" trunk $violations(trunk)]
puts [format "%-10s %6d violations" padding $violations(padding)]
puts [format "%-10s %6d violations" reserved $violations(reserved)]
if {$total} {
  puts "FAIL rules $level: $total violations in $db_file"
  exit 1
}
puts "PASS rules $level: no violation in $db_file"
exit 0
