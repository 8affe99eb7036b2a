# core_filter: libraries, corners and the settings every stage shares

source flow/common/procs.tcl
set_thread_count $::env(THREADS)

# Technology, cells and count table banks
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}

# Slow corner for placement and setup repair, fast corner for hold. The banks
# have a typical view only, which serves at both.
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty -corner slow $lib
  read_liberty -corner fast $lib
}

# Constraints of the flow's own, after the SDC
# The port budgets count from the register at the mean clock arrival. With
# both corners loaded the flow takes one register for both, and at the fast
# corner it clocks 5 to 7 ps later than the one that sign-off takes with
# that corner alone (inputs read 10.2 ps of hold in the flow and 4.3 ps in
# sign-off, and 16.3 against 7.7 ps in another run). The inputs' hold is
# therefore repaired 8 ps ahead.
proc level_constraints {} {
  set_input_delay {*}[at_mean_arrival clk_mesh] -min -8 [all_inputs -no_clocks]
}

# Settings that need the design, applied by every stage once it is loaded
proc design_settings {} {
  # Wire values; the clock tree is estimated on M5, where it is routed
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5

  # The partition routes M1 to M6, with clock nets on M5 and M6
  set_routing_layers -signal M2-M6 -clock M5-M6

  # The kit's bar on its weakest cells, flops without a scan twin, and clock
  # gates, which are instantiated in the RTL only
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDFL* ICG*}

  # Settings of the router's own, kept with the tools; they hold the clock
  # trunk nets to TRUNK_LAYERS once the tree is built
  if {[info exists ::env(ROUTER_SETTINGS)] && $::env(ROUTER_SETTINGS) ne ""} {
    source $::env(ROUTER_SETTINGS)
  }
}
