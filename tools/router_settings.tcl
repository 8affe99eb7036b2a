# Router settings that only the router takes; the layout scripts source this
# file when ROUTER_SETTINGS names it.

# Repairs mend Liberty slew and load limits only, not edges that switching
# neighbours could disturb: no limit asks for crosstalk repair.
set_signoff_parts -noise_cures 0

# Clock trunks keep to the level's trunk layers once the tree is built
if {[info procs clock_trunk_nets] ne "" && [info exists ::env(TRUNK_LAYERS)]} {
  set trunks [clock_trunk_nets]
  if {[llength $trunks]} {
    set_net_routing -layers $::env(TRUNK_LAYERS) [get_nets $trunks]
    puts "router settings: [llength $trunks] trunk nets on $::env(TRUNK_LAYERS)"
  }
}

# Hold repair keeps nothing in hand at ends that already meet the margin.
# By default the router also pads ends that meet it narrowly: at the top's
# routed ECO round that took 700 cells where 33 ends missed the margin.
set ::hold_repair_options {-hold_missed_only}
