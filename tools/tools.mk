# How synthesis, the router, the simulator and equivalence checking are run.
# Included by the top Makefile; every path is relative to the repository root.

BUILD ?= build
THREADS ?= 4
LEVELS := core_filter snoop_filter

# Kit

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR
ASAP7_LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
ASAP7_LEF_DIR := $(PLATFORM_DIR)/lef
ASAP7_VERILOG_DIR := $(PLATFORM_DIR)/verilog/stdcell

VT_FLAVORS := LVT RVT SLVT
SLOW_LIBS := $(foreach vt,$(VT_FLAVORS), \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
MACRO_LIBS := $(ASAP7_LIB_DIR)/fakeregfile_128x64.lib $(ASAP7_LIB_DIR)/fakeregfile_32x46.lib
TECH_LEF := $(ASAP7_LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach tag,L R SL,$(ASAP7_LEF_DIR)/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
MACRO_LEFS := $(ASAP7_LEF_DIR)/fakeregfile_128x64.lef $(ASAP7_LEF_DIR)/fakeregfile_32x46.lef
MACRO_MODELS := models/fakeregfile_128x64.v models/fakeregfile_32x46.v

# Source lists. A list names one file a line and may take in another list
# with "-f LIST"; "//" starts a comment.

rtl_list = $(or $(RTL_LIST_$(1)),rtl/$(1).f)
expand_list = $(if $(1),$(if $(filter -f,$(firstword $(1))),$(call read_list,$(word 2,$(1))) $(call expand_list,$(wordlist 3,$(words $(1)),$(1))),$(firstword $(1)) $(call expand_list,$(wordlist 2,$(words $(1)),$(1)))))
read_list = $(call expand_list,$(shell sed -e 's://.*$$::' $(1)))
nested_lists = $(foreach list,$(filter %.f,$(shell sed -e 's://.*$$::' $(1))),$(list) $(call nested_lists,$(list)))

# Synthesis

SYNTH := gatesyn
SDC_HELPER_DIR := /opt/signoff
synth_sdc = $(or $(SYNTH_SDC_$(1)),constraints/$(1)_func.sdc)

# The platform's own bar on the xp and x1p cells stays. Flops may only be
# DFFHQNx1 to x3, whose scan twins SDFHx1 to x3 have the same pins plus SE
# and SI: DFFHQx4 has no twin, the others have a falling edge, a clear or
# a latch. Scan flops come in after the floorplan.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF*

# The top is built around the partition, whose body is left out
SYNTH_BLACKBOX_snoop_filter := core_filter
SYNTH_EXTRA_LIBS_snoop_filter ?=

.SECONDEXPANSION:

# The top is timed through the partition's slow view when there is one, so
# that view is brought up to date first
$(foreach level,$(LEVELS),$(BUILD)/synth/$(level)/synth.v): $(BUILD)/synth/%/synth.v: tools/synth.tcl $$(call rtl_list,$$*) $$(call nested_lists,$$(call rtl_list,$$*)) \
    $$(call read_list,$$(call rtl_list,$$*)) $$(call synth_sdc,$$*) $$(SYNTH_EXTRA_LIBS_$$*)
	@mkdir -p $(@D)
	@echo "synthesis of $* with $(call synth_sdc,$*), log in $(@D)/synth.log"
	@$(SYNTH) tools/synth.tcl top $* out $(@D) threads $(THREADS) \
	  sdc $(call synth_sdc,$*) sdc_dir $(SDC_HELPER_DIR) \
	  files "$(strip $(call read_list,$(call rtl_list,$*)))" \
	  libs "$(strip $(SLOW_LIBS))" macro_libs "$(strip $(MACRO_LIBS) $(SYNTH_EXTRA_LIBS_$*))" \
	  lefs "$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" dont_use "$(SYNTH_DONT_USE)" \
	  blackbox "$(SYNTH_BLACKBOX_$*)" > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; false)
	@cat $(@D)/cell_counts.txt

.PHONY: synth $(addprefix synth-,$(LEVELS))
synth: $(addprefix synth-,$(LEVELS))
$(addprefix synth-,$(LEVELS)): synth-%: $(BUILD)/synth/%/synth.v

# Equivalence with the RTL. A layout netlist has scan, taps and fill, so its
# scan outputs come off both designs and scan_en is held at 0.

EQCHECK_BUDGET_S ?= 3600
EQCHECK_CLOCKS_core_filter := clk_mesh
EQCHECK_CLOCKS_snoop_filter := clk_mesh clk_ring
EQCHECK_IGNORED_CELLS := $(foreach tag,R L SL,TAPCELL_ASAP7_75t_$(tag) FILLER_ASAP7_75t_$(tag) FILLERxp5_ASAP7_75t_$(tag) \
  DECAPx1_ASAP7_75t_$(tag) DECAPx2_ASAP7_75t_$(tag) DECAPx4_ASAP7_75t_$(tag) DECAPx6_ASAP7_75t_$(tag) DECAPx10_ASAP7_75t_$(tag))

eqcheck_env = EQ_FILES="$(strip $(call read_list,$(call rtl_list,$(1))))" \
  EQ_LIBS="$(strip $(SLOW_LIBS) $(MACRO_LIBS) $(SYNTH_EXTRA_LIBS_$(1)))" \
  EQ_CLOCKS="$(EQCHECK_CLOCKS_$(1))" EQ_BLACKBOX="$(SYNTH_BLACKBOX_$(1))" \
  EQ_IGNORED_CELLS="$(strip $(EQCHECK_IGNORED_CELLS))" EQ_BUDGET_S=$(EQCHECK_BUDGET_S) EQ_THREADS=$(THREADS)

$(foreach level,$(LEVELS),$(BUILD)/eqcheck/$(level)/synth/pass): $(BUILD)/eqcheck/%/synth/pass: $(BUILD)/synth/%/synth.v tools/eqcheck.sh
	@echo "equivalence of $< with the RTL, log in $(@D)"
	@$(call eqcheck_env,$*) tools/eqcheck.sh $* $< $(@D) hints $(BUILD)/synth/$*/stages
	@touch $@

# LAYOUT_NETLIST_<level> names the netlist that the router wrote after scan stitching
$(foreach level,$(LEVELS),$(BUILD)/eqcheck/$(level)/layout/pass): $(BUILD)/eqcheck/%/layout/pass: $$(LAYOUT_NETLIST_$$*) \
    $$(call read_list,$$(call rtl_list,$$*)) tools/eqcheck.sh
	@echo "equivalence of $< with the RTL, scan_en held at 0, log in $(@D)"
	@$(call eqcheck_env,$*) tools/eqcheck.sh $* $< $(@D) $(if $(wildcard $(BUILD)/synth/$*/stages),hints $(BUILD)/synth/$*/stages) scan layout
	@touch $@

# The routed top, with the correspondences that its clock gate copies and
# spare flops need; no verdict so far (record release_2_0), so it stays out
# of make signoff
$(BUILD)/eqcheck/snoop_filter/routed/pass: $(BUILD)/flow/snoop_filter/6_final.v \
    $$(call read_list,$$(call rtl_list,snoop_filter)) tools/eqcheck.sh
	@echo "equivalence of $< with the RTL, scan_en held at 0, from the resets, log in $(@D)"
	@$(call eqcheck_env,snoop_filter) tools/eqcheck.sh snoop_filter $< $(@D) hints $(BUILD)/synth/snoop_filter/stages scan layout routed
	@touch $@

.PHONY: eqcheck $(addprefix eqcheck-,$(LEVELS)) $(addprefix eqcheck-layout-,$(LEVELS)) eqcheck-routed-snoop_filter
eqcheck-routed-snoop_filter: $(BUILD)/eqcheck/snoop_filter/routed/pass
eqcheck: $(addprefix eqcheck-,$(LEVELS))
$(addprefix eqcheck-,$(LEVELS)): eqcheck-%: $(BUILD)/eqcheck/%/synth/pass
$(addprefix eqcheck-layout-,$(LEVELS)): eqcheck-layout-%: $(BUILD)/eqcheck/%/layout/pass

# Simulator

SIM := poppy
SIM_SEED ?= 1
# $(call simulate,FILES,TOP,LOG): compile and run at once; exit 1 on $error or $fatal
simulate = $(SIM) sim $(1) --top $(2) --seed $(SIM_SEED) > $(3) 2>&1 || (tail -30 $(3); false)

# Gate models of the kit: its RVT files as they stand, and run-time copies
# renamed to LVT and SLVT, which the kit does not ship. The UDPs stay in the RVT set only.
CELL_MODELS_RVT := $(sort $(wildcard $(ASAP7_VERILOG_DIR)/asap7sc7p5t_*_RVT_TT_*.v)) $(ASAP7_VERILOG_DIR)/empty.v
CELL_MODELS := $(CELL_MODELS_RVT) $(BUILD)/cell_models/asap7_LVT.v $(BUILD)/cell_models/asap7_SLVT.v
vt_tag_LVT := L
vt_tag_SLVT := SL

$(BUILD)/cell_models/asap7_LVT.v $(BUILD)/cell_models/asap7_SLVT.v: $(BUILD)/cell_models/asap7_%.v: $(CELL_MODELS_RVT)
	@mkdir -p $(@D)
	@sed -e '/^primitive/,/^endprimitive/d' -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$(vt_tag_$*)/g' $^ > $@

# Scan flush of a stitched level. SCAN_NETLISTS_<level> lists its netlists
# (the top's with the partition's), SCAN_CHAINS_<level> the chain reports
# as tests/scan/scan_flush.tcl takes them. The chains take their final order
# once the clock tree is built, so the flush runs on the final netlists.
SCAN_NETLISTS_core_filter ?= $(BUILD)/flow/core_filter/6_final.v
SCAN_NETLISTS_snoop_filter ?= $(BUILD)/flow/snoop_filter/6_final.v $(BUILD)/flow/core_filter/6_final.v
SCAN_CHAINS_core_filter ?= $(BUILD)/flow/core_filter/scan_chains.txt
SCAN_CHAINS_snoop_filter ?= $(BUILD)/flow/snoop_filter/scan_chains.txt $(BUILD)/flow/core_filter/scan_chains.txt@0,4,8,12

$(foreach level,$(LEVELS),$(BUILD)/scan/$(level)/flush/pass): $(BUILD)/scan/%/flush/pass: tests/scan/scan_flush.tcl $$(SCAN_NETLISTS_$$*) \
    $$(foreach report,$$(SCAN_CHAINS_$$*),$$(firstword $$(subst @, ,$$(report)))) $(CELL_MODELS) $(MACRO_MODELS)
	$(if $(strip $(SCAN_NETLISTS_$*)),,$(error SCAN_NETLISTS_$* names no stitched netlist))
	@mkdir -p $(@D)
	@echo "scan flush of $*, log in $(@D)/sim.log"
	@tclsh tests/scan/scan_flush.tcl $* $(@D)/scan_flush_tb.sv $(SCAN_CHAINS_$*)
	@$(call simulate,-nospecify $(CELL_MODELS) $(MACRO_MODELS) $(SCAN_NETLISTS_$*) $(@D)/scan_flush_tb.sv,scan_flush_tb,$(@D)/sim.log)
	@grep 'SCAN FLUSH PASS' $(@D)/sim.log
	@touch $@

.PHONY: $(addprefix scan-flush-,$(LEVELS))
$(addprefix scan-flush-,$(LEVELS)): scan-flush-%: $(BUILD)/scan/%/flush/pass

# Router. The flow's stage scripts keep to OpenROAD's commands and odb, and run in it.

PNR := laypnr
OPENROAD_EXE ?= $(PNR)

# Settings that only this router takes, sourced by the layout scripts
ROUTER_SETTINGS := tools/router_settings.tcl
export ROUTER_SETTINGS

# Four-state check: no valid or credit output is unknown after reset. The
# reset epoch flop has no reset by design, so it alone starts two-state.
# The derivative has a list of its own, since its bank has other macros
XCHECK_LIST = tests/xcheck/xcheck$(LEVEL_SUFFIX).f
$(BUILD)/xcheck/pass: $(XCHECK_LIST) tests/xcheck/xcheck_tb.sv $(call read_list,$(XCHECK_LIST))
	@mkdir -p $(@D)
	@$(SIM) sim -f $(XCHECK_LIST) --top xcheck_tb --seed $(SIM_SEED) --two-state=random:$(SIM_SEED) --two-state-module reset_epoch > $(@D)/sim.log 2>&1 || (tail -30 $(@D)/sim.log; false)
	@grep 'XCHECK PASS' $(@D)/sim.log
	@touch $@

.PHONY: xcheck
xcheck: $(BUILD)/xcheck/pass

# Update throughput of the product's top under random snoops and updates.
# update-throughput runs feeds A and B on UPDATE_SEEDS seeds and needs every
# window full. update-throughput-long adds feed C, whose snoops crowd one
# region, and passes a short window only when the credit bound explains every
# cycle without a credit in it. UPDATE_BOUND is the queue that the bound needs
# two cycles before such a cycle. The run folders carry the settings, so that
# a change of them runs again. Every run must print its line, every feed its
# total and the bench its verdict, or the target fails.
UPDATE_SEEDS ?= 4
UPDATE_CYCLES ?= 20000
UPDATE_LONG_SEEDS ?= 16
UPDATE_LONG_CYCLES ?= 1000000
UPDATE_BOUND ?= 11
UPDATE_THROUGHPUT_DIR := $(BUILD)/update_throughput/snoop_filter$(LEVEL_SUFFIX)
UPDATE_SHORT_DIR := $(UPDATE_THROUGHPUT_DIR)/seeds$(UPDATE_SEEDS)_cycles$(UPDATE_CYCLES)_bound$(UPDATE_BOUND)
UPDATE_LONG_DIR := $(UPDATE_THROUGHPUT_DIR)/long_seeds$(UPDATE_LONG_SEEDS)_cycles$(UPDATE_LONG_CYCLES)_bound$(UPDATE_BOUND)
UPDATE_THROUGHPUT_FILES = $(call read_list,$(call rtl_list,snoop_filter)) $(MACRO_MODELS) models/ICGx1_ASAP7_75t_R.sv \
  tests/update_throughput/update_throughput_tb.sv

# Arguments: feeds, number of feeds, seeds, cycles, more plusargs
define update_throughput_run
	@mkdir -p $(@D)
	@echo "update throughput of snoop_filter$(LEVEL_SUFFIX), feeds $(1), $(3) seeds a feed, log in $(@D)/sim.log"
	@$(SIM) sim --threads 1 --build-threads $(THREADS) $(UPDATE_THROUGHPUT_FILES) --top update_throughput_tb --seed $(SIM_SEED) \
	  +feeds=$(1) +seeds=$(3) +cycles=$(4) +bound=$(UPDATE_BOUND) $(5) > $(@D)/sim.log 2>&1; status=$$?; \
	  grep -E '^(feed [ABC]( seed [0-9]+)?:|UPDATE THROUGHPUT )' $(@D)/sim.log; \
	  runs=$$(grep -cE '^feed [ABC] seed [0-9]+:' $(@D)/sim.log); \
	  totals=$$(grep -cE '^feed [ABC]:' $(@D)/sim.log); \
	  if [ $$status -ne 0 ] || [ $$runs -ne $$(($(2) * $(3))) ] || [ $$totals -ne $(2) ] || ! grep -qx 'UPDATE THROUGHPUT PASS' $(@D)/sim.log; then \
	    if grep -q '^UPDATE THROUGHPUT ' $(@D)/sim.log; then grep '^ERROR' $(@D)/sim.log | head -20; else tail -30 $(@D)/sim.log; fi; \
	    echo "update throughput failed: simulator exit $$status, $$runs of $$(($(2) * $(3))) runs and $$totals of $(2) feeds reported"; \
	    false; \
	  fi
	@touch $@
endef

UPDATE_THROUGHPUT_DEPENDS = $$(UPDATE_THROUGHPUT_FILES) $$(call rtl_list,snoop_filter) $$(call nested_lists,$$(call rtl_list,snoop_filter))

$(UPDATE_SHORT_DIR)/pass: $(UPDATE_THROUGHPUT_DEPENDS)
	$(call update_throughput_run,AB,2,$(UPDATE_SEEDS),$(UPDATE_CYCLES))

$(UPDATE_LONG_DIR)/pass: $(UPDATE_THROUGHPUT_DEPENDS)
	$(call update_throughput_run,ABC,3,$(UPDATE_LONG_SEEDS),$(UPDATE_LONG_CYCLES),+explained_windows=1)

.PHONY: update-throughput update-throughput-long
update-throughput: $(UPDATE_SHORT_DIR)/pass
update-throughput-long: $(UPDATE_LONG_DIR)/pass

# Miss throughput of the product's top: broadcast, direct and mixed misses
# from each of the 15 sets of streaming L2 ports. MISS_WINDOW is the measured
# window of each phase, a multiple of 12. The reset epoch flop starts
# two-state as in the four-state check, because an unknown epoch makes every
# hint's echo compare unknown and the broadcast table with it. Every phase
# must print its line, and the bench its setup line and verdict, or the
# target fails.
MISS_WINDOW ?= 1200
MISS_PHASES := 45
MISS_THROUGHPUT_DIR := $(BUILD)/miss_throughput/snoop_filter$(LEVEL_SUFFIX)/window$(MISS_WINDOW)_seed$(SIM_SEED)
MISS_THROUGHPUT_FILES = $(call read_list,$(call rtl_list,snoop_filter)) $(MACRO_MODELS) models/ICGx1_ASAP7_75t_R.sv \
  tests/miss_throughput/miss_throughput_tb.sv
MISS_THROUGHPUT_DEPENDS = $$(MISS_THROUGHPUT_FILES) $$(call rtl_list,snoop_filter) $$(call nested_lists,$$(call rtl_list,snoop_filter))

$(MISS_THROUGHPUT_DIR)/pass: $(MISS_THROUGHPUT_DEPENDS)
	@mkdir -p $(@D)
	@echo "miss throughput of snoop_filter$(LEVEL_SUFFIX), $(MISS_PHASES) phases of $(MISS_WINDOW) cycles, log in $(@D)/sim.log"
	@$(SIM) sim --threads 1 --build-threads $(THREADS) $(MISS_THROUGHPUT_FILES) --top miss_throughput_tb --seed $(SIM_SEED) \
	  --two-state=random:$(SIM_SEED) --two-state-module reset_epoch +window=$(MISS_WINDOW) +seed=$(SIM_SEED) \
	  > $(@D)/sim.log 2>&1; status=$$?; \
	  grep -E '^(setup:|phase |phases:|MISS THROUGHPUT )' $(@D)/sim.log; \
	  phases=$$(grep -cE '^phase (broadcast|direct|mixed) ports [0-3](,[0-3])*: ' $(@D)/sim.log); \
	  setups=$$(grep -c '^setup: ' $(@D)/sim.log); \
	  errors=$$(grep -c '^ERROR' $(@D)/sim.log); \
	  if [ $$status -ne 0 ] || [ $$phases -ne $(MISS_PHASES) ] || [ $$setups -ne 1 ] || [ $$errors -ne 0 ] \
	      || ! grep -qx 'MISS THROUGHPUT PASS' $(@D)/sim.log; then \
	    if grep -q '^MISS THROUGHPUT ' $(@D)/sim.log; then grep '^ERROR' $(@D)/sim.log | head -20; else tail -30 $(@D)/sim.log; fi; \
	    echo "miss throughput failed: simulator exit $$status, $$phases of $(MISS_PHASES) phases and $$setups setup lines reported, $$errors errors"; \
	    false; \
	  fi
	@touch $@

.PHONY: miss-throughput
miss-throughput: $(MISS_THROUGHPUT_DIR)/pass

# Tool-neutral names for the equivalence proofs, which the Makefile uses
.PHONY: $(addprefix equiv-,$(LEVELS)) $(addprefix equiv-layout-,$(LEVELS))
$(addprefix equiv-,$(LEVELS)): equiv-%: eqcheck-%
$(addprefix equiv-layout-,$(LEVELS)): equiv-layout-%: eqcheck-layout-%
.PHONY: equiv-routed-snoop_filter
equiv-routed-snoop_filter: eqcheck-routed-snoop_filter
