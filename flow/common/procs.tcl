# Procedures shared by the stages of both levels

proc flow_block {} {
  return [ord::get_db_block]
}

# Masters of the loaded libraries whose names match one of the glob patterns
proc find_masters {patterns} {
  set found {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      foreach pattern $patterns {
        if {[string match $pattern [$master getName]]} {
          lappend found $master
          break
        }
      }
    }
  }
  return $found
}

# Instances whose master name matches one of the glob patterns
proc find_insts_of {patterns} {
  set found {}
  foreach inst [[flow_block] getInsts] {
    set name [[$inst getMaster] getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

proc signal_pin_count {master} {
  set count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr count
    }
  }
  return $count
}

# Standard cells that take a site of padding on each side: flops, latches,
# clock gates and every cell with five or more signal pins
proc padded_masters {} {
  set sequential [find_masters {DFF* SDF* ICG* DHL* DLL* ASYNC_DFF*}]
  set names {}
  foreach master [find_masters *_ASAP7_75t_*] {
    if {[$master getType] ne "CORE"} {
      continue
    }
    if {$master in $sequential || [signal_pin_count $master] >= 5} {
      lappend names [$master getName]
    }
  }
  return $names
}

# Clock trunk nets: nets of the clock network that drive tree cells and
# clock gates only, no register, latch, macro or partition pin
proc clock_trunk_nets {} {
  set registers {DFF* SDF* DHL* DLL* ASYNC_DFF*}
  set trunks {}
  foreach net [[flow_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set tree 0
    set sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      set sink [$master isBlock]
      foreach pattern $registers {
        if {[string match $pattern [$master getName]]} {
          set sink 1
        }
      }
      if {$sink} {
        incr sinks
      } else {
        incr tree
      }
    }
    if {$tree && !$sinks} {
      lappend trunks [$net getName]
    }
  }
  return $trunks
}

# Padding is a placer setting and is not kept in the database, so every
# stage that legalizes cells applies it again
proc apply_padding {} {
  set names [padded_masters]
  if {![llength $names]} {
    error "apply_padding: no master matched"
  }
  set_placement_padding -masters $names -left 1 -right 1
  puts "padding: one site each side on [llength $names] masters"
}

proc read_constraints {} {
  read_sdc $::env(SDC_FILE)

  # scan_en is left free in the flow, so that shift paths get hold repair
  unset_case_analysis [get_ports scan_en]
  if {[info procs level_constraints] ne ""} {
    level_constraints
  }
}

# Hold repair to the given margin. The router settings may add options of
# the router's own to it.
proc repair_hold {margin} {
  set options [expr {[info exists ::hold_repair_options] ? $::hold_repair_options : {}}]
  repair_timing -hold -hold_margin $margin {*}$options
}

proc stage_path {stage extension} {
  return [file join $::env(RESULTS_DIR) $stage.$extension]
}

proc load_stage {stage} {
  read_db [stage_path $stage odb]
}

# The database for the next stage, and a DEF for pictures and sign-off
proc save_stage {stage} {
  write_db [stage_path $stage odb]
  write_def [stage_path $stage def]
}

# Extracted wires for timing: the router's extraction reaches the timer
# through a SPEF, read at both corners
proc read_extracted_parasitics {stage} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef [stage_path $stage spef]
  read_spef -corner slow [stage_path $stage spef]
  read_spef -corner fast [stage_path $stage spef]
}

proc report_file {stage name} {
  file mkdir [file join $::env(RESULTS_DIR) reports]
  return [file join $::env(RESULTS_DIR) reports $stage.$name.rpt]
}

# Setup slack at the slow corner and hold slack at the fast one, with the
# worst paths, utilization and electrical limits
proc report_stage {stage} {
  set setup_wns [worst_slack -corner slow -max]
  set setup_tns [total_negative_slack -corner slow -max]
  set hold_wns [worst_slack -corner fast -min]
  set file [open [report_file $stage summary] w]
  puts $file [format "setup_wns_ps %.1f" $setup_wns]
  puts $file [format "setup_tns_ps %.1f" $setup_tns]
  puts $file [format "hold_wns_ps %.1f" $hold_wns]
  puts $file [format "utilization_pct %.2f" [utilization_pct]]
  puts $file [format "cell_area_um2 %.1f" [cell_area_um2]]
  puts $file [format "macro_area_um2 %.1f" [macro_area_um2]]
  puts $file "instances [llength [[flow_block] getInsts]]"
  close $file
  puts "$stage: setup WNS [format %.1f $setup_wns] ps, TNS [format %.1f $setup_tns] ps, hold WNS [format %.1f $hold_wns] ps, utilization [format %.1f [utilization_pct]]%"

  report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > [report_file $stage setup]
  report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > [report_file $stage hold]
  report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file $stage electrical]
  report_design_area > [report_file $stage area]
}

proc dbu_area_um2 {area} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [expr {double($area) / $dbu / $dbu}]
}

proc master_area {master} {
  return [expr {[$master getWidth] * [$master getHeight]}]
}

# Fill, decap and taps are left out of the cell area, as sign-off counts it
proc is_fill {master} {
  return [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]
}

proc cell_area_um2 {} {
  set area 0
  foreach inst [[flow_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![is_fill $master]} {
      incr area [master_area $master]
    }
  }
  return [dbu_area_um2 $area]
}

proc macro_area_um2 {} {
  set area 0
  foreach inst [[flow_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      incr area [master_area [$inst getMaster]]
    }
  }
  return [dbu_area_um2 $area]
}

# Cells, taps and macros over the core
proc utilization_pct {} {
  set area 0
  foreach inst [[flow_block] getInsts] {
    set master [$inst getMaster]
    if {![regexp {^(FILLER|DECAP)} [$master getName]]} {
      incr area [master_area $master]
    }
  }
  set core [[flow_block] getCoreArea]
  return [expr {100.0 * $area / (double([$core dx]) * [$core dy])}]
}

# A flow stage fails where sign-off would: unconstrained endpoints, macros off
# the grid or outside the core, and cells with an open supply pin
proc check_constrained {} {
  with_output_to_variable text { check_setup -verbose -unconstrained_endpoints }
  if {[regexp {(\d+) unconstrained endpoint} $text -> count]} {
    puts $text
    error "check_constrained: $count endpoints without a constraint"
  }
}

proc check_macros {} {
  set block [flow_block]
  set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
  set core [$block getCoreArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      error "check_macros: $name is not fixed"
    }
    set box [$inst getBBox]
    foreach value [list [$box xMin] [$box yMin]] {
      if {$grid > 0 && $value % $grid} {
        error "check_macros: $name is off the manufacturing grid"
      }
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "check_macros: $name lies outside the core"
    }
    foreach other $boxes {
      lassign $other other_name x0 y0 x1 y1
      if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
        error "check_macros: $name overlaps $other_name"
      }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc check_supplies {} {
  set open 0
  foreach inst [[flow_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open
        if {$open <= 10} {
          puts "open supply pin: [$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  if {$open} {
    error "check_supplies: $open supply pins are not connected"
  }
  check_power_grid -net VDD
  check_power_grid -net VSS
}

# Power straps one track wide on a layer whose every fourth track is kept
# free. A wider strap would need the wide-metal spacing to the reserved tracks
# on both sides, which a group of four tracks does not leave. Each strap is a
# block pin of its net, and straps is a list of {net y_center}.
proc add_track_straps {layer_name straps x_min x_max} {
  set block [flow_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set half [expr {[$layer getWidth] / 2}]
  set left [expr {round($x_min * $dbu)}]
  set right [expr {round($x_max * $dbu)}]
  foreach {net_name y} [concat {*}$straps] {
    set net [$block findNet $net_name]
    set swire [lindex [$net getSWires] 0]
    if {$swire eq ""} {
      set swire [odb::dbSWire_create $net ROUTED]
    }
    set center [expr {round($y * $dbu)}]
    odb::dbSBox_create $swire $layer $left [expr {$center - $half}] $right [expr {$center + $half}] STRIPE

    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
      set bterm [odb::dbBTerm_create $net $net_name]
      $bterm setIoType INOUT
      $bterm setSigType [$net getSigType]
      $bterm setSpecial
    }
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $layer $left [expr {$center - $half}] $right [expr {$center + $half}]
    $pin setPlacementStatus FIRM
  }
}

# A single-cut via of the given kind wherever a strap on the lower layer
# crosses a strap of the same net on the upper one
proc add_strap_vias {via_name lower_name upper_name} {
  set via [[ord::get_db_tech] findVia $via_name]
  foreach net_name {VDD VSS} {
    set net [[flow_block] findNet $net_name]
    set lower {}
    set upper {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getWireShapeType] ne "STRIPE"} {
          continue
        }
        set layer [[$box getTechLayer] getName]
        if {$layer eq $lower_name} {
          lappend lower [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        } elseif {$layer eq $upper_name} {
          lappend upper [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    set swire [lindex [$net getSWires] 0]
    set count 0
    foreach vertical $lower {
      lassign $vertical x0 y0 x1 y1
      set x [expr {($x0 + $x1) / 2}]
      foreach horizontal $upper {
        lassign $horizontal u0 v0 u1 v1
        set y [expr {($v0 + $v1) / 2}]
        if {$x >= $u0 && $x <= $u1 && $y >= $y0 && $y <= $y1} {
          odb::dbSBox_create $swire $via $x $y STRIPE
          incr count
        }
      }
    }
    puts "add_strap_vias: $count $via_name on $net_name"
  }
}

# Every signal pin where a recorded abstract has it (scripts/pin_compare.py
# writes the list), over what the pin placer chose. The shapes are made in
# odb, because place_pin centres a pin on the database grid and an odd
# length in database units (the 0.069 um M6 pins) then grows by one unit.
proc place_recorded_pins {path {kept {}}} {
  set block [flow_block]
  set tech [[ord::get_db] getTech]
  set dbu [$tech getDbUnitsPerMicron]
  set channel [open $path]
  set lines [split [read $channel] \n]
  close $channel
  set placed 0
  foreach line $lines {
    if {[lindex $line 0] ne "pin" || [lindex $line 3] ne "SIGNAL"} {
      continue
    }
    lassign $line kind name direction use layer_name x0 y0 x1 y1
    set bterm [$block findBTerm $name]
    set layer [$tech findLayer $layer_name]
    if {$bterm eq "NULL" || $layer eq "NULL"} {
      error "place_recorded_pins: $path names $name on $layer_name, which the design or the kit lacks"
    }
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer {*}[lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
    $bpin setPlacementStatus PLACED
    incr placed
  }
  set signal_ports [llength [get_ports -filter "direction != inout"]]
  if {$kept ne ""} {
    incr signal_ports -[llength [get_ports -filter "direction != inout" $kept]]
  }
  if {$placed != $signal_ports} {
    error "place_recorded_pins: $path places $placed pins of $signal_ports signal ports"
  }
  puts "pins: $placed pins placed as in $path"
}
