# Port-group slack of each level's Liberty view against its routed layout.
# Run from the repository root; scripts/checks.mk sets the inputs.

proc fail {message} {
  puts "FAIL views: $message"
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

set partition core_filter
set top snoop_filter

# Port groups: name, direction and pattern. Clock ports belong to none.
set groups($partition) {
  hub_in    input  hub_*
  hub_out   output hub_*
  l2_in     input  l2_*
  l2_out    output l2_*
  rst_n     input  rst_n
  scan_in   input  scan_*
  scan_out  output scan_*
}
set groups($top) {
  mesh_in   input  mesh_*
  mesh_out  output mesh_*
  l2_in     input  l2_*
  l2_out    output l2_*
  ring_in   input  ring_*
  ring_out  output ring_*
  rst_in    input  rst_*
  strap_in  input  cluster_number*
  scan_in   input  scan_*
  scan_out  output scan_*
}

# Tolerances, ps
# A clock file takes an ideal edge at the clock pin, which puts its mean
# arrival up to about 10 ps before the layout's with the port's driver, so
# only a larger gap marks a stale or wrong file.
set tolerance 10.0
set clock_tolerance 15.0

set step [setting VIEW_CHECK_STEP]

if {$step eq "compare"} {
  # Results of every session: {corner source level group side} -> {slack start end kind credit}
  set folder [setting VIEW_CHECK_DIR]
  set corners [setting VIEW_CHECK_CORNERS]
  set results {}
  set clocks {}
  foreach corner $corners {
    foreach name [list ${partition}_model ${partition}_layout ${top}_model ${top}_layout flat] {
      set path $folder/${corner}_$name.tsv
      if {![file readable $path]} {
        fail "no results from the $name session at $corner ($path)"
      }
      set channel [open $path]
      set lines [split [string trim [read $channel]] \n]
      close $channel
      if {[lindex $lines end] ne "end"} {
        fail "$path is cut short"
      }
      foreach line [lrange $lines 0 end-1] {
        set fields [split $line \t]
        switch [lindex $fields 0] {
          reference {}
          clock {
            lassign $fields - level clock kind value latest driver
            dict set clocks [list $corner $level $clock] $kind [list $value $latest $driver]
          }
          default {
            lassign $fields source level group side slack start end kind credit
            dict set results [list $corner $source $level $group $side] [list $slack $start $end $kind $credit]
          }
        }
      }
    }
  }

  set failures {}
  proc slack_of {key} {
    upvar results results
    if {![dict exists $results $key]} {
      return ""
    }
    return [lindex [dict get $results $key] 0]
  }
  proc cell {value} {
    expr {$value eq "none" ? "none" : [format %.1f $value]}
  }

  # One table a pair of sources: the first is the one under test. Optimism
  # counts only for the model against its own layout.
  proc table {title level first second judged} {
    global groups corners tolerance failures results
    set rows {}
    set any_bound 0
    foreach corner $corners {
      foreach {group direction pattern} $groups($level) {
        set row [list $group $corner]
        set timed 0
        foreach side {setup hold} {
          set a [slack_of [list $corner $first $level $group $side]]
          set b [slack_of [list $corner $second $level $group $side]]
          if {$a eq "" || $b eq ""} {
            lappend failures "$level $group $side $corner: missing from a result file"
            lappend row ? ? ?
            continue
          }
          if {($a eq "none") != ($b eq "none")} {
            lappend failures "$level $group $side $corner: paths in one run only ($first $a, $second $b)"
          }
          if {$a eq "none" || $b eq "none"} {
            lappend row [cell $a] [cell $b] -
            continue
          }
          set timed 1
          set difference [expr {$a - $b}]
          set bound 0
          foreach source [list $first $second] {
            if {[lindex [dict get $results [list $corner $source $level $group $side]] 3] eq "exception"} {
              set bound 1
            }
          }
          lappend row [cell $a] [cell $b] [format %+.1f%s $difference [expr {$bound ? " x" : ""}]]
          set any_bound [expr {$any_bound || $bound}]
          if {$judged && !$bound && $difference > $tolerance} {
            lappend failures [format "%s %s %s %s: the model is %.1f ps optimistic" $level $group $side $corner $difference]
          }
        }
        if {!$timed} {
          lappend failures "$level $group $corner: no timed path"
        }
        lappend rows $row
      }
    }
    set header [list group corner "setup $first" "setup $second" diff "hold $first" "hold $second" diff]
    set widths {}
    foreach index [lsearch -all $header *] {
      set width [string length [lindex $header $index]]
      foreach row $rows {
        set width [expr {max($width, [string length [lindex $row $index]])}]
      }
      lappend widths $width
    }
    set rule [join [lmap width $widths {string repeat = $width}] "  "]
    set lines [list $title "" $rule [join [lmap column $header width $widths {format %-${width}s $column}] "  "] $rule]
    foreach row $rows {
      lappend lines [string trimright [join [lmap value $row width $widths {format %-${width}s $value}] "  "]]
    }
    lappend lines $rule ""
    if {$any_bound} {
      lappend lines "x: the worst path is bound by set_max_delay or set_min_delay, and is not judged." ""
    }
    return [join $lines \n]
  }

  set text [table "$partition: Liberty view in a wrapper against the routed partition, ps" $partition model layout 1]
  append text \n [table "$top: Liberty view in a wrapper against the routed top, ps" $top model layout 1]
  append text \n [table "$partition pins in the top: the top timed through the partition's view against both levels flat, ps" \
    $partition context flat 0]

  # Clock views: the mean register arrival against the layout's, which counts
  # the clock port's driver in
  set lines [list "Clock views: mean register arrival, ps" "" "=======  ============  ========  =====  ======  ======  ====="]
  lappend lines "corner   level         clock     view   layout  driver  diff" [lindex $lines 2]
  dict for {key kinds} $clocks {
    lassign $key corner level clock
    if {![dict exists $kinds view] || ![dict exists $kinds layout]} {
      lappend failures "$level $clock $corner: clock arrival missing from a result file"
      continue
    }
    lassign [dict get $kinds view] mean latest driver
    set measured [lindex [dict get $kinds layout] 0]
    set difference [expr {$mean - ($measured - $driver)}]
    lappend lines [format "%-7s  %-12s  %-8s  %-5.1f  %-6.1f  %-6.1f  %+.1f" $corner $level $clock $mean $measured $driver $difference]
    if {abs($difference) > $clock_tolerance} {
      lappend failures [format "%s %s %s: the clock view's mean arrival is %.1f ps off the layout's" $level $clock $corner $difference]
    }
  }
  lappend lines [lindex $lines 2] ""
  append text \n [join $lines \n]

  puts $text
  set channel [open $folder/views.rst w]
  puts $channel $text
  close $channel

  if {[llength $failures]} {
    foreach failure $failures {
      puts "MISS $failure"
    }
    puts "FAIL views: [llength $failures] problems, tables in $folder/views.rst"
    exit 1
  }
  puts "PASS views: every group timed in both runs, no model more than $tolerance ps optimistic, tables in $folder/views.rst"
  exit 0
}

# Timing sessions
set level [setting VIEW_CHECK_LEVEL]
set corner [setting VIEW_CHECK_CORNER]
set result [setting VIEW_CHECK_RESULT]
set sdc [readable [setting VIEW_CHECK_SDC]]
if {![info exists groups($level)]} {
  fail "no port groups for level $level"
}
set corner_tags {slow SS typical TT fast FF}
if {![dict exists $corner_tags $corner]} {
  fail "unknown corner $corner"
}
set tag [dict get $corner_tags $corner]
if {[info exists ::env(THREADS)] && [info commands set_thread_count] ne ""} {
  set_thread_count $::env(THREADS)
}

# The head of a Liberty file, gzipped or not: name, voltage and temperature
proc liberty_head {path} {
  set channel [open $path rb]
  if {[string match *.gz $path]} {
    zlib push gunzip $channel
  }
  set text [read $channel 20000]
  close $channel
  set head {}
  foreach {key pattern} {name {library\s*\(\s*"?([^")\s]+)} voltage {nom_voltage\s*:\s*([\d.]+)} temperature {nom_temperature\s*:\s*(-?[\d.]+)}} {
    if {![regexp $pattern $text -> value]} {
      fail "no $key in the head of $path"
    }
    dict set head $key $value
  }
  return $head
}

# Cell libraries of the corner, cells first since the first sets the time
# unit (ps). The macros have a typical view only, which serves at every corner.
set cell_libraries [lmap library [setting SLOW_LIBS] {readable [string map [list _SS_ _${tag}_] $library]}]
foreach library $cell_libraries {
  read_liberty $library
}
foreach library [setting MACRO_LIBS] {
  read_liberty [readable $library]
}
set corner_head [liberty_head [lindex $cell_libraries 0]]

# A level's view must be of this corner: its library name and its nominal
# voltage and temperature, which the router copies from the cells it timed
proc read_view {design path} {
  global corner corner_head
  set head [liberty_head [readable $path]]
  if {[dict get $head name] ne "${design}_$corner"} {
    fail "$path holds library [dict get $head name], not ${design}_$corner"
  }
  foreach key {voltage temperature} {
    if {[dict get $head $key] != [dict get $corner_head $key]} {
      fail "$path has a nominal $key of [dict get $head $key], and the $corner cells [dict get $corner_head $key]"
    }
  }
  read_liberty $path
}

# The router links against LEF masters, sta needs none
set in_router [expr {[info commands read_lef] ne ""}]
proc read_lefs {args} {
  if {!$::in_router} {
    return
  }
  foreach lef [concat [setting TECH_LEF] [setting CELL_LEFS] [setting MACRO_LEFS] $args] {
    read_lef [readable $lef]
  }
}

# The worst path of one side, from report_checks: {slack start end kind
# credit}, or {none} where the report finds no path. The kind is exception
# for a path bound by set_max_delay or set_min_delay, and the credit is the
# clock reconvergence pessimism removed.
proc worst {side args} {
  with_output_to_variable text {report_checks -path_delay $side -digits 3 {*}$args}
  if {[regexp {No paths found} $text]} {
    return none
  }
  if {![regexp -line {^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack] ||
      ![regexp -line {^Startpoint:\s*(\S+)} $text -> start] ||
      ![regexp -line {^\s*[-\d.]+\s+[-\d.]+\s+[\^v]\s+(\S+)[^\n]*\n\s+[-\d.]+\s+data arrival time} $text -> end]} {
    fail "cannot read report_checks $side $args:\n[string range $text 0 2000]"
  }
  # A path bound by set_max_delay or set_min_delay, which a view cannot
  # carry where it ignores clock latency
  set kind [expr {[regexp -line {^Path Group: path delay} $text] ? "exception" : "clock"}]
  set pessimism 0
  regexp -line {^\s*(-?[\d.]+)\s+-?[\d.]+\s+clock reconvergence pessimism} $text -> pessimism
  return [list $slack $start $end $kind [expr {abs($pessimism)}]]
}

# Early and late arrival of a clock's rising edge at a pin, from report_arrival
proc clock_arrival {pin clock} {
  with_output_to_variable text {report_arrival $pin}
  if {![regexp "\\($clock \\^\\) r (-?\[\\d.\]+):(-?\[\\d.\]+)" $text -> early late]} {
    fail "no rising $clock arrival at [get_full_name $pin]:\n$text"
  }
  return [list $early $late]
}

set output [open $result.part w]
proc record {source design group side figures} {
  global output
  puts $output [join [list $source $design $group $side {*}$figures] \t]
  puts [format "%-8s %-13s %-9s %-5s %s" $source $design $group $side $figures]
}

# Reference register of each clock's port budgets, as the SDC chose it,
# with its clock arrival and the mean arrival over the registers
proc record_references {design kind} {
  set written [file rootname $::result].sdc
  write_sdc $written
  set channel [open $written]
  set chosen {}
  foreach line [split [read $channel] \n] {
    if {[regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $line -> clock] &&
        [regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> pin]} {
      dict set chosen $clock $pin
    }
  }
  close $channel
  if {![dict size $chosen]} {
    fail "the SDC's port budgets name no reference register"
  }
  dict for {clock pin} $chosen {
    lassign [clock_arrival [get_pins $pin] $clock] early late
    puts $::output [join [list reference $design $clock $pin $early $late $kind] \t]
    puts $::output [join [list clock $design $clock $kind [mean_clock_arrival $clock]] \t]
    puts [format "$kind %s: %s reference %s at %.1f:%.1f ps, mean register arrival %.1f ps" \
      $::corner $clock $pin $early $late [mean_clock_arrival $clock]]
  }
}

# Ports of each group, and every data port in some group
proc group_ports {} {
  global groups level
  set grouped {}
  set found {}
  foreach {group direction pattern} $groups($level) {
    set ports [get_ports -quiet -filter "direction == $direction" $pattern]
    if {![llength $ports]} {
      fail "no $direction port matches $pattern in $level"
    }
    dict set found $group [list $direction $ports]
    foreach port $ports {
      dict set grouped [get_full_name $port] 1
    }
  }
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      dict set grouped [get_full_name $source] 1
    }
  }
  foreach port [get_ports *] {
    if {![dict exists $grouped [get_full_name $port]]} {
      fail "port [get_full_name $port] of $level is in no group"
    }
  }
  return $found
}

proc time_groups {source} {
  global level
  dict for {group entry} [group_ports] {
    lassign $entry direction ports
    set option [expr {$direction eq "input" ? "-from" : "-to"}]
    foreach {side kind} {setup max hold min} {
      record $source $level $group $side [worst $kind $option $ports]
    }
  }
}

# The level's own constraints, with scan_en left free as in the views, on
# the built tree
proc constrain {} {
  global sdc
  set ::clock_tree_built 1
  read_sdc $sdc
  unset_case_analysis [get_ports scan_en]
  set_propagated_clock [all_clocks]
}

if {$step eq "model"} {
  # An empty wrapper with the level's ports around one instance of its view.
  # For each clock it holds one flop behind a buffer, which the SDC takes as
  # its reference register. The buffer's delay is set so that the flop's
  # clock arrives exactly when the layout's reference register's did, early
  # and late, so that both runs count the port budgets from the same time.
  set view [setting VIEW_CHECK_LIBERTY]
  set clock_file [readable [setting VIEW_CHECK_CLOCKS]]
  set layout_result [readable [setting VIEW_CHECK_REFERENCE]]
  read_lefs [setting VIEW_CHECK_LEF]
  read_view $level $view

  # Clock view: mean register arrival and latest sink of each clock
  set channel [open $clock_file]
  set clock_lines [split [read $channel] \n]
  close $channel
  set clock_view {}
  foreach line $clock_lines {
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*$} $line -> clock mean latest]} {
      fail "cannot read '$line' in $clock_file"
    }
    dict set clock_view $clock [list $mean $latest]
  }

  # Reference arrivals of the layout run of the same level and corner
  set channel [open $layout_result]
  set layout_lines [split [read $channel] \n]
  close $channel
  set references {}
  foreach line $layout_lines {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "reference"} {
      lassign $fields - - clock - early late
      dict set references $clock [list $early $late]
    }
  }
  if {![dict size $references]} {
    fail "$layout_result holds no reference arrival"
  }
  foreach clock [dict keys $references] {
    if {![dict exists $clock_view $clock]} {
      fail "$clock_file has no line for $clock"
    }
  }

  set buses {}
  foreach pin [get_lib_pins */$level/*] {
    set name [get_full_name $pin]
    set direction [get_property $pin direction]
    if {[regexp {^(.+)\[(\d+)\]$} $name -> base index]} {
      dict lappend buses $base $index
      dict set directions $base $direction
    } else {
      dict set buses $name {}
      dict set directions $name $direction
    }
  }
  set declarations {}
  set connections {}
  dict for {name indices} $buses {
    set range [expr {[llength $indices] ? "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] " : ""}]
    lappend declarations "  [dict get $directions $name] $range$name;"
    lappend connections "    .$name\($name\)"
  }
  set verilog "module view_wrapper ([join [dict keys $buses] {, }]);\n[join $declarations \n]\n"
  append verilog "  $level u_view (\n[join $connections ,\n]\n  );\n"
  foreach clock [dict keys $references] {
    if {![dict exists $buses $clock]} {
      fail "$clock is no pin of the view"
    }
    append verilog "  wire reference_$clock;\n"
    append verilog "  BUFx4_ASAP7_75t_R u_reference_delay_$clock (.A($clock), .Y(reference_$clock));\n"
    append verilog "  DFFHQNx1_ASAP7_75t_R u_reference_$clock (.CLK(reference_$clock), .D(1'b0));\n"
  }
  append verilog "endmodule\n"
  set wrapper [file rootname $result].v
  set channel [open $wrapper w]
  puts -nonewline $channel $verilog
  close $channel

  read_verilog $wrapper
  link_design view_wrapper
  constrain

  # The clock port's driver is the SDC's, as in the layout. The buffer adds
  # the rest of the layout's arrival, with no derate of its own.
  dict for {clock arrival} $references {
    lassign $arrival early late
    lassign [clock_arrival [get_pins u_reference_delay_$clock/A] $clock] driver_early driver_late
    set buffer [get_cells u_reference_delay_$clock]
    set_timing_derate -early -cell_delay 1.0 $buffer
    set_timing_derate -late -cell_delay 1.0 $buffer
    set arcs [list -cell -from [get_pins u_reference_delay_$clock/A] -to [get_pins u_reference_delay_$clock/Y]]
    set_assigned_delay {*}$arcs -min [expr {$early - $driver_early}]
    set_assigned_delay {*}$arcs -max [expr {$late - $driver_late}]
    lassign [clock_arrival [get_pins u_reference_$clock/CLK] $clock] wrapper_early wrapper_late
    if {abs($wrapper_early - $early) > 0.1 || abs($wrapper_late - $late) > 0.1} {
      fail [format "the wrapper's reference for %s arrives at %.2f:%.2f ps, not at the layout's %.2f:%.2f" \
        $clock $wrapper_early $wrapper_late $early $late]
    }
    lassign [dict get $clock_view $clock] mean latest
    puts $output [join [list clock $level $clock view $mean $latest [expr {($driver_early + $driver_late) / 2}]] \t]
    puts [format "model %s: %s reference at %.1f:%.1f ps, driver %.1f:%.1f ps, clock view mean %.1f ps" \
      $corner $clock $early $late $driver_early $driver_late $mean]
  }
  time_groups model

} elseif {$step eq "layout"} {
  # The level's routed netlist and parasitics, the top's partitions by their
  # view of this corner
  set netlist [readable [setting VIEW_CHECK_NETLIST]]
  set spef [readable [string map [list CORNER $tag] [setting VIEW_CHECK_SPEF]]]
  set extra_lefs {}
  if {$level eq $top} {
    set extra_lefs [setting VIEW_CHECK_PARTITION_LEF]
  }
  read_lefs {*}$extra_lefs
  if {$level eq $top} {
    read_view $partition [setting VIEW_CHECK_PARTITION_LIBERTY]
  }
  read_verilog $netlist
  link_design $level

  # Parasitics before the SDC, for its arrivals, and again after its loads
  read_spef $spef
  constrain
  read_spef $spef
  time_groups layout

  record_references $level layout

  # The partitions' pins as the top sees them through the view
  if {$level eq $top} {
    set instances [get_cells -filter "ref_name == $partition" *]
    if {![llength $instances]} {
      fail "no $partition instance in $netlist"
    }
    foreach {group direction pattern} $groups($partition) {
      set pins [get_pins -quiet -filter "direction == $direction" [lmap instance $instances {format %s/%s [get_full_name $instance] $pattern}]]
      if {![llength $pins]} {
        fail "no $direction pin matches $pattern on the $partition instances"
      }
      set option [expr {$direction eq "input" ? "-to" : "-through"}]
      foreach {side kind} {setup max hold min} {
        record context $partition $group $side [worst $kind $option $pins]
      }
    }
  }

} elseif {$step eq "flat"} {
  # Both levels linked flat, the partition's netlist last so that its module
  # takes the place of any empty one in the top's
  set top_netlist [readable [setting VIEW_CHECK_NETLIST]]
  set partition_netlist [readable [setting VIEW_CHECK_PARTITION_NETLIST]]
  set top_spef [readable [string map [list CORNER $tag] [setting VIEW_CHECK_SPEF]]]
  set partition_spef [readable [string map [list CORNER $tag] [setting VIEW_CHECK_PARTITION_SPEF]]]
  read_lefs
  read_verilog $top_netlist
  read_verilog $partition_netlist
  if {$in_router} {
    link_design -hier $top
  } else {
    link_design $top
  }
  set instances [lmap {match name} [regexp -all -inline -line "^\\s*$partition\\s+(\\S+)\\s*\\(" [read [set channel [open $top_netlist]]]] {set name}]
  close $channel
  if {![llength $instances]} {
    fail "no $partition instance in $top_netlist"
  }
  proc annotate {} {
    global top_spef partition_spef instances
    read_spef $top_spef
    foreach instance $instances {
      read_spef -path $instance $partition_spef
    }
  }
  annotate
  constrain
  annotate
  record_references $top flat

  foreach {group direction pattern} $groups($partition) {
    set pins [get_pins -quiet -filter "direction == $direction" [lmap instance $instances {format %s/%s $instance $pattern}]]
    if {![llength $pins]} {
      fail "no $direction pin matches $pattern on the $partition instances"
    }
    foreach {side kind} {setup max hold min} {
      record flat $partition $group $side [worst $kind -through $pins]
    }
  }
} else {
  fail "unknown step $step"
}

puts $output end
close $output
file rename -force $result.part $result
puts "PASS views $step $level $corner: $result"
exit 0
