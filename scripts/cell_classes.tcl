# Placed cells of a routed database by class, against synthesis and the plan

# Inputs
# CELL_DB names the database. CELL_SYNTH_COUNTS may name the cell counts that
# synthesis wrote beside its netlist, and CELL_REPORT a file for the table.
# CELL_UNMATCHED_LIMIT is how many cells may fall in no class (default 10).
if {![info exists ::env(CELL_DB)] || $::env(CELL_DB) eq ""} {
  puts "FAIL cell classes: CELL_DB names no database"
  exit 1
}
if {[catch {read_db $::env(CELL_DB)} message]} {
  puts "FAIL cell classes: cannot read $::env(CELL_DB): $message"
  exit 1
}
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
  puts "FAIL cell classes: $::env(CELL_DB) holds no placed design"
  exit 1
}
set design [$block getName]
set unmatched_limit [expr {[info exists ::env(CELL_UNMATCHED_LIMIT)] ? $::env(CELL_UNMATCHED_LIMIT) : 10}]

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
  unmatched     "unmatched"
  taps          "taps and end caps"
  fill          "fill and decap"
  macros        "macros"
  partitions    "partitions"
}
set placed_classes {logic ties clock_gates registers scan clock_tree hold ports repair unmatched}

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
# {clock kind}, kind being a register pin name, port, partition or macro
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
          lappend found [list $clock port]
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
        lappend found [list [block_clock $load] $kind]
      } elseif {[is_register [$master getName]]} {
        lappend found [list [register_clock $load] [[$iterm getMTerm] getName]]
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
# Order matters: fill, taps and blocks by master, then registers and gates,
# the cells that the flow and its repairs name, and synthesis names last.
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
# launch points: clk_ring paths first, then scan links (every endpoint a
# scan input or enable), macro inputs, partition pins and ports (an endpoint
# or a launch point there), and the other clk_mesh paths
set hold_causes {
  clk_ring   "clk_ring paths"
  scan       "scan links"
  macro      "macro inputs"
  pins       "partition pins and ports"
  clk_mesh   "other clk_mesh paths"
  none       "no endpoint found"
}

proc hold_cause {inst ends} {
  set clocks [lmap end $ends {lindex $end 0}]
  set kinds [lsort -unique [lmap end $ends {lindex $end 1}]]
  if {![llength $ends]} {
    return none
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
foreach inst [$block getInsts] {
  set class [cell_class $inst]
  dict incr counts $class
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
lappend lines "$design: [file tail $::env(CELL_DB)]" "" $rule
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

set text [join $lines \n]
puts $text
if {[info exists ::env(CELL_REPORT)] && $::env(CELL_REPORT) ne ""} {
  file mkdir [file dirname $::env(CELL_REPORT)]
  set channel [open $::env(CELL_REPORT) w]
  puts $channel $text
  close $channel
}

# Verdict
set unmatched [dict get $counts unmatched]
if {$unmatched > $unmatched_limit} {
  puts "unmatched cells, first [llength $unmatched_names]:"
  foreach item $unmatched_names {
    puts "  $item"
  }
  puts "FAIL cell classes $design: $unmatched cells in no class, over the limit of $unmatched_limit"
  exit 1
}
set causeless_count [dict get $hold_by_cause none]
if {$causeless_count} {
  puts "hold cells without an endpoint, first [llength $causeless]: [join $causeless {, }]"
  puts "FAIL cell classes $design: $causeless_count hold cells reach no endpoint, so they have no cause"
  exit 1
}
puts "PASS cell classes $design: $placed placed cells, $unmatched in no class"
