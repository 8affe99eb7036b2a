# Hand-off views of a level, from its routed database.
# VIEW_ABSTRACT is "partition" or "top", and VIEW_STEP is "layout" (abstract, netlist, parasitics, DEF and the views' SDC),
# "timing" (the Liberty model of VIEW_CORNER, one corner a session, and
# the mean clock arrival at its registers) or "sdc" (the constraints of
# VIEW_MODE, written out by the timer).

proc view_setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "views: $name is not set"
  }
  return $::env($name)
}

set design [view_setting VIEW_DESIGN]
set database [view_setting VIEW_DB]
set out [view_setting VIEWS_DIR]
set step [view_setting VIEW_STEP]
set sdc_copy [file join $out ${design}_views.sdc]
set spef [file join $out $design.spef]
file mkdir $out
set_thread_count [view_setting THREADS]

read_lef [view_setting TECH_LEF]
foreach lef [concat [view_setting CELL_LEFS] [view_setting MACRO_LEFS]] {
  read_lef $lef
}

# Rectangles {y0 y1} across the whole width on which the partition may draw
# M6: the groups of three free tracks between two reserved ones, south of the
# corridor. The corridor is the partition's one M6 obstruction taller than a
# track, and the reserved tracks are those one track tall.
proc m6_bands {} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer M6]
  set clearance [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
  set corridor ""
  set reserved {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne "M6"} {
      continue
    }
    if {[$box getDY] > [$layer getWidth]} {
      if {$corridor ne ""} {
        error "views: more than one M6 corridor obstruction"
      }
      set corridor [$box yMin]
    } else {
      lappend reserved [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  if {$corridor eq "" || [llength $reserved] < 2} {
    error "views: the partition has no M6 corridor or reserved tracks"
  }
  set reserved [lsort -integer -unique $reserved]
  set bands {}
  foreach low [lrange $reserved 0 end-1] high [lrange $reserved 1 end] {
    set y0 [expr {$low + $clearance}]
    set y1 [expr {min($high - $clearance, $corridor)}]
    if {$y0 < $y1} {
      lappend bands [list $y0 $y1]
    }
  }
  return $bands
}

# Every M6 shape of the partition: wires, special wires, via pads and pins
proc m6_shapes {} {
  set block [ord::get_db_block]
  set shapes {}
  foreach net [$block getNets] {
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
            set origin [$via getBBox]
            foreach box [$via getBoxes] {
              if {[[$box getTechLayer] getName] eq "M6"} {
                set dx [expr {[$shape xMin] - [$origin xMin]}]
                set dy [expr {[$shape yMin] - [$origin yMin]}]
                lappend shapes [list [$net getName] [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
                  [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
              }
            }
          } elseif {[[$shape getTechLayer] getName] eq "M6"} {
            lappend shapes [list [$net getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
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
          set origin [$via getBBox]
          foreach via_box [$via getBoxes] {
            if {[[$via_box getTechLayer] getName] eq "M6"} {
              set dx [expr {[$box xMin] - [$origin xMin]}]
              set dy [expr {[$box yMin] - [$origin yMin]}]
              lappend shapes [list [$net getName] [expr {[$via_box xMin] + $dx}] [expr {[$via_box yMin] + $dy}] \
                [expr {[$via_box xMax] + $dx}] [expr {[$via_box yMax] + $dy}]]
            }
          }
        } elseif {[[$box getTechLayer] getName] eq "M6"} {
          lappend shapes [list [$net getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] eq "M6"} {
          lappend shapes [list "pin [$bterm getName]" [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  return $shapes
}

# Rectangles {x0 y0 x1 y1} of the die outside the one-track obstructions of
# a layer, each widened by the layer's spacing across its track. These are
# the top's reserved tracks: M7 over the whole die, M6 over the partitions.
proc open_tracks {layer_name} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set width [$layer getWidth]
  set spacing [$layer getSpacing]
  set die [$block getDieArea]
  set keepouts {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne $layer_name} {
      continue
    }
    if {[$box getDY] <= $width} {
      lappend keepouts [list [$box xMin] [expr {max([$die yMin], [$box yMin] - $spacing)}] \
        [$box xMax] [expr {min([$die yMax], [$box yMax] + $spacing)}]]
    } elseif {[$box getDX] <= $width} {
      lappend keepouts [list [expr {max([$die xMin], [$box xMin] - $spacing)}] [$box yMin] \
        [expr {min([$die xMax], [$box xMax] + $spacing)}] [$box yMax]]
    }
  }
  if {![llength $keepouts]} {
    error "views: the top has no reserved $layer_name track"
  }

  # Sweep up the die: between two edges, the die's width less the keepouts
  # that span the whole slab
  set edges [list [$die yMin] [$die yMax]]
  foreach keepout $keepouts {
    lappend edges [lindex $keepout 1] [lindex $keepout 3]
  }
  set edges [lsort -integer -unique $edges]
  set rects {}
  foreach y0 [lrange $edges 0 end-1] y1 [lrange $edges 1 end] {
    set covered {}
    foreach keepout $keepouts {
      if {[lindex $keepout 1] <= $y0 && [lindex $keepout 3] >= $y1} {
        lappend covered [list [lindex $keepout 0] [lindex $keepout 2]]
      }
    }
    set x [$die xMin]
    foreach interval [lsort -integer -index 0 $covered] {
      lassign $interval low high
      if {$low > $x} {
        lappend rects [list $x $y0 $low $y1]
      }
      set x [expr {max($x, $high)}]
    }
    if {$x < [$die xMax]} {
      lappend rects [list $x $y0 [$die xMax] $y1]
    }
  }
  return [list [llength $keepouts] $rects]
}

# The abstract's obstruction on one layer, replaced by the given rectangles
proc replace_obstruction {text layer_name rects} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set lines "    LAYER $layer_name ;\n"
  foreach rect $rects {
    append lines [format "     RECT  %.3f %.3f %.3f %.3f ;\n" {*}[lmap value $rect {expr {double($value) / $dbu}}]]
  }
  set obs [string first "\n  OBS\n" $text]
  set first [string first "\n    LAYER $layer_name ;\n" $text $obs]
  if {$obs < 0 || $first < 0} {
    error "views: the abstract has no $layer_name obstruction to replace"
  }
  set last [expr {$first + [string length "\n    LAYER $layer_name ;\n"]}]
  while {[regexp {^     RECT [^\n]*\n} [string range $text $last end] line]} {
    incr last [string length $line]
  }
  return [string replace $text [expr {$first + 1}] [expr {$last - 1}] $lines]
}

# Worst slack in ps of the paths from one input port, or "none"
proc worst_from_port {port side} {
  set worst ""
  foreach path_end [find_timing_paths -from [get_ports $port] -path_delay $side] {
    set slack [sta::time_sta_ui [$path_end slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [expr {$worst eq "" ? "none" : [format %.1f $worst]}]
}

if {$step eq "layout"} {
  read_db $database
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Netlist, DEF for the GDS, and parasitics for the timing models
  write_verilog [file join $out $design.v]
  write_def [file join $out $design.def]
  extract_parasitics -ext_model_file [view_setting PLATFORM_DIR]/rcx_patterns.rules
  write_spef $spef

  # Abstract, with the reserved tracks opened below
  set lef [file join $out $design.lef]
  write_abstract_lef -bloat_occupied_layers $lef.whole
  set channel [open $lef.whole]
  set text [read $channel]
  close $channel

  # The top's closes every layer over the die but the reserved tracks, which
  # the chip may use: M7 over the whole die and M6 over the partitions.
  set kind [view_setting VIEW_ABSTRACT]
  if {$kind eq "top"} {
    foreach layer_name {M6 M7} {
      lassign [open_tracks $layer_name] tracks rects
      set text [replace_obstruction $text $layer_name $rects]
      puts "views: abstract with $tracks reserved $layer_name tracks open, [llength $rects] rectangles"
    }
  } elseif {$kind eq "partition"} {
    # A partition's closes every layer it uses over the die, but M6 only on
    # the bands that the partition's own wires and straps may take. The
    # corridor and the reserved tracks stay open, so that the top routes the
    # corridor and keeps the reserved tracks free with its own obstructions.
    set bands [m6_bands]

    # Supply straps that cross the corridor are block pins, which the abstract
    # keeps as pins, so the top's wires keep clear of them and its grid reaches
    # them by vias. Their shapes and via pads may lie in the corridor.
    set supply_pins {}
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] ni {POWER GROUND}} {
        continue
      }
      foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
          if {[[$box getTechLayer] getName] eq "M6"} {
            lappend supply_pins [list [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      }
    }
    set misplaced 0
    set on_pins 0
    foreach shape [m6_shapes] {
      lassign $shape owner x0 y0 x1 y1
      set inside 0
      foreach band $bands {
        if {$y0 >= [lindex $band 0] && $y1 <= [lindex $band 1]} {
          set inside 1
          break
        }
      }
      if {!$inside} {
        foreach pin $supply_pins {
          lassign $pin net px0 py0 px1 py1
          if {$owner in [list $net "pin $net"] && $x0 >= $px0 && $y0 >= $py0 && $x1 <= $px1 && $y1 <= $py1} {
            set inside 1
            incr on_pins
            break
          }
        }
      }
      if {!$inside} {
        incr misplaced
        if {$misplaced <= 10} {
          puts [format "views: M6 shape of %s at (%.3f %.3f)-(%.3f %.3f) lies outside the abstract's M6 obstruction" \
            $owner [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
        }
      }
    }
    if {$misplaced} {
      error "views: $misplaced M6 shapes of the partition lie in the corridor or on a reserved track"
    }

    set width [[$block getDieArea] xMax]
    set text [replace_obstruction $text M6 [lmap band $bands {list 0 [lindex $band 0] $width [lindex $band 1]}]]
    puts "views: abstract with [llength $bands] M6 bands, corridor and reserved tracks open, $on_pins M6 shapes on supply pins outside the bands"
  } else {
    error "views: VIEW_ABSTRACT is $kind, not top or partition"
  }
  set channel [open $lef w]
  puts -nonewline $channel $text
  close $channel
  file delete $lef.whole

  # Constraints for the timing models: the functional SDC without its
  # drivers, which write_timing_model would count into every arc
  set channel [open [view_setting VIEW_SDC]]
  set lines [split [read $channel] \n]
  close $channel
  set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
  if {[llength $kept] == [llength $lines]} {
    puts "views: [view_setting VIEW_SDC] sets no driving cell"
  }
  set channel [open $sdc_copy w]
  puts $channel "# [view_setting VIEW_SDC] without set_driving_cell, written for the timing views"
  puts -nonewline $channel [join $kept \n]
  close $channel

} elseif {$step eq "timing"} {
  # One corner a session: with several loaded, every model would take the
  # slow corner's clock to output
  set corner [view_setting VIEW_CORNER]
  foreach lib [concat [view_setting VIEW_LIBS] [view_setting MACRO_LIBS]] {
    read_liberty $lib
  }
  read_db $database

  set ::clock_tree_built 1
  read_sdc $sdc_copy
  # scan_en is left free, so that the model has the shift paths too
  unset_case_analysis [get_ports scan_en]
  set_propagated_clock [all_clocks]
  read_spef $spef

  set lib [file join $out ${design}_$corner.lib]
  write_timing_model -library_name ${design}_$corner -cell_name $design $lib
  set channel [open $lib]
  set text [read $channel]
  close $channel
  if {[regexp {internal_power|leakage_power\s*\(} $text]} {
    error "views: $lib carries power tables"
  }

  # The model is written with scan_en free so that it carries the scan arcs,
  # but no mode signs off scan_en's paths at the functional clock. The log
  # therefore gives the functional slack with scan_en at 0, and the worst
  # path from scan_en apart.
  set scan_setup [worst_from_port scan_en max]
  set scan_hold [worst_from_port scan_en min]
  set_case_analysis 0 [get_ports scan_en]
  set setup_wns [worst_slack -max]
  set hold_wns [worst_slack -min]
  unset_case_analysis [get_ports scan_en]
  puts [format "views: %s, setup WNS %.1f ps, hold WNS %.1f ps with scan_en at 0; paths from scan_en at the functional clock (signed off in the shift mode) setup %s ps, hold %s ps" \
    $lib $setup_wns $hold_wns $scan_setup $scan_hold]

  # Mean clock arrival at the registers, which the top balances its own
  # registers against, and the latest at any sink, which bounds the delay
  # that the top may put in front of the clock pin
  set clock_file [file join $out ${design}_$corner.clock]
  set channel [open $clock_file w]
  puts $channel "# clock, mean arrival at the registers and latest arrival at any sink, in ps"
  foreach clock [all_clocks] {
    set name [get_name $clock]
    with_output_to_variable text { report_clock_latency -clock $name -digits 1 }
    set latest ""
    foreach {match earliest late} [regexp -all -inline {([\d.]+)\s+([\d.]+) latency\n} $text] {
      set latest [expr {$latest eq "" ? $late : max($latest, $late)}]
    }
    if {$latest eq ""} {
      error "views: no clock latency of $name"
    }
    puts $channel [format "%s %.1f %.1f" $name [mean_clock_arrival $name] $latest]
  }
  close $channel
  puts "views: $clock_file, register clock arrivals"

} elseif {$step eq "sdc"} {
  # The constraints of one mode, written out by the timer once the tree is
  # built, so that the port budgets stand as plain delays from the mean
  # register arrival and the chip needs nothing beyond the file
  set mode [view_setting VIEW_MODE]
  foreach lib [concat [view_setting VIEW_LIBS] [view_setting MACRO_LIBS]] {
    read_liberty $lib
  }
  read_db $database
  set ::clock_tree_built 1
  read_sdc [view_setting VIEW_SDC]
  set_propagated_clock [all_clocks]
  read_spef $spef
  set mode_sdc [file join $out ${design}_$mode.sdc]
  write_sdc -no_timestamp $mode_sdc
  puts "views: $mode_sdc, constraints of the $mode mode at the slow corner"

} else {
  error "views: unknown step $step"
}
