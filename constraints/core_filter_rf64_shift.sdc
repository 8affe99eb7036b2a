# core_filter, scan shift mode (ps, fF)

# clk_mesh at the 100 MHz shift rate
create_clock -name clk_mesh -period 10000 [get_ports clk_mesh]
set_clock_uncertainty -setup 35 [get_clocks clk_mesh]
set_clock_uncertainty -hold 10 [get_clocks clk_mesh]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The count table banks have a typical view only, so they get twice the cell derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# Drivers and loads
set port_driver BUFx4_ASAP7_75t_R
if {[info exists ::env(SDC_FOR_VIEWS)] && $::env(SDC_FOR_VIEWS)} {
  set_driving_cell -lib_cell $port_driver [all_inputs -no_clocks]
} else {
  set_driving_cell -lib_cell $port_driver [all_inputs]
}
set_load 4 [all_outputs]
set_load 30 [get_ports -filter "direction == output" hub_*]
set_load 40 [get_ports -filter "direction == output" l2_*]

# Port budgets: the top's 4 ns at its own ports plus at most 250 ps of top
# buffering and wire to any partition port
source /opt/signoff/sdc.tcl
set mesh [at_mean_arrival clk_mesh]

# Every port
# scan_en is left free and has the same budget as the other ports, so that
# its own switching at the start and end of a shift is timed into every scan
# flop and clock gate.
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set_input_delay {*}$mesh -max 4250 $inputs
set_input_delay {*}$mesh -min 0 $inputs
set_output_delay {*}$mesh -max 4250 $outputs
set_output_delay {*}$mesh -min 0 $outputs
