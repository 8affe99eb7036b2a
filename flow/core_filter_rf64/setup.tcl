# core_filter of the 64-row derivative: release 2.0's libraries, corners and settings
source flow/core_filter/setup.tcl

# Port buffers
# A routed repair of partition run 6 took out the buffer of an L2 input and
# left the pin on an XNOR and a hold buffer, which sign-off's port buffer
# rule refuses. Once placed, the buffers that the placement stage put on the
# hub and L2 ports are kept: each stage after it marks them dont_touch when
# it loads. The scan ports' buffers stay free, since the chains are ordered
# again along the clock tree.
rename design_settings level_design_settings
proc design_settings {} {
  level_design_settings
  set buffers {}
  foreach bterm [[flow_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || ![regexp {^(hub|l2)_} [$bterm getName]]} {
      continue
    }
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[string match BUF* [$master getName]] &&
          ([$bterm getIoType] eq "INPUT" ? [$iterm isInputSignal] : [$iterm isOutputSignal])} {
        lappend buffers [[$iterm getInst] getName]
      }
    }
  }
  if {[llength $buffers]} {
    set_dont_touch [get_cells $buffers]
  }
}
