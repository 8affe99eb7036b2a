# Stage 3: clock tree

source $::env(FLOW_DIR)/setup.tcl
load_stage 2_place
design_settings
read_constraints
apply_padding

estimate_parasitics -placement
source $::env(FLOW_DIR)/clock.tcl

# Chains again, now along the tree
source flow/scan/scan_order.tcl

# The port budgets count from the registers' mean clock arrival, which the
# constraints can name only once the tree is built
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_timing -setup

# A level may put hold delay where many endpoints share it, ahead of the
# repair at each endpoint
if {[file exists $::env(FLOW_DIR)/hold_launch.tcl]} {
  source $::env(FLOW_DIR)/hold_launch.tcl
  estimate_parasitics -placement
}
repair_hold $::env(HOLD_MARGIN)
detailed_placement
check_placement

estimate_parasitics -placement
report_stage 3_cts
report_clock_skew > [report_file 3_cts skew]
save_stage 3_cts
