# core_filter floorplan

# Outline
# The core is 2288 sites by 303 rows, 123.552 by 81.81 um, sized for 48% of
# the routed cells, spares, taps and macros at close to 1.5:1. The die height is
# 0.032 um over a multiple of four M6 pitches and 0.288 um over a multiple of
# 0.768 um (four M6 and sixteen M4 pitches), so the reserved M6 tracks and the
# M4 pins of the mirrored south row land on the top's grids. That allows a
# height in steps of 1.536 um only, and the width makes up the area. The east
# edge of the rows falls between two pairs of M5 straps, since a strap on the
# edge would put its M6 via pads outside the strap pins. The die width is on
# the M5 pitch, which keeps the top's columns on its M5 tracks.
set core_width [expr {2288 * 0.054}]
set core_height [expr {303 * 0.27}]
set core_x 1.08
set core_y 1.08
set die_width 125.712
set die_height 84.000
set core_top [expr {$core_y + $core_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x $core_y [expr {$core_x + $core_width}] $core_top]

# Tracks
# The platform's, but M4 starts at 0.016 um like M6, so that both grids keep
# their offset in a copy mirrored about the die's height (MX). The top uses
# the same M4 grid.
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set tech [ord::get_db_tech]
odb::dbTrackGrid_destroy [[flow_block] findTrackGrid [$tech findLayer M4]]
make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.016 -y_pitch 0.048

# Count table banks
# Two mirrored pairs under the north edge, centred on the core's quarter lines.
# In each pair the west bank is flipped (MY), so both banks' pins face the
# channel between them. The channel takes the banks' input registers, the read
# data select and about five hold buffers per bank input. A bank's pins lie
# 0.012 um over a multiple of the M4 pitch from its bottom edge, so the banks
# stand a few nm above the rows (16 nm here), the least that puts every pin on
# an M4 track. The core's north edge is raised with them. In x, each
# pin sits midway between two M5 tracks: a pin centred on an M5 track is
# reached by a via, whose minimum-area patch runs into the bank's own M4
# supply bars. No M4 track across the wires' direction may pass through the
# pins either: the router then ends the pin's wire on that track, and its
# end-of-line keepout breaks against the bank's M4 obstruction.
set bank_width 8.36
set bank_height 33.6
set bank_channel 15.0
set bank_lift [expr {((4 - round(($core_top - $bank_height) * 1000)) % 48 + 48) % 48 / 1000.0}]
set bank_y [expr {$core_top + $bank_lift - $bank_height}]
set dbu [$tech getDbUnitsPerMicron]
set core_area [[flow_block] getCoreArea]
set raised_core [odb::Rect]
$raised_core init [$core_area xMin] [$core_area yMin] [$core_area xMax] [expr {round(($core_top + $bank_lift) * $dbu)}]
[flow_block] setCoreArea $raised_core
set banks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
  [find_insts_of fakeregfile_128x64]]
if {[llength $banks] != 4} {
  error "floorplan: expected four fakeregfile_128x64 banks, found [llength $banks]"
}
# M5 straps, in pairs of VSS and VDD (pdn.tcl)
set m5_strap_width 0.12
set m5_strap_spacing 0.072
set m5_strap_pitch 2.88
set m5_strap_offset 1.428

# A strap that crosses a bank's pin edge meets the bank's M4 supply bars
# there, and the via of the two lands 25 nm from the pins beside the bars,
# under M4's 40 nm spacing (partition run 13, bank 2, found by the top's
# sign-off DRC). A bank stands where every strap over it ends at least
# 0.1 um inside its pins, or passes at least 40 nm outside the bank.
proc straps_clear {pin_low pin_high inside} {
  global core_x m5_strap_width m5_strap_spacing m5_strap_pitch m5_strap_offset
  set first [expr {int(floor(($pin_low - 1.0 - $core_x - $m5_strap_offset) / $m5_strap_pitch))}]
  for {set k $first} {$k <= $first + 2} {incr k} {
    foreach shift [list 0 [expr {$m5_strap_width + $m5_strap_spacing}]] {
      set centre [expr {$core_x + $m5_strap_offset + $k * $m5_strap_pitch + $shift}]
      set low [expr {$centre - $m5_strap_width / 2}]
      set high [expr {$centre + $m5_strap_width / 2}]
      if {$inside eq "west"} {
        set clear [expr {$high <= $pin_low - 0.1 || $low >= $pin_high + 0.04}]
      } else {
        set clear [expr {$low >= $pin_high + 0.1 || $high <= $pin_low - 0.04}]
      }
      if {!$clear} {
        return 0
      }
    }
  }
  return 1
}

# Bank x for a pin centre pin_x from the bank's origin, in nm: the nearest
# position whose pin centre is midway between M5 tracks (12 + 48 k), whose
# pin, 24 nm wide, holds no M4 cross track (9 + 36 k), and whose pins no
# strap crosses
set pin_offset 0.012
proc bank_x {x pin_x} {
  set centre [expr {round(($x + $pin_x) * 1000)}]
  set base [expr {round(($centre - 36) / 48.0)}]
  set inside [expr {$pin_x > 1.0 ? "west" : "east"}]
  foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8 9 -9 10 -10} {
    set candidate [expr {36 + 48 * ($base + $step)}]
    set next_track [expr {9 + 36 * int(ceil(($candidate - 12 - 9) / 36.0))}]
    set pin_low [expr {($candidate - 12) / 1000.0}]
    set pin_high [expr {($candidate + 12) / 1000.0}]
    if {$next_track > $candidate + 12 && [straps_clear $pin_low $pin_high $inside]} {
      return [expr {($candidate - round($pin_x * 1000)) / 1000.0}]
    }
  }
  error "floorplan: no bank position near $x keeps its pins clear of the M4 cross tracks and the M5 straps"
}
set pair_width [expr {2 * $bank_width + $bank_channel}]
set bank_x {}
foreach quarter {0.25 0.75} {
  set west [expr {$core_x + $quarter * $core_width - $pair_width / 2}]
  set east [expr {$west + $bank_width + $bank_channel}]
  lappend bank_x [bank_x $west [expr {$bank_width - $pin_offset}]] MY
  lappend bank_x [bank_x $east $pin_offset] R0
}
foreach bank $banks {x orientation} $bank_x {
  place_macro -macro_name [$bank getName] -location [list $x $bank_y] -orientation $orientation -exact
  $bank setPlacementStatus FIRM
}

# Pins
# The hub and L2 buses enter on M4 inside the corridor band, where the top's
# wires arrive from the neighbouring partition's corridor. M6 in that band
# belongs to the top. Each L2 channel keeps its bits together. Clock, reset
# and scan use M5 on the south edge, which faces the top's central channel.
set corridor_y $bank_y
set pin_band "[expr {round($corridor_y + 1)}]-[expr {round($die_height - 2)}]"
set_io_pin_constraint -pin_names [get_ports hub_*] -region left:$pin_band
foreach channel {miss snoop update} {
  set_io_pin_constraint -group -order -pin_names [get_ports l2_${channel}_*]
}
set_io_pin_constraint -pin_names [get_ports l2_*] -region right:$pin_band
set south_middle [expr {$die_width / 2}]
set_io_pin_constraint -pin_names [get_ports {clk_mesh rst_n scan_*}] \
  -region bottom:[expr {round($south_middle - 20)}]-[expr {round($south_middle + 20)}]
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

# The pins stay where release 1.4 has them. The top's east ports stand in
# line with these pins, and the pin placer follows the netlist, which moved
# 254 of them once synthesis met 1.111 ns (partition run 17). No reported
# path of the 900 MHz grade asks for a pin to move.
place_recorded_pins flow/core_filter/pins_release_1_4.txt

# Corridor
# M6 over the band under the north edge carries top wires, so no partition
# signal or clock trunk may use it, and only three pairs of supply straps
# cross it (pdn.tcl). The band covers the bank row, 34.6 um, rather than
# 30 um: with M6 free over the banks' lower part, the router reached pins
# there by vias from M6, and their patches shorted to the banks' M4 supply
# bars. The partition's abstract for the top must leave this blockage out.
create_obstruction -region [list 0 $corridor_y $die_width $die_height] -layer M6

# Reserved M6 tracks
# One M6 track in four, from the first, is kept for the chip's mesh wiring over
# the whole partition. Each is blocked one track wide.
set m6_pitch 0.064
set m6_offset 0.016
set m6_width 0.032
for {set y $m6_offset} {$y < $die_height} {set y [expr {$y + 4 * $m6_pitch}]} {
  create_obstruction -region [list 0 [expr {$y - $m6_width / 2}] $die_width [expr {$y + $m6_width / 2}]] -layer M6
}

# Taps
# The kit asks for a tap within 30 um of every cell. One goes every 25 um in
# each row. The rows stop 2.16 um short of the banks' sides and ten rows
# short of their bottom edge. The corridor blocks M6 over the banks, so the
# read data of the inner banks turns under them towards the centre, and with
# cells up to the banks that corner overflowed and left shorts in routing.
tapcell -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -distance 25 -halo_width_x 2.16 -halo_width_y 2.7
