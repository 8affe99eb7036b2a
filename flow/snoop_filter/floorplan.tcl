# snoop_filter floorplan

# Outline
# Two partitions and the central channel high, twice that wide. The south row
# of partitions sits 0.512 um over the die's edge and the north row at the
# highest multiple of 0.768 um (sixteen M4 and three M6 groups of four
# pitches) that keeps the central channel within 12 um. Both rows then map
# the partition's reserved M6 tracks and M4 pins onto the top's grids, the
# mirrored one because the partition's height is 0.032 um over a multiple of
# four M6 pitches. The north row reaches the die's north edge. The columns
# sit on the M5 pitch, with a 12 um channel between them and a 10 um port
# strip on the east, and the west strip takes the rest.
set partition_master [[ord::get_db] findMaster core_filter]
if {$partition_master eq "NULL"} {
  error "floorplan: the partition's abstract is not loaded"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set partition_width [expr {double([$partition_master getWidth]) / $dbu}]
set partition_height [expr {double([$partition_master getHeight]) / $dbu}]
set channel_limit 12.0
set south_y 0.512
set channel_low [expr {$south_y + $partition_height}]
set north_y [expr {floor(($channel_low + $channel_limit) / 0.768 + 1e-9) * 0.768}]
set die_height [expr {$north_y + $partition_height}]
set die_width [expr {2 * $die_height}]
set column_channel 12.0
set east_x [expr {floor(($die_width - 10.0 - $partition_width) / 0.048 + 1e-9) * 0.048}]
set east_strip [expr {$die_width - $east_x - $partition_width}]
set west_x [expr {$east_x - $column_channel - $partition_width}]

# The rows start one row height over the south edge, so that the first
# rail lies inside the die. The last row ends short of the north edge, and
# the core is taken up to the edge again, so that it holds the north row of
# partitions.
set row_height 0.27
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $row_height $die_width $die_height]
set block [flow_block]
set tech [ord::get_db_tech]
set core [$block getCoreArea]
set core_box [odb::Rect]
$core_box init [$core xMin] [$core yMin] [$core xMax] [expr {round($die_height * $dbu)}]
$block setCoreArea $core_box

# Tracks of the platform; M4 is laid again once the partitions are placed
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Partitions
# Core 0 north-east, core 1 south-east, core 2 north-west and core 3
# south-west. The south row is mirrored (MX), so every partition's south
# edge, with its clock, reset and scan pins, faces the central channel.
set partitions [list \
  u_core_filter0 $east_x $north_y R0 \
  u_core_filter1 $east_x $south_y MX \
  u_core_filter2 $west_x $north_y R0 \
  u_core_filter3 $west_x $south_y MX]

# Reserved M6 tracks: the partition's lie at 0.016 + 0.256 j over its origin
proc on_grid {value step offset} {
  set steps [expr {($value - $offset) / $step}]
  return [expr {abs($steps - round($steps)) < 1e-6}]
}
foreach {name x y orientation} $partitions {
  set first_reserved [expr {$orientation eq "R0" ? $y + 0.016 : $y + $partition_height - 0.016}]
  if {![on_grid $first_reserved 0.256 0.016] || ![on_grid $x 0.048 0]} {
    error "floorplan: $name at ($x $y) $orientation misses the top's M6 or M5 grid"
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  [$block findInst $name] setPlacementStatus FIRM
}
puts [format "floorplan: die %.3f x %.3f um, west strip %.3f um, channels %.3f um (central) and %.3f um (columns),\
  east strip %.3f um" $die_width $die_height $west_x [expr {$north_y - $channel_low}] $column_channel $east_strip]

# M4 tracks
# The router reaches a partition's pin only from a track through its centre.
# The partition starts its M4 tracks 0.016 um over its origin, as its M6
# ones, so that the pins of the upright and the mirrored copies share one
# grid, which the top takes from them.
proc m4_pin_phases {inst} {
  set transform [$inst getTransform]
  set phases {}
  foreach mterm [[$inst getMaster] getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "M4"} {
          continue
        }
        set rect [odb::Rect]
        $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        $transform apply $rect
        lappend phases [expr {(([$rect yMin] + [$rect yMax]) / 2) % 48}]
      }
    }
  }
  return [lsort -unique $phases]
}
set m4_phase [lsort -unique [concat {*}[lmap {name x y orientation} $partitions {m4_pin_phases [$block findInst $name]}]]]
if {[llength $m4_phase] != 1} {
  error "floorplan: the partitions' M4 pins lie on [llength $m4_phase] track phases; the partition's M4 tracks\
    must start 0.016 um over its origin"
}
set m4 [$tech findLayer M4]
odb::dbTrackGrid_destroy [$block findTrackGrid $m4]
set m4_grid [odb::dbTrackGrid_create $block $m4]
$m4_grid addGridPatternX 9 [expr {round($die_width * $dbu - 9) / 36 + 1}] 36
$m4_grid addGridPatternY $m4_phase [expr {(round($die_height * $dbu) - $m4_phase) / 48 + 1}] 48

# Payload macros
# At the west edge, mirrored (MY) so that their pins face the logic, one above
# the other below the central channel. Each pin sits on an M4 track and its
# centre midway between two M5 tracks.
set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
  [find_insts_of fakeregfile_32x46]]
if {[llength $macros] != 2} {
  error "floorplan: expected two fakeregfile_32x46 macros, found [llength $macros]"
}
set macro_width [expr {double([[[lindex $macros 0] getMaster] getWidth]) / $dbu}]
set macro_height [expr {double([[[lindex $macros 0] getMaster] getHeight]) / $dbu}]
set macro_x [expr {1.08 + fmod(0.036 - fmod(1.08 + $macro_width - 0.012, 0.048) + 0.048, 0.048)}]
set macro_gap 1.2
set macro_phase [expr {($m4_phase - 12) / double($dbu)}]
set macro_low [expr {round((44.0 - $macro_phase) / 0.048) * 0.048 + $macro_phase}]
set macro_y {}
foreach macro $macros {
  lappend macro_y [format %.3f [expr {$macro_low + [llength $macro_y] * \
    (round(($macro_height + $macro_gap) / 0.048) * 0.048)}]]
}
foreach macro $macros y $macro_y {
  place_macro -macro_name [$macro getName] -location [list [format %.3f $macro_x] $y] -orientation MY -exact
  $macro setPlacementStatus FIRM
}
set macro_top [expr {[lindex $macro_y end] + $macro_height}]

# Placement blockages
# The partitions are hard macros: standard cells go only in the strips and
# channels. The channels and the east strip are for wires, so the global
# placer keeps the top's logic out of them, which else gathers in the central
# channel near the east partitions' hub pins and overflows it. Soft blockages
# still take the clock tree's and the repairs' buffers.
foreach {name x y orientation} $partitions {
  create_blockage -region [list $x $y [expr {$x + $partition_width}] [expr {$y + $partition_height}]]
}
create_blockage -soft -region [list $west_x $channel_low $die_width $north_y]
create_blockage -soft -region [list [expr {$west_x + $partition_width}] 0 $east_x $die_height]
create_blockage -soft -region [list [expr {$east_x + $partition_width}] 0 $die_width $die_height]

# Pins
# clk_mesh enters the west edge at the height of the central channel, the
# mesh ports and straps along the rest of the west edge clear of the payload
# macros, the ring on the north edge over the ring node and scan on the south
# edge, both within the west strip. The east ports are placed on their own
# further down.
set clock_y [expr {round((($channel_low + $north_y) / 2 - $m4_phase / double($dbu)) / 0.048) * 0.048 \
  + $m4_phase / double($dbu)}]
place_pin -pin_name clk_mesh -layer M4 -location [list 0.042 $clock_y] -force_to_die_boundary
set_io_pin_constraint -pin_names [get_ports {mesh_* cluster_number* rst_mesh_n}] -region left:2-[expr {round($die_height - 2)}]
set_io_pin_constraint -pin_names [get_ports {ring_* clk_ring rst_ring_n}] -region top:2-[expr {round($west_x - 2)}]
set_io_pin_constraint -pin_names [get_ports scan_*] -region bottom:2-[expr {round($west_x - 2)}]

# East ports
# Each core's L2 ports face the corridor of its row, so that no wire has to
# change height in the 10 um east strip, whose vertical tracks would not hold
# two buses doing so. A core of the east column has its ports on M4 exactly
# in line with its own pins. A core of the west column has its ports on M6,
# in the order of its pins, on free tracks of the corridor that carries its
# bus, and its wires change to its M4 pins in the channel between the
# columns. A free track is neither a reserved one nor one of the M6 straps
# (the first and third of every eighth group of four, see the power grid).
# The ports take at most two tracks of each group of four and spread over
# the whole height of the corridor, so that no gcell row of the global
# router gets more wires than it holds, and so that many of the wires cross
# the channel between the columns clear of the east partition's hub pins,
# which face the west partition's L2 pins there.
set corridor_low 0
foreach box [$partition_master getObstructions] {
  if {[[$box getTechLayer] getName] eq "M6"} {
    set corridor_low [expr {max($corridor_low, double([$box yMax]) / $dbu)}]
  }
}
if {!$corridor_low} {
  error "floorplan: the partition's abstract has no M6 obstruction below its corridor"
}

# Free M6 tracks of the corridor over the east partition of a row, half a
# micron inside its edges
proc corridor_tracks {y orientation} {
  global partition_height corridor_low
  if {$orientation eq "R0"} {
    set low [expr {$y + $corridor_low + 0.5}]
    set high [expr {$y + $partition_height - 0.5}]
  } else {
    set low [expr {$y + 0.5}]
    set high [expr {$y + $partition_height - $corridor_low - 0.5}]
  }
  set tracks {}
  for {set k [expr {int(ceil(($low - 0.016) / 0.064))}]} {0.016 + 0.064 * $k <= $high} {incr k} {
    set strap_group [expr {$k % 32 < 4}]
    if {$k % 4 != 0 && ($strap_group ? $k % 4 == 2 : $k % 4 != 2)} {
      lappend tracks [expr {0.016 + 0.064 * $k}]
    }
  }
  return $tracks
}

# Each L2 port with the centre of the partition pin that it is wired to
set east_ports {}
foreach bterm [$block getBTerms] {
  if {![string match l2_* [$bterm getName]]} {
    continue
  }
  set iterm [lindex [[$bterm getNet] getITerms] 0]
  set inst [$iterm getInst]
  lassign [$iterm getAvgXY] found x y
  dict lappend east_ports [$inst getName] [list [$bterm getName] [expr {double($y) / $dbu}]]
}
foreach {name x y orientation} $partitions {
  if {![dict exists $east_ports $name]} {
    error "floorplan: no L2 port reaches $name"
  }
}

set east_count 0
foreach {name x y orientation} $partitions {
  set ports [lsort -real -index 1 [dict get $east_ports $name]]
  if {$x == $east_x} {
    foreach port $ports {
      lassign $port port_name pin_y
      place_pin -pin_name $port_name -layer M4 -location [list $die_width $pin_y] -force_to_die_boundary
      incr east_count
    }
    continue
  }

  # West column: the row's east partition gives the corridor
  set tracks [corridor_tracks $y $orientation]
  set count [llength $ports]
  if {$count > [llength $tracks]} {
    error "floorplan: the corridor of the row of $name has too few free M6 tracks for its L2 ports"
  }
  set picked {}
  for {set i 0} {$i < $count} {incr i} {
    lappend picked [lindex $tracks [expr {$count > 1 ? round($i * ([llength $tracks] - 1) / double($count - 1)) : 0}]]
  }
  foreach port $ports track $picked {
    place_pin -pin_name [lindex $port 0] -layer M6 -location [list $die_width $track] -force_to_die_boundary
    incr east_count
  }
}
puts "floorplan: $east_count east ports in line with their partitions' pins and corridors"

# The M5 straps of the power grid run to the north edge, so the ring pins
# there keep clear of each pair of them
set m5_straps {offset 1.428 width 0.12 spacing 0.072 pitch 2.88}
set strap_excludes {}
for {set x [dict get $m5_straps offset]} {$x < $west_x} {set x [expr {$x + [dict get $m5_straps pitch]}]} {
  set low [expr {$x - [dict get $m5_straps width] / 2 - 0.15}]
  set high [expr {$x + [dict get $m5_straps spacing] + 1.5 * [dict get $m5_straps width] + 0.15}]
  lappend strap_excludes -exclude [format "top:%.3f-%.3f" $low $high]
}
place_pins -hor_layers {M4 M6} -ver_layers M5 -min_distance 2 -min_distance_in_tracks \
  -exclude left:[expr {floor($macro_low - 2)}]-[expr {ceil($macro_top + 2)}] {*}$strap_excludes

# The chip's floorplan holds the block's pins where release 1.4 has them,
# so every pin goes back to its place in that release's abstract; the pin
# placer follows the netlist, and moved 389 of them in top run 18. A level
# may keep the ports that match recorded_pins_keep where they were placed
# above, and list the others.
if {![info exists recorded_pins_keep]} {
  set recorded_pins_keep {}
}
place_recorded_pins $::env(PIN_LIST) $recorded_pins_keep

# Reserved tracks
# One M7 track in four, from the first, is kept for the chip's mesh wiring
# over the whole die, and over each partition one M6 track in four, on the
# partition's own reserved tracks. Each is blocked one track wide.
set m7_pitch 0.064
set track_width 0.032
for {set x 0.016} {$x < $die_width} {set x [expr {$x + 4 * $m7_pitch}]} {
  create_obstruction -region [list [expr {$x - $track_width / 2}] 0 [expr {$x + $track_width / 2}] $die_height] -layer M7
}
set m6_pitch 0.064
foreach {name x y orientation} $partitions {
  set first [expr {0.016 + ceil(($y - 0.016) / (4 * $m6_pitch)) * 4 * $m6_pitch}]
  for {set track $first} {$track < $y + $partition_height} {set track [expr {$track + 4 * $m6_pitch}]} {
    create_obstruction -region [list $x [expr {$track - $track_width / 2}] [expr {$x + $partition_width}] \
      [expr {$track + $track_width / 2}]] -layer M6
  }
}

# Taps
# One every 25 um in each row; the rows stop 2.16 um short of the partitions
# and the macros
tapcell -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -distance 25 -halo_width_x 2.16 -halo_width_y 0.54

# East port buffers
# Each L2 port is wired straight to its partition's pin. For cores 0 and 1
# that is a short wire across the east strip. For cores 2 and 3 it runs over
# the corridor of core 0 or 1, where a buffer has no row to stand on: repairs
# would legalize it into a channel and lengthen the wire they meant to mend.
# Every east port therefore gets one buffer in the east strip, fixed beside
# it. For cores 2 and 3 a BUFx12f drives an input's corridor wire, and a
# BUFx6f takes an output's from the partition's own buffer. For cores 0 and 1
# a BUFx4 is enough, and the buffer that the placement stage would put on
# the port could land on the far side of the partition, since the strip is
# closed to the global placer. The wire to the partition and its buffer are
# kept as they are, and the stub to the port is left to the repairs.
set port_buffer_masters [dict create \
  far [list INPUT [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R] OUTPUT [[ord::get_db] findMaster BUFx6f_ASAP7_75t_R]] \
  near [list INPUT [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] OUTPUT [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]]]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set strip_left [expr {round(($east_x + $partition_width) * $dbu)}]

# Free spans of the east strip's rows, from the east, less what stands there
set strip_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] < $strip_left} {
    continue
  }
  set taken {}
  foreach inst [$block getInsts] {
    set inst_box [$inst getBBox]
    if {[$inst_box yMin] == [$box yMin] && [$inst_box xMax] > [$box xMin] && [$inst_box xMin] < [$box xMax]} {
      lappend taken [list [$inst_box xMin] [$inst_box xMax]]
    }
  }
  lappend strip_rows [list $row [$box yMin] [$box xMin] [$box xMax] $taken]
}
if {![llength $strip_rows]} {
  error "floorplan: the east strip has no rows"
}

# The first free place from the east in the row nearest to y
proc place_in_strip {inst y} {
  global strip_rows site_width
  set width [[$inst getMaster] getWidth]
  set order [lsort -integer -index 1 [lmap entry $strip_rows {list $entry [expr {abs([lindex $entry 1] - $y)}]}]]
  foreach pair $order {
    lassign [lindex $pair 0] row row_y row_left row_right taken
    set x [expr {$row_right - $width - $site_width}]
    set x [expr {$row_left + (($x - $row_left) / $site_width) * $site_width}]
    while {$x >= $row_left + $site_width} {
      set clash 0
      foreach span $taken {
        if {$x < [lindex $span 1] + $site_width && $x + $width + $site_width > [lindex $span 0]} {
          set clash 1
          set x [expr {$row_left + (([lindex $span 0] - $width - $site_width - $row_left) / $site_width) * $site_width}]
          break
        }
      }
      if {!$clash} {
        $inst setOrient [$row getOrient]
        $inst setLocation $x $row_y
        $inst setPlacementStatus FIRM
        set index [lsearch -exact -index 0 $strip_rows $row]
        lset strip_rows $index 4 [concat $taken [list [list $x [expr {$x + $width}]]]]
        return
      }
    }
  }
  error "floorplan: no room in the east strip for [$inst getName]"
}

set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {![string match l2_* [$bterm getName]] || $net eq "NULL"} {
    continue
  }
  set iterms [$net getITerms]
  set partition_pin [lindex $iterms 0]
  if {[llength $iterms] != 1 || [[$partition_pin getInst] getMaster] ne $partition_master} {
    error "floorplan: [$bterm getName] does not go straight to a partition pin"
  }
  set reach [expr {[[[$partition_pin getInst] getBBox] xMin] >= round($east_x * $dbu) ? "near" : "far"}]
  set direction [$bterm getIoType]
  set name [string map {[ _ ] {}} [$bterm getName]]
  set buffer [odb::dbInst_create $block [dict get $port_buffer_masters $reach $direction] port_buffer_$name]
  # The port's net keeps the port's name, and the wire to the partition
  # takes a new one
  $net rename port_wire_$name
  set stub [odb::dbNet_create $block [$bterm getName]]
  $bterm disconnect
  $bterm connect $stub
  if {$direction eq "INPUT"} {
    [$buffer findITerm A] connect $stub
    [$buffer findITerm Y] connect $net
  } else {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $stub
  }
  $net setDoNotTouch 1
  $buffer setDoNotTouch 1
  set pin_box [$bterm getBBox]
  place_in_strip $buffer [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  incr port_buffers
}
puts "floorplan: $port_buffers port buffers fixed in the east strip"
