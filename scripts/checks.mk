# The project's own checks of what sign-off does not measure: the
# manufacturability rules, flat clocks and timing, and the remaining targets.
# Included by the top Makefile, whose exports give the kit's LEFs and Liberty.

CHECKS_DIR = $(BUILD)/checks
PYTHON ?= python3

# Inputs: each level's routed DEF, and the final netlists and parasitics of
# its sign-off run
ROUTED_DEF_core_filter ?= $(BUILD)/flow/core_filter/6_final.def
ROUTED_DEF_snoop_filter ?= $(BUILD)/flow/snoop_filter/6_final.def
PARTITION_LEF ?= $(BUILD)/views/core_filter.lef
SIGNOFF_OUT_core_filter ?= $(BUILD)/signoff/core_filter
SIGNOFF_OUT_snoop_filter ?= $(BUILD)/signoff/snoop_filter
FINAL_NETLIST_core_filter ?= $(SIGNOFF_OUT_core_filter)/layout/final.v
FINAL_NETLIST_snoop_filter ?= $(SIGNOFF_OUT_snoop_filter)/layout/final.v
FLAT_SDC ?= constraints/snoop_filter_MODE.sdc
FLAT_TOP_SPEF ?= $(SIGNOFF_OUT_snoop_filter)/parasitics/CORNER.spef
FLAT_PARTITION_SPEF ?= $(SIGNOFF_OUT_core_filter)/parasitics/CORNER.spef

# Commands, each a shell command
# $(call rules,LEVEL,DEF,PARTITION_LEF,REPORT) and $(call targets,LEVEL,DEF,NETLIST,EXTRA_LEF)
rules = CHECK_LEVEL=$(1) CHECK_DB=$(2) PARTITION_LEFS="$(3)" CHECK_REPORT=$(4) \
  $(OPENROAD_EXE) -exit scripts/check_rules.tcl
targets = $(PYTHON) scripts/check_targets.py $(1) --def $(2) --netlist $(3) \
  --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(4)

# Flat timing runs one session for each mode and corner, in the router or
# sta, and fails once all have run. $(call flat,FOLDER,SDC,TOP_NETLIST,
# PARTITION_NETLIST,TOP_SPEF,PARTITION_SPEF,MODES,CORNERS)
FLAT_TIMER ?= $(OPENROAD_EXE)
FLAT_MODES ?= func shift
FLAT_CORNERS ?= SS FF TT
flat = (mkdir -p $(1); failed=0; \
  for mode in $(7); do for corner in $(8); do \
    log=$(1)/$${mode}_$$corner.log; \
    FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_SDC=$(2) FLAT_TOP_NETLIST=$(3) FLAT_PARTITION_NETLIST=$(4) \
      FLAT_TOP_SPEF=$(5) FLAT_PARTITION_SPEF=$(6) $(FLAT_TIMER) -exit scripts/clock_report.tcl > $$log 2>&1 || failed=1; \
    grep -E '^(ok|MISS|PASS|FAIL) ' $$log || { tail -5 $$log; echo "FAIL flat $$mode $$corner: no result in $$log"; failed=1; }; \
  done; done; exit $$failed)

.PHONY: check-rules-core_filter check-rules-snoop_filter check-clocks check-targets checks
check-rules-core_filter check-rules-snoop_filter: check-rules-%:
	@mkdir -p $(CHECKS_DIR)/$*
	@$(call rules,$*,$(ROUTED_DEF_$*),$(if $(filter snoop_filter,$*),$(PARTITION_LEF)),$(CHECKS_DIR)/$*/rules.rpt) \
	  > $(CHECKS_DIR)/$*/rules.log 2>&1; status=$$?; \
	  grep -E '^  |violations$$|^(PASS|FAIL) ' $(CHECKS_DIR)/$*/rules.log || tail -5 $(CHECKS_DIR)/$*/rules.log; \
	  exit $$status

check-clocks:
	@$(call flat,$(CHECKS_DIR)/clocks,$(FLAT_SDC),$(FINAL_NETLIST_snoop_filter),$(FINAL_NETLIST_core_filter),$(FLAT_TOP_SPEF),$(FLAT_PARTITION_SPEF),$(FLAT_MODES),$(FLAT_CORNERS))

check-targets:
	@status=0; \
	$(call targets,core_filter,$(ROUTED_DEF_core_filter),$(FINAL_NETLIST_core_filter)) || status=1; \
	$(call targets,snoop_filter,$(ROUTED_DEF_snoop_filter),$(FINAL_NETLIST_snoop_filter),$(PARTITION_LEF)) || status=1; \
	exit $$status

# Placed cells of each level by class, against synthesis and the plan
.PHONY: check-cells
check-cells:
	@status=0; for level in core_filter snoop_filter; do mkdir -p $(CHECKS_DIR)/$$level; \
	  CELL_DB=$(BUILD)/flow/$$level/6_final.odb CELL_SYNTH_COUNTS=$(BUILD)/synth/$$level/cell_counts.txt \
	    CELL_REPORT=$(CHECKS_DIR)/$$level/cells.rpt $(OPENROAD_EXE) -exit scripts/cell_classes.tcl \
	    > $(CHECKS_DIR)/$$level/cells.log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL) ' $(CHECKS_DIR)/$$level/cells.log || { tail -5 $(CHECKS_DIR)/$$level/cells.log; status=1; }; \
	done; exit $$status

checks: check-rules-core_filter check-rules-snoop_filter check-clocks check-targets check-cells

# Hand-off timing views against the layouts: each level's Liberty view in an
# empty wrapper, and the level's routed netlist with its parasitics, at every
# corner, with the partition's pins also timed flat. The corners run side by
# side, each session with THREADS threads, and the comparison fails once all
# have run.
VIEW_CHECK_DIR ?= $(CHECKS_DIR)/views
VIEW_CHECK_VIEWS ?= $(BUILD)/views
VIEW_CHECK_CORNERS ?= slow typical fast
VIEW_CHECK_NETLIST_core_filter ?= $(VIEW_CHECK_VIEWS)/core_filter.v
VIEW_CHECK_NETLIST_snoop_filter ?= $(VIEW_CHECK_VIEWS)/snoop_filter.v
VIEW_CHECK_SPEF_core_filter ?= $(VIEW_CHECK_VIEWS)/core_filter.spef
VIEW_CHECK_SPEF_snoop_filter ?= $(VIEW_CHECK_VIEWS)/snoop_filter.spef
VIEW_CHECK_TIMER ?= $(OPENROAD_EXE)

# $(call view_session,STEP,LEVEL,CORNER,NAME) runs one session into NAME.tsv and NAME.log
view_session = VIEW_CHECK_STEP=$(1) VIEW_CHECK_LEVEL=$(2) VIEW_CHECK_CORNER=$(3) \
  VIEW_CHECK_RESULT=$(VIEW_CHECK_DIR)/$(4).tsv VIEW_CHECK_SDC=constraints/$(2)_func.sdc \
  VIEW_CHECK_LIBERTY=$(VIEW_CHECK_VIEWS)/$(2)_$(3).lib VIEW_CHECK_CLOCKS=$(VIEW_CHECK_VIEWS)/$(2)_$(3).clock \
  VIEW_CHECK_LEF=$(VIEW_CHECK_VIEWS)/$(2).lef VIEW_CHECK_NETLIST=$(VIEW_CHECK_NETLIST_$(2)) \
  VIEW_CHECK_SPEF=$(VIEW_CHECK_SPEF_$(2)) VIEW_CHECK_REFERENCE=$(VIEW_CHECK_DIR)/$(3)_$(2)_layout.tsv \
  VIEW_CHECK_PARTITION_LEF=$(VIEW_CHECK_VIEWS)/core_filter.lef \
  VIEW_CHECK_PARTITION_LIBERTY=$(VIEW_CHECK_VIEWS)/core_filter_$(3).lib \
  VIEW_CHECK_PARTITION_NETLIST=$(VIEW_CHECK_NETLIST_core_filter) VIEW_CHECK_PARTITION_SPEF=$(VIEW_CHECK_SPEF_core_filter) \
  $(VIEW_CHECK_TIMER) -exit scripts/view_check.tcl > $(VIEW_CHECK_DIR)/$(4).log 2>&1 \
  || { tail -5 $(VIEW_CHECK_DIR)/$(4).log; echo "FAIL views: $(1) $(2) $(3), log in $(VIEW_CHECK_DIR)/$(4).log"; }

.PHONY: check-views
check-views:
	@rm -rf $(VIEW_CHECK_DIR) && mkdir -p $(VIEW_CHECK_DIR)
	@for corner in $(VIEW_CHECK_CORNERS); do \
	  { $(call view_session,layout,core_filter,$${corner},$${corner}_core_filter_layout); \
	    $(call view_session,model,core_filter,$${corner},$${corner}_core_filter_model); \
	    $(call view_session,layout,snoop_filter,$${corner},$${corner}_snoop_filter_layout); \
	    $(call view_session,model,snoop_filter,$${corner},$${corner}_snoop_filter_model); \
	    $(call view_session,flat,snoop_filter,$${corner},$${corner}_flat); } & \
	done; wait
	@VIEW_CHECK_STEP=compare VIEW_CHECK_DIR=$(VIEW_CHECK_DIR) VIEW_CHECK_CORNERS="$(VIEW_CHECK_CORNERS)" \
	  tclsh scripts/view_check.tcl

# Self-test
# Each script runs on the clean and the faulty cases that tests/cases writes,
# and must pass the first and fail the second with the planted faults named.
# $(call expect,pass|fail,NAME,COMMAND,PATTERNS) runs the command into
# NAME.log, checks its exit status, and that each extended regular
# expression is found in the log.
SELFTEST_DIR = $(CHECKS_DIR)/selftest
LAYOUT_CASES = $(SELFTEST_DIR)/layout
CLOCK_CASES = $(SELFTEST_DIR)/clocks
expect = log=$(SELFTEST_DIR)/$(2).log; $(3) > $$log 2>&1; status=$$?; \
  case "$(1):$$status" in pass:0|fail:[1-9]*) ;; \
    *) tail -20 $$log; echo "SELFTEST FAIL: $(2) exited with $$status, expected to $(1)"; exit 1;; esac; \
  for pattern in $(4); do \
    grep -Eq "$$pattern" $$log || { tail -20 $$log; echo "SELFTEST FAIL: no '$$pattern' in $$log"; exit 1; }; \
  done; \
  echo "selftest $(2): $(1)ed as expected, $$(grep -E '^(PASS|FAIL) ' $$log | tail -1)"

.PHONY: checks-selftest
checks-selftest:
	@rm -rf $(SELFTEST_DIR) && mkdir -p $(SELFTEST_DIR)
	@$(PYTHON) tests/cases/layout_cases.py $(LAYOUT_CASES) > $(SELFTEST_DIR)/cases.log
	@$(PYTHON) tests/cases/clock_cases.py $(CLOCK_CASES) >> $(SELFTEST_DIR)/cases.log

	@$(call expect,pass,rules_core_filter,$(call rules,core_filter,$(LAYOUT_CASES)/core_filter.def),'^PASS rules')
	@$(call expect,fail,rules_core_filter_bad,$(call rules,core_filter,$(LAYOUT_CASES)/core_filter_bad.def), \
	  '^trunk\s+[1-9]' '^padding\s+[1-9]' '^reserved\s+[1-9]')
	@$(call expect,pass,rules_snoop_filter,$(call rules,snoop_filter,$(LAYOUT_CASES)/snoop_filter.def,$(LAYOUT_CASES)/core_filter.lef),'^PASS rules')
	@$(call expect,fail,rules_snoop_filter_bad,$(call rules,snoop_filter,$(LAYOUT_CASES)/snoop_filter_bad.def,$(LAYOUT_CASES)/core_filter.lef), \
	  '^trunk\s+[1-9]' '^padding\s+[1-9]' '^reserved\s+[1-9]' 'u_core_filter1.*miss.the.top')

	@$(call expect,pass,targets_core_filter,$(call targets,core_filter,$(LAYOUT_CASES)/core_filter.def,$(LAYOUT_CASES)/core_filter.v),'^PASS targets')
	@$(call expect,fail,targets_core_filter_bad,$(call targets,core_filter,$(LAYOUT_CASES)/core_filter_bad.def,$(LAYOUT_CASES)/core_filter_bad.v), \
	  '^FAIL utilization' '^FAIL slvt')
	@$(call expect,pass,targets_snoop_filter,$(call targets,snoop_filter,$(LAYOUT_CASES)/snoop_filter.def,$(LAYOUT_CASES)/snoop_filter.v,$(LAYOUT_CASES)/core_filter.lef),'^PASS targets')
	@$(call expect,fail,targets_snoop_filter_bad,$(call targets,snoop_filter,$(LAYOUT_CASES)/snoop_filter_bad.def,$(LAYOUT_CASES)/snoop_filter_bad.v,$(LAYOUT_CASES)/core_filter.lef), \
	  '^FAIL outline' '^FAIL aspect' '^FAIL channels' '^FAIL slvt')

	@$(call expect,pass,flat,$(call flat,$(SELFTEST_DIR)/flat,$(CLOCK_CASES)/snoop_filter_MODE.sdc,$(CLOCK_CASES)/snoop_filter.v,$(CLOCK_CASES)/core_filter.v,$(CLOCK_CASES)/snoop_filter_CORNER.spef,$(CLOCK_CASES)/core_filter_CORNER.spef,func shift,SS FF TT), \
	  '^PASS flat func SS' '^PASS flat shift FF')
	@$(call expect,fail,flat_bad,$(call flat,$(SELFTEST_DIR)/flat_bad,$(CLOCK_CASES)/snoop_filter_MODE.sdc,$(CLOCK_CASES)/snoop_filter_bad.v,$(CLOCK_CASES)/core_filter_bad.v,$(CLOCK_CASES)/snoop_filter_bad_CORNER.spef,$(CLOCK_CASES)/core_filter_bad_CORNER.spef,func,SS), \
	  '^MISS\s+setup' '^MISS\s+hold' '^MISS\s+insertion\s+clk_mesh' '^MISS\s+skew\s+clk_mesh')
	@echo "checks-selftest: every script passed its clean cases and failed its faulty ones"
