# The derivative top's own static drop run, read after flow/common/flow.mk:
# make -f flow/common/flow.mk -f flow/snoop_filter_rf64/ir_drop.mk LEVEL=snoop_filter VARIANT=rf64 ir_drop
# (make ir-snoop_filter VARIANT=rf64). It runs release 2.0's script on the
# derivative's final DEF at the typical corner, with the derivative's
# sign-off configuration (limit, macro power, assumed feed points) and each
# partition drawing the power of the derivative partition's sign-off run.
# It is kept out of config.mk, which every layout stage reads, so that adding
# it left the derivative's stages as they were.
PARTITION_LIB_TYPICAL = $(BUILD)/views/core_filter_typical.lib
PARTITION_SIGNOFF_REPORT ?= build/signoff/core_filter_rf64/report.json
IR_CONFIG = signoff/snoop_filter_rf64.toml
export PARTITION_LIB_TYPICAL PARTITION_SIGNOFF_REPORT PARTITION_GDS IR_CONFIG

.PHONY: ir_drop
ir_drop: $(addprefix $(RESULTS_DIR)/power/,$(notdir $(MACRO_LIBS))) $(RESULTS_DIR)/6_final.def
	mkdir -p $(RESULTS_DIR)/logs
	openroad -exit flow/snoop_filter/ir_drop.tcl > $(RESULTS_DIR)/logs/ir_drop.log 2>&1 \
	  || (grep -E "^(drop|FAIL)" $(RESULTS_DIR)/logs/ir_drop.log || tail -20 $(RESULTS_DIR)/logs/ir_drop.log; false)
	grep -E "^(drop|PASS)" $(RESULTS_DIR)/logs/ir_drop.log
