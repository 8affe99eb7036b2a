# Stage 5: detailed routing

source $::env(FLOW_DIR)/setup.tcl
load_stage 4_grt
design_settings

# Wires start on M2, as the kit's own flow has them. Left free to use M1, the
# router bridged two M2 wires through a cell's M1 pin with a short M1 jog
# across the pin, which breaks the M1 width at the cell's own V0 there
# (V0.M1.AUX.3 in the sign-off deck).
detailed_route -bottom_routing_layer M2 -top_routing_layer $::env(TOP_ROUTING_LAYER) \
  -output_drc [report_file 5_route drc] -droute_end_iter 64 -verbose 1
save_stage 5_route
