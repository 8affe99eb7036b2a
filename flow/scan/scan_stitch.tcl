# Scan chain stitching by location, sourced after the first global placement

# Each clock port's flops are cut into chains of nearly equal length on the
# scan ports of the bits given here, so no chain mixes clocks. A caller may
# set ::scan_chains to the same form. The partition's chains run through
# the top on scan_in[15:0], so the top stitches only its own.
set scan_chains_by_design {
  core_filter  {clk_mesh {0 1 2 3}}
  snoop_filter {clk_mesh {16 17 18 19} clk_ring {20}}
}

set block [ord::get_db_block]
set design [$block getName]
if {[info exists ::scan_chains]} {
  set chains_by_clock $::scan_chains
} else {
  set chains_by_clock [dict get $scan_chains_by_design $design]
}

# The clock port of a clock pin, through clock gates and buffers
proc scan_clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    switch -glob -- [[$inst getMaster] getName] {
      ICG*    { set net [[$inst findITerm CLK] getNet] }
      BUF*    { set net [[$inst findITerm A] getNet] }
      HB*     { set net [[$inst findITerm A] getNet] }
      default { return "" }
    }
  }
  return ""
}

proc scan_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Flops by clock
set flops_by_clock [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [scan_clock_port [$inst findITerm CLK]]
  if {![dict exists $chains_by_clock $clock]} {
    error "scan_stitch: [$inst getName] is clocked from '$clock', which has no chain"
  }
  dict lappend flops_by_clock $clock $inst
}

# A synchronizer's first stage (metastable) is stitched just ahead of its
# second stage (synchronized), so that it feeds nothing but that flop and no
# chain ends on it. Such a pair moves as one unit.
set chain_file [expr {[info exists ::scan_chain_file] ? $::scan_chain_file : "scan_chains.txt"}]
set report [open $chain_file w]
puts $report "# $design scan chains: chain, scan input, scan output, clock, length, then its flops from scan input to scan output"

dict for {clock chain_bits} $chains_by_clock {
  if {![dict exists $flops_by_clock $clock]} {
    error "scan_stitch: no flop is clocked from $clock"
  }
  set flops [dict get $flops_by_clock $clock]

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
    set members [list $inst]
    if {[dict exists $partners $inst]} {
      lappend members [dict get $partners $inst]
    }
    lappend units [concat [scan_center $inst] [list $members]]
  }

  # Bands of equal flop count across x, one a chain, each walked as a
  # serpentine over stripes whose count keeps the wire short
  set units [lsort -integer -index 0 $units]
  set total [llength $flops]
  set chain_count [llength $chain_bits]
  set y_values [lsort -integer [lmap unit $units {lindex $unit 1}]]
  set height [expr {max(1, [lindex $y_values end] - [lindex $y_values 0])}]
  set bands {}
  set band {}
  set counted 0
  set boundary 1
  foreach unit $units {
    lappend band $unit
    incr counted [llength [lindex $unit 2]]
    if {$counted >= $total * $boundary / double($chain_count) && $boundary < $chain_count} {
      lappend bands $band
      set band {}
      incr boundary
    }
  }
  lappend bands $band

  foreach bit $chain_bits band $bands {
    set width [expr {max(1, [lindex $band end 0] - [lindex $band 0 0])}]
    set stripes [expr {max(1, round(sqrt([llength $band] * $width / (3.0 * $height))))}]
    set ordered {}
    for {set stripe 0} {$stripe < $stripes} {incr stripe} {
      set first [expr {$stripe * [llength $band] / $stripes}]
      set last [expr {($stripe + 1) * [llength $band] / $stripes - 1}]
      set column [lsort -integer -index 1 [lrange $band $first $last]]
      if {$stripe % 2} {
        set column [lreverse $column]
      }
      lappend ordered {*}$column
    }

    # Start at the end nearer the scan input, once the pins are placed
    set scan_in [$block findBTerm "scan_in\[$bit\]"]
    set scan_out [$block findBTerm "scan_out\[$bit\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      error "scan_stitch: scan_in\[$bit\] or scan_out\[$bit\] is missing"
    }
    set pin_box [$scan_in getBBox]
    if {[$pin_box xMax] > [$pin_box xMin]} {
      set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
      set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
      set to_first [expr {abs([lindex $ordered 0 0] - $pin_x) + abs([lindex $ordered 0 1] - $pin_y)}]
      set to_last [expr {abs([lindex $ordered end 0] - $pin_x) + abs([lindex $ordered end 1] - $pin_y)}]
      if {$to_last < $to_first} {
        set ordered [lreverse $ordered]
      }
    }
    set chain {}
    set wire 0
    set previous [lrange [lindex $ordered 0] 0 1]
    foreach unit $ordered {
      lappend chain {*}[lindex $unit 2]
      incr wire [expr {abs([lindex $unit 0] - [lindex $previous 0]) + abs([lindex $unit 1] - [lindex $previous 1])}]
      set previous [lrange $unit 0 1]
    }

    # Stitch: scan_in to the first SI, each QN to the next SI, the last QN to scan_out
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$bit\]"]
      $scan_in connect $net
    }
    set link 0
    foreach inst $chain {
      set scan_input [$inst findITerm SI]
      if {[$scan_input getNet] ne "NULL"} {
        $scan_input disconnect
      }
      $scan_input connect $net
      set output [$inst findITerm QN]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_chain_${bit}_$link"]
        $output connect $net
      }
      incr link
    }

    # The RTL ties scan_out low: the tie cell and any buffers behind it go
    set tied [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $net
    while {$tied ne "NULL" && [llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] == 1} {
      set inst [[lindex [$tied getITerms] 0] getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^(TIE|BUF)} $master]} {
        break
      }
      set input NULL
      if {[string match BUF* $master]} {
        set input [[$inst findITerm A] getNet]
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $tied
      set tied $input
    }

    if {[string match *metastable* [[lindex $chain end] getName]]} {
      error "scan_stitch: chain $bit ends on the synchronizer stage [[lindex $chain end] getName]"
    }
    puts $report "chain $bit scan_in\[$bit\] scan_out\[$bit\] $clock [llength $chain]"
    foreach inst $chain {
      puts $report "  [$inst getName]"
    }
    puts [format "scan_stitch: chain %d on %s, %d flops, %.0f um between them" $bit $clock [llength $chain] \
      [expr {double($wire) / [$block getDbUnitsPerMicron]}]]
  }
}
close $report
