# snoop_filter: libraries, corners and the settings every stage shares

source flow/common/procs.tcl
set_thread_count $::env(THREADS)

# Technology, cells, payload macros and the partition's abstract
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(PARTITION_LEF)] {
  read_lef $lef
}

# Slow corner for placement and setup repair, fast corner for hold. The
# payload macros have a typical view only, which serves at both. The
# partition comes with a model of each corner.
define_corners slow fast
foreach lib [concat $::env(SLOW_LIBS) $::env(PARTITION_LIB_SLOW)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(FAST_LIBS) $::env(PARTITION_LIB_FAST)] {
  read_liberty -corner fast $lib
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty -corner slow $lib
  read_liberty -corner fast $lib
}

# Clock trunk nets: those of the clock network that drive tree cells and
# gates only, no register, macro or partition pin
proc clock_trunk_nets {} {
  set trunks {}
  foreach net [[flow_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set tree 0
    set sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || [string match {*DFF*} [$master getName]] || [string match {SDF*} [$master getName]]} {
        incr sinks
      } else {
        incr tree
      }
    }
    if {$tree && !$sinks} {
      lappend trunks [$net getName]
    }
  }
  return $trunks
}

# Settings that need the design, applied by every stage once it is loaded
# Constraints of the flow's own, after the SDC
# scan_en is held low in the functional mode and switches only in the shift
# mode, at eight times the period. The flow leaves it free so that the shift
# paths get hold repair, and times its setup at the shift period. The shift
# mode also times its earliest change into chain 20's clk_ring flops, with
# clk_ring's 300 ps of hold uncertainty, so the flow gives the pin the same
# earliest arrival against clk_ring and its hold repair covers that branch,
# and bounds its latest change into chain 20 by one shift period, as the
# shift constraints do.
proc level_constraints {} {
  set_multicycle_path -setup 8 -from [get_ports scan_en] -to [get_clocks clk_mesh]
  set_multicycle_path -hold 7 -from [get_ports scan_en] -to [get_clocks clk_mesh]
  set_input_delay -clock clk_ring -min 0 -add_delay [get_ports scan_en]
  set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks clk_ring]

  # The west outputs' hold counts from the mean register arrival, which flat
  # timing of both levels takes over the partitions' registers too. At the
  # fast corner those are later than the top's, by 25 to 42 ps with the
  # balance of release 1.4 (42 ps in top run 10i, where one output read
  # -0.7 ps of flat hold with 25 ps here) and by about 60 ps once the top's
  # registers were balanced to the partitions' sign-off arrival (top run 15,
  # -3.9 ps with 35 ps here). The flow holds the west outputs 55 ps later.
  set_output_delay {*}[at_mean_arrival clk_mesh] -min -55 [get_ports -filter "direction == output" mesh_*]

  # Routing takes up to 9 ps of hold from the L2 inputs' paths into the
  # partition pins (10.0 ps after the tree, 1.3 ps routed, record
  # snoop_filter_09), and a repair after routing crowds the corridor wires,
  # so those paths are repaired 8 ps ahead of the rest
  set_input_delay {*}[at_mean_arrival clk_mesh] -min -8 [get_ports -filter "direction == input" l2_*]

  # Flat timing of both levels counts the west inputs' budgets from the mean
  # arrival over the partitions' registers too, which at the slow corner is
  # about 70 ps before the top's port registers, and the flow repairs hold at
  # the fast corner only. Repaired to the top's own reference, one input read
  # -8.3 ps in the flat report at SS (top run 10h), so these get 8 ps more.
  set_input_delay {*}[at_mean_arrival clk_mesh] -min -8 [get_ports -filter "direction == input" mesh_*]
}

proc design_settings {} {
  # Wire values. Most of the top's signal wire runs in the channels and
  # corridors on M4 to M6, whose resistance is half the platform's average,
  # so signals are estimated on M4 and M5 to avoid buffering the long buses
  # too densely. The clock is estimated on M6, where its trunk runs. The kit
  # gives M8 and M9 no resistance, which stops the drop analysis, so they
  # take the extraction rules' values.
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -signal -layers {M4 M5}
  set_wire_rc -clock -layer M6
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3

  # The top routes M1 to M7, with clock nets on M6 and M7
  set_routing_layers -signal M2-M7 -clock M6-M7

  # The kit's bar on its weakest cells, flops without a scan twin, and clock
  # gates, which are instantiated in the RTL only
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDFL* ICG*}

  # clk_ring carries 300 ps of hold uncertainty, so every path between its
  # registers needs that much delay. The kit's delay cells do it with a
  # fraction of the buffers. Packed together, their M1 pins break the
  # corner spacing, so each keeps two sites free on either side. HB4xp67
  # stays out: its input pin has a stub 18 nm under an M2 track, and in the
  # crowded rows of the ring node the router's via there breaks the M1
  # corner spacing to that stub.
  unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_*}]
  set_placement_padding -masters [lmap master [find_masters HB*xp67_ASAP7_75t_*] {$master getName}] -left 2 -right 2

  # Settings of the router's own, kept with the tools
  if {[info exists ::env(ROUTER_SETTINGS)] && $::env(ROUTER_SETTINGS) ne ""} {
    source $::env(ROUTER_SETTINGS)
  }
}
