# The project's own checks of what sign-off does not measure: the
# manufacturability rules, flat clocks and timing, and the remaining targets.
# Included by the top Makefile, whose exports give the kit's LEFs and Liberty.

CHECKS_DIR = $(BUILD)/checks
PYTHON ?= python3

# Inputs: each level's routed DEF, and the final netlists and parasitics of
# its sign-off run
ROUTED_DEF_core_filter ?= $(BUILD)/flow/core_filter/6_final.def
TOP_RESULTS ?= $(BUILD)/flow/snoop_filter
TOP_VARIANT ?= snoop_filter
FINAL_DB_core_filter ?= $(BUILD)/flow/core_filter/6_final.odb
FINAL_DB_snoop_filter ?= $(TOP_RESULTS)/6_final.odb
ROUTED_DEF_snoop_filter ?= $(TOP_RESULTS)/6_final.def
PARTITION_LEF ?= $(BUILD)/views/core_filter.lef
SIGNOFF_OUT_core_filter ?= $(BUILD)/signoff/core_filter
SIGNOFF_OUT_snoop_filter ?= $(BUILD)/signoff/$(TOP_VARIANT)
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
# PARTITION_NETLIST,TOP_SPEF,PARTITION_SPEF,MODES,CORNERS,PATHS_FILE)
FLAT_TIMER ?= $(OPENROAD_EXE)
FLAT_MODES ?= func shift
FLAT_CORNERS ?= SS FF TT
# Named paths to report at each mode and corner
FLAT_PATHS_FILE ?=
flat = (mkdir -p $(1); failed=0; \
  for mode in $(7); do for corner in $(8); do \
    log=$(1)/$${mode}_$$corner.log; \
    FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_SDC=$(2) FLAT_TOP_NETLIST=$(3) FLAT_PARTITION_NETLIST=$(4) \
      FLAT_TOP_SPEF=$(5) FLAT_PARTITION_SPEF=$(6) FLAT_PATHS_FILE=$(9) \
      $(FLAT_TIMER) -exit scripts/clock_report.tcl > $$log 2>&1 || failed=1; \
    grep -E '^(ok|MISS|PASS|FAIL|path) ' $$log || { tail -5 $$log; echo "FAIL flat $$mode $$corner: no result in $$log"; failed=1; }; \
  done; done; exit $$failed)

.PHONY: check-rules-core_filter check-rules-snoop_filter check-clocks check-targets checks
check-rules-core_filter check-rules-snoop_filter: check-rules-%:
	@mkdir -p $(CHECKS_DIR)/$*
	@$(call rules,$*,$(ROUTED_DEF_$*),$(if $(filter snoop_filter,$*),$(PARTITION_LEF)),$(CHECKS_DIR)/$*/rules.rpt) \
	  > $(CHECKS_DIR)/$*/rules.log 2>&1; status=$$?; \
	  grep -E '^  |violations$$|^(PASS|FAIL) ' $(CHECKS_DIR)/$*/rules.log || tail -5 $(CHECKS_DIR)/$*/rules.log; \
	  exit $$status

check-clocks:
	@$(call flat,$(CHECKS_DIR)/clocks,$(FLAT_SDC),$(FINAL_NETLIST_snoop_filter),$(FINAL_NETLIST_core_filter),$(FLAT_TOP_SPEF),$(FLAT_PARTITION_SPEF),$(FLAT_MODES),$(FLAT_CORNERS),$(FLAT_PATHS_FILE))

check-targets:
	@status=0; \
	$(call targets,core_filter$(LEVEL_SUFFIX),$(ROUTED_DEF_core_filter),$(FINAL_NETLIST_core_filter)) || status=1; \
	$(call targets,snoop_filter$(LEVEL_SUFFIX),$(ROUTED_DEF_snoop_filter),$(FINAL_NETLIST_snoop_filter),$(PARTITION_LEF)) || status=1; \
	exit $$status

# The partition's port shares: for every partition port, the budget at which
# the partition alone would read the slack that the top, timing the
# partition as its slow view, reads at that pin of its worst instance
# (scripts/port_budgets.py), at SS in the functional mode, on the sign-off
# runs' netlists and parasitics. Outside make signoff; run after it.
PORT_SHARES_DIR = $(CHECKS_DIR)/port_shares
port_share_session = CLASS_TOP=$(1) CLASS_CORNER=SS CLASS_SDC=$(2) CLASS_TOP_NETLIST=$(FINAL_NETLIST_$(1)) \
  CLASS_TOP_SPEF=$(SIGNOFF_OUT_$(1))/parasitics/SS.spef CLASS_JSON=$(PORT_SHARES_DIR)/$(1).json \
  CLASS_PIN_SLACKS=$(PORT_SHARES_DIR)/$(1)_pins.txt $(3) \
  $(OPENROAD_EXE) -exit scripts/timing_classes.tcl > $(PORT_SHARES_DIR)/$(1).log 2>&1 \
  || { tail -5 $(PORT_SHARES_DIR)/$(1).log; false; }

.PHONY: port-shares
port-shares:
	@rm -rf $(PORT_SHARES_DIR) && mkdir -p $(PORT_SHARES_DIR)
	@$(call port_share_session,core_filter,constraints/$(SDC_PREFIX_core_filter)_func.sdc,)
	@$(call port_share_session,snoop_filter,constraints/snoop_filter_func.sdc,CLASS_PARTITION=core_filter CLASS_VIEW_LIB=$(BUILD)/views/core_filter_slow.lib)
	@grep -h "^timing classes:" $(PORT_SHARES_DIR)/core_filter.log $(PORT_SHARES_DIR)/snoop_filter.log
	@$(PYTHON) scripts/port_budgets.py $(PORT_SHARES_DIR)/core_filter_pins.txt $(PORT_SHARES_DIR)/snoop_filter_pins.txt \
	  --sdc constraints/$(SDC_PREFIX_core_filter)_func.sdc > $(PORT_SHARES_DIR)/shares.txt; \
	  status=$$?; cat $(PORT_SHARES_DIR)/shares.txt; exit $$status

# Placed cells of each level by class, against synthesis and the plan.
# Every level holds spare cells from release 1.3 on, and
# CELL_SPARES_EXPECTED=0 reads the databases of an earlier release.
CELL_SPARES_EXPECTED ?= 1
# $(call cells,LAYOUT_VARIABLE,LAYOUT,SPARES_EXPECTED) runs the script on
# CELL_DB or CELL_DEF
cells = $(1)=$(2) CELL_SPARES_EXPECTED=$(3) $(OPENROAD_EXE) -exit scripts/cell_classes.tcl
# Spares that an ECO took, by level
CELL_USED_SPARES_core_filter ?=
CELL_USED_SPARES_snoop_filter ?=

.PHONY: check-cells check-cells-core_filter check-cells-snoop_filter
check-cells: check-cells-core_filter check-cells-snoop_filter
check-cells-core_filter check-cells-snoop_filter: check-cells-%:
	@mkdir -p $(CHECKS_DIR)/$*; status=0; \
	CELL_SYNTH_COUNTS=$(BUILD)/synth/$*/cell_counts.txt CELL_REPORT=$(CHECKS_DIR)/$*/cells.rpt \
	  CELL_USED_SPARES=$(CELL_USED_SPARES_$*) \
	  $(call cells,CELL_DB,$(FINAL_DB_$*),$(CELL_SPARES_EXPECTED)) > $(CHECKS_DIR)/$*/cells.log 2>&1 || status=1; \
	grep -E '^(PASS|FAIL) ' $(CHECKS_DIR)/$*/cells.log || { tail -5 $(CHECKS_DIR)/$*/cells.log; status=1; }; \
	exit $$status

# Placed spare cells of each level, kept in doc/ so that a spare that moves
# is noticed. spare-tables writes the committed tables from the final
# databases, and check-spare-tables writes them again into the build folder
# and fails where they differ.
SPARE_TABLE_DIR = $(CHECKS_DIR)/spares
# $(call spare_table,LEVEL,CSV) writes one table, its log beside the build copy
spare_table = mkdir -p $(SPARE_TABLE_DIR); \
  SPARE_DB=$(FINAL_DB_$(1)) SPARE_USED=$(CELL_USED_SPARES_$(1)) SPARE_TABLE=$(2) $(OPENROAD_EXE) -exit scripts/spare_table.tcl \
    > $(SPARE_TABLE_DIR)/$(1).log 2>&1 || status=1; \
  grep -E '^(spare flop reach|PASS|FAIL) ' $(SPARE_TABLE_DIR)/$(1).log || { tail -5 $(SPARE_TABLE_DIR)/$(1).log; status=1; }

.PHONY: spare-tables check-spare-tables $(addprefix spare-table-,$(LEVELS)) $(addprefix check-spare-table-,$(LEVELS))
spare-tables: $(addprefix spare-table-,$(LEVELS))
$(addprefix spare-table-,$(LEVELS)): spare-table-%:
	@status=0; $(call spare_table,$*,doc/spares_$*$(LEVEL_SUFFIX).csv); exit $$status

check-spare-tables: $(addprefix check-spare-table-,$(LEVELS))
$(addprefix check-spare-table-,$(LEVELS)): check-spare-table-%:
	@status=0; built=$(SPARE_TABLE_DIR)/spares_$*.csv; table=doc/spares_$*$(LEVEL_SUFFIX).csv; rm -f $$built; \
	$(call spare_table,$*,$$built); \
	if [ ! -f $$table ]; then \
	  echo "FAIL spare table $*: $$table is missing (make spare-tables writes it)"; status=1; \
	elif diff -u $$table $$built > $(SPARE_TABLE_DIR)/$*.diff; then \
	  echo "PASS spare table $*: $$table matches the final database"; \
	else \
	  head -20 $(SPARE_TABLE_DIR)/$*.diff; \
	  echo "FAIL spare table $*: $$table differs from the final database, diff in $(SPARE_TABLE_DIR)/$*.diff"; status=1; \
	fi; exit $$status

# Two routed layouts, item by item, since the next release's metal-only ECO
# must start from a database that rebuilds exactly:
#   make compare-layouts COMPARE_A=a.odb COMPARE_B=b.odb
#   make compare-layouts-core_filter COMPARE_DIR_A=other_build [COMPARE_DIR_B=build]
COMPARE_DIR_B ?= $(BUILD)
COMPARE_OUT = $(CHECKS_DIR)/compare
# $(call compare,A,B,NAME) writes NAME.rpt and NAME.log and shows the report
compare = mkdir -p $(COMPARE_OUT); rm -f $(COMPARE_OUT)/$(3).rpt; \
  COMPARE_A=$(1) COMPARE_B=$(2) COMPARE_REPORT=$(COMPARE_OUT)/$(3).rpt $(OPENROAD_EXE) -exit scripts/compare_layouts.tcl \
    > $(COMPARE_OUT)/$(3).log 2>&1; status=$$?; \
  if [ -f $(COMPARE_OUT)/$(3).rpt ]; then cat $(COMPARE_OUT)/$(3).rpt; \
  else tail -5 $(COMPARE_OUT)/$(3).log; echo "FAIL compare layouts: no report, log in $(COMPARE_OUT)/$(3).log"; status=1; fi; \
  exit $$status

.PHONY: compare-layouts compare-layouts-core_filter compare-layouts-snoop_filter
compare-layouts:
	@if [ -z "$(COMPARE_A)" ] || [ -z "$(COMPARE_B)" ]; then \
	  echo "FAIL compare layouts: COMPARE_A and COMPARE_B must name the two layouts"; exit 1; fi
	@$(call compare,$(COMPARE_A),$(COMPARE_B),layouts)

compare-layouts-core_filter compare-layouts-snoop_filter: compare-layouts-%:
	@if [ -z "$(COMPARE_DIR_A)" ]; then \
	  echo "FAIL compare layouts $*: COMPARE_DIR_A must name the other build folder"; exit 1; fi
	@$(call compare,$(COMPARE_DIR_A)/flow/$*/6_final.odb,$(COMPARE_DIR_B)/flow/$*/6_final.odb,$*)

# Release 2.0's routed layouts against the digests of its release run
# (commit fe368d0, runs/digests), written by compare_layouts.tcl with
# DIGEST_OUT. It held release 2.0's layouts while the derivative changed the
# shared layout scripts, and runs on a build of a commit whose RTL is release
# 2.0's (fe368d0 to 7d1365a). Later RTL gives new layouts, so neither make
# signoff nor CI runs it.
RELEASE_2_0_BUILD ?= build
.PHONY: check-release-2-0-layouts
check-release-2-0-layouts:
	@status=0; mkdir -p $(COMPARE_OUT); for level in core_filter snoop_filter; do \
	  COMPARE_A=$(RELEASE_2_0_BUILD)/flow/$$level/6_final.odb COMPARE_DIGEST=runs/digests/release_2_0_$$level.txt \
	    COMPARE_REPORT=$(COMPARE_OUT)/release_2_0_$$level.rpt $(OPENROAD_EXE) -exit scripts/compare_layouts.tcl \
	    > $(COMPARE_OUT)/release_2_0_$$level.log 2>&1 || status=1; \
	  grep -E '^(SAME|DIFFERENT|FAIL) ' $(COMPARE_OUT)/release_2_0_$$level.log | sed "s/^/$$level: /" \
	    || { tail -5 $(COMPARE_OUT)/release_2_0_$$level.log; status=1; }; \
	done; exit $$status

# Masks that the top's metal-only ECO changes. The base and ECO GDS are
# compared layer by layer on the flattened top cell, and the check fails
# where a layer outside MASK_ALLOWED differs:
#   make check-masks MASK_BASE_GDS=base.gds MASK_ECO_GDS=eco.gds
# Wells, fins, gates, implants, LIG, LISD, V0 and M1 come from the cells'
# own layouts, so a cell that is added, moved or removed shows on them.
MASK_BASE_GDS ?=
MASK_ECO_GDS ?=
MASK_TOP ?= snoop_filter
MASK_SIGNAL_LAYERS := V1 V2 V3 V4 V5 V6 M2 M3 M4 M5 M6 M7
MASK_ALLOWED ?= $(MASK_SIGNAL_LAYERS)
MASK_LAYER_MAP ?= $(PLATFORM_DIR)/KLayout/asap7.lyp $(PLATFORM_DIR)/KLayout/asap7.lyt
# The GDS step keeps the DEF's placement blockages, which the DEF reader
# puts on 31/0. The kit's map leaves that layer unnamed, so it is named here
# and compared like the others.
MASK_LAYER_NAMES ?= 31/0=PLACEMENT_BLK
MASK_OUT = $(CHECKS_DIR)/masks
PYTHON_EXE ?= python3
# $(call masks,BASE,ECO,TOP,ALLOWED,REPORT) compares two GDS files
masks = $(PYTHON_EXE) scripts/mask_diff.py --base $(1) --eco $(2) --top $(3) --allowed "$(4)" \
  --layer-map $(MASK_LAYER_MAP) --layer-name $(MASK_LAYER_NAMES) --threads $(THREADS) --report $(5)

.PHONY: check-masks
check-masks:
	@if [ -z "$(MASK_BASE_GDS)" ] || [ -z "$(MASK_ECO_GDS)" ] || [ -z "$(MASK_TOP)" ]; then \
	  echo "FAIL masks: MASK_BASE_GDS, MASK_ECO_GDS and MASK_TOP must name the two GDS files and their top cell"; exit 1; fi
	@for file in $(MASK_BASE_GDS) $(MASK_ECO_GDS); do \
	  [ -f $$file ] || { echo "FAIL masks: $$file is missing"; exit 1; }; done
	@mkdir -p $(MASK_OUT); rm -f $(MASK_OUT)/$(MASK_TOP).rpt; \
	$(call masks,$(MASK_BASE_GDS),$(MASK_ECO_GDS),$(MASK_TOP),$(MASK_ALLOWED),$(MASK_OUT)/$(MASK_TOP).rpt) \
	  > $(MASK_OUT)/$(MASK_TOP).log 2>&1; status=$$?; \
	if grep -Eq '^(PASS|FAIL) masks' $(MASK_OUT)/$(MASK_TOP).rpt 2>/dev/null; then cat $(MASK_OUT)/$(MASK_TOP).rpt; \
	else tail -5 $(MASK_OUT)/$(MASK_TOP).log; echo "FAIL masks: no verdict, log in $(MASK_OUT)/$(MASK_TOP).log"; status=1; fi; \
	exit $$status

# The top's pins against those of release 1.4, which the chip's floorplan
# fixes: every pin's layer and shapes, and the order along each edge. The
# derivative's larger die keeps the edges and the order only.
TOP_PINS_LIST = flow/snoop_filter/pins_release_1_4.txt
TOP_PINS_LEF ?= $(BUILD)/views/snoop_filter.lef
TOP_PINS_MODE = $(if $(filter rf64,$(VARIANT)),order,check)
.PHONY: check-top-pins
check-top-pins:
	@$(PYTHON) scripts/pin_compare.py $(TOP_PINS_MODE) $(TOP_PINS_LEF) $(TOP_PINS_LIST)

checks: check-rules-core_filter check-rules-snoop_filter check-clocks check-targets check-cells check-spare-tables \
  check-top-pins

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
  VIEW_CHECK_RESULT=$(VIEW_CHECK_DIR)/$(4).tsv VIEW_CHECK_SDC=constraints/$(SDC_PREFIX_$(2))_func.sdc \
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

# Measured tables and figures of the integration notes, read from the build
# folder of a release run after make signoff. The release and its two
# sign-off runs are named as in the runs table, for example
# make integration-tables INTEGRATION_RELEASE=1.3 INTEGRATION_PARTITION_RUN=S17 INTEGRATION_TOP_RUN=S14
# The derivative (VARIANT=rf64) reads its sign-off runs from build/signoff,
# beside its build folder.
INTEGRATION_BUILD ?= $(BUILD)
INTEGRATION_SIGNOFF ?= $(patsubst %/,%,$(dir $(SIGNOFF_OUT_core_filter)))
INTEGRATION_TABLES ?= doc/integration_tables$(LEVEL_SUFFIX).rst
INTEGRATION_RELEASE ?=
INTEGRATION_PARTITION_RUN ?=
INTEGRATION_TOP_RUN ?=

.PHONY: integration-tables
integration-tables:
	$(PYTHON) scripts/integration_tables.py --build $(INTEGRATION_BUILD) --out $(INTEGRATION_TABLES) --top-variant $(TOP_VARIANT) \
	  $(if $(LEVEL_SUFFIX),--variant $(VARIANT) --signoff $(INTEGRATION_SIGNOFF)) \
	  --release "$(INTEGRATION_RELEASE)" --partition-run "$(INTEGRATION_PARTITION_RUN)" --top-run "$(INTEGRATION_TOP_RUN)"

# Pin tables of the two levels' abstracts. The header names the runs that
# wrote them, for example
# make pin-tables VARIANT=rf64 PIN_TABLE_RUNS="top run 6 and partition run 7 of the derivative"
PIN_TABLE_VIEWS ?= $(BUILD)/views
PIN_TABLES ?= doc/pins$(LEVEL_SUFFIX).rst
PIN_TABLE_RUNS ?=

.PHONY: pin-tables
pin-tables:
	$(PYTHON) scripts/pin_table.py --out $(PIN_TABLES) --runs "$(PIN_TABLE_RUNS)" \
	  $(PIN_TABLE_VIEWS)/snoop_filter.lef $(PIN_TABLE_VIEWS)/core_filter.lef

# Self-test
# Each script runs on the clean and the faulty cases that tests/cases writes,
# and must pass the first and fail the second with the planted faults named.
# $(call expect,pass|fail,NAME,COMMAND,PATTERNS) runs the command into
# NAME.log, checks its exit status, and that each extended regular
# expression is found in the log.
SELFTEST_DIR = $(CHECKS_DIR)/selftest
comma := ,
LAYOUT_CASES = $(SELFTEST_DIR)/layout
CLOCK_CASES = $(SELFTEST_DIR)/clocks
MASK_CASES = $(SELFTEST_DIR)/masks
# $(call mask_case,ECO) compares one ECO case with the base case
mask_case = $(call masks,$(MASK_CASES)/base.gds,$(MASK_CASES)/$(1).gds,snoop_filter,$(MASK_SIGNAL_LAYERS),$(SELFTEST_DIR)/masks_$(1).rpt)
expect = log=$(SELFTEST_DIR)/$(2).log; $(3) > $$log 2>&1; status=$$?; \
  case "$(1):$$status" in pass:0|fail:[1-9]*) ;; \
    *) tail -20 $$log; echo "SELFTEST FAIL: $(2) exited with $$status, expected to $(1)"; exit 1;; esac; \
  for pattern in $(4); do \
    grep -Eq "$$pattern" $$log || { tail -20 $$log; echo "SELFTEST FAIL: no '$$pattern' in $$log"; exit 1; }; \
  done; \
  echo "selftest $(2): $(1)ed as expected, $$(grep -E '^(PASS|FAIL|SAME|DIFFERENT) ' $$log | tail -1)"

.PHONY: checks-selftest
checks-selftest:
	@rm -rf $(SELFTEST_DIR) && mkdir -p $(SELFTEST_DIR)
	@$(PYTHON) tests/cases/layout_cases.py $(LAYOUT_CASES) > $(SELFTEST_DIR)/cases.log
	@$(PYTHON) tests/cases/clock_cases.py $(CLOCK_CASES) >> $(SELFTEST_DIR)/cases.log
	@$(PYTHON_EXE) tests/cases/mask_cases.py $(MASK_CASES) >> $(SELFTEST_DIR)/cases.log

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
	@printf '* no_such_cell/D\n' > $(SELFTEST_DIR)/flat_paths_bad.txt
	@$(call expect,fail,flat_paths_bad,$(call flat,$(SELFTEST_DIR)/flat_paths_bad,$(CLOCK_CASES)/snoop_filter_MODE.sdc,$(CLOCK_CASES)/snoop_filter.v,$(CLOCK_CASES)/core_filter.v,$(CLOCK_CASES)/snoop_filter_CORNER.spef,$(CLOCK_CASES)/core_filter_CORNER.spef,func,SS,$(SELFTEST_DIR)/flat_paths_bad.txt), \
	  '^FAIL flat: no pin no_such_cell/D for a named path')

	@$(call expect,pass,cells_spares,$(call cells,CELL_DEF,$(LAYOUT_CASES)/spares.def,1), \
	  '^PASS cell classes' '^spare cells +34 ' '^  spare flops. scan links +3$$' '^  other clk_mesh paths +1$$' '^  flops +8$$')
	@$(call expect,fail,cells_spares_bad_output,$(call cells,CELL_DEF,$(LAYOUT_CASES)/spares_bad_output.def,1), \
	  '^FAIL cell classes core_filter: 1 load on spare outputs.*spare_g00_nand2_0/Y to u_flop2/D')
	@$(call expect,fail,cells_spares_bad_input,$(call cells,CELL_DEF,$(LAYOUT_CASES)/spares_bad_input.def,1), \
	  '^FAIL cell classes core_filter: 1 spare input pin .*spare_g01_nor2_1/B \(unconnected\)')
	@$(call expect,fail,cells_no_spares,$(call cells,CELL_DEF,$(LAYOUT_CASES)/core_filter.def,1), \
	  '^FAIL cell classes core_filter: no spare cells')

	@$(call expect,pass,spare_table,{ SPARE_DEF=$(LAYOUT_CASES)/spares.def SPARE_TABLE=$(SELFTEST_DIR)/spares.csv \
	  $(OPENROAD_EXE) -exit scripts/spare_table.tcl && cat $(SELFTEST_DIR)/spares.csv; }, \
	  '^PASS spare table core_filter: 34 spare cells in 2 groups' '^spare flop reach: [0-9.]+ um Manhattan$(comma) from u_flop2' \
	  '^g01$(comma)spare_g01_tie$(comma)TIELOx1_ASAP7_75t_L$(comma)[0-9.]+$(comma)[0-9.]+$(comma)(N|FS)$$')
	@$(call expect,fail,spare_table_none,SPARE_DEF=$(LAYOUT_CASES)/core_filter.def SPARE_TABLE=$(SELFTEST_DIR)/none.csv \
	  $(OPENROAD_EXE) -exit scripts/spare_table.tcl,'^FAIL spare table: .*no spare cell')

	@$(call expect,pass,compare_same,COMPARE_A=$(LAYOUT_CASES)/spares.def COMPARE_B=$(LAYOUT_CASES)/spares.def \
	  $(OPENROAD_EXE) -exit scripts/compare_layouts.tcl,'^SAME layouts')
	@$(call expect,fail,compare_different,COMPARE_A=$(LAYOUT_CASES)/spares.def COMPARE_B=$(LAYOUT_CASES)/spares_bad_output.def \
	  $(OPENROAD_EXE) -exit scripts/compare_layouts.tcl, \
	  '^DIFFERENT layouts: 2 differences \(nets 2\)' '^  spare_g00_nand2_0_y: in B alone')

	@$(call expect,pass,masks_same,$(call mask_case,base),'^PASS masks: no layer changed$$')
	@$(call expect,pass,masks_m3,$(call mask_case,eco_m3),'^M3 +30/0 .* differs +yes$$' '^PASS masks: M3 changed$$')
	@$(call expect,fail,masks_m1,$(call mask_case,eco_m1),'^M1 +19/0 .* differs +no$$' '^FAIL masks: M1 differs but may not change$$')
	@$(call expect,fail,masks_moved,$(call mask_case,eco_moved),'^M2 +20/0 .* same +yes$$' \
	  '^FAIL masks: well fin Gate Active Nselect Pselect LIG LISD V0 M1 M1.pin BOUNDARY differ but may not change$$')
	@$(call expect,fail,masks_unnamed_layer,$(call mask_case,eco_unnamed_layer),'^unnamed +150/0 ' '^FAIL masks: 150/0 has no name in the layer map$$')
	@$(call expect,fail,masks_no_top,$(call mask_case,eco_no_top),'^FAIL masks: the ECO GDS .* has no cell snoop_filter$$')
	@$(call expect,fail,masks_empty,$(call mask_case,eco_empty),'^FAIL masks: snoop_filter holds no shapes in the ECO GDS')
	@$(call expect,fail,masks_truncated,$(call mask_case,eco_truncated),'^FAIL masks: the ECO GDS .* cannot be read')

	@$(PYTHON) tests/cases/pin_cases.py $(SELFTEST_DIR) >> $(SELFTEST_DIR)/cases.log
	@$(PYTHON) scripts/pin_compare.py write $(SELFTEST_DIR)/pins.lef $(SELFTEST_DIR)/pins.txt > /dev/null
	@$(call expect,pass,pins_same,$(PYTHON) scripts/pin_compare.py check $(SELFTEST_DIR)/pins.lef $(SELFTEST_DIR)/pins.txt, \
	  '^PASS pins: ')
	@$(call expect,fail,pins_moved,$(PYTHON) scripts/pin_compare.py check $(SELFTEST_DIR)/pins_moved.lef $(SELFTEST_DIR)/pins.txt, \
	  '^  recorded$(comma) not in the LEF: pin ' '^FAIL pins: .* \(1 recorded shapes missing$(comma) 1 new\)')
	@$(call expect,fail,pins_swapped,$(PYTHON) scripts/pin_compare.py check $(SELFTEST_DIR)/pins_swapped.lef $(SELFTEST_DIR)/pins.txt, \
	  '^  pin order differs on the ' '^FAIL pins: ')
	@$(call expect,pass,pins_order_scaled,$(PYTHON) scripts/pin_compare.py order $(SELFTEST_DIR)/pins_scaled.lef $(SELFTEST_DIR)/pins.txt, \
	  '^PASS pins: 5 signal pins .* positions not compared')
	@$(call expect,fail,pins_order_swapped,$(PYTHON) scripts/pin_compare.py order $(SELFTEST_DIR)/pins_swapped.lef $(SELFTEST_DIR)/pins.txt, \
	  '^  pin order differs on the west edge: ' '^FAIL pins: ')
	@$(call expect,fail,pins_order_edge,$(PYTHON) scripts/pin_compare.py order $(SELFTEST_DIR)/pins_edge.lef $(SELFTEST_DIR)/pins.txt, \
	  '^  ring_in is on the south edge$(comma) the list has it on the north edge' '^FAIL pins: ')
	@$(call expect,pass,pins_order_leave,$(PYTHON) scripts/pin_compare.py order $(SELFTEST_DIR)/pins_scaled.lef $(SELFTEST_DIR)/pins_leave.txt, \
	  '^PASS pins: .* 1 left to the floorplan')

	@$(call expect,pass,bump_map_release_2_0,$(PYTHON) scripts/bump_map.py --die 360 180 --origin 25 13.5 \
	  --compare signoff/snoop_filter_common.toml,'^PASS bump map: VDD 140 points' '^PASS bump map: VSS 210 points')
	@$(call expect,pass,bump_map_rf64,$(PYTHON) scripts/bump_map.py --die 384.576 192.288 --centre \
	  --compare signoff/snoop_filter_rf64_feed.toml,'^PASS bump map: VDD 240 points' '^PASS bump map: VSS 240 points')
	@$(call expect,fail,bump_map_shifted,$(PYTHON) scripts/bump_map.py --die 360 180 --origin 30 13.5 \
	  --compare signoff/snoop_filter_common.toml,'^FAIL bump map: VDD differs .*70 points missing$(comma) 70 new')
	@$(PYTHON) tests/cases/budget_cases.py $(SELFTEST_DIR)/budgets >> $(SELFTEST_DIR)/cases.log
	@$(call expect,pass,port_budgets,$(PYTHON) scripts/port_budgets.py $(SELFTEST_DIR)/budgets/budgets_partition.txt \
	  $(SELFTEST_DIR)/budgets/budgets_top.txt --sdc $(SELFTEST_DIR)/budgets/budgets.sdc, \
	  '^l2_update_\* +input +785 +790.0 +-5.0 +u_a/l2_update_data\[1\]' '^hub_\* +input +700 +710.0 ' \
	  '^PASS port budgets: 5 classes measured$(comma) 1 within their budgets$(comma) 4 over')
	@$(call expect,fail,port_budgets_unclassed,$(PYTHON) scripts/port_budgets.py $(SELFTEST_DIR)/budgets/budgets_unclassed.txt \
	  $(SELFTEST_DIR)/budgets/budgets_top.txt --sdc $(SELFTEST_DIR)/budgets/budgets.sdc, \
	  '^FAIL port budgets: 1 timed partition ports in no class$(comma) such as mesh_spare')
	@$(call expect,fail,port_budgets_bad_sdc,$(PYTHON) scripts/port_budgets.py $(SELFTEST_DIR)/budgets/budgets_partition.txt \
	  $(SELFTEST_DIR)/budgets/budgets_top.txt --sdc $(SELFTEST_DIR)/budgets/budgets_bad.sdc, \
	  '^FAIL port budgets: .*budgets_bad.sdc:9: unreadable ports')
	@echo "checks-selftest: every script passed its clean cases and failed its faulty ones"
