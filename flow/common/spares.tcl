# Spare cells, sourced after the first global placement and before scan stitching

# A later change of function must be possible in metal alone, so each level
# carries groups of spare cells on its base layers. A group holds four scan
# flops and twelve gates, enough for a few bits of state and their next-state
# and output logic, and one tie cell that holds every spare input low. Groups
# stand on a regular grid over the level's logic area, with more of them at
# the control logic that the level's settings name. The flops hang on the
# clk_mesh tree and join the scan chains with D tied, so that an ECO rewires
# only D and QN. Gates and ties are dont_touch, so that no repair resizes or
# removes them. The flops stay free, because the tree builder must connect
# their clock pins.

# Group contents: name, master and padding are the level's usual ones
set spare_cells {
  flop0   SDFHx1_ASAP7_75t_R
  flop1   SDFHx1_ASAP7_75t_R
  flop2   SDFHx1_ASAP7_75t_R
  flop3   SDFHx1_ASAP7_75t_R
  nand2_0 NAND2x1_ASAP7_75t_L
  nand2_1 NAND2x1_ASAP7_75t_L
  nor2_0  NOR2x1_ASAP7_75t_L
  nor2_1  NOR2x1_ASAP7_75t_L
  aoi22   AOI22x1_ASAP7_75t_L
  oai22   OAI22x1_ASAP7_75t_L
  xor2    XOR2x1_ASAP7_75t_L
  xnor2   XNOR2x1_ASAP7_75t_L
  ao22    AO22x1_ASAP7_75t_L
  inv_0   INVx1_ASAP7_75t_L
  inv_1   INVx1_ASAP7_75t_L
  buf     BUFx2_ASAP7_75t_L
  tie     TIELOx1_ASAP7_75t_L
}

# The level's plan: spare_grid {columns rows}, spare_anchors {label pattern
# count ...} and spare_area, the box of its logic area in database units
source $::env(FLOW_DIR)/spares.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Rows and what already stands in them
# Fixed cells (taps, end caps, macros, partitions) and hard or soft blockages
# are kept clear, with one site to spare on each side.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth] [$box getDY]]
}
set rows [lsort -integer -index 0 [lsort -integer -index 1 $rows]]
set site_width [lindex $rows 0 4]
set row_height [lindex $rows 0 5]

array set blocked {}
proc spare_block {x0 y0 x1 y1} {
  global blocked rows site_width
  foreach row $rows {
    lassign $row y x_min x_max
    if {$y >= $y1 || $y + [lindex $row 5] <= $y0} {
      continue
    }
    lappend blocked($y) [list [expr {$x0 - $site_width}] [expr {$x1 + $site_width}]]
  }
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER} || [[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    spare_block [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  spare_block [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc spare_free {y x0 x1} {
  global blocked
  if {![info exists blocked($y)]} {
    return 1
  }
  foreach span $blocked($y) {
    if {$x0 < [lindex $span 1] && $x1 > [lindex $span 0]} {
      return 0
    }
  }
  return 1
}

# Group layout: the flops side by side in one row, the gates and the tie in
# the row above, two sites apart so that the padding of either neighbour fits
set gap 2
set flop_row {}
set gate_row {}
foreach {kind master_name} $spare_cells {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spares: no master $master_name"
  }
  if {[string match flop* $kind]} {
    lappend flop_row $kind $master
  } else {
    lappend gate_row $kind $master
  }
}
proc row_width {cells} {
  global gap site_width
  set width 0
  foreach {kind master} $cells {
    incr width [expr {[$master getWidth] + $gap * $site_width}]
  }
  return [expr {$width - $gap * $site_width}]
}
set group_width [expr {max([row_width $flop_row], [row_width $gate_row])}]

# The free place nearest to a point: two rows one above the other, each free
# over the group's width and inside its row
proc spare_site {x y} {
  global rows group_width site_width row_height
  set pairs {}
  for {set i 0} {$i < [llength $rows] - 1} {incr i} {
    set lower [lindex $rows $i]
    foreach upper [lrange $rows $i+1 end] {
      if {[lindex $upper 0] > [lindex $lower 0] + $row_height} {
        break
      }
      if {[lindex $upper 0] == [lindex $lower 0] + $row_height} {
        lappend pairs [list [expr {abs([lindex $lower 0] + $row_height - $y)}] $lower $upper]
      }
    }
  }
  set best ""
  set best_distance ""
  foreach pair [lsort -integer -index 0 $pairs] {
    lassign $pair dy lower upper
    if {$best_distance ne "" && $dy >= $best_distance} {
      break
    }
    set x_min [expr {max([lindex $lower 1], [lindex $upper 1])}]
    set x_max [expr {min([lindex $lower 2], [lindex $upper 2])}]
    if {$x_max - $x_min < $group_width} {
      continue
    }
    set start [expr {$x_min + ($x - $group_width / 2 - $x_min) / $site_width * $site_width}]
    set start [expr {max($x_min, min($start, $x_max - $group_width))}]
    set start [expr {$x_min + ($start - $x_min) / $site_width * $site_width}]
    for {set step 0} {$step * $site_width <= $x_max - $x_min} {incr step} {
      foreach left [list [expr {$start - $step * $site_width}] [expr {$start + $step * $site_width}]] {
        if {$left < $x_min || $left + $group_width > $x_max} {
          continue
        }
        set distance [expr {abs($left + $group_width / 2 - $x) + $dy}]
        if {$best_distance ne "" && $distance >= $best_distance} {
          continue
        }
        if {[spare_free [lindex $lower 0] $left [expr {$left + $group_width}]] &&
            [spare_free [lindex $upper 0] $left [expr {$left + $group_width}]]} {
          set best [list $left $lower $upper]
          set best_distance $distance
        }
      }
      if {$best_distance ne "" && $step * $site_width + $dy > $best_distance} {
        break
      }
    }
  }
  return $best
}

# Group points
# The grid divides the logic area into equal cells and takes their centres.
# Each anchor is the mean place of the registers that its pattern names,
# after the first placement.
lassign [spare_area] area_x0 area_y0 area_x1 area_y1
lassign $spare_grid columns grid_rows
set points {}
for {set row 0} {$row < $grid_rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$area_x0 + ($area_x1 - $area_x0) * (2 * $column + 1) / (2 * $columns)}]
    set y [expr {$area_y0 + ($area_y1 - $area_y0) * (2 * $row + 1) / (2 * $grid_rows)}]
    lappend points [list grid $x $y]
  }
}
foreach {label pattern count} $spare_anchors {
  set sum_x 0
  set sum_y 0
  set found 0
  foreach inst [$block getInsts] {
    if {![regexp $pattern [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    incr found
  }
  if {!$found} {
    error "spares: anchor $label matches no register"
  }
  for {set i 0} {$i < $count} {incr i} {
    lappend points [list $label [expr {$sum_x / $found}] [expr {$sum_y / $found}]]
  }
}

# Nets that every group uses
set clock_port [$block findBTerm clk_mesh]
set scan_enable_port [$block findBTerm scan_en]
if {$clock_port eq "NULL" || $scan_enable_port eq "NULL"} {
  error "spares: the design has no clk_mesh or scan_en port"
}
set clock_net [$clock_port getNet]
set scan_enable [$scan_enable_port getNet]

# Groups
set group 0
set spare_insts {}
set report [open [file join $::env(RESULTS_DIR) spares.txt] w]
puts $report "# [$block getName] spare groups: group, where it was asked for, its place (um)"
foreach point $points {
  lassign $point label x y
  set site [spare_site $x $y]
  if {$site eq ""} {
    error "spares: no free place for a group near ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}]) um"
  }
  lassign $site left lower upper
  set prefix [format spare_g%02d $group]
  set tie_net [odb::dbNet_create $block ${prefix}_low]
  foreach {cells row} [list $flop_row $lower $gate_row $upper] {
    set x_cell $left
    foreach {kind master} $cells {
      set inst [odb::dbInst_create $block $master ${prefix}_$kind]
      $inst setOrient [lindex $row 3]
      $inst setLocation $x_cell [lindex $row 0]
      $inst setPlacementStatus FIRM
      lappend spare_insts $inst
      incr x_cell [expr {[$master getWidth] + $gap * $site_width}]
      if {$kind eq "tie"} {
        [$inst findITerm L] connect $tie_net
        continue
      }
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        switch -- [[$iterm getMTerm] getName] {
          CLK     { $iterm connect $clock_net }
          SE      { $iterm connect $scan_enable }
          SI      {}
          default { $iterm connect $tie_net }
        }
      }
      if {![string match flop* $kind]} {
        $inst setDoNotTouch 1
      }
    }
  }
  [$block findInst ${prefix}_tie] setDoNotTouch 1
  $tie_net setDoNotTouch 1
  spare_block $left [lindex $lower 0] [expr {$left + $group_width}] [expr {[lindex $upper 0] + $row_height}]
  puts $report [format "%s %-20s %8.3f %8.3f" $prefix $label [expr {$left / double($dbu)}] \
    [expr {[lindex $lower 0] / double($dbu)}]]
  incr group
}
close $report
global_connect

set area 0
foreach inst $spare_insts {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "spares: %d groups, %d cells, %.1f um2" $group [llength $spare_insts] $area]

# The next placement keeps the groups where they stand; they are legalized
# with the rest afterwards
proc release_spares {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_g* [$inst getName]]} {
      $inst setPlacementStatus PLACED
    }
  }
}
