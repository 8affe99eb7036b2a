# Flat clock insertion, skew and slack of the whole block in one mode and corner.
# Run in the router or sta from the repository root; scripts/checks.mk sets the inputs.

proc fail {message} {
  puts "FAIL flat: $message"
  exit 1
}
proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}
proc readable {path} {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
  return $path
}

set top snoop_filter
set partition core_filter
set insertion_limit 595.0
set skew_limit 100.0

set mode [setting FLAT_MODE]
set corner [setting FLAT_CORNER]
set sdc [readable [string map [list MODE $mode] [setting FLAT_SDC]]]
set top_netlist [readable [setting FLAT_TOP_NETLIST]]
set partition_netlist [readable [setting FLAT_PARTITION_NETLIST]]
set top_spef [readable [string map [list CORNER $corner] [setting FLAT_TOP_SPEF]]]
set partition_spef [readable [string map [list CORNER $corner] [setting FLAT_PARTITION_SPEF]]]

# Libraries of the corner
# Cells come first, since the first library sets the time unit (ps). The
# macros have a typical view only, which serves at every corner.
foreach library [setting SLOW_LIBS] {
  read_liberty [readable [string map [list _SS_ _${corner}_] $library]]
}
foreach library [setting MACRO_LIBS] {
  read_liberty [readable $library]
}

# The router links against LEF masters, and keeps the hierarchy for
# read_spef -path only with -hier; sta needs neither
set link_options {}
if {[info commands read_lef] ne ""} {
  foreach lef [concat [setting TECH_LEF] [setting CELL_LEFS] [setting MACRO_LEFS]] {
    read_lef [readable $lef]
  }
  set link_options -hier
}

# Both levels, linked flat
# The partition's netlist is read last, so that its module takes the place of
# any empty one that the top's netlist declares.
read_verilog $top_netlist
read_verilog $partition_netlist
link_design {*}$link_options $top

# Partition instances, by name from the top's netlist
set channel [open $top_netlist]
set text [read $channel]
close $channel
set instances [regexp -all -inline -line "^\\s*$partition\\s+(\\S+)\\s*\\(" $text]
set instances [lmap {match name} $instances {set name}]
if {![llength $instances]} {
  fail "no $partition instance in $top_netlist"
}
read_spef $top_spef
foreach instance $instances {
  read_spef -path $instance $partition_spef
}
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  fail "no parasitic annotation report"
}

# A driver whose net has no load (an unused output bit) carries no
# parasitics and times nothing, so only loaded drivers count as unannotated
proc net_loads {name} {
  set object [get_pins -quiet $name]
  if {![llength $object]} {
    set object [get_ports -quiet $name]
  }
  if {![llength $object]} {
    fail "unannotated driver $name is neither a pin nor a port"
  }
  set net [get_nets -quiet -of_objects $object]
  if {![llength $net]} {
    return 0
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set ports [get_ports -quiet -of_objects $net -filter "direction == output"]
  return [expr {[llength $loads] + [llength $ports]}]
}
set section ""
set unannotated 0
set unloaded 0
foreach line [split $annotation "\n"] {
  set line [string trim $line]
  if {[regexp {^Found \d+ unannotated} $line]} {
    set section full
    continue
  }
  if {[regexp {^Found} $line]} {
    set section other
    continue
  }
  if {$section ne "full" || $line eq ""} {
    continue
  }
  if {[net_loads $line]} {
    incr unannotated
  } else {
    incr unloaded
  }
}
if {$unannotated + $unloaded != $listed} {
  fail "read $unannotated loaded and $unloaded unloaded drivers of $listed unannotated"
}

# The SDC's port budgets count from the built tree's arrival
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
puts "flat $mode $corner: $top with [llength $instances] $partition, [llength [get_cells -hierarchical *]] cells, $sdc"

set failures {}
proc judge {name passed text} {
  global failures
  puts [format "%-4s %-24s %s" [expr {$passed ? "ok" : "MISS"}] $name $text]
  if {!$passed} {
    lappend failures $name
  }
}
judge parasitics [expr {$unannotated == 0 && $partial == 0}] \
  "$unannotated loaded drivers unannotated ($unloaded without a load left out), $partial partly"

# Clock figures from report_clock_latency, for the rising edge at the sinks,
# which every register and macro of the design takes: {clock {min max skew}}
proc clock_figures {} {
  with_output_to_variable text { report_clock_latency -digits 1 }
  set figures {}
  set clock ""
  set rising 0
  foreach line [split $text \n] {
    if {[regexp {^Clock\s+(\S+)} $line -> clock]} {
      continue
    }
    if {[regexp {^\s*(rise|fall)\s*->\s*(rise|fall)\s*$} $line -> from to]} {
      set rising [expr {$to eq "rise"}]
    } elseif {$rising && [regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+latency\s*$} $line -> low high]} {
      dict set figures $clock min $low
      dict set figures $clock max $high
    } elseif {$rising && [regexp {^\s*(-?[\d.]+)\s+skew\s*$} $line -> skew]} {
      dict set figures $clock skew $skew
    }
  }
  return $figures
}

# Insertion is the late latency with the SDC's derates, as budgeted against
# the limit. Skew is that of the tree, so it is read with the derates off:
# with them, 5% of each side's latency would count as skew.
set late [clock_figures]

# Slack
foreach {check kind} {setup max hold min} {
  set worst [worst_slack -$kind]
  set total [total_negative_slack -$kind]
  if {abs($worst) > 1e20} {
    judge $check 0 "no timed path"
  } else {
    judge $check [expr {$worst >= 0}] [format "WNS %.1f ps, TNS %.1f ps" $worst $total]
  }
}

# Named paths (FLAT_PATHS_FILE: start pin or *, end pin, a line each), with
# the worst slack of each at this corner
proc find_pin {name} {
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  }
  if {![llength $pin]} {
    fail "no pin $name for a named path"
  }
  return $pin
}
if {[info exists ::env(FLAT_PATHS_FILE)] && $::env(FLAT_PATHS_FILE) ne ""} {
  set channel [open [readable $::env(FLAT_PATHS_FILE)]]
  set path_lines [split [read $channel] \n]
  close $channel
  foreach line $path_lines {
    if {[string trim $line] eq "" || [string match "#*" [string trim $line]]} {
      continue
    }
    if {[llength $line] != 2} {
      fail "unreadable named path '$line'"
    }
    lassign $line from to
    set ends [list -to [find_pin $to]]
    if {$from ne "*"} {
      lappend ends -from [find_pin $from]
    }
    set slacks {}
    foreach kind {max min} {
      set paths [find_timing_paths {*}$ends -path_delay $kind]
      if {![llength $paths]} {
        fail "no $kind path for '$line'"
      }
      lappend slacks [format %.1f [get_property [lindex $paths 0] slack]]
    }
    puts "path $from -> $to: setup [lindex $slacks 0] ps, hold [lindex $slacks 1] ps"
  }
}

unset_timing_derate
set tree [clock_figures]
foreach clock [get_clocks *] {
  set name [get_name $clock]
  if {![dict exists $late $name max] || ![dict exists $tree $name skew]} {
    judge "clock $name" 0 "no rising-edge sink in report_clock_latency"
    continue
  }
  set insertion [dict get $late $name max]
  set skew [dict get $tree $name skew]
  judge "insertion $name" [expr {$insertion <= $insertion_limit}] \
    [format "%.1f ps from the port, at most %.0f" $insertion $insertion_limit]
  judge "skew $name" [expr {$skew <= $skew_limit}] \
    [format "%.1f ps between sinks (%.1f with derates), at most %.0f" $skew [dict get $late $name skew] $skew_limit]
}

# A clock-path slew limit in the SDC would have to be measured at every pin
# of the tree here; none is set, so clock slew is left to sign-off.
set channel [open $sdc]
set text [read $channel]
close $channel
if {[regexp -line {^\s*set_max_transition\s.*-clock_path} $text]} {
  judge "clock slew" 0 "the SDC limits clock-path slew, which this report does not measure"
} else {
  puts "clock slew: the SDC sets no clock-path limit"
}

if {[llength $failures]} {
  puts "FAIL flat $mode $corner: [join $failures {, }]"
  exit 1
}
puts "PASS flat $mode $corner"
exit 0
