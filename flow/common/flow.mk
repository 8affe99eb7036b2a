# Layout stages of one level, each saving a database that the next one reads.
# The top Makefile runs it as: make -f flow/common/flow.mk LEVEL=NAME STAGE

BUILD ?= build
FLOW_DIR = flow/$(LEVEL)$(if $(VARIANT),_$(VARIANT))
include $(FLOW_DIR)/config.mk

# The signal pins' places, which a level's config.mk may name
PIN_LIST ?= $(FLOW_DIR)/pins_release_1_4.txt

RESULTS_DIR = $(BUILD)/flow/$(LEVEL)
STAMP_DIR = $(RESULTS_DIR)/stamps
export PIN_LIST DESIGN_NAME NETLIST SDC_FILE PLACE_DENSITY HOLD_MARGIN SETUP_MARGIN ROUTING_ADJUSTMENT TOP_ROUTING_LAYER RESULTS_DIR FLOW_DIR

# A failed stage leaves no database that a later make would take as current
.DELETE_ON_ERROR:

# Every stage reads the shared procedures and the level's settings, and the
# kit's files and settings that reach it through the environment. A level's
# config.mk names any further files that all its stages read (a partition's
# views, say) as LEVEL_INPUTS.
SETTINGS = flow/common/procs.tcl $(FLOW_DIR)/setup.tcl $(FLOW_DIR)/config.mk $(SDC_FILE) $(ROUTER_SETTINGS) \
  $(LEVEL_INPUTS)
ENVIRONMENT = $(foreach name,DESIGN_NAME NETLIST SDC_FILE PLACE_DENSITY HOLD_MARGIN SETUP_MARGIN ROUTING_ADJUSTMENT \
  TOP_ROUTING_LAYER TRUNK_LAYERS PLATFORM_DIR TECH_LEF CELL_LEFS MACRO_LEFS SLOW_LIBS FAST_LIBS MACRO_LIBS,$(name)=$($(name)))

# Inputs of each stage. A level's config.mk may add files of its own as
# EXTRA_INPUTS_<stage>.
INPUTS_1_floorplan = flow/common/1_floorplan.tcl $(SETTINGS) $(NETLIST) $(FLOW_DIR)/floorplan.tcl \
  $(FLOW_DIR)/pdn.tcl flow/scan/scan_swap.tcl $(PIN_LIST)
INPUTS_2_place = flow/common/2_place.tcl $(SETTINGS) $(RESULTS_DIR)/1_floorplan.odb flow/common/spares.tcl \
  $(FLOW_DIR)/spares.tcl flow/scan/scan_stitch.tcl
INPUTS_3_cts = flow/common/3_cts.tcl $(SETTINGS) $(RESULTS_DIR)/2_place.odb $(FLOW_DIR)/clock.tcl \
  flow/scan/scan_order.tcl $(wildcard $(FLOW_DIR)/hold_launch.tcl)
INPUTS_4_grt = flow/common/4_grt.tcl $(SETTINGS) $(RESULTS_DIR)/3_cts.odb
INPUTS_5_route = flow/common/5_route.tcl $(SETTINGS) $(RESULTS_DIR)/4_grt.odb
INPUTS_6_final = flow/common/6_final.tcl $(SETTINGS) $(RESULTS_DIR)/5_route.odb $(FLOW_DIR)/eco.tcl
FINAL_SCRIPT = 6_final

# A metal-only ECO variant takes a routed base (ECO_BASE) and a patch
# (ECO_PATCH) in place of the earlier stages, in a results folder of its own
ifdef ECO_PATCH
INPUTS_6_final = flow/common/6_eco.tcl $(SETTINGS) $(ECO_BASE) $(ECO_PATCH)
FINAL_SCRIPT = 6_eco
export ECO_BASE ECO_PATCH
endif

# GDS: the final DEF with the kit's cell layouts. Macros without a layout
# stay empty cells, and a level may add the GDS of its partitions.
GDS_LYT ?= $(PLATFORM_DIR)/KLayout/asap7.lyt
GDS_FILES ?= $(foreach tag,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
GDS_ALLOW_EMPTY ?= fakeregfile_.*
PYTHON_EXE ?= python3
INPUTS_6_final_gds = flow/gds_merge.py $(RESULTS_DIR)/6_final.def $(GDS_LYT) $(TECH_LEF) $(CELL_LEFS) \
  $(MACRO_LEFS) $(GDS_FILES)

# Stamps
# A stage's stamp holds the checksums of its inputs and of the settings, and
# is rewritten only when they change. A stage therefore runs again when an
# input's content changes, never for its date alone. The previous stage's
# database is an input too, so its stamp waits for that stage.
STAGES = 1_floorplan 2_place 3_cts 4_grt 5_route 6_final 6_final_gds

.SECONDEXPANSION:
$(addprefix $(STAMP_DIR)/,$(addsuffix .sha256,$(STAGES))): $(STAMP_DIR)/%.sha256: \
    $$(INPUTS_$$*) $$(EXTRA_INPUTS_$$*) FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(INPUTS_$*) $(EXTRA_INPUTS_$*); echo "$(strip $(ENVIRONMENT))"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$*: inputs changed"; fi

.PHONY: FORCE
FORCE:

# A stage runs its script in the router and fails on an error, or on a
# constraint or object that matched nothing
define run_stage
	mkdir -p $(RESULTS_DIR)/logs
	$(OPENROAD_EXE) -exit flow/common/$(1).tcl > $(RESULTS_DIR)/logs/$(1).log 2>&1 \
	  || (tail -30 $(RESULTS_DIR)/logs/$(1).log; false)
	! grep -E "$(UNMATCHED)" $(RESULTS_DIR)/logs/$(1).log
endef
UNMATCHED = not found|is empty|does nothing

$(RESULTS_DIR)/1_floorplan.odb: $(STAMP_DIR)/1_floorplan.sha256
	$(call run_stage,1_floorplan)

$(RESULTS_DIR)/2_place.odb: $(STAMP_DIR)/2_place.sha256
	$(call run_stage,2_place)

$(RESULTS_DIR)/3_cts.odb: $(STAMP_DIR)/3_cts.sha256
	$(call run_stage,3_cts)

$(RESULTS_DIR)/4_grt.odb: $(STAMP_DIR)/4_grt.sha256
	$(call run_stage,4_grt)

$(RESULTS_DIR)/5_route.odb: $(STAMP_DIR)/5_route.sha256
	$(call run_stage,5_route)

$(RESULTS_DIR)/6_final.odb $(RESULTS_DIR)/6_final.def &: $(STAMP_DIR)/6_final.sha256
	$(call run_stage,$(FINAL_SCRIPT))

ifdef ECO_PATCH
$(RESULTS_DIR)/6_final.gds: private MACRO_LEFS += $(PARTITION_LEF)
endif

$(RESULTS_DIR)/6_final.gds: $(STAMP_DIR)/6_final_gds.sha256
	mkdir -p $(RESULTS_DIR)/logs
	$(PYTHON_EXE) flow/gds_merge.py --def $(RESULTS_DIR)/6_final.def --top $(DESIGN_NAME) --lyt $(GDS_LYT) \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --gds $(GDS_FILES) --allow-empty '$(GDS_ALLOW_EMPTY)' \
	  -o $@ > $(RESULTS_DIR)/logs/6_final_gds.log 2>&1 || (tail -20 $(RESULTS_DIR)/logs/6_final_gds.log; false)
	tail -1 $(RESULTS_DIR)/logs/6_final_gds.log

# Power views of the macros for sign-off's power and drop runs, with the
# timing of the kit's Liberty and without its power
MACRO_POWER_VIEWS = $(addprefix $(RESULTS_DIR)/power/,$(notdir $(MACRO_LIBS)))
define macro_power_view
$(RESULTS_DIR)/power/$(notdir $(1)): $(1) flow/common/macro_power_view.py
	mkdir -p $$(@D)
	$(PYTHON_EXE) flow/common/macro_power_view.py $(1) $$@
endef
$(foreach lib,$(MACRO_LIBS),$(eval $(call macro_power_view,$(lib))))

.PHONY: floorplan place cts grt route final gds power_views
power_views: $(MACRO_POWER_VIEWS)
floorplan: $(RESULTS_DIR)/1_floorplan.odb
place: $(RESULTS_DIR)/2_place.odb
cts: $(RESULTS_DIR)/3_cts.odb
grt: $(RESULTS_DIR)/4_grt.odb
route: $(RESULTS_DIR)/5_route.odb
final: $(RESULTS_DIR)/6_final.odb
gds: $(RESULTS_DIR)/6_final.gds
