# core_filter floorplan

# Outline
# The core is 2240 sites by 300 rows, 120.96 by 81.00 um. The die height is
# 0.032 um over a multiple of four M6 pitches, so the reserved M6 tracks map
# onto themselves in the mirrored south row.
set core_width [expr {2240 * 0.054}]
set core_height [expr {300 * 0.27}]
set core_x 1.08
set core_y 1.08
set die_width [expr {$core_width + 2 * $core_x}]
set die_height 83.232
set core_top [expr {$core_y + $core_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x $core_y [expr {$core_x + $core_width}] $core_top]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Count table banks
# Two mirrored pairs under the north edge, centred on the core's quarter lines.
# In each pair the west bank is flipped (MY), so both banks' pins face the
# channel between them. The channel takes the banks' input registers, the read
# data select and about five hold buffers per bank input. The banks' bottom
# edge lies on the M4 track grid, which puts every pin on an M4 track. In x,
# each pin edge sits midway between two M5 tracks: a pin centred on an M5
# track is reached by a via, whose minimum-area patch runs into the bank's
# own M4 supply bars.
set bank_width 8.36
set bank_height 33.6
set bank_channel 15.0
set bank_y [expr {$core_top - $bank_height}]
set banks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
  [find_insts_of fakeregfile_128x64]]
if {[llength $banks] != 4} {
  error "floorplan: expected four fakeregfile_128x64 banks, found [llength $banks]"
}
set pin_offset 0.012
set m5_pitch 0.048
set m5_offset 0.012
proc bank_x {x pin_x} {
  global m5_pitch m5_offset
  set x [expr {round($x / 0.054) * 0.054}]
  set phase [expr {fmod($x + $pin_x - $m5_offset, $m5_pitch)}]
  return [expr {round(($x + fmod($m5_pitch / 2 - $phase + $m5_pitch, $m5_pitch)) * 1000) / 1000.0}]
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
  place_macro -macro_name [$bank getName] -location [list $x $bank_y] -orientation $orientation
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

# Corridor
# M6 over the band under the north edge carries only top wires, so no
# partition signal, strap or clock trunk may use it. The band covers the bank
# row, 34.75 um, rather than 30 um: with M6 free over the banks' lower part,
# the router reached pins there by vias from M6, and their patches shorted to
# the banks' M4 supply bars. The partition's abstract for the top must leave
# this blockage out.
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
# each row, and the rows stop 2.16 um short of the banks.
tapcell -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -distance 25 -halo_width_x 2.16 -halo_width_y 0.54
