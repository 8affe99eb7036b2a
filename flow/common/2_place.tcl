# Stage 2: placement

source $::env(FLOW_DIR)/setup.tcl
load_stage 1_floorplan
design_settings
read_constraints
apply_padding

# A first placement gives the spare groups their anchors and the stitcher
# the flops' locations
global_placement -density $::env(PLACE_DENSITY)
source flow/common/spares.tcl
set ::scan_chain_file [file join $::env(RESULTS_DIR) scan_chains.txt]
source flow/scan/scan_stitch.tcl

# A buffer at every port, so that the outside sees one known load and driver
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R

# Placement with the chains, driven by timing and congestion
global_placement -density $::env(PLACE_DENSITY) \
  -timing_driven -routability_driven
release_spares
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
detailed_placement
optimize_mirroring
check_placement

estimate_parasitics -placement
check_constrained
check_macros
check_supplies
report_stage 2_place
save_stage 2_place
write_verilog [stage_path 2_place v]
