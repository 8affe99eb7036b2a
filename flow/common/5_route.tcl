# Stage 5: detailed routing

source $::env(FLOW_DIR)/setup.tcl
load_stage 4_grt
design_settings

detailed_route -bottom_routing_layer M1 -top_routing_layer $::env(TOP_ROUTING_LAYER) \
  -output_drc [report_file 5_route drc] -droute_end_iter 64 -verbose 1
save_stage 5_route
