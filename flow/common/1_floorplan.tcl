# Stage 1: floorplan, scan flops and power grid

source $::env(FLOW_DIR)/setup.tcl

read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)
read_constraints

source $::env(FLOW_DIR)/floorplan.tcl
design_settings
source flow/scan/scan_swap.tcl
source $::env(FLOW_DIR)/pdn.tcl

check_macros
check_supplies
save_stage 1_floorplan
