# Placed cells of a routed database by class, against synthesis and the plan

# Inputs
# CELL_DB names the database, or CELL_DEF a DEF that is read with the kit's
# LEFs (TECH_LEF, CELL_LEFS, MACRO_LEFS). CELL_SYNTH_COUNTS may name the cell
# counts that synthesis wrote beside its netlist, and CELL_REPORT a file for
# the table. CELL_UNMATCHED_LIMIT is how many cells may fall in no class
# (default 10). CELL_SPARES_EXPECTED=1 (the default) fails a level without
# spare cells. CELL_USED_SPARES may name a list of the spares that an ECO
# took (one name a line, # for comments): they count as logic, or as
# registers for flops, and are held to no spare rule.
if {[info exists ::env(CELL_DEF)] && $::env(CELL_DEF) ne ""} {
  set layout $::env(CELL_DEF)
  if {[catch {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
      read_lef $lef
    }
    read_def $layout
  } message]} {
    puts "FAIL cell classes: cannot read $layout: $message"
    exit 1
  }
} elseif {[info exists ::env(CELL_DB)] && $::env(CELL_DB) ne ""} {
  set layout $::env(CELL_DB)
  if {[catch {read_db $layout} message]} {
    puts "FAIL cell classes: cannot read $layout: $message"
    exit 1
  }
} else {
  puts "FAIL cell classes: CELL_DB names no database and CELL_DEF no DEF"
  exit 1
}
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
  puts "FAIL cell classes: $layout holds no placed design"
  exit 1
}
set design [$block getName]

# Spares taken by an ECO
set used_spares [dict create]
if {[info exists ::env(CELL_USED_SPARES)] && $::env(CELL_USED_SPARES) ne ""} {
  if {[catch {open $::env(CELL_USED_SPARES)} channel]} {
    puts "FAIL cell classes: cannot read $::env(CELL_USED_SPARES)"
    exit 1
  }
  foreach line [split [read $channel] \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "#*" $name]} {
      continue
    }
    set inst [$block findInst $name]
    if {![string match spare_g* $name] || $inst eq "NULL"} {
      puts "FAIL cell classes: $name in $::env(CELL_USED_SPARES) is no spare cell of $design"
      exit 1
    }
    dict set used_spares $name 1
  }
  close $channel
  if {![dict size $used_spares]} {
    puts "FAIL cell classes: $::env(CELL_USED_SPARES) lists no spare"
    exit 1
  }
}
set unmatched_limit [expr {[info exists ::env(CELL_UNMATCHED_LIMIT)] ? $::env(CELL_UNMATCHED_LIMIT) : 10}]
set spares_expected [expr {[info exists ::env(CELL_SPARES_EXPECTED)] ? $::env(CELL_SPARES_EXPECTED) : 1}]
if {$spares_expected ni {0 1}} {
  puts "FAIL cell classes: CELL_SPARES_EXPECTED is $spares_expected, not 0 or 1"
  exit 1
}

# Planned cells of each level, from the requirements
set planned_cells [dict create core_filter 22000 snoop_filter 16000]

# Class order of the table
set classes {
  logic         "logic from synthesis"
  ties          "tie cells"
  clock_gates   "clock gates from synthesis"
  registers     "registers (scan flops)"
  scan          "scan-only buffers"
  clock_tree    "clock tree"
  hold          "hold delay cells"
  ports         "port buffers"
  repair        "repeaters and setup repair"
  spares        "spare cells"
  unmatched     "unmatched"
  taps          "taps and end caps"
  fill          "fill and decap"
  macros        "macros"
  partitions    "partitions"
}
set placed_classes {logic ties clock_gates registers scan clock_tree hold ports repair spares unmatched}

# Masters and names
proc is_register {master_name} {
  return [regexp {^(DFF|SDF|DHL|DLL|ASYNC_DFF)} $master_name]
}

proc is_delay_cell {master_name} {
  return [string match HB* $master_name]
}

proc is_buffer {master_name} {
  return [regexp {^(BUF|HB|INV|CKINV)} $master_name]
}

# The clock port behind a clock pin's net, through tree buffers and gates
array set clock_of_net {}
proc clock_port {net} {
  global clock_of_net
  set start $net
  set seen {}
  while {$net ne "NULL"} {
    if {[info exists clock_of_net($net)]} {
      set clock_of_net($start) $clock_of_net($net)
      return $clock_of_net($net)
    }
    if {$net in $seen} {
      break
    }
    lappend seen $net
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        foreach item $seen {
          set clock_of_net($item) [$bterm getName]
        }
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set next "NULL"
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" &&
          [[$iterm getMTerm] getName] in {A CLK}} {
        set next [$iterm getNet]
        break
      }
    }
    set net $next
  }
  foreach item $seen {
    set clock_of_net($item) ""
  }
  return ""
}

proc register_clock {inst} {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL"} {
    return ""
  }
  return [clock_port [$clock_pin getNet]]
}

proc block_clock {inst} {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$iterm isInputSignal] && ([$mterm getSigType] eq "CLOCK" || [regexp {clk} [$mterm getName]])} {
      set clock [clock_port [$iterm getNet]]
      if {$clock ne ""} {
        return $clock
      }
    }
  }
  return ""
}

# Registers that launch onto a net, walking back through logic
proc launch_clocks {net} {
  set clocks {}
  set queue [list $net]
  set seen [dict create]
  while {[llength $queue] && [dict size $seen] < 2000} {
    set queue [lassign $queue net]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          lappend clocks "port [$bterm getName]"
        }
      }
      continue
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[is_register $master_name]} {
      lappend clocks [register_clock $inst]
      continue
    }
    if {[[$inst getMaster] isBlock]} {
      lappend clocks [block_clock $inst]
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend queue [$iterm getNet]
      }
    }
  }
  return [lsort -unique $clocks]
}

# Endpoints that a cell's output reaches through logic: a list of
# {clock kind name}, kind being a register pin name, port, partition or
# macro, and name the instance or port there
proc endpoints {inst} {
  set found {}
  set queue {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend queue [$iterm getNet]
    }
  }
  set seen [dict create]
  while {[llength $queue] && [dict size $seen] < 2000} {
    set queue [lassign $queue net]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        foreach clock [launch_clocks $net] {
          lappend found [list $clock port [$bterm getName]]
        }
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [$load getMaster]
      if {[$master isBlock]} {
        set kind [expr {[$master getName] eq "core_filter" ? "partition" : "macro"}]
        lappend found [list [block_clock $load] $kind [$load getName]]
      } elseif {[is_register [$master getName]]} {
        lappend found [list [register_clock $load] [[$iterm getMTerm] getName] [$load getName]]
      } else {
        foreach output [$load getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return [lsort -unique $found]
}

# A buffer or inverter serves scan alone when every endpoint it reaches is a
# scan input, a scan enable or a scan output port
proc scan_only {inst} {
  set ends [endpoints $inst]
  if {![llength $ends]} {
    return 0
  }
  foreach end $ends {
    if {[lindex $end 1] ni {SI SE}} {
      return 0
    }
  }
  return 1
}

proc drives_clock_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# Scan outputs reached through port buffers count as scan pins
proc scan_output_port {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      foreach bterm [[$iterm getNet] getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          return 1
        }
      }
    }
  }
  return 0
}

# Classes
# Order matters: fill, taps and blocks by master, then spare cells by name,
# registers and gates, the cells that the flow and its repairs name, and
# synthesis names last.
proc cell_class {inst} {
  set master [$inst getMaster]
  set master_name [$master getName]
  set name [$inst getName]
  if {[regexp {^(FILLER|DECAP)} $master_name]} {
    return fill
  }
  if {[string match TAPCELL* $master_name]} {
    return taps
  }
  if {[$master isBlock]} {
    return [expr {$master_name eq "core_filter" ? "partitions" : "macros"}]
  }
  if {[string match spare_g* $name]} {
    if {![dict exists $::used_spares $name]} {
      return spares
    }
    return [expr {[is_register $master_name] ? "registers" : "logic"}]
  }
  if {[is_register $master_name]} {
    return registers
  }
  if {[string match ICG* $master_name]} {
    return [expr {[regexp {_copy[0-9]+$} $name] ? "clock_tree" : "clock_gates"}]
  }
  if {[regexp {^hold(_launch)?[0-9]+$} $name]} {
    return hold
  }
  if {[regexp {^(clkbuf|clkinv|clock_trunk|clock_tap|bank_clock_buffer)} $name] ||
      [regexp {_clock_delay[0-9]*$} $name] || [drives_clock_net $inst]} {
    return clock_tree
  }
  if {[regexp {^(input|output)[0-9]+$} $name] || [string match port_buffer_* $name]} {
    return ports
  }
  if {[regexp {^TIE(HI|LO)} $master_name]} {
    return ties
  }
  if {[is_buffer $master_name] && ([scan_output_port $inst] || [scan_only $inst])} {
    return scan
  }
  if {[regexp {^(rebuffer|load_slew|split|wire|max_cap|fanout|clone|remap|gate_clone)[0-9]+$} $name]} {
    return repair
  }
  if {[regexp {^_[0-9]+_$} $name] || [regexp {^\\?u_} $name] || [string match {*$_*} $name]} {
    return logic
  }
  return unmatched
}

# Cause of a hold cell, from the clock and pins of its endpoints and its
# launch points: the spare flops' own scan links first, so that the other
# causes compare with a release without spares, then clk_ring paths, scan
# links (every endpoint a scan input or enable), macro inputs, partition
# pins and ports (an endpoint or a launch point there), and the other
# clk_mesh paths
set hold_causes {
  spare      "spare flops' scan links"
  clk_ring   "clk_ring paths"
  scan       "scan links"
  macro      "macro inputs"
  pins       "partition pins and ports"
  clk_mesh   "other clk_mesh paths"
  none       "no endpoint found"
}

# A spare flop's scan link: launched by a spare flop's QN through buffers
# and delay cells, or ending at spare flops' SI pins alone
proc spare_link {inst ends} {
  set input [$inst findITerm A]
  set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
  for {set step 0} {$net ne "NULL" && $step < 100} {incr step} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set source [$driver getInst]
    if {[string match spare_g* [$source getName]] && [[$driver getMTerm] getName] eq "QN"} {
      return 1
    }
    set input [$source findITerm A]
    if {![is_buffer [[$source getMaster] getName]] || $input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  if {![llength $ends]} {
    return 0
  }
  foreach end $ends {
    if {[lindex $end 1] ne "SI" || ![string match spare_g* [lindex $end 2]]} {
      return 0
    }
  }
  return 1
}

proc hold_cause {inst ends} {
  set clocks [lmap end $ends {lindex $end 0}]
  set kinds [lsort -unique [lmap end $ends {lindex $end 1}]]
  if {![llength $ends]} {
    return none
  }
  if {[spare_link $inst $ends]} {
    return spare
  }
  if {"clk_ring" in $clocks} {
    return clk_ring
  }
  if {[llength [lsearch -all -inline -not -regexp $kinds {^(SI|SE)$}]] == 0} {
    return scan
  }
  if {"macro" in $kinds} {
    return macro
  }
  if {"partition" in $kinds || "port" in $kinds} {
    return pins
  }
  set input [$inst findITerm A]
  if {$input ne "NULL" && [$input getNet] ne "NULL"} {
    foreach launch [launch_clocks [$input getNet]] {
      if {[string match "port *" $launch] || $launch eq ""} {
        return pins
      }
    }
  }
  return clk_mesh
}

set counts [dict create]
set delay_cells [dict create]
set unmatched_names {}
set hold_split [dict create]
set hold_by_cause [dict create]
foreach {cause label} $hold_causes {
  dict set hold_by_cause $cause 0
}
set causeless {}
foreach {class label} $classes {
  dict set counts $class 0
  dict set delay_cells $class 0
}
set spare_insts {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set class [cell_class $inst]
  dict incr counts $class
  if {$class in $placed_classes} {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
  if {$class eq "spares"} {
    lappend spare_insts $inst
  }
  if {[is_delay_cell [[$inst getMaster] getName]]} {
    dict incr delay_cells $class
  }
  if {$class eq "unmatched" && [llength $unmatched_names] < 20} {
    lappend unmatched_names "[$inst getName] ([[$inst getMaster] getName])"
  }

  # A hold cell counts for the clock of the endpoints it delays, and for the
  # pins there (D, SI, a port, a partition or a macro)
  if {$class eq "hold"} {
    set ends [endpoints $inst]
    set clocks [lsort -unique [lmap end $ends {lindex $end 0}]]
    set kinds [lsort -unique [lmap end $ends {lindex $end 1}]]
    if {[llength $clocks] == 1} {
      set clock [lindex $clocks 0]
    } elseif {[llength $clocks] == 0} {
      set clock none
    } else {
      set clock mixed
    }
    if {[llength $kinds] == 1} {
      set kind [lindex $kinds 0]
    } elseif {[llength $kinds] == 0} {
      set kind none
    } else {
      set kind mixed
    }
    dict incr hold_split "$clock $kind"
    set cause [hold_cause $inst $ends]
    dict incr hold_by_cause $cause
    if {$cause eq "none" && [llength $causeless] < 10} {
      lappend causeless [$inst getName]
    }
  }
}

# Spare cells by kind and group
# Names are spare_gNN_KIND, the four flops flop0 to flop3 and a gate used
# twice with _0 and _1 after its kind.
set spare_kinds {flops nand2 nor2 aoi22 oai22 xor2 xnor2 ao22 inv buf tie}
set spare_counts [dict create]
foreach kind $spare_kinds {
  dict set spare_counts $kind 0
}
set spare_groups [dict create]
set spare_area 0.0
foreach inst $spare_insts {
  set name [$inst getName]
  set kind other
  if {[regexp {^spare_(g[0-9]+)_(.+)$} $name -> group kind]} {
    dict set spare_groups $group 1
    if {[regexp {^flop[0-9]+$} $kind]} {
      set kind flops
    } else {
      regsub {_[0-9]+$} $kind {} kind
    }
  }
  dict incr spare_counts $kind
  set master [$inst getMaster]
  set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight]}]
}
set dbu [$block getDbUnitsPerMicron]
set spare_area [expr {$spare_area / $dbu / $dbu}]
set cell_area [expr {$cell_area / $dbu / $dbu}]

# Spare connections
# Every signal input of a spare gate, and D of a spare flop, must sit on a
# net that a spare tie cell drives. SI, SE and CLK of a spare flop join the
# scan chain and clock tree, but must not float. A tie may drive spare
# inputs only, a gate's output nothing, and a flop's QN only SI pins and
# scan_out ports, through buffers, inverters and hold delay cells.
proc spare_tie_net {net} {
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match spare_g*_tie [$inst getName]] &&
        [regexp {^TIE(HI|LO)} [[$inst getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc input_fault {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return "[pin_name $iterm] (unconnected)"
  }
  return "[pin_name $iterm] (on [$net getName])"
}

# Loads of an output that are not allowed, for a tie, a gate or a flop
proc output_faults {iterm kind} {
  set faults {}
  set queue [list [$iterm getNet]]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {$kind ne "flops" || [$bterm getIoType] ne "OUTPUT" || ![string match scan_out* [$bterm getName]]} {
        lappend faults "[pin_name $iterm] to port [$bterm getName]"
      }
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set inst [$load getInst]
      set master_name [[$inst getMaster] getName]
      if {$kind eq "tie" && [string match spare_g* [$inst getName]]} {
        continue
      }
      if {$kind eq "flops" && [is_register $master_name] && [[$load getMTerm] getName] eq "SI"} {
        continue
      }
      if {$kind eq "flops" && [is_buffer $master_name]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend queue [$output getNet]
          }
        }
        continue
      }
      lappend faults "[pin_name $iterm] to [pin_name $load]"
    }
  }
  return $faults
}

set untied {}
set driving {}
foreach inst $spare_insts {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^TIE(HI|LO)} $master_name]} {
    set kind tie
  } elseif {[is_register $master_name]} {
    set kind flops
  } else {
    set kind gate
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [[$iterm getMTerm] getName]
      if {$kind eq "flops" && $pin in {SI SE CLK}} {
        if {[$iterm getNet] eq "NULL"} {
          lappend untied [input_fault $iterm]
        }
      } elseif {![spare_tie_net [$iterm getNet]]} {
        lappend untied [input_fault $iterm]
      }
    } elseif {[$iterm isOutputSignal]} {
      lappend driving {*}[output_faults $iterm $kind]
    }
  }
}

# Synthesis figures
set synthesis [dict create]
if {[info exists ::env(CELL_SYNTH_COUNTS)] && $::env(CELL_SYNTH_COUNTS) ne ""} {
  if {[catch {open $::env(CELL_SYNTH_COUNTS)} channel]} {
    puts "FAIL cell classes: cannot read $::env(CELL_SYNTH_COUNTS)"
    exit 1
  }
  foreach line [split [read $channel] \n] {
    if {[llength $line] >= 2} {
      dict set synthesis [lindex $line 0] [lindex $line 1]
    }
  }
  close $channel
  foreach key {cells flops clock_gates} {
    if {![dict exists $synthesis $key]} {
      puts "FAIL cell classes: $::env(CELL_SYNTH_COUNTS) gives no $key"
      exit 1
    }
  }
}

proc synthesis_figure {class} {
  global synthesis
  if {![dict size $synthesis]} {
    return ""
  }
  switch -- $class {
    logic       { return [expr {[dict get $synthesis cells] - [dict get $synthesis flops] - [dict get $synthesis clock_gates]}] }
    registers   { return [dict get $synthesis flops] }
    clock_gates { return [dict get $synthesis clock_gates] }
    macros      { return [expr {[dict exists $synthesis macros] && ![dict exists $synthesis blocks] ? [dict get $synthesis macros] : ""}] }
  }
  return ""
}

# Table
set placed 0
foreach class $placed_classes {
  incr placed [dict get $counts $class]
}
set lines {}
set rule "==============================  ========  ======  ==========  ============"
lappend lines "$design: [file tail $layout]" "" $rule
lappend lines [format "%-30s  %8s  %6s  %10s  %12s" Class Cells Share Synthesis "Delay cells"]
lappend lines $rule
foreach {class label} $classes {
  set count [dict get $counts $class]
  if {$class in $placed_classes} {
    set share [format "%.1f%%" [expr {100.0 * $count / $placed}]]
  } else {
    set share ""
  }
  lappend lines [format "%-30s  %8d  %6s  %10s  %12s" $label $count $share [synthesis_figure $class] \
    [expr {[dict get $delay_cells $class] ? [dict get $delay_cells $class] : ""}]]
}
lappend lines $rule
set planned [expr {[dict exists $planned_cells $design] ? [dict get $planned_cells $design] : ""}]
lappend lines [format "%-30s  %8d  %6s  %10s  %12s" "placed cells" $placed "" \
  [expr {[dict size $synthesis] ? [dict get $synthesis cells] : ""}] ""]
lappend lines [format "%-30s  %8s" "planned cells" $planned]
lappend lines $rule

if {[dict get $counts hold]} {
  lappend lines "" "hold delay cells by the clock and pin of the endpoints they delay:"
  foreach key [lsort [dict keys $hold_split]] {
    lappend lines [format "  %-24s %6d" $key [dict get $hold_split $key]]
  }
}

if {[dict get $counts hold]} {
  lappend lines "" "hold delay cells by cause:"
  foreach {cause label} $hold_causes {
    lappend lines [format "  %-26s %6d" $label [dict get $hold_by_cause $cause]]
  }
}

if {[llength $spare_insts]} {
  lappend lines "" "spare cells by kind, in [dict size $spare_groups] groups:"
  dict for {kind count} $spare_counts {
    lappend lines [format "  %-26s %6d" $kind $count]
  }
  lappend lines [format "  %-26s %8.1f um2, %.2f%% of %.1f um2 of standard cells" "area" \
    $spare_area [expr {100.0 * $spare_area / $cell_area}] $cell_area]
}

set text [join $lines \n]
puts $text
if {[info exists ::env(CELL_REPORT)] && $::env(CELL_REPORT) ne ""} {
  file mkdir [file dirname $::env(CELL_REPORT)]
  set channel [open $::env(CELL_REPORT) w]
  puts $channel $text
  close $channel
}

# Verdict
# Every check runs, and the script fails once at the end.
proc first {items} {
  set shown [join [lrange $items 0 4] {, }]
  return [expr {[llength $items] > 5 ? "$shown, ..." : $shown}]
}

proc counted {count singular plural} {
  return "$count [expr {$count == 1 ? $singular : $plural}]"
}

set failures {}
set unmatched [dict get $counts unmatched]
if {$unmatched > $unmatched_limit} {
  puts "unmatched cells, first [llength $unmatched_names]:"
  foreach item $unmatched_names {
    puts "  $item"
  }
  lappend failures "$unmatched cells in no class, over the limit of $unmatched_limit"
}
set causeless_count [dict get $hold_by_cause none]
if {$causeless_count} {
  puts "hold cells without an endpoint, first [llength $causeless]: [join $causeless {, }]"
  lappend failures "$causeless_count hold cells reach no endpoint, so they have no cause"
}
if {$spares_expected && ![llength $spare_insts]} {
  lappend failures "no spare cells, where CELL_SPARES_EXPECTED=1 asks for them"
}
if {[llength $untied]} {
  puts "spare inputs not held by a spare tie cell, first [llength [lrange $untied 0 19]]:"
  foreach item [lrange $untied 0 19] {
    puts "  $item"
  }
  lappend failures "[counted [llength $untied] {spare input pin} {spare input pins}] not held by a spare tie cell, first [first $untied]"
}
if {[llength $driving]} {
  puts "spare outputs with loads other than spare inputs or scan links, first [llength [lrange $driving 0 19]]:"
  foreach item [lrange $driving 0 19] {
    puts "  $item"
  }
  lappend failures "[counted [llength $driving] load loads] on spare outputs beyond spare inputs and scan links, first [first $driving]"
}
foreach failure $failures {
  puts "FAIL cell classes $design: $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "PASS cell classes $design: $placed placed cells, $unmatched in no class"
