# Hold repair trial at the top, run on copies of the top's databases:
# make -f flow/snoop_filter/hold_trial.mk BUILD=build/FOLDER hold_trial hold_trial_cells
# BUILD/flow/snoop_filter holds copies of the flow's 2_place, 3_cts and 4_grt
# databases, and BUILD/views the partition's views that the top reads.

BUILD ?= build

# The trial never writes next to the flow's own databases
ifeq ($(abspath $(BUILD)),$(abspath build))
$(error give the trial a build folder of its own, BUILD=build/FOLDER, with copies of the top's databases)
endif

include tools/tools.mk
include flow/snoop_filter/config.mk
FAST_LIBS = $(subst _SS_,_FF_,$(SLOW_LIBS))
FLOW_DIR = flow/snoop_filter
export DESIGN_NAME SDC_FILE PLACE_DENSITY HOLD_MARGIN ROUTING_ADJUSTMENT TOP_ROUTING_LAYER FLOW_DIR THREADS
export TECH_LEF CELL_LEFS MACRO_LEFS SLOW_LIBS FAST_LIBS MACRO_LIBS

BASE_DIR = $(BUILD)/flow/snoop_filter
TRIAL_DIR = $(BUILD)/hold_trial/snoop_filter
UNMATCHED = not found|is empty|does nothing

.DEFAULT_GOAL := hold_trial
.PHONY: hold_trial hold_trial_cells

# $(call trial_stage,SCRIPT,LOG): a stage script on the trial's databases
define trial_stage
	mkdir -p $(TRIAL_DIR)/logs
	RESULTS_DIR=$(TRIAL_DIR) $(OPENROAD_EXE) -exit $(1) > $(TRIAL_DIR)/logs/$(2).log 2>&1 \
	  || (tail -30 $(TRIAL_DIR)/logs/$(2).log; false)
	! grep -E "$(UNMATCHED)" $(TRIAL_DIR)/logs/$(2).log
endef

# Clock tree and the trial's hold repair, from the flow's placed database
$(TRIAL_DIR)/3_cts.odb: $(BASE_DIR)/2_place.odb flow/snoop_filter/hold_trial.tcl $(FLOW_DIR)/clock.tcl \
    $(FLOW_DIR)/setup.tcl flow/common/procs.tcl $(SDC_FILE) $(PARTITION_CLOCK_SLOW)
	mkdir -p $(TRIAL_DIR)
	cp $(BASE_DIR)/2_place.odb $(TRIAL_DIR)/2_place.odb
	$(call trial_stage,flow/snoop_filter/hold_trial.tcl,3_cts)
	grep -E "^(hold trial|3_cts):" $(TRIAL_DIR)/logs/3_cts.log

# Global routing with the flow's own repairs
$(TRIAL_DIR)/4_grt.odb: $(TRIAL_DIR)/3_cts.odb flow/common/4_grt.tcl
	$(call trial_stage,flow/common/4_grt.tcl,4_grt)
	grep -E "^4_grt:" $(TRIAL_DIR)/logs/4_grt.log

hold_trial: $(TRIAL_DIR)/4_grt.odb

# Cells by class, for the flow's databases and the trial's
CELL_REPORTS = $(foreach run,flow hold_trial,$(foreach stage,3_cts 4_grt,$(TRIAL_DIR)/reports/$(run)_$(stage).cells.rpt))

$(TRIAL_DIR)/reports/flow_%.cells.rpt: $(BASE_DIR)/%.odb scripts/cell_classes.tcl
	mkdir -p $(@D)
	CELL_DB=$< CELL_SYNTH_COUNTS=$(BUILD)/synth/snoop_filter/cell_counts.txt CELL_REPORT=$@ \
	  $(OPENROAD_EXE) -exit scripts/cell_classes.tcl > $(@:.rpt=.log) 2>&1 || (tail -30 $(@:.rpt=.log); false)

$(TRIAL_DIR)/reports/hold_trial_%.cells.rpt: $(TRIAL_DIR)/%.odb scripts/cell_classes.tcl
	mkdir -p $(@D)
	CELL_DB=$< CELL_SYNTH_COUNTS=$(BUILD)/synth/snoop_filter/cell_counts.txt CELL_REPORT=$@ \
	  $(OPENROAD_EXE) -exit scripts/cell_classes.tcl > $(@:.rpt=.log) 2>&1 || (tail -30 $(@:.rpt=.log); false)

hold_trial_cells: $(CELL_REPORTS)
	grep -H -E "^(hold delay cells|placed cells) " $(CELL_REPORTS)
