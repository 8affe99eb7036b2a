# Stage 4: global routing

source $::env(FLOW_DIR)/setup.tcl
load_stage 3_cts
design_settings
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
apply_padding

set_global_routing_layer_adjustment M2-M6 $::env(ROUTING_ADJUSTMENT)
global_route -congestion_iterations 50 -congestion_report_file [report_file 4_grt congestion]
estimate_parasitics -global_routing

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_hold $::env(HOLD_MARGIN)
detailed_placement
global_route -end_incremental
check_placement

estimate_parasitics -global_routing
report_stage 4_grt
save_stage 4_grt
