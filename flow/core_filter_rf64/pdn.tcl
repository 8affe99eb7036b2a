# core_filter power grid of the 64-row derivative

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and M5 straps, each strap centred on an M5 track
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing -pitch $m5_strap_pitch \
  -offset $m5_strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Bank halves: their M4 supply bars meet the M5 straps passing over them
define_pdn_grid -name banks -macro -cells fakeregfile_64x64 -voltage_domains CORE \
  -halo {2.16 0.54 2.16 0.54}
add_pdn_connect -grid banks -layers {M4 M5}

pdngen

# M6 straps
# The grid generator places no strap this close to the reserved tracks'
# blockages and builds no via onto a strap one track wide, so the M6 straps
# and their vias are drawn here. In every eighth group of four tracks, VSS
# takes the first free track above the reserved one and VDD the third, up to
# the corridor. The straps are the partition's supply pins.
set straps {}
for {set group 0} {1} {incr group 8} {
  set reserved [expr {$m6_offset + 4 * $group * $m6_pitch}]
  set vdd [expr {$reserved + 3 * $m6_pitch}]
  if {$vdd + $m6_pitch > $corridor_y} {
    break
  }
  if {$reserved > $core_y} {
    lappend straps [list VSS [expr {$reserved + $m6_pitch}]] [list VDD $vdd]
  }
}

# Corridor straps
# Over the bank row the corridor keeps M6 for the top's wires, and the logic in
# the bank channels would draw its current down the M5 straps from the last
# strap south of the corridor, up to 34 um away. A pair in the same pattern
# therefore crosses the corridor every corridor_step groups (10.24 um), the
# northmost half a step under the rows' north edge. Each pair takes two of the
# top's free tracks there.
set corridor_step 40
set rows_top [expr {double([[[flow_block] getCoreArea] yMax]) / $dbu}]
set group_pitch [expr {4 * $m6_pitch}]
set group [expr {int(floor(($rows_top - $corridor_step * $group_pitch / 2 - $m6_offset) / $group_pitch))}]
for {} {1} {incr group -$corridor_step} {
  set reserved [expr {$m6_offset + $group * $group_pitch}]
  if {$reserved < $corridor_y} {
    break
  }
  lappend straps [list VSS [expr {$reserved + $m6_pitch}]] [list VDD [expr {$reserved + 3 * $m6_pitch}]]
}

add_track_straps M6 $straps $core_x [expr {$core_x + $core_width}]
add_strap_vias VIA56 M5 M6
