# Cell area in each bank channel of a placed partition, against the channel's
# rows: CHANNEL_DB=build/rf64/flow/core_filter/2_place.odb ROUTER -exit scripts/bank_channels.tcl

read_db $::env(CHANNEL_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Bank halves by x, in facing pairs
set halves {}
foreach inst [$block getInsts] {
  if {[string match fakeregfile_* [[$inst getMaster] getName]]} {
    lappend halves $inst
  }
}
if {[llength $halves] == 0 || [llength $halves] % 2} {
  puts "FAIL bank channels: [llength $halves] bank halves, expected pairs"
  exit 1
}
set halves [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $halves]

foreach {west east} $halves {
  set x0 [[$west getBBox] xMax]
  set x1 [[$east getBBox] xMin]
  set y0 [[$west getBBox] yMin]
  set y1 [[$west getBBox] yMax]
  set cells 0
  set area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]] || [string match FILL* [$master getName]]} {
      continue
    }
    set box [$inst getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$cx > $x0 && $cx < $x1 && $cy > $y0 && $cy < $y1} {
      incr cells
      set area [expr {$area + double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
    }
  }
  set rows 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set low [expr {max([$box xMin], $x0)}]
    set high [expr {min([$box xMax], $x1)}]
    if {[$box yMin] >= $y0 && [$box yMax] <= $y1 && $high > $low} {
      set rows [expr {$rows + double($high - $low) * [$box getDY] / $dbu / $dbu}]
    }
  }
  puts [format "channel %s to %s: %.3f um wide, %d cells, %.1f um2 on %.1f um2 of rows, %.0f%%" \
    [$west getName] [$east getName] [expr {double($x1 - $x0) / $dbu}] $cells $area $rows \
    [expr {$rows > 0 ? 100.0 * $area / $rows : 0}]]
}
