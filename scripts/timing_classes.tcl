# Worst path to every endpoint within CLASS_SLACK_MAX ps, as JSON for
# scripts/timing_classes.py. One level alone, or both levels flat when
# CLASS_PARTITION_NETLIST is set. Run in sta or the router from the
# repository root.

proc fail {message} {
  puts "FAIL timing classes: $message"
  exit 1
}
proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default ne ""} {
    return $default
  }
  fail "$name is not set"
}
proc readable {path} {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
  return $path
}

set top [setting CLASS_TOP]
set corner [setting CLASS_CORNER SS]
set sdc [readable [setting CLASS_SDC]]
set top_netlist [readable [setting CLASS_TOP_NETLIST]]
set top_spef [readable [setting CLASS_TOP_SPEF]]
set out [setting CLASS_JSON]
set slack_max [setting CLASS_SLACK_MAX 50]

# Libraries of the corner, cells first for the time unit
foreach library [setting SLOW_LIBS] {
  read_liberty [readable [string map [list _SS_ _${corner}_] $library]]
}
foreach library [setting MACRO_LIBS] {
  read_liberty [readable $library]
}

# A partition's own view, for a top timed alone
if {[info exists ::env(CLASS_VIEW_LIB)] && $::env(CLASS_VIEW_LIB) ne ""} {
  read_liberty [readable $::env(CLASS_VIEW_LIB)]
}

# Netlists and parasitics
read_verilog $top_netlist
set partition ""
if {[info exists ::env(CLASS_PARTITION_NETLIST)] && $::env(CLASS_PARTITION_NETLIST) ne ""} {
  set partition [setting CLASS_PARTITION]
  read_verilog [readable $::env(CLASS_PARTITION_NETLIST)]
}
link_design $top
read_spef $top_spef
if {$partition ne ""} {
  set partition_spef [readable [setting CLASS_PARTITION_SPEF]]
  set channel [open $top_netlist]
  set text [read $channel]
  close $channel
  set instances [lmap {match name} [regexp -all -inline -line "^\\s*$partition\\s+(\\S+)\\s*\\(" $text] {set name}]
  if {![llength $instances]} {
    fail "no $partition instance in $top_netlist"
  }
  foreach instance $instances {
    read_spef -path $instance $partition_spef
  }
}

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

set worst [worst_slack -max]
if {abs($worst) > 1e20} {
  fail "no timed path"
}
# Worst setup and hold slack at every port, or at every pin of the partition's
# instances when the partition is timed as its view, for scripts/port_budgets.py
if {[info exists ::env(CLASS_PIN_SLACKS)] && $::env(CLASS_PIN_SLACKS) ne ""} {
  set channel [open $::env(CLASS_PIN_SLACKS) w]
  if {[info exists ::env(CLASS_VIEW_LIB)] && $::env(CLASS_VIEW_LIB) ne ""} {
    set pins [get_pins -of_objects [get_cells -filter "ref_name == [setting CLASS_PARTITION]"]]
  } else {
    set pins [get_ports *]
  }
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    if {$slack ne "" && abs($slack) < 1e20} {
      set hold [expr {$hold ne "" && abs($hold) < 1e20 ? [format %.1f $hold] : "-"}]
      puts $channel "[get_full_name $pin] [get_property $pin direction] [format %.1f $slack] $hold"
    }
  }
  close $channel
}

report_checks -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max $slack_max -format json > $out
puts [format "timing classes: %s at %s, setup WNS %.1f ps, TNS %.1f ps, paths to %s" \
  $top $corner $worst [total_negative_slack -max] $out]
