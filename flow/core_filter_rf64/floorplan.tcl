# core_filter floorplan of the 64-row derivative

# Outline
# The core is 2464 sites by 325 rows, 133.056 by 87.75 um, sized for 48% of
# the routed cells, spares, taps and eight bank halves at close to 1.5:1.
# The height rises from release 2.0's 84.000 um by four steps of 1.536 um,
# so that the reserved M6 tracks and the mirrored copy's M4 pins still land
# on the top's grids, and the width makes up the area. The width is a
# multiple of eight sites, so the die stays on the M5 pitch, and the rows'
# east edge falls between two pairs of M5 straps.
set core_width [expr {2464 * 0.054}]
set core_height [expr {325 * 0.27}]
set core_x 1.08
set core_y 1.08
set die_width 135.216
set die_height 90.144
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
# Each bank is a facing pair of halves under the north edge, the lower half
# flipped (MY) on the west, so that both halves' pins face the channel
# between them. A channel holds one bank's logic: its input registers, the
# half select, the read data mux and the hold buffers on the halves' inputs.
# The write data and mask pins of the two halves stand opposite each other,
# so one wire across the channel takes both. The pairs are packed towards
# the centre, which leaves the row's ends to the hub and L2 wires that leave
# the corridor band southwards on M3 and M5. The halves stand a few nm above
# the rows, the least that puts every pin on an M4 track, and the core's
# north edge is raised with them. In x, each pin sits midway between two M5
# tracks: a pin centred on an M5 track is reached by a via, whose
# minimum-area patch runs into the half's own M4 supply bars. No M4 track
# across the wires' direction may pass through the pins either: the router
# then ends the pin's wire on that track, and its end-of-line keepout breaks
# against the half's M4 obstruction.
set bank_width 8.36
set bank_height 28.0
set bank_channel 10.0
set pair_gap 3.0
set bank_lift [expr {((4 - round(($core_top - $bank_height) * 1000)) % 48 + 48) % 48 / 1000.0}]
set bank_y [expr {$core_top + $bank_lift - $bank_height}]
set dbu [$tech getDbUnitsPerMicron]
set core_area [[flow_block] getCoreArea]
set raised_core [odb::Rect]
$raised_core init [$core_area xMin] [$core_area yMin] [$core_area xMax] [expr {round(($core_top + $bank_lift) * $dbu)}]
[flow_block] setCoreArea $raised_core
set banks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
  [find_insts_of fakeregfile_64x64]]
if {[llength $banks] != 8} {
  error "floorplan: expected eight fakeregfile_64x64 bank halves, found [llength $banks]"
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
set row_width [expr {4 * $pair_width + 3 * $pair_gap}]
set bank_x {}
for {set pair 0} {$pair < 4} {incr pair} {
  set west [expr {$core_x + ($core_width - $row_width) / 2 + $pair * ($pair_width + $pair_gap)}]
  set east [expr {$west + $bank_width + $bank_channel}]
  lappend bank_x [bank_x $west [expr {$bank_width - $pin_offset}]] MY
  lappend bank_x [bank_x $east $pin_offset] R0
}
foreach bank $banks {x orientation} $bank_x {
  place_macro -macro_name [$bank getName] -location [list $x $bank_y] -orientation $orientation -exact
  $bank setPlacementStatus FIRM
}
puts [format "floorplan: bank row %.3f to %.3f um, row ends %.3f and %.3f um from the die's edges" \
  [lindex $bank_x 0] [expr {[lindex $bank_x end-1] + $bank_width}] [lindex $bank_x 0] \
  [expr {$die_width - [lindex $bank_x end-1] - $bank_width}]]

# Pins
# Release 2.0's pins, moved with the outline: the hub and L2 pins on M4 keep
# their height under the north edge, inside the corridor band, and the
# clock, reset and scan pins on M5 stay centred on the south edge, which
# faces the top's central channel.
place_recorded_pins $::env(PIN_LIST)

# Corridor
# M6 over the band under the north edge carries top wires, so no partition
# signal or clock trunk may use it, and only a few pairs of supply straps
# cross it (pdn.tcl). The band keeps release 2.0's height, 34.664 um, so
# that the top's corridors keep their tracks, and it covers the bank row
# with 5 um to spare. The partition's abstract for the top must leave this
# blockage out.
set corridor_height 34.664
set corridor_y [expr {$die_height - $corridor_height}]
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
