# Synthesis of one level. tools.mk passes the settings as key and value pairs:
#   top, out, sdc, sdc_dir, files, libs, macro_libs, lefs, dont_use, blackbox, threads

array set option {blackbox {} sdc_dir {} threads 4}
foreach {key value} $argv {
  set option($key) $value
}
set out $option(out)
file mkdir $out

set_thread_count $option(threads)

# Libraries: the first sets the units, so the macros come last
read_liberty {*}$option(libs) {*}$option(macro_libs)
set_dont_use $option(dont_use)
read_lef {*}$option(lefs)
flow_source $env(PLATFORM_DIR)/setRC.tcl

# One tie cell for each constant output, so that scan stitching can take
# the tied scan outputs off without touching other nets
set_tie_cells -per_port

# Registers pair by name with the RTL and keep its polarity, so that the
# equivalence and RTL checks can follow every one of them
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top $option(top) {*}$option(files)
if {$option(blackbox) ne ""} {
  read_rtl -blackbox $option(blackbox)
}
if {$option(sdc_dir) ne ""} {
  read_sdc -read_dir $option(sdc_dir) $option(sdc)
} else {
  read_sdc $option(sdc)
}

# The scan twin that replaces each flop after the floorplan needs about 20 ps
# more setup on D at SS than DFFHQN, so the registers are built with that margin now
set_path_margin 20 -to [all_registers -data_pins]

synthesize -stages $out/stages

write_netlist $out/synth.v
report_results > $out/results.txt
report_estimate > $out/estimate.txt
report_cell_usage > $out/cell_usage.txt

# Cell counts: total, flops, clock gates and threshold voltage
array set count {total 0 flops 0 clock_gates 0 macros 0 blocks 0 LVT 0 RVT 0 SLVT 0}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[lsearch -exact $option(blackbox) $master] >= 0} {
    incr count(blocks)
    continue
  }
  if {[string match fakeregfile_* $master]} {
    incr count(macros)
    continue
  }
  incr count(total)
  if {[string match DFF* $master] || [string match SDF* $master]} {
    incr count(flops)
  }
  if {[string match ICG* $master]} {
    incr count(clock_gates)
  }
  switch -glob -- $master {
    *_ASAP7_75t_SL { incr count(SLVT) }
    *_ASAP7_75t_L  { incr count(LVT) }
    *_ASAP7_75t_R  { incr count(RVT) }
  }
}
set report [open $out/cell_counts.txt w]
puts $report "level        $option(top)"
puts $report "cells        $count(total)"
puts $report "flops        $count(flops)"
puts $report "clock_gates  $count(clock_gates)"
puts $report "macros       $count(macros)"
if {$option(blackbox) ne ""} {
  puts $report "blocks       $count(blocks)"
}
foreach vt {LVT RVT SLVT} {
  set share [expr {$count(total) ? 100.0 * $count($vt) / $count(total) : 0.0}]
  puts $report [format "%-12s %d (%.1f%%)" $vt $count($vt) $share]
}
close $report
