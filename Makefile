# Region snoop filter: synthesis, layout and checks, from the repository root

# Product: release 2.0's block, or with VARIANT=rf64 the derivative whose
# count table banks are built from 64-row register files. The derivative has
# its own build folder, file lists, partition constraints, layout settings
# and sign-off configurations; the modules keep their names.
VARIANT ?=
ifeq ($(VARIANT),rf64)
BUILD := $(if $(filter command line,$(origin BUILD)),$(BUILD),build/rf64)
LEVEL_SUFFIX := _rf64
RTL_LIST_core_filter := rtl/core_filter_rf64.f
RTL_LIST_snoop_filter := rtl/snoop_filter_rf64.f
else ifneq ($(VARIANT),)
$(error VARIANT=$(VARIANT) is not a product of this tree; rf64 is the only variant)
endif
export VARIANT
BUILD ?= build

TOP_VARIANT ?= snoop_filter
TOP_RESULTS = $(BUILD)/flow/$(TOP_VARIANT)

# Each level's sign-off configuration and the folder its run writes
SIGNOFF_NAME_core_filter := core_filter$(LEVEL_SUFFIX)
SIGNOFF_NAME_snoop_filter := $(TOP_VARIANT)$(LEVEL_SUFFIX)
SIGNOFF_OUT_core_filter := build/signoff/$(SIGNOFF_NAME_core_filter)
SIGNOFF_OUT_snoop_filter := build/signoff/$(SIGNOFF_NAME_snoop_filter)

# Each level's constraints of one mode: constraints/$(SDC_PREFIX_LEVEL)_MODE.sdc
SDC_PREFIX_core_filter := core_filter$(LEVEL_SUFFIX)
SDC_PREFIX_snoop_filter := snoop_filter

# How synthesis, the router and equivalence checking are run (libraries and
# LEFs of the kit, THREADS, the synth-LEVEL and equiv-LEVEL targets)
include tools/tools.mk

# The derivative's count table banks
ifeq ($(VARIANT),rf64)
MACRO_LIBS := $(ASAP7_LIB_DIR)/fakeregfile_64x64.lib $(ASAP7_LIB_DIR)/fakeregfile_32x46.lib
MACRO_LEFS := $(ASAP7_LEF_DIR)/fakeregfile_64x64.lef $(ASAP7_LEF_DIR)/fakeregfile_32x46.lef
MACRO_MODELS := models/fakeregfile_64x64.v models/fakeregfile_32x46.v
endif

# Hand-off views of the partition, which the top reads
include flow/views.mk

# The project's own checks of what sign-off does not measure
include scripts/checks.mk

# Protocol models, run outside CI: make model
include model/model.mk

# Formal proofs on the RTL: make proofs
include formal/formal.mk

OPENROAD_EXE ?= openroad
FAST_LIBS = $(subst _SS_,_FF_,$(SLOW_LIBS))
export BUILD THREADS OPENROAD_EXE PLATFORM_DIR TECH_LEF CELL_LEFS MACRO_LEFS SLOW_LIBS FAST_LIBS MACRO_LIBS

# Synthesis reads each level's functional constraints
SYNTH_SDC_core_filter = constraints/$(SDC_PREFIX_core_filter)_func.sdc
SYNTH_SDC_snoop_filter = constraints/snoop_filter_func.sdc

# The first netlist with stitched scan chains, proved against the RTL
LAYOUT_NETLIST_core_filter = $(BUILD)/flow/core_filter/2_place.v
LAYOUT_NETLIST_snoop_filter = $(BUILD)/flow/snoop_filter/2_place.v

# Synthesis for the layout runs again when the content of its sources,
# script, constraints or settings changes. The stamp holds their checksums
# and is rewritten only then; -W makes synthesis run on its behalf.
synth_inputs = tools/synth.tcl $(call synth_sdc,$(1)) $(call rtl_list,$(1)) \
  $(call nested_lists,$(call rtl_list,$(1))) $(call read_list,$(call rtl_list,$(1))) $(SYNTH_EXTRA_LIBS_$(1))
synth_settings = $(SLOW_LIBS) $(MACRO_LIBS) $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(SYNTH_DONT_USE) $(SYNTH_BLACKBOX_$(1))

$(foreach level,$(LEVELS),$(BUILD)/synth/$(level)/inputs.sha256): $(BUILD)/synth/%/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(call synth_inputs,$*); echo "$(strip $(call synth_settings,$*))"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "synthesis of $*: inputs changed"; fi

$(foreach level,$(LEVELS),$(BUILD)/synth/$(level)/synth.done): $(BUILD)/synth/%/synth.done: $(BUILD)/synth/%/inputs.sha256
	@$(MAKE) --no-print-directory -W tools/synth.tcl $(BUILD)/synth/$*/synth.v
	@touch $@

.PHONY: FORCE
FORCE:

# Layout: make STAGE-LEVEL runs every stage up to STAGE whose inputs changed
FLOW_STAGES := floorplan place cts grt route final gds
FLOW = $(MAKE) --no-print-directory -f flow/common/flow.mk

define flow_target
.PHONY: $(1)-$(2)
$(1)-$(2): $(BUILD)/synth/$(2)/synth.done
	$(FLOW) LEVEL=$(2) $(1)
endef
$(foreach level,$(LEVELS),$(foreach stage,$(FLOW_STAGES),$(eval $(call flow_target,$(stage),$(level)))))

# The macros' Liberty without their own power, for sign-off's power and drop runs
.PHONY: $(addprefix power_views-,$(LEVELS))
$(addprefix power_views-,$(LEVELS)): power_views-%:
	$(FLOW) LEVEL=$* power_views

# Pictures of a stage's DEF, drawn by openroad: make build/flow/LEVEL/STAGE.png
$(BUILD)/flow/%.png: $(BUILD)/flow/%.def flow/common/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen openroad -gui -exit flow/common/picture.tcl \
	  > $(@:.png=.picture.log) 2>&1 || (tail -20 $(@:.png=.picture.log); false)

# The partition's picture for runs/, 800 pixels wide
.PHONY: picture-core_filter
picture-core_filter: $(BUILD)/flow/core_filter/6_final.def flow/common/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=runs/core_filter$(LEVEL_SUFFIX)_layout.png PICTURE_WIDTH=800 QT_QPA_PLATFORM=offscreen \
	  openroad -gui -exit flow/common/picture.tcl > $(BUILD)/flow/core_filter/logs/picture.log 2>&1 \
	  || (tail -20 $(BUILD)/flow/core_filter/logs/picture.log; false)

# The top's own drop run, with each partition drawing its sign-off power, and
# its picture with the partition abstracts and the upper-layer wiring
.PHONY: ir-snoop_filter picture-snoop_filter
ir-snoop_filter:
	$(FLOW) $(if $(LEVEL_SUFFIX),-f flow/snoop_filter$(LEVEL_SUFFIX)/ir_drop.mk PARTITION_SIGNOFF_REPORT=$(SIGNOFF_OUT_core_filter)/report.json) \
	  LEVEL=snoop_filter ir_drop
picture-snoop_filter:
	$(FLOW) LEVEL=snoop_filter PICTURE_SOURCE=$(TOP_RESULTS)/6_final.def picture

# Floorplan and scan targets on the placed partition
.PHONY: check-floorplan-core_filter
check-floorplan-core_filter: place-core_filter
	CHECK_DB=$(BUILD)/flow/core_filter/2_place.odb CHECK_VARIANT=$(VARIANT) $(OPENROAD_EXE) -exit scripts/check_floorplan.tcl \
	  > $(BUILD)/flow/core_filter/logs/check_floorplan.log 2>&1 \
	  || (grep -E "^(PASS|FAIL)|check_floorplan|rror" $(BUILD)/flow/core_filter/logs/check_floorplan.log; false)
	grep -E "^(PASS|FAIL)|check_floorplan" $(BUILD)/flow/core_filter/logs/check_floorplan.log

# Constraints and taps before routing
.PHONY: early-core_filter early-snoop_filter
early-core_filter: place-core_filter power_views-core_filter
	signoff run signoff/$(SIGNOFF_NAME_core_filter).toml --early $(BUILD)/flow/core_filter/2_place.def
early-snoop_filter: $(BUILD)/synth/snoop_filter/synth.v power_views-snoop_filter
	signoff run signoff/$(SIGNOFF_NAME_snoop_filter).toml --early $<

# Continuous integration: sources, bench, coverage and mutants of both levels
# of both products, the derivative's four-state check, update and miss
# throughput, the project's checks on bad inputs, the four-state check,
# update and miss throughput, the formal proofs, the partition through global
# placement with its floorplan check and proof, and every level's constraints
.PHONY: ci
ci:
	signoff run signoff/core_filter.toml --only lock,design,bench,coverage,mutants -j 8
	signoff run signoff/snoop_filter.toml --only lock,design,bench,coverage,mutants -j 8
	signoff run signoff/core_filter_rf64.toml --only lock,design,bench,coverage,mutants -j 8
	signoff run signoff/snoop_filter_rf64.toml --only lock,design,bench,coverage,mutants -j 8
	$(MAKE) xcheck VARIANT=rf64
	$(MAKE) update-throughput VARIANT=rf64
	$(MAKE) miss-throughput VARIANT=rf64
	$(MAKE) checks-selftest
	$(MAKE) xcheck
	$(MAKE) update-throughput
	$(MAKE) miss-throughput
	$(MAKE) proofs
	$(MAKE) place-core_filter
	$(MAKE) check-floorplan-core_filter
	$(MAKE) equiv-layout-core_filter
	$(MAKE) early-core_filter
	$(MAKE) early-snoop_filter

# Hand-off views of both levels
.PHONY: views
views: views-core_filter views-snoop_filter

# Sign-off: both levels from sources to GDS, the sign-off command at each
# level (partition first, since the top reads its run), then the project's
# own checks. Every step runs even when an earlier one fails, and the target
# fails if any did.
# The release run adds the sign-off command's release bars:
# make signoff SIGNOFF_FLAGS=--release
SIGNOFF_FLAGS ?=

.PHONY: signoff
signoff:
	@status=0; \
	$(MAKE) gds-core_filter views-core_filter || status=1; \
	$(MAKE) gds-snoop_filter views-snoop_filter || status=1; \
	$(MAKE) power_views-core_filter power_views-snoop_filter || status=1; \
	signoff run signoff/$(SIGNOFF_NAME_core_filter).toml -j 4 $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/$(SIGNOFF_NAME_snoop_filter).toml -j 4 $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) checks || status=1; \
	$(MAKE) check-views || status=1; \
	$(MAKE) xcheck || status=1; \
	$(MAKE) proofs || status=1; \
	$(MAKE) scan-flush-core_filter scan-flush-snoop_filter || status=1; \
	$(MAKE) equiv-layout-core_filter equiv-layout-snoop_filter || status=1; \
	exit $$status

# The derivative's sign-off as above, in its own build folder:
# make signoff-rf64 SIGNOFF_FLAGS=--release
.PHONY: signoff-rf64
signoff-rf64:
	$(MAKE) signoff VARIANT=rf64 BUILD=build/rf64
