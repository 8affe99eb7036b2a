# snoop_filter clock tree

# The partitions are the clk_mesh sinks whose models carry their own tree's
# insertion delay, so the tree builder clocks their pins that much ahead of
# the top's registers. The payload macros would join the partitions on that
# early tree and need hold buffers on every input, so their clock pins come
# off clk_mesh before the tree is built and go onto the nearest leaf of the
# register tree after it.
set macro_clock_pins {}
foreach macro [find_insts_of fakeregfile_32x46] {
  foreach pin_name {rclk wclk} {
    set iterm [$macro findITerm $pin_name]
    lappend macro_clock_pins $iterm
    $iterm disconnect
  }
}

# Skew is held to the top's 50 ps share of the flat budget
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_R \
  -buf_list {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R} \
  -sink_clustering_max_diameter 15 -sink_clustering_size 20 -max_skew 50

# The clock port behind a clock net, through the tree's buffers and gates
proc clock_source {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" &&
      [[$iterm getMTerm] getName] in {A CLK} ? $iterm : [continue]}}] 0]
    if {$input eq ""} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Nearest leaf: the tree buffer, among those that drive flop clock pins of
# clk_mesh, closest to the macro's clock pins
set leaves {}
foreach inst [[flow_block] getInsts] {
  if {![string match clkbuf* [$inst getName]]} {
    continue
  }
  set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  set net [$output getNet]
  foreach load [$net getITerms] {
    set load_inst [$load getInst]
    if {[[$load getMTerm] getName] eq "CLK" && [string match SDF* [[$load_inst getMaster] getName]] &&
        [clock_source $net] eq "clk_mesh"} {
      lappend leaves [list [$inst getLocation] $net]
      break
    }
  }
}
if {![llength $leaves]} {
  error "clock: no leaf buffer of the clk_mesh register tree"
}
foreach iterm $macro_clock_pins {
  lassign [$iterm getAvgXY] found x y
  set nearest ""
  set distance ""
  foreach leaf $leaves {
    lassign $leaf location net
    set d [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
    if {$distance eq "" || $d < $distance} {
      set distance $d
      set nearest $net
    }
  }
  $iterm connect $nearest
}
repair_clock_nets

# Partition clock pins
# The tree builder clocks each partition's pin early by the slowest path of
# the partition's own tree, which leaves the partition's registers on
# average ahead of the top's, and the east and hub paths into the partitions
# short of time. Delay buffers in front of each pin bring the mean of the
# partition's registers towards the mean of the top's at the slow corner,
# as far as the insertion delay limit of 595 ps at the partition's latest
# sink allows, less 10 ps. The partition's arrivals come with its views.
set partition_mean ""
set channel [open $::env(PARTITION_CLOCK_SLOW)]
foreach line [split [read $channel] \n] {
  if {[lindex $line 0] eq "clk_mesh"} {
    lassign $line clock partition_mean partition_latest
  }
}
close $channel
if {$partition_mean eq ""} {
  error "clock: $::env(PARTITION_CLOCK_SLOW) gives no clk_mesh arrival"
}
set insertion_limit 595.0

proc pin_arrival {pin corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 1 $pin }
  if {![regexp {\(clk_mesh \^\) r ([\d.]+):([\d.]+)} $text -> early late]} {
    error "clock: no clk_mesh arrival at [get_full_name $pin]"
  }
  return [list $early $late]
}

set ::clock_tree_built 1
estimate_parasitics -placement
set top_mean [mean_clock_arrival clk_mesh slow]
set delay_cell BUFx4_ASAP7_75t_R
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach inst [find_insts_of core_filter] {
  set pin [get_pins [$inst getName]/clk_mesh]
  lassign [pin_arrival $pin slow] early late
  set start [expr {($early + $late) / 2}]
  set added 0
  while {$added < 8} {
    lassign [pin_arrival $pin slow] early late
    set gap [expr {$top_mean - $partition_mean - ($early + $late) / 2}]
    set room [expr {$insertion_limit - 10 - $partition_latest - $late}]
    if {min($gap, $room) < 20} {
      break
    }
    lassign [[$inst findITerm clk_mesh] getAvgXY] found x y
    insert_buffer -buffer_cell $delay_cell -load_pins $pin \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name [$inst getName]_clock_delay -net_name [$inst getName]_clock_delay
    [[$inst findITerm clk_mesh] getNet] setSigType CLOCK
    incr added
    estimate_parasitics -placement
  }
  lassign [pin_arrival $pin slow] early late
  puts [format "clock: %s pin at %.1f ps, %d delay buffers, now %.1f ps (late %.1f); top mean %.1f, partition mean %.1f, latest %.1f" \
    [$inst getName] $start $added [expr {($early + $late) / 2}] $late $top_mean $partition_mean $partition_latest]
}
