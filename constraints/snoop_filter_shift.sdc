# snoop_filter, scan shift mode (ps, fF)

# clk_mesh at the 100 MHz shift rate
create_clock -name clk_mesh -period 10000 [get_ports clk_mesh]
set_clock_uncertainty -setup 35 [get_clocks clk_mesh]
set_clock_uncertainty -hold 10 [get_clocks clk_mesh]

# clk_ring
create_clock -name clk_ring -period 10000 [get_ports clk_ring]
set_clock_uncertainty -setup 300 [get_clocks clk_ring]
set_clock_uncertainty -hold 300 [get_clocks clk_ring]

# Crossings between clk_mesh and clk_ring
# No chain mixes the clocks, but the functional crossings stay in the netlist:
# the register bridge and the mesh reset state reach the other clock only
# through two-flop synchronizers. The clocks are asynchronous, so setup is
# bounded to one functional clk_mesh period, as in the functional mode.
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

# Drivers and loads
set port_driver BUFx4_ASAP7_75t_R
if {[info exists ::env(SDC_FOR_VIEWS)] && $::env(SDC_FOR_VIEWS)} {
  set_driving_cell -lib_cell $port_driver [all_inputs -no_clocks]
} else {
  set_driving_cell -lib_cell $port_driver [all_inputs]
}
set_load 4 [all_outputs]

# Port budgets: 4 ns on every port, from the mean clock arrival at the top's registers
source /opt/signoff/sdc.tcl
set mesh [at_mean_arrival clk_mesh]
set ring [at_mean_arrival clk_ring]

# Ring side: the ring, its reset and chain 20
set ring_inputs [get_ports -filter "direction == input" {ring_* rst_ring_n scan_in[20]}]
set ring_outputs [get_ports -filter "direction == output" {ring_* scan_out[20]}]
set_input_delay {*}$ring -max 4000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 4000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# Mesh side: every other port
set mesh_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[lsearch -exact $ring_inputs $port] < 0} {
    lappend mesh_inputs $port
  }
}
set mesh_outputs {}
foreach port [all_outputs] {
  if {[lsearch -exact $ring_outputs $port] < 0} {
    lappend mesh_outputs $port
  }
}
set_input_delay {*}$mesh -max 4000 $mesh_inputs
set_input_delay {*}$mesh -min 0 $mesh_inputs
set_output_delay {*}$mesh -max 4000 $mesh_outputs
set_output_delay {*}$mesh -min 0 $mesh_outputs

# Scan enable
# scan_en is left free, so that its switching at the start and end of a shift
# is timed into every scan flop and clock gate. The mesh side above gives it
# the 4 ns budget against clk_mesh, for the partitions and chains 16 to 19,
# and chain 20's flops take its earliest change against their own clock for
# their hold.
set_input_delay {*}$ring -min 0 -add_delay [get_ports scan_en]
# Into chain 20 its latest change is bounded to one shift period with the
# pin's 4 ns included, as the resets are. A budget against clk_mesh gives no
# setup time against the asynchronous clk_ring, and the crossing bound above
# would hold the pin to one functional clk_mesh period. scan_en reaches
# chain 20 only once the layout flow has swapped in the scan flops, so a
# netlist from synthesis gets no bound, which would match no path there.
set chain_20_enables [get_pins -quiet -of_objects [all_registers -clock clk_ring -cells] -filter "lib_pin_name == SE"]
if {[llength $chain_20_enables]} {
  set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks clk_ring]
}

# Asynchronous resets
# Each reset enters only the first stage of its synchronizer, which takes either
# edge at any time, so its hold is not checked. Its setup is bounded to one
# clk_mesh period with the pin's 4 ns included, as in the functional mode.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_mesh_n rst_ring_n}]
set_false_path -hold -from [get_ports {rst_mesh_n rst_ring_n}]
