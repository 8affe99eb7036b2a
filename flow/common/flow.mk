# Layout stages of one level, each saving a database that the next one reads.
# The top Makefile runs it as: make -f flow/common/flow.mk LEVEL=NAME STAGE

BUILD ?= build
include flow/$(LEVEL)/config.mk

RESULTS_DIR = $(BUILD)/flow/$(LEVEL)
FLOW_DIR = flow/$(LEVEL)
export DESIGN_NAME NETLIST SDC_FILE PLACE_DENSITY HOLD_MARGIN ROUTING_ADJUSTMENT TOP_ROUTING_LAYER RESULTS_DIR FLOW_DIR

# Every stage reads the shared procedures and the level's settings
SETTINGS = flow/common/procs.tcl $(FLOW_DIR)/setup.tcl $(FLOW_DIR)/config.mk $(SDC_FILE)

# A stage runs its script in the router and fails on an error, or on a
# constraint or object that matched nothing
define run_stage
	mkdir -p $(RESULTS_DIR)/logs
	$(OPENROAD_EXE) -exit flow/common/$(1).tcl > $(RESULTS_DIR)/logs/$(1).log 2>&1 \
	  || (tail -30 $(RESULTS_DIR)/logs/$(1).log; false)
	! grep -E "$(UNMATCHED)" $(RESULTS_DIR)/logs/$(1).log
endef
UNMATCHED = not found|is empty|does nothing

$(RESULTS_DIR)/1_floorplan.odb: flow/common/1_floorplan.tcl $(SETTINGS) $(NETLIST) \
    $(FLOW_DIR)/floorplan.tcl $(FLOW_DIR)/pdn.tcl flow/scan/scan_swap.tcl
	$(call run_stage,1_floorplan)

$(RESULTS_DIR)/2_place.odb: flow/common/2_place.tcl $(SETTINGS) $(RESULTS_DIR)/1_floorplan.odb \
    flow/scan/scan_stitch.tcl
	$(call run_stage,2_place)

$(RESULTS_DIR)/3_cts.odb: flow/common/3_cts.tcl $(SETTINGS) $(RESULTS_DIR)/2_place.odb \
    $(FLOW_DIR)/clock.tcl
	$(call run_stage,3_cts)

$(RESULTS_DIR)/4_grt.odb: flow/common/4_grt.tcl $(SETTINGS) $(RESULTS_DIR)/3_cts.odb
	$(call run_stage,4_grt)

$(RESULTS_DIR)/5_route.odb: flow/common/5_route.tcl $(SETTINGS) $(RESULTS_DIR)/4_grt.odb
	$(call run_stage,5_route)

$(RESULTS_DIR)/6_final.odb: flow/common/6_final.tcl $(SETTINGS) $(RESULTS_DIR)/5_route.odb \
    $(FLOW_DIR)/eco.tcl
	$(call run_stage,6_final)

.PHONY: floorplan place cts grt route final
floorplan: $(RESULTS_DIR)/1_floorplan.odb
place: $(RESULTS_DIR)/2_place.odb
cts: $(RESULTS_DIR)/3_cts.odb
grt: $(RESULTS_DIR)/4_grt.odb
route: $(RESULTS_DIR)/5_route.odb
final: $(RESULTS_DIR)/6_final.odb
