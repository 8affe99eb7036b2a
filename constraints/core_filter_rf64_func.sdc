# core_filter, functional mode (ps, fF)

# clk_mesh
create_clock -name clk_mesh -period 1111 [get_ports clk_mesh]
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

# Scan shift is timed in the shift mode, so scan_en is held low here
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
# Timing views are written without the clock port's driver, which write_timing_model
# would otherwise count into every arc.
set port_driver BUFx4_ASAP7_75t_R
if {[info exists ::env(SDC_FOR_VIEWS)] && $::env(SDC_FOR_VIEWS)} {
  set_driving_cell -lib_cell $port_driver [all_inputs -no_clocks]
} else {
  set_driving_cell -lib_cell $port_driver [all_inputs]
}
set_load 4 [all_outputs]

# The hub and L2 outputs drive about 150 um of top-level wire through the
# channels. The L2 outputs of the west column's partitions also cross the east
# column's corridor to the east strip, up to 38 fF in the top's extraction of
# its run 08.
set_load 30 [get_ports -filter "direction == output" hub_*]
set_load 40 [get_ports -filter "direction == output" l2_*]

# Port budgets, from the mean clock arrival at the partition's registers
# Each is the top's measured share of the cycle ahead of an input pin, or
# after an output pin, with about 10 ps in hand: the partition's slack at a
# pin against the budget then is no more than the top's slack there. The
# shares come from sign-off timing of the derivative's two levels (make
# port-shares, scripts/port_budgets.py; record rf64_flat_setup) and include
# the top's port buffer, its wire, the offset between the top's reference
# register and the partition's registers, and the top's logic behind the hub
# outputs. Each L2 bus and direction gets its own, since the buses cross the
# east strip, and for the west column the east column's corridor, to
# different depths of top logic. Where both levels keep 30 ps or more, the
# share follows the top's repair, which leaves such paths as they are, and
# moves from one layout to the next (rst_n read 321 to 431 ps over top runs
# T14 to T20). scan_en keeps 745 ps: the top holds it in this mode, so no
# share is measured for it, and at 805 ps it broke the clock gate checks
# (record rf64_closure).
source /opt/signoff/sdc.tcl
set mesh [at_mean_arrival clk_mesh]

# West: hub
set hub_inputs [get_ports -filter "direction == input" hub_*]
set hub_outputs [get_ports -filter "direction == output" hub_*]
set_input_delay {*}$mesh -max 700 $hub_inputs
set_input_delay {*}$mesh -min 0 $hub_inputs
set_output_delay {*}$mesh -max 725 $hub_outputs
set_output_delay {*}$mesh -min 0 $hub_outputs

# East: L2 miss, snoop and update channels
set l2_inputs [get_ports -filter "direction == input" l2_*]
set l2_outputs [get_ports -filter "direction == output" l2_*]
set_input_delay {*}$mesh -max 795 [get_ports -filter "direction == input" l2_miss_*]
set_input_delay {*}$mesh -max 760 [get_ports -filter "direction == input" l2_snoop_*]
set_input_delay {*}$mesh -max 785 [get_ports -filter "direction == input" l2_update_*]
set_input_delay {*}$mesh -min 0 $l2_inputs
set_output_delay {*}$mesh -max 755 [get_ports -filter "direction == output" l2_miss_*]
set_output_delay {*}$mesh -max 805 [get_ports -filter "direction == output" l2_snoop_*]
set_output_delay {*}$mesh -max 765 [get_ports -filter "direction == output" l2_update_*]
set_output_delay {*}$mesh -min 0 $l2_outputs

# South: synchronized reset and scan
set_input_delay {*}$mesh -max 430 [get_ports rst_n]
set_input_delay {*}$mesh -min 0 [get_ports rst_n]
set_input_delay {*}$mesh -max 745 [get_ports scan_en]
set_input_delay {*}$mesh -max 780 [get_ports scan_in*]
set_input_delay {*}$mesh -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$mesh -max 825 [get_ports scan_out*]
set_output_delay {*}$mesh -min 0 [get_ports scan_out*]
