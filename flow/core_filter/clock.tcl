# core_filter clock tree

# The tree builder would give the banks a macro tree of their own, which clocks
# them well ahead of the flops and costs hold buffers on every bank input. Their
# clock pins come off clk_mesh before the tree is built and are fed from the
# register tree after it.
set bank_clock_pins {}
set bank_clock_net ""
foreach bank [find_insts_of fakeregfile_*] {
  foreach pin_name {rclk wclk} {
    set iterm [$bank findITerm $pin_name]
    lappend bank_clock_pins $iterm
    if {$bank_clock_net eq ""} {
      set bank_clock_net [[$iterm getNet] getName]
    } elseif {[[$iterm getNet] getName] ne $bank_clock_net} {
      error "clock: bank clock pins on [[$iterm getNet] getName] and $bank_clock_net"
    }
    $iterm disconnect
  }
}

# Tree cells stay south of the bank row
# M6 over the bank row is the top's corridor, so a trunk net that reached a
# tree buffer there would run its horizontal part on M4, against the trunk
# layer rule. A placement blockage over the row, from the cell row that the
# banks' bottom edge crosses, keeps the tree builder's new cells south of it.
# Only their leaf nets, which may use any layer, run up to the flops in the
# row. A clock gate that placement left in the row is moved out first. A
# level whose corridor reaches below the bank row sets bank_bottom to the
# corridor's south edge (dbu) before it sources this file.
set core [[flow_block] getCoreArea]
if {![info exists bank_bottom]} {
  set bank_bottom [lindex [lsort -integer [lmap bank [find_insts_of fakeregfile_*] {[$bank getBBox] yMin}]] 0]
}
set row_height [[[lindex [[flow_block] getRows] 0] getSite] getHeight]
set bank_row_bottom [expr {[$core yMin] + ($bank_bottom - [$core yMin]) / $row_height * $row_height}]
set moved 0
foreach gate [find_insts_of ICG*] {
  set box [$gate getBBox]
  if {[$box yMax] > $bank_row_bottom} {
    $gate setLocation [$box xMin] [expr {$bank_row_bottom - 2 * [$box getDY]}]
    incr moved
  }
}
if {$moved} {
  detailed_placement
}
puts "clock: $moved clock gates moved south of the bank row"
set bank_row_blockage [odb::dbBlockage_create [flow_block] [$core xMin] $bank_row_bottom [$core xMax] [$core yMax]]

# Leaf clusters stay within 15 um, so that a cluster in a bank channel does
# not stretch the channel's height on one leaf wire
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_R \
  -buf_list {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
  -sink_clustering_enable -sink_clustering_max_diameter 15 -sink_clustering_size 20

# Each bank's clock pins get a buffer of their own, placed beside the tree
# leaf nearest to them and fed from the net two levels above that leaf. The
# pins sit at the banks' north end, 32 um up the bank channel, and a leaf's
# flops would see that wire. The banks' inputs need 50 ps of hold. Fed from
# one level above the leaves, a BUFx12f clocked the banks about 50 ps after
# their input registers in the fast corner's hold check, and 459 delay cells
# on the bank inputs made up for it. From two levels above, the banks' clock
# pins see the clock when the registers do (113 ps at the fast corner), and
# about 170 serve. Fed from the leaf itself, a BUFx4 clocked the
# banks 130 ps after the flops, which broke the flat skew limit. Only leaves
# whose buffers lead back to the banks' own clock net without a clock gate
# qualify: a leaf behind a gate would stop the bank whenever its flops idle.
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}
proc clock_root {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf* [[$driver getInst] getName]]} {
      return [$net getName]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}
set leaves {}
foreach inst [[flow_block] getInsts] {
  if {![string match clkbuf* [$inst getName]]} {
    continue
  }
  set net [output_net $inst]
  if {[clock_root $net] ne $bank_clock_net} {
    continue
  }
  foreach load [$net getITerms] {
    if {[[$load getMTerm] getName] eq "CLK" && [string match SDF* [[[$load getInst] getMaster] getName]]} {
      set feed [[$inst findITerm A] getNet]
      set feed_driver [[$feed getFirstOutput] getInst]
      if {[string match clkbuf* [$feed_driver getName]]} {
        set feed [[$feed_driver findITerm A] getNet]
      }
      lappend leaves [list [$inst getLocation] $feed]
      break
    }
  }
}
if {![llength $leaves]} {
  error "clock: no leaf of $bank_clock_net drives flops"
}
set bank_clock_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]

# Centres of the VDD straps on M5
set vdd_straps {}
foreach swire [[[flow_block] findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] eq "M5" && [$box getDY] > [$box getDX]} {
      lappend vdd_straps [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
}
set vdd_straps [lsort -integer -unique $vdd_straps]

# A bank clock buffer drives the banks' clock wire at full clock activity.
# Beside its leaf it can land at the end of a short row under the banks,
# whose rail reaches the nearest strap only from one side, and the static
# drop there read 0.59% (partition run 12e). It stands on a VDD strap of its
# row instead, at least one site from the row's ends.
proc on_strap {location} {
  global vdd_straps bank_clock_buffer
  lassign $location x y
  set width [$bank_clock_buffer getWidth]
  foreach row [[flow_block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] != $y || $x < [$box xMin] || $x > [$box xMax]} {
      continue
    }
    set site [[$row getSite] getWidth]
    set best ""
    foreach strap $vdd_straps {
      set left [expr {$strap - $width / 2}]
      set left [expr {[$box xMin] + ($left - [$box xMin]) / $site * $site}]
      if {$left < [$box xMin] + $site || $left + $width > [$box xMax] - $site} {
        continue
      }
      if {$best eq "" || abs($left - $x) < abs($best - $x)} {
        set best $left
      }
    }
    if {$best ne ""} {
      return [list $best $y]
    }
  }
  return $location
}
set bank_index 0
foreach {rclk wclk} $bank_clock_pins {
  lassign [$rclk getAvgXY] found x y
  set nearest ""
  set distance ""
  foreach leaf $leaves {
    lassign $leaf location net
    set d [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
    if {$distance eq "" || $d < $distance} {
      set distance $d
      set nearest $leaf
    }
  }
  lassign $nearest location feed_net
  set location [on_strap $location]
  set buffer [odb::dbInst_create [flow_block] $bank_clock_buffer bank_clock_buffer_$bank_index]
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $feed_net
  set bank_net [odb::dbNet_create [flow_block] bank_clock_$bank_index]
  $bank_net setSigType CLOCK
  [$buffer findITerm Y] connect $bank_net
  $rclk connect $bank_net
  $wclk connect $bank_net
  incr bank_index
}
global_connect

# The tree builder still leaves some of its cells in the first rows under
# the blockage. One legalization, with the other cells in the bank row held
# in place, moves every cell that a trunk net feeds out of the row. The
# blockage then goes, so that later legalizations keep the row's flops.
set trunk_loads {}
foreach net_name [clock_trunk_nets] {
  foreach iterm [[[flow_block] findNet $net_name] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend trunk_loads [[$iterm getInst] getName]
    }
  }
}
set held {}
foreach inst [[flow_block] getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getBBox] yMax] <= $bank_row_bottom} {
    continue
  }
  if {[$inst getName] ni $trunk_loads} {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
odb::dbBlockage_destroy $bank_row_blockage
