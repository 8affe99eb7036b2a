# Stage 6: ECO round, fill and final database

source $::env(FLOW_DIR)/setup.tcl
load_stage 5_route
design_settings
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
apply_padding

source $::env(FLOW_DIR)/eco.tcl

# Fill of every threshold flavour, since each implant needs its own; no decap
# cells, whose metal can break spacing to wires already routed
filler_placement [lmap master [find_masters FILLER*_ASAP7_75t_*] {$master getName}]
global_connect
check_placement
check_supplies

# The router's patches are dropped by extraction, so the database goes first
save_stage 6_final
write_verilog [stage_path 6_final v]

read_extracted_parasitics 6_final
report_stage 6_final
