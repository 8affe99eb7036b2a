# snoop_filter clock tree

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set block [flow_block]

# Sinks off the register tree
# The payload macros would join the partitions on an early tree and need hold
# buffers on every input, so their clock pins come off clk_mesh before the tree
# is built and join the register tree beside its nearest leaf after it. The
# partitions' clock pins come off too and get a trunk of their own, because
# the tree builder balances the top's registers against a partition's latest
# sink, which leaves the partition's registers on average far ahead of the
# top's.
set macro_clock_pins {}
foreach macro [find_insts_of fakeregfile_32x46] {
  foreach pin_name {rclk wclk} {
    set iterm [$macro findITerm $pin_name]
    lappend macro_clock_pins $iterm
    $iterm disconnect
  }
}
set partition_clock_pins {}
foreach inst [find_insts_of core_filter] {
  set iterm [$inst findITerm clk_mesh]
  lappend partition_clock_pins $iterm
  $iterm disconnect
}

# Clock gate copies
# Synthesis gives each enable one clock gate, and the flops behind some gates
# spread over much of the west strip: the 68 flops of a miss buffer entry
# span about 35 x 55 um. The tree builder hangs a buffer tree under each gate
# at its flops' centre, where the trees of all sixteen entries then start, and
# their trunks fill M6 and M7 there and spill onto M5. Such a gate is copied
# once for every group of its flops that one leaf of the tree would take, and
# each copy stands at its group's centre, so that the gated nets stay short
# and the register tree carries the clock across the strip.
set group_size 20
set leaf_span [expr {15.0 * $dbu}]

# Points {item x y} in count groups by nearest centre, starting from centres
# spread along the longer side
proc location_groups {points count} {
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -real -index $axis $points]
  set centres {}
  for {set i 0} {$i < $count} {incr i} {
    set point [lindex $sorted [expr {int(($i + 0.5) * [llength $sorted] / $count)}]]
    lappend centres [lrange $point 1 2]
  }
  for {set round 0} {$round < 12} {incr round} {
    set groups [lrepeat [llength $centres] {}]
    foreach point $points {
      lassign $point item x y
      set best 0
      set best_distance ""
      set index 0
      foreach centre $centres {
        set distance [expr {hypot($x - [lindex $centre 0], $y - [lindex $centre 1])}]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      lset groups $best [concat [lindex $groups $best] [list $point]]
    }
    set groups [lsearch -all -inline -not -exact $groups {}]
    set centres [lmap group $groups {
      list [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / double([llength $group])}] \
        [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 2}]] / double([llength $group])}]
    }]
  }
  return [list $groups $centres]
}

proc group_span {group} {
  set xs [lmap point $group {lindex $point 1}]
  set ys [lmap point $group {lindex $point 2}]
  return [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs],
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
}

set gate_copies 0
set copied_gates 0
foreach gate [find_insts_of ICG*] {
  set gated [[$gate findITerm GCLK] getNet]
  if {$gated eq "NULL"} {
    continue
  }
  set points {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend points [list $iterm $x $y]
    }
  }
  if {[llength $points] <= $group_size && [group_span $points] <= $leaf_span} {
    continue
  }

  # The fewest groups that each fit one leaf of the tree
  set count [expr {int(ceil([llength $points] / double($group_size)))}]
  while 1 {
    lassign [location_groups $points $count] groups centres
    set widest [tcl::mathfunc::max {*}[lmap group $groups {group_span $group}]]
    if {$widest <= $leaf_span || $count * 4 >= [llength $points]} {
      break
    }
    incr count
  }

  # The gate keeps the first group, and each other group gets a copy wired
  # to the same clock, enable and test enable
  set master [$gate getMaster]
  set index 0
  foreach group $groups centre $centres {
    if {$index == 0} {
      set inst $gate
    } else {
      set inst [odb::dbInst_create $block $master "[$gate getName]_copy$index"]
      set net [odb::dbNet_create $block "[$gated getName]_copy$index"]
      $net setSigType CLOCK
      foreach iterm [$gate getITerms] {
        set pin_name [[$iterm getMTerm] getName]
        if {[$iterm isOutputSignal]} {
          [$inst findITerm $pin_name] connect $net
        } elseif {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
          [$inst findITerm $pin_name] connect [$iterm getNet]
        }
      }
      foreach point $group {
        set sink [lindex $point 0]
        $sink disconnect
        $sink connect $net
      }
      incr gate_copies
    }
    lassign $centre x y
    $inst setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    incr index
  }
  incr copied_gates
}
global_connect
detailed_placement
puts "clock: $copied_gates clock gates copied $gate_copies times for their flops' groups"

# Register tree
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
# clk_mesh, closest to the macro. Each macro's two clock pins take 50 fF, as
# much as a leaf's flops, so they get a leaf buffer of their own beside
# them, driven from the same branch as the nearest leaf. They are then
# clocked with that leaf's flops, and the flops keep their slew.
set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} {
    continue
  }
  set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  set net [$output getNet]
  foreach load [$net getITerms] {
    set load_inst [$load getInst]
    if {[[$load getMTerm] getName] eq "CLK" && [string match SDF* [[$load_inst getMaster] getName]] &&
        [clock_source $net] eq "clk_mesh"} {
      lappend leaves [list [$inst getLocation] [[$inst findITerm A] getNet]]
      break
    }
  }
}
if {![llength $leaves]} {
  error "clock: no leaf buffer of the clk_mesh register tree"
}
foreach macro [find_insts_of fakeregfile_32x46] {
  set pins [lmap iterm $macro_clock_pins {expr {[$iterm getInst] eq $macro ? $iterm : [continue]}}]
  lassign [[lindex $pins 0] getAvgXY] found x y
  set nearest ""
  set distance ""
  foreach leaf $leaves {
    lassign $leaf location branch
    set d [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
    if {$distance eq "" || $d < $distance} {
      set distance $d
      set nearest $branch
    }
  }
  set name [$macro getName]_clock
  set leaf [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R] $name]
  set net [odb::dbNet_create $block ${name}_output]
  $net setSigType CLOCK
  [$leaf findITerm A] connect $nearest
  [$leaf findITerm Y] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }
  $leaf setLocation [expr {$x + $dbu}] $y
  $leaf setPlacementStatus PLACED
}
global_connect
detailed_placement
repair_clock_nets

# Partition trunk
# From a root buffer at the port, clk_mesh runs along the central channel to
# the middle between the two columns' clock pins and splits there, east and
# west by equal lengths, to a tap under each column. A tap drives the clock
# pins of the two partitions that face each other across the channel.
# Repeaters stand at most 200 um apart, since each stage costs about 40 ps
# at the slow corner and the wire between them only a few.
set trunk_step [expr {200.0 * $dbu}]
set clock_net [[$block findBTerm clk_mesh] getNet]
set rows [$block getRows]
set site_width [[[lindex $rows 0] getSite] getWidth]

set pin_x {}
set channel_edges {}
foreach iterm $partition_clock_pins {
  lassign [$iterm getAvgXY] found x y
  dict lappend pin_x [expr {round($x)}] $iterm
  lappend channel_edges $y
}
if {[dict size $pin_x] != 2} {
  error "clock: the partitions' clock pins do not stand in two columns"
}
set channel_y [expr {([tcl::mathfunc::min {*}$channel_edges] + [tcl::mathfunc::max {*}$channel_edges]) / 2}]
lassign [lsort -integer [dict keys $pin_x]] west_pin_x east_pin_x
set middle_x [expr {($west_pin_x + $east_pin_x) / 2}]

# A buffer of the trunk at (x, y), legalized later, driving a new clock net
set trunk_cells {}
set trunk_nets {}
proc trunk_buffer {name master_name x y input} {
  global block rows site_width trunk_cells trunk_nets
  set row [lindex $rows 0]
  foreach candidate $rows {
    set box [$candidate getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x < [$box xMax]} {
      set row $candidate
      break
    }
  }
  set box [$row getBBox]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set net [odb::dbNet_create $block ${name}_output]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setOrient [$row getOrient]
  $inst setLocation [expr {[$box xMin] + ($x - [$box xMin]) / $site_width * $site_width}] [$box yMin]
  $inst setPlacementStatus PLACED
  lappend trunk_cells $name
  lappend trunk_nets ${name}_output
  return $net
}

set start_x [expr {round(1.5 * $dbu)}]
set segments [expr {int(ceil(($middle_x - $start_x) / $trunk_step))}]
set net [trunk_buffer clock_trunk_root BUFx16f_ASAP7_75t_R $start_x $channel_y $clock_net]
for {set i 1} {$i <= $segments} {incr i} {
  set x [expr {round($start_x + $i * ($middle_x - $start_x) / double($segments))}]
  set net [trunk_buffer clock_trunk_$i BUFx16f_ASAP7_75t_R $x $channel_y $net]
}
foreach {side x} [list west $west_pin_x east $east_pin_x] {
  set tap [trunk_buffer clock_tap_$side BUFx12f_ASAP7_75t_R $x $channel_y $net]
  foreach iterm [dict get $pin_x $x] {
    $iterm connect $tap
  }
}
global_connect
detailed_placement
puts "clock: partition trunk of [llength $trunk_cells] buffers, split at x [format %.1f [expr {double($middle_x) / $dbu}]] um"

# Balance
# The partition's registers are clocked its mean latency after its pin, and
# the top's registers are brought to that mean: delay buffers in front of the
# register tree's root if they are early, or in front of the partition pins
# if they are late. A partition pin may take delay only as long as its latest
# sink stays 10 ps inside the insertion delay limit of 595 ps. The
# partition's arrivals come with its views.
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
set delay_cell BUFx4_ASAP7_75t_R
set fine_cell BUFx2_ASAP7_75t_R

# Sign-off of the top reads the partition pins 25 ps later than the
# placement estimate here (219.7 against 194.6 ps in top run 14), so the
# partition side of the balance carries 25 ps. The top's registers then aim
# 15 ps after the partitions' mean, which centres the flat spread: in top
# run 17 the top's earliest sink stood 36 ps before its mean and a
# partition's latest 53 ps after theirs, and the flat skew read 97.2 ps.
# A level that sources this file may set its own allowance first.
if {![info exists routed_allowance]} {
  set routed_allowance [expr {25.0 + 15.0}]
}

proc pin_arrival {pin corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 1 $pin }
  if {![regexp {\(clk_mesh \^\) r ([\d.]+):([\d.]+)} $text -> early late]} {
    error "clock: no clk_mesh arrival at [get_full_name $pin]"
  }
  return [list $early $late]
}

proc partition_arrivals {} {
  global partition_clock_pins
  set means {}
  set latest 0
  foreach iterm $partition_clock_pins {
    lassign [pin_arrival [get_pins [[$iterm getInst] getName]/clk_mesh] slow] early late
    lappend means [expr {($early + $late) / 2}]
    set latest [expr {max($latest, $late)}]
  }
  return [list [expr {[tcl::mathop::+ {*}$means] / [llength $means]}] $latest]
}

# One delay cell in front of the register tree's root, or in front of the
# partition trunk's root
proc add_delay {side master} {
  global clock_net channel_y dbu block
  set location [list 2.0 [expr {double($channel_y) / $dbu}]]
  if {$side eq "registers"} {
    set loads [lmap iterm [$clock_net getITerms] {expr {[$iterm isInputSignal] &&
      [[$iterm getInst] getName] ne "clock_trunk_root" ? [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] : [continue]}}]
    insert_buffer -buffer_cell $master -load_pins $loads -location $location \
      -buffer_name register_clock_delay -net_name register_clock_delay
  } else {
    insert_buffer -buffer_cell $master -load_pins [get_pins clock_trunk_root/A] -location $location \
      -buffer_name partition_clock_delay -net_name partition_clock_delay
  }
  foreach net [$block getNets] {
    if {[string match *_clock_delay* [$net getName]]} {
      $net setSigType CLOCK
    }
  }
  estimate_parasitics -placement
}

set ::clock_tree_built 1
estimate_parasitics -placement
lassign [partition_arrivals] pin_mean pin_latest
set top_mean [mean_clock_arrival clk_mesh slow]
puts [format "clock: partition pins at %.1f ps (late %.1f), top registers at %.1f ps, partition registers at %.1f ps" \
  $pin_mean $pin_latest $top_mean [expr {$pin_mean + $partition_mean + $routed_allowance}]]

# The side that is early takes whole delay cells while the gap is at least
# one cell's delay, and then one smaller cell if 8 ps or more remain.
# A partition pin may take delay only while its latest sink stays 10 ps
# inside the insertion delay limit of 595 ps.
set registers_early [expr {$pin_mean + $partition_mean + $routed_allowance > $top_mean}]
set side [expr {$registers_early ? "registers" : "partitions"}]
set step ""
set added 0
set fine 0
while {$added < 16} {
  set gap [expr {abs($pin_mean + $partition_mean + $routed_allowance - $top_mean)}]
  if {$gap < 8.0} {
    break
  }
  set master [expr {$step ne "" && $gap < $step ? $fine_cell : $delay_cell}]
  if {!$registers_early && $insertion_limit - 10 - $partition_latest - $pin_latest - $routed_allowance <
      ($step eq "" ? 35.0 : $step)} {
    break
  }
  set before [expr {$registers_early ? $top_mean : $pin_mean}]
  add_delay $side $master
  lassign [partition_arrivals] pin_mean pin_latest
  set top_mean [mean_clock_arrival clk_mesh slow]
  set moved [expr {$registers_early ? $top_mean - $before : $pin_mean - $before}]
  if {$master eq $fine_cell} {
    set fine 1
    break
  }
  if {$step eq ""} {
    set step $moved
  }
  incr added
  if {($pin_mean + $partition_mean + $routed_allowance > $top_mean) != $registers_early} {
    break
  }
}
detailed_placement
foreach name $trunk_cells {
  [$block findInst $name] setPlacementStatus FIRM
}
set_dont_touch [get_cells $trunk_cells]
set_dont_touch [get_nets $trunk_nets]
puts [format "clock: %d delay buffers and %d smaller; partition pins at %.1f ps (late %.1f, latest sink %.1f), top registers at %.1f ps,\
  partition registers at %.1f ps" $added $fine $pin_mean $pin_latest [expr {$pin_latest + $partition_latest}] $top_mean \
  [expr {$pin_mean + $partition_mean + $routed_allowance}]]
