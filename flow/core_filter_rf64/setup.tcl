# core_filter of the 64-row derivative: release 2.0's libraries, corners and settings
source flow/core_filter/setup.tcl

# Port buffers
# A routed repair of partition run 6 took out the buffer of an L2 input and
# left the pin on an XNOR and a hold buffer, which sign-off's port buffer
# rule refuses. Once placed, the buffers that the placement stage put on the
# hub and L2 ports are kept: each stage after it marks them dont_touch when
# it loads. The scan ports' buffers stay free, since the chains are ordered
# again along the clock tree.
# The wire from an input pin to its buffer is kept too, so that no repair
# puts a cell ahead of the buffer. The L2 inputs of the two west partitions
# come over about 156 um of corridor wire from the east strip, and in flat
# timing of the derivative's layouts (partition run P10 under top run T15)
# sign-off read 206 ps of slew at the first cell inside the partition. There
# a hold delay cell (BUFx4) between the pin and the port buffer took 95 ps at
# SS, and flat setup missed by 3.1 ps from l2_3_update_valid. Behind the
# port buffer the slew is the partition's own.
rename design_settings level_design_settings
proc design_settings {} {
  level_design_settings
  set buffers {}
  set input_wires {}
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
        if {[$bterm getIoType] eq "INPUT" && [llength [$net getITerms]] == 1} {
          lappend input_wires [$net getName]
        }
      }
    }
  }
  if {[llength $buffers]} {
    set_dont_touch [get_cells $buffers]
  }
  if {[llength $input_wires]} {
    set_dont_touch [get_nets $input_wires]
  }
}

# scan_en switches only in the shift mode, at ten times the period, and the
# functional constraints hold it low, so no sign-off mode times it within one
# period of clk_mesh. The flow leaves it free for the shift paths' hold
# repair (read_constraints), and times its setup at eight periods, as the
# top's flow does. Timed within one period at its 745 ps budget, its tree to
# the 4,505 scan enables took 634 buffers of setup repair on partition run
# P14 (293 on P9), and the partition's cells came to 50.05% of its core,
# over the 50% that its outline allows.
rename level_constraints level_constraints_release_2_0
proc level_constraints {} {
  level_constraints_release_2_0
  set_multicycle_path -setup 8 -from [get_ports scan_en] -to [get_clocks clk_mesh]
  set_multicycle_path -hold 7 -from [get_ports scan_en] -to [get_clocks clk_mesh]
}
