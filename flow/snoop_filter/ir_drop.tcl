# snoop_filter static drop at the typical corner, on the final DEF, with each
# partition drawing the power of its own sign-off run. Run in OpenROAD from
# the repository root by the flow's ir_drop target; it writes
# RESULTS_DIR/ir/drop.rpt and fails over the configuration's limit.

proc fail {message} {
  puts "FAIL drop: $message"
  exit 1
}

set results $::env(RESULTS_DIR)
set out [file join $results ir]
file mkdir $out
set_thread_count $::env(THREADS)

# Limit, specified macro power and feed points of the sign-off configuration:
# release 2.0's, or the one that IR_CONFIG names (the derivative's)
set config signoff/snoop_filter.toml
if {[info exists ::env(IR_CONFIG)]} {
  set config $::env(IR_CONFIG)
}
if {![file readable $config]} {
  fail "$config is missing"
}
set limit ""
set macro_mw {}
set sources {}
foreach line [split [exec python3 flow/snoop_filter/power_settings.py $config] \n] {
  switch -- [lindex $line 0] {
    limit {
      set limit [lindex $line 1]
    }
    macro {
      dict set macro_mw [lindex $line 1] [lindex $line 2]
    }
    source {
      dict lappend sources [lindex $line 1] [lrange $line 2 4]
    }
  }
}
if {$limit eq "" || ![dict exists $sources VDD] || ![dict exists $sources VSS]} {
  fail "$config gives no drop limit or no feed points of VDD and VSS"
}

# Partition power
# Its Liberty view carries no power, so without the figure of its own run the
# drop would be judged with most of the load absent
set report_file $::env(PARTITION_SIGNOFF_REPORT)
if {![file readable $report_file]} {
  fail "$report_file is missing: the partition's own sign-off run comes first"
}
set channel [open $report_file]
set report [read $channel]
close $channel
if {![regexp {"power_mw":\s*([-+0-9.eE]+)} $report -> partition_mw]} {
  fail "$report_file gives no power_mw: the partition's power check did not pass"
}
if {![regexp {"verdict":\s*"(\w+)"} $report -> verdict]} {
  fail "$report_file gives no verdict"
}
set partition_gds [lindex [exec sha256sum $::env(PARTITION_GDS)] 0]
if {[string first $partition_gds $report] < 0} {
  puts "drop: note: $report_file was run on another GDS than $::env(PARTITION_GDS)"
}
puts [format "drop: each core_filter at %.3f mW from %s (%s)" $partition_mw $report_file $verdict]

# Typical corner, with the payload macros' power view
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(PARTITION_LEF)] {
  read_lef $lef
}
foreach lib [string map {_SS_ _TT_} $::env(SLOW_LIBS)] {
  read_liberty $lib
}
read_liberty $::env(PARTITION_LIB_TYPICAL)
foreach lib $::env(MACRO_LIBS) {
  read_liberty [file join $results power [file tail $lib]]
}
read_def [file join $results 6_final.def]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef [file join $results 6_final.spef]

# Sheet and cut resistances for the solver: the platform's wire values per
# micron, times each layer's minimum width. The kit gives M8 and M9 none, and
# they take M7's per square, as in the sign-off's drop analysis.
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set channel [open $::env(PLATFORM_DIR)/setRC.tcl]
set platform_rc [read $channel]
close $channel
set squares {}
foreach {match kind name kohms} [regexp -all -inline {set_layer_rc -(layer|via) (\S+) -resistance (\S+)} $platform_rc] {
  set layer [$tech findLayer $name]
  if {$layer eq "NULL"} {
    fail "setRC.tcl names $name, which the technology does not hold"
  }
  if {$kind eq "layer"} {
    set ohms [expr {$kohms * 1e3 * [$layer getWidth] / double($dbu)}]
    dict set squares $name $ohms
  } else {
    set ohms [expr {$kohms * 1e3}]
  }
  $layer setResistance $ohms
}
if {![dict exists $squares M7]} {
  fail "setRC.tcl gives M7 no resistance"
}
foreach name {M8 M9} {
  [$tech findLayer $name] setResistance [dict get $squares M7]
}

# Loads
# Top cells at the timer's default activity, partitions at their own run's
# power and the payload macros at the specified power
set volts 0.7
set_pdnsim_net_voltage -net VDD -voltage $volts
set partitions 0
set macros 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "core_filter"} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$partition_mw / 1e3}]
    incr partitions
  } elseif {[dict exists $macro_mw $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {[dict get $macro_mw $master] / 1e3}]
    incr macros
  }
}
if {$partitions != 4} {
  fail "found $partitions core_filter instances, expected 4"
}
report_power > [file join $out power.rpt]

# Drop of each net, from the feed points as sources as wide as their strap
set worst 0
set lines {}
foreach {net source_volts} [list VDD $volts VSS 0] {
  set vsrc [file join $out $net.vsrc]
  set channel [open $vsrc w]
  foreach point [dict get $sources $net] {
    lassign $point layer x y
    puts $channel "$x, $y, 1.6, $source_volts"
  }
  close $channel
  set voltages [file join $out $net.voltage.csv]
  analyze_power_grid -net $net -vsrc $vsrc -voltage_file $voltages -error_file [file join $out $net.errors]

  set channel [open $voltages]
  gets $channel
  set drop 0
  set pins 0
  while {[gets $channel line] >= 0} {
    set value [lindex [split $line ,] end]
    if {![string is double -strict $value]} {
      fail "$voltages has an unread line: $line"
    }
    set drop [expr {max($drop, abs($value - $source_volts))}]
    incr pins
  }
  close $channel
  if {!$pins} {
    fail "$voltages lists no pin"
  }
  set percent [expr {100.0 * $drop / $volts}]
  set worst [expr {max($worst, $percent)}]
  lappend lines [format "%s %.2f mV %.3f %% over %d pins" $net [expr {$drop * 1e3}] $percent $pins]
}

set channel [open [file join $out drop.rpt] w]
puts $channel [format "partition power %.3f mW each, from %s" $partition_mw $report_file]
puts $channel "payload macros [dict get $macro_mw fakeregfile_32x46] mW each, $macros macros"
foreach line $lines {
  puts $channel $line
  puts "drop: $line"
}
puts $channel [format "limit %.2f %%" $limit]
close $channel
if {$worst > $limit} {
  fail [format "%.3f %% over the limit of %.2f %%" $worst $limit]
}
puts [format "PASS drop: %.3f %% within the limit of %.2f %%" $worst $limit]
