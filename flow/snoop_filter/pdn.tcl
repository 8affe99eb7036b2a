# snoop_filter power grid

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [flow_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set partition_master [[ord::get_db] findMaster core_filter]
set partition_boxes {}
foreach inst [find_insts_of core_filter] {
  set box [$inst getBBox]
  lappend partition_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# M5 straps stop 1 um short of each partition's south edge where its clock,
# reset and scan pins are, so that these keep their way in from the channel.
# Elsewhere the straps run up to the partitions: the rows along the channel's
# edges take their supply from them, and without them a rail there would be
# fed only from the west strip. The keep-outs are for the grid generator
# alone and go once it has run.
set pin_span {}
foreach mterm [$partition_master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "M5" && [$box yMin] == 0} {
        lappend pin_span [$box xMin] [$box xMax]
      }
    }
  }
}
if {![llength $pin_span]} {
  error "pdn: the partition has no M5 pin on its south edge"
}
set pin_low [expr {[tcl::mathfunc::min {*}$pin_span] - 2 * $dbu}]
set pin_high [expr {[tcl::mathfunc::max {*}$pin_span] + 2 * $dbu}]
set keepouts {}
foreach inst [find_insts_of core_filter] {
  set box [$inst getBBox]
  set origin_x [$box xMin]
  set edge [expr {[$inst getOrient] eq "R0" ? [$box yMin] - $dbu : [$box yMax]}]
  lappend keepouts [create_obstruction -region [list [expr {double($origin_x + $pin_low) / $dbu}] \
    [expr {double($edge) / $dbu}] [expr {double($origin_x + $pin_high) / $dbu}] [expr {double($edge) / $dbu + 1.0}]] -layer M5]
}

# Rails, M5 straps in the strips and channels (the pins keep clear of them,
# see the floorplan), and the M8 and M9 mesh over the die. The M8 to M9 vias
# keep the cut pitch that the deck's spacing asks for. M8 and M9 carry power
# only, so their straps of each net stand 5 um apart, 1.4 um wide, with the
# 1 um that the LEF asks between wide straps. With straps of 1.6 um at 20 um
# and M7 straps in every sixteenth group, sign-off's solver read 2.4% of drop
# at the partitions' supply pins, because their current ran far along the
# minimum-width M7 straps.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width [dict get $m5_straps width] -spacing [dict get $m5_straps spacing] \
  -pitch [dict get $m5_straps pitch] -offset [dict get $m5_straps offset]
add_pdn_stripe -grid core -layer M8 -width 1.4 -spacing 1.1 -pitch 5.0 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 1.4 -spacing 1.1 -pitch 5.0 -offset 5.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Payload macros: their M4 supply bars meet the M5 straps passing over them
define_pdn_grid -name macros -macro -cells fakeregfile_32x46 -voltage_domains CORE \
  -halo {2.16 0.54 2.16 0.54}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
foreach keepout $keepouts {
  odb::dbObstruction_destroy $keepout
}

# The M9 straps are the top's supply pins. The grid generator also makes
# pins where the rails and M8 straps meet the die's edge, and these go.
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
    $bterm setSpecial
  }
  foreach pin [$bterm getBPins] {
    odb::dbBPin_destroy $pin
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        $pin setPlacementStatus FIRM
      }
    }
  }
}

# M6 and M7 straps
# A strap on M6 or M7 is one minimum-width wire on a free track, because a
# wider one would need the wide-metal spacing to the reserved tracks, and the
# grid generator neither places such straps nor builds vias onto them. They
# take the partition's scheme: in a group of four tracks VSS the first free
# track above the reserved one and VDD the third. M6 straps, every eighth
# group, run only outside the partitions and stop 2 um short of the die's
# edges, where the ports are. M7 straps, every eighth group, run over the
# whole die and reach the partitions' M6 supply pins. Halfway between them a
# second set doubles the feed into the partitions, but leaves out the
# corridors, whose M7 tracks carry the buses' changes of height: with both
# sets over the corridors the global route overflowed over core 3.
set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]
set half_width [expr {[$m6 getWidth] / 2}]
set die [$block getDieArea]
set edge_gap [expr {2 * $dbu}]
set partition_gap [expr {$dbu / 2}]

proc strap {net_name layer x0 y0 x1 y1} {
  set net [[flow_block] findNet $net_name]
  set swire [lindex [$net getSWires] 0]
  odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 STRIPE
}

# Free x ranges at height y on M6: the die less the partitions
proc free_spans {y} {
  global die edge_gap partition_gap partition_boxes half_width
  set spans [list [list [expr {[$die xMin] + $edge_gap}] [expr {[$die xMax] - $edge_gap}]]]
  foreach box $partition_boxes {
    lassign $box x0 y0 x1 y1
    if {$y + $half_width <= $y0 - $partition_gap || $y - $half_width >= $y1 + $partition_gap} {
      continue
    }
    set cut {}
    foreach span $spans {
      lassign $span a b
      if {$a < $x0 - $partition_gap} {
        lappend cut [list $a [expr {min($b, $x0 - $partition_gap)}]]
      }
      if {$b > $x1 + $partition_gap} {
        lappend cut [list [expr {max($a, $x1 + $partition_gap)}] $b]
      }
    }
    set spans $cut
  }
  return $spans
}

set group [expr {4 * [$m6 getPitch]}]
set first_track [expr {round(0.016 * $dbu)}]
set m6_count 0
for {set reserved $first_track} {$reserved + $group < [$die yMax]} {incr reserved [expr {8 * $group}]} {
  foreach {net_name offset} {VSS 1 VDD 3} {
    set y [expr {$reserved + $offset * [$m6 getPitch]}]
    foreach span [free_spans $y] {
      lassign $span x0 x1
      if {$x1 - $x0 > $dbu} {
        strap $net_name $m6 $x0 [expr {$y - $half_width}] $x1 [expr {$y + $half_width}]
        incr m6_count
      }
    }
  }
}
# Corridors as {x0 x1 y0 y1}: the band above the partition's M6 obstruction,
# turned with the partition
set corridor_low 0
foreach box [$partition_master getObstructions] {
  if {[[$box getTechLayer] getName] eq "M6"} {
    set corridor_low [expr {max($corridor_low, [$box yMax])}]
  }
}
set corridors {}
foreach inst [find_insts_of core_filter] {
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    lappend corridors [list [$box xMin] [$box xMax] [expr {[$box yMin] + $corridor_low}] [$box yMax]]
  } else {
    lappend corridors [list [$box xMin] [$box xMax] [$box yMin] [expr {[$box yMax] - $corridor_low}]]
  }
}

set m7_count 0
set index 0
for {set reserved $first_track} {$reserved + $group < [$die xMax] - $edge_gap} {incr reserved [expr {4 * $group}]} {
  foreach {net_name offset} {VSS 1 VDD 3} {
    set x [expr {$reserved + $offset * [$m7 getPitch]}]
    set spans [list [list [$die yMin] [$die yMax]]]
    if {$index % 2} {
      foreach corridor $corridors {
        lassign $corridor c0 c1 low high
        if {$x < $c0 || $x > $c1} {
          continue
        }
        set cut {}
        foreach span $spans {
          lassign $span a b
          if {$a < $low - $partition_gap} {
            lappend cut [list $a [expr {min($b, $low - $partition_gap)}]]
          }
          if {$b > $high + $partition_gap} {
            lappend cut [list [expr {max($a, $high + $partition_gap)}] $b]
          }
        }
        set spans $cut
      }
    }
    foreach span $spans {
      lassign $span y0 y1
      if {$y1 - $y0 >= 5 * $dbu} {
        strap $net_name $m7 [expr {$x - $half_width}] $y0 [expr {$x + $half_width}] $y1
        incr m7_count
      }
    }
  }
  incr index
}
puts "pdn: $m6_count M6 straps and $m7_count M7 straps"

# Vias where straps of one net cross: {via lower upper} with the shapes of
# each layer, as {x0 y0 x1 y1} boxes per net, taken from the top's straps
# and the partitions' M6 supply pins. On a strap wider than one cut, cuts
# are stacked along the crossing at the given pitch.
proc net_boxes {net_name layer_name} {
  set boxes {}
  foreach swire [[[flow_block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

proc pin_boxes {net_name layer_name} {
  set boxes {}
  foreach inst [find_insts_of core_filter] {
    set transform [$inst getTransform]
    foreach mpin [[[$inst getMaster] findMTerm $net_name] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq $layer_name} {
          set rect [odb::Rect]
          $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
          $transform apply $rect
          lappend boxes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
      }
    }
  }
  return $boxes
}

proc add_crossing_vias {via_name lower_boxes upper_boxes net_name cut_pitch} {
  set via [[ord::get_db_tech] findVia $via_name]
  set swire [lindex [[[flow_block] findNet $net_name] getSWires] 0]

  # The via's metal on its lower and upper layer, about its origin
  set metal {}
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {[$layer getType] eq "ROUTING"} {
      lappend metal [list [$layer getRoutingLevel] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set metal [lsort -integer -index 0 $metal]
  lassign [lindex $metal 0] level p0 q0 p1 q1
  lassign [lindex $metal 1] level r0 s0 r1 s1

  set count 0
  foreach lower $lower_boxes {
    lassign $lower a0 b0 a1 b1
    foreach upper $upper_boxes {
      lassign $upper c0 d0 c1 d1
      set x0 [expr {max($a0, $c0)}]
      set x1 [expr {min($a1, $c1)}]
      set y0 [expr {max($b0, $d0)}]
      set y1 [expr {min($b1, $d1)}]
      if {$x0 >= $x1 || $y0 >= $y1} {
        continue
      }
      # Cuts along the longer side of the overlap, one on a minimum-width
      # crossing. A cut whose metal would stick out of either strap, as at a
      # strap's end, is left out, because the notch breaks the deck's
      # rectangles-only rule.
      set long_x [expr {$x1 - $x0 > $y1 - $y0}]
      set length [expr {$long_x ? $x1 - $x0 : $y1 - $y0}]
      set cuts [expr {max(1, int(($length - $cut_pitch) / $cut_pitch) + 1)}]
      for {set i 0} {$i < $cuts} {incr i} {
        set along [expr {($long_x ? ($x0 + $x1) / 2 : ($y0 + $y1) / 2) + round(($i - ($cuts - 1) / 2.0) * $cut_pitch)}]
        if {$long_x} {
          set x $along
          set y [expr {($y0 + $y1) / 2}]
        } else {
          set x [expr {($x0 + $x1) / 2}]
          set y $along
        }
        if {$x + $p0 < $a0 || $x + $p1 > $a1 || $y + $q0 < $b0 || $y + $q1 > $b1 ||
            $x + $r0 < $c0 || $x + $r1 > $c1 || $y + $s0 < $d0 || $y + $s1 > $d1} {
          continue
        }
        odb::dbSBox_create $swire $via $x $y STRIPE
        incr count
      }
    }
  }
  return $count
}

set wide_cut_pitch [expr {round(0.2 * $dbu)}]
foreach net_name {VDD VSS} {
  set m5_straps [net_boxes $net_name M5]
  set m6_straps [net_boxes $net_name M6]
  set m7_straps [net_boxes $net_name M7]
  set m8_straps [net_boxes $net_name M8]
  set v5 [add_crossing_vias VIA56 $m5_straps $m6_straps $net_name $dbu]
  set v6 [add_crossing_vias VIA67 [concat $m6_straps [pin_boxes $net_name M6]] $m7_straps $net_name $dbu]
  set v7 [add_crossing_vias VIA78 $m7_straps $m8_straps $net_name $wide_cut_pitch]
  puts "pdn: $net_name vias V5 $v5, V6 $v6, V7 $v7"
}
