# snoop_filter, functional mode (ps, fF)

# clk_mesh
create_clock -name clk_mesh -period 1111 [get_ports clk_mesh]
set_clock_uncertainty -setup 35 [get_clocks clk_mesh]
set_clock_uncertainty -hold 10 [get_clocks clk_mesh]

# clk_ring
create_clock -name clk_ring -period 10000 [get_ports clk_ring]
set_clock_uncertainty -setup 300 [get_clocks clk_ring]
set_clock_uncertainty -hold 300 [get_clocks clk_ring]

# Crossings between clk_mesh and clk_ring
# The register bridge's request and acknowledge and the mesh reset state reach
# the other clock only through two-flop synchronizers, and the bridge's data is
# held stable by the handshake. The clocks are asynchronous, so setup is bounded
# to one clk_mesh period to keep the data ahead of its synchronized request.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk_mesh] -to [get_clocks clk_ring]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_mesh]
# A hold check between asynchronous clocks compares arbitrary edges, and the
# synchronizers and the handshake already tolerate any arrival order.
set_false_path -hold -from [get_clocks clk_mesh] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_mesh]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The broadcast payload macros have a typical view only, so they get twice the cell derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_32x46]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_32x46]

# Scan shift is timed in the shift mode, so scan_en is held low here
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
# Timing views are written without the clock ports' driver, which write_timing_model
# would otherwise count into every arc.
set port_driver BUFx4_ASAP7_75t_R
if {[info exists ::env(SDC_FOR_VIEWS)] && $::env(SDC_FOR_VIEWS)} {
  set_driving_cell -lib_cell $port_driver [all_inputs -no_clocks]
} else {
  set_driving_cell -lib_cell $port_driver [all_inputs]
}
set_load 4 [all_outputs]

# Port budgets, from the mean clock arrival at the top's registers
source /opt/signoff/sdc.tcl
set mesh [at_mean_arrival clk_mesh]
set ring [at_mean_arrival clk_ring]

# West: mesh stop
set mesh_inputs [get_ports -filter "direction == input" mesh_*]
set mesh_outputs [get_ports -filter "direction == output" mesh_*]
set_input_delay {*}$mesh -max 500 $mesh_inputs
set_input_delay {*}$mesh -min 0 $mesh_inputs
set_output_delay {*}$mesh -max 500 $mesh_outputs
set_output_delay {*}$mesh -min 0 $mesh_outputs

# West: cluster number straps
set_input_delay {*}$mesh -max 500 [get_ports cluster_number*]
set_input_delay {*}$mesh -min 0 [get_ports cluster_number*]

# West: mesh reset
# rst_mesh_n is asynchronous and enters only the first stage of its synchronizer.
# Its setup is bounded to one clk_mesh period with the pin's 500 ps included, and
# its hold is not checked because the synchronizer takes either edge at any time.
set_input_delay {*}$mesh -max 500 [get_ports rst_mesh_n]
set_input_delay {*}$mesh -min 0 [get_ports rst_mesh_n]
set_max_delay 1111 -ignore_clock_latency -from [get_ports rst_mesh_n]
set_false_path -hold -from [get_ports rst_mesh_n]

# East: L2 miss, snoop and update channels of the four cores
set l2_inputs [get_ports -filter "direction == input" l2_*]
set l2_outputs [get_ports -filter "direction == output" l2_*]
set_input_delay {*}$mesh -max 625 $l2_inputs
set_input_delay {*}$mesh -min 0 $l2_inputs
set_output_delay {*}$mesh -max 625 $l2_outputs
set_output_delay {*}$mesh -min 0 $l2_outputs

# North: ring
set ring_inputs [get_ports -filter "direction == input" ring_*]
set ring_outputs [get_ports -filter "direction == output" ring_*]
set_input_delay {*}$ring -max 4000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 4000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# North: ring reset
# rst_ring_n is asynchronous and enters only the first stage of its synchronizer.
# Its setup is bounded like the mesh reset's, and its hold is not checked for the
# same reason.
set_input_delay {*}$ring -max 500 [get_ports rst_ring_n]
set_input_delay {*}$ring -min 0 [get_ports rst_ring_n]
set_max_delay 1111 -ignore_clock_latency -from [get_ports rst_ring_n]
set_false_path -hold -from [get_ports rst_ring_n]

# South: scan, chain 20 on clk_ring and the rest on clk_mesh
set mesh_scan_inputs [get_ports scan_en]
set mesh_scan_outputs {}
for {set chain 0} {$chain < 20} {incr chain} {
  lappend mesh_scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend mesh_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$mesh -max 500 $mesh_scan_inputs
set_input_delay {*}$mesh -min 0 $mesh_scan_inputs
set_output_delay {*}$mesh -max 500 $mesh_scan_outputs
set_output_delay {*}$mesh -min 0 $mesh_scan_outputs
set_input_delay {*}$ring -max 500 [get_ports {scan_in[20]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[20]}]
set_output_delay {*}$ring -max 500 [get_ports {scan_out[20]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[20]}]
