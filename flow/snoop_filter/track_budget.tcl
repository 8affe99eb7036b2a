# Track budget of the top's channels and corridors on its global routes.
# Run in the router from the repository root:
#   TRACK_DB=build/flow/snoop_filter/4_grt.odb ROUTER -exit flow/snoop_filter/track_budget.tcl
# TRACK_CONGESTION names the global router's congestion report, whose
# overflow is counted by region; TRACK_LIMIT_PCT is the use allowed (70).
# The router writes that report only when it finds overflow, so a report
# that is missing or older than the clock tree database beside TRACK_DB,
# from which the global route started, counts as none.

proc fail {message} {
  puts "FAIL track budget: $message"
  exit 1
}
foreach name {TRACK_DB TRACK_CONGESTION} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
if {![file readable $::env(TRACK_DB)]} {
  fail "cannot read $::env(TRACK_DB)"
}
set route_start [file join [file dirname $::env(TRACK_DB)] 3_cts.odb]
if {![file exists $route_start]} {
  fail "$route_start, from which the global route started, is missing"
}
set congestion_current [expr {[file exists $::env(TRACK_CONGESTION)] &&
  [file mtime $::env(TRACK_CONGESTION)] >= [file mtime $route_start]}]
set limit [expr {[info exists ::env(TRACK_LIMIT_PCT)] ? $::env(TRACK_LIMIT_PCT) : 70.0}]

read_db $::env(TRACK_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# Partitions, and the corridor of each: the band above the partition's M6
# obstructions in its own coordinates
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "core_filter"} {
    lappend partitions $inst
  }
}
if {[llength $partitions] != 4} {
  fail "found [llength $partitions] core_filter instances, expected 4"
}
set master [[lindex $partitions 0] getMaster]
set corridor_low 0
foreach box [$master getObstructions] {
  if {[[$box getTechLayer] getName] eq "M6"} {
    set corridor_low [expr {max($corridor_low, [$box yMax])}]
  }
}
if {!$corridor_low} {
  fail "the partition's abstract has no M6 obstruction"
}
array set corridor {}
array set column_x {}
foreach inst $partitions {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getOrient] eq "R0"} {
    set corridor($name) [list [expr {[$box yMin] + $corridor_low}] [$box yMax]]
  } else {
    set corridor($name) [list [$box yMin] [expr {[$box yMax] - $corridor_low}]]
  }
  set column_x($name) [list [$box xMin] [$box xMax]]
}
set north [$block findInst u_core_filter0]
set south [$block findInst u_core_filter1]
set channel [list [[$south getBBox] yMax] [[$north getBBox] yMin]]
set west_strip [[[$block findInst u_core_filter2] getBBox] xMin]
set west_column [[[$block findInst u_core_filter2] getBBox] xMax]
set east_column [[$north getBBox] xMin]
set die [$block getDieArea]

# Obstructions by layer: the top's own and the partitions' abstracts
array set blocked {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  lappend blocked([[$box getTechLayer] getName]) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set transform [$inst getTransform]
  foreach box [[$inst getMaster] getObstructions] {
    set rect [odb::Rect]
    $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    $transform apply $rect
    lappend blocked([[$box getTechLayer] getName]) [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
  }
}

# Free tracks of a layer across a cut: along x = at for a horizontal layer,
# along y = at for a vertical one, from low to high
proc free_tracks {layer_name at low high} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set tracks [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
  set boxes [expr {[info exists ::blocked($layer_name)] ? $::blocked($layer_name) : {}}]
  set free 0
  foreach track $tracks {
    if {$track < $low || $track > $high} {
      continue
    }
    set open 1
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$horizontal ? ($at > $x0 && $at < $x1 && $track > $y0 && $track < $y1)
                      : ($at > $y0 && $at < $y1 && $track > $x0 && $track < $x1)} {
        set open 0
        break
      }
    }
    incr free $open
  }
  return $free
}

# Nets whose global route runs across the cut on the layer: a guide on the
# layer in the gcells that the cut line passes through, within the band
set guides {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getName] ni {M4 M5 M6 M7}} {
      continue
    }
    set box [$guide getBox]
    lappend guides [list [$net getName] [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc crossing_nets {layer_name at low high} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  array set nets {}
  foreach guide $::guides {
    lassign $guide net layer x0 y0 x1 y1
    if {$layer ne $layer_name} {
      continue
    }
    if {$horizontal ? ($at >= $x0 && $at < $x1 && ($y0 + $y1) / 2 >= $low && ($y0 + $y1) / 2 <= $high)
                    : ($at >= $y0 && $at < $y1 && ($x0 + $x1) / 2 >= $low && ($x0 + $x1) / 2 <= $high)} {
      set nets($net) 1
    }
  }
  return [array size nets]
}

# Regions: name, layers, the cut's position and its band
proc middle {pair} {
  return [expr {([lindex $pair 0] + [lindex $pair 1]) / 2}]
}
set regions {}
foreach {name label} {u_core_filter0 "corridor over core 0" u_core_filter1 "corridor over core 1"
                      u_core_filter2 "corridor over core 2" u_core_filter3 "corridor over core 3"} {
  lappend regions [list $label {M6} [middle $column_x($name)] {*}$corridor($name)]
}
set column_channel [expr {($west_column + $east_column) / 2}]
foreach {name label} {u_core_filter2 "column channel, north corridors" u_core_filter3 "column channel, south corridors"} {
  lappend regions [list $label {M4 M6} $column_channel {*}$corridor($name)]
}
foreach {name label} {u_core_filter2 "central channel, west column" u_core_filter0 "central channel, east column"} {
  lappend regions [list $label {M4 M6} [middle $column_x($name)] {*}$channel]
}
set east_strip [list [[$north getBBox] xMax] [$die xMax]]
lappend regions [list "east strip at core 0's corridor" {M5 M7} [lindex $corridor(u_core_filter0) 0] {*}$east_strip]
lappend regions [list "east strip at core 1's corridor" {M5 M7} [lindex $corridor(u_core_filter1) 1] {*}$east_strip]

# Overflow of the global routes, by region of the die
proc region_of {x y} {
  global west_strip west_column east_column channel east_strip corridor
  if {$x < $west_strip} {
    return "west strip"
  }
  if {$x > [lindex $east_strip 0]} {
    return "east strip"
  }
  if {$x > $west_column && $x < $east_column} {
    return "column channel"
  }
  if {$y > [lindex $channel 0] && $y < [lindex $channel 1]} {
    return "central channel"
  }
  set column [expr {$x < $west_column ? "cores 2 and 3" : "cores 0 and 1"}]
  foreach name {u_core_filter0 u_core_filter1} {
    if {$y >= [lindex $corridor($name) 0] && $y <= [lindex $corridor($name) 1]} {
      return "corridors over $column"
    }
  }
  return "under the corridors of $column"
}
array set overflow {}
set text ""
if {$congestion_current} {
  set channel_file [open $::env(TRACK_CONGESTION)]
  set text [read $channel_file]
  close $channel_file
} else {
  puts "no congestion report from the global route of $::env(TRACK_DB)"
}
set reported [regexp -all {violation type} $text]
set parsed 0
foreach {match excess x0 y0 x1 y1} [regexp -all -inline \
    {capacity:\d+ usage:\d+ congestion:(\d+)\s+bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $text] {
  incr parsed
  set region [region_of [expr {($x0 + $x1) / 2 * $dbu}] [expr {($y0 + $y1) / 2 * $dbu}]]
  if {![info exists overflow($region)]} {
    set overflow($region) {0 0}
  }
  lassign $overflow($region) edges tracks
  set overflow($region) [list [incr edges] [incr tracks $excess]]
}
if {$parsed != $reported} {
  fail "read $parsed of the $reported violations in $::env(TRACK_CONGESTION)"
}

# Report
set failed 0
puts [format "%-36s %-6s %8s %8s %6s" region layers free wires use]
foreach region $regions {
  lassign $region label layers at low high
  set free 0
  set wires 0
  foreach layer_name $layers {
    incr free [free_tracks $layer_name $at $low $high]
    incr wires [crossing_nets $layer_name $at $low $high]
  }
  set use [expr {$free ? 100.0 * $wires / $free : 100.0}]
  set mark [expr {$use > $limit ? "over" : ""}]
  if {$use > $limit} {
    incr failed
  }
  puts [format "%-36s %-6s %8d %8d %5.0f%% %s" $label [join $layers ,] $free $wires $use $mark]
}
puts ""
puts [format "%-36s %8s %8s" "overflow by region" "gcell edges" "tracks"]
foreach region [lsort [array names overflow]] {
  lassign $overflow($region) edges tracks
  puts [format "%-36s %8d %8d" $region $edges $tracks]
  if {$region ne "west strip"} {
    incr failed
  }
}
if {![array size overflow]} {
  puts "no overflow"
}
if {$failed} {
  puts "FAIL track budget: $failed regions over $limit% of their free tracks or with overflow"
  exit 1
}
puts "PASS track budget: every channel and corridor within $limit% of its free tracks and without overflow"
exit 0
