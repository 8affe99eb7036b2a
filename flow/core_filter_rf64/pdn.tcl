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
# the rows' north edge. The straps are the partition's supply pins.
# Release 2.0 crossed its corridor with a pair every 40 groups only. Here
# the band also holds cell rows under the bank row and eight bank halves at
# 0.94 mW each, and the first layout read 0.71% (VDD) and 0.78% (VSS) of
# drop at a clock buffer under the bank row (partition run 1), so the
# straps go on through the corridor, one group further up. In both rows of
# the top that puts them on the tracks which the top's own straps take
# outside the partitions, and which its port wires over the corridors leave
# free (flow/snoop_filter/floorplan.tcl).
set rows_top [expr {double([[[flow_block] getCoreArea] yMax]) / $dbu}]
set straps {}
for {set group 0} {1} {incr group} {
  set reserved [expr {$m6_offset + 4 * $group * $m6_pitch}]
  set vdd [expr {$reserved + 3 * $m6_pitch}]
  if {$vdd + $m6_pitch > $rows_top} {
    break
  }
  set in_corridor [expr {$vdd + $m6_pitch > $corridor_y}]
  if {$reserved > $core_y && $group % 8 == ($in_corridor ? 1 : 0)} {
    lappend straps [list VSS [expr {$reserved + $m6_pitch}]] [list VDD $vdd]
  }
}

add_track_straps M6 $straps $core_x [expr {$core_x + $core_width}]
add_strap_vias VIA56 M5 M6
