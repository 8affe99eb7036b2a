# Hand-off views of the core_filter partition, for the top and for chip
# integration, and of the snoop_filter top. Included by the top Makefile,
# whose exports give the kit's LEFs and Liberty: make views-core_filter
# views-snoop_filter

VIEWS_DIR = $(BUILD)/views
PARTITION_RESULTS = $(BUILD)/flow/core_filter
PYTHON_EXE ?= python3

# The final database once the final stage has run on the latest route, the
# routed one before that
PARTITION_STAGE ?= $(if $(shell test $(PARTITION_RESULTS)/6_final.odb -nt $(PARTITION_RESULTS)/5_route.odb && echo 1),6_final,5_route)
PARTITION_DB = $(PARTITION_RESULTS)/$(PARTITION_STAGE).odb

VIEW_CORNERS := slow typical fast
VIEW_LIBS_slow = $(SLOW_LIBS)
VIEW_LIBS_typical = $(subst _SS_,_TT_,$(SLOW_LIBS))
VIEW_LIBS_fast = $(FAST_LIBS)

PARTITION_LAYOUT_VIEWS = $(addprefix $(VIEWS_DIR)/core_filter,.lef .v .spef .def _views.sdc)
PARTITION_TIMING_VIEWS = $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/core_filter_$(corner).lib \
  $(VIEWS_DIR)/core_filter_$(corner).clock)
PARTITION_MODE_SDCS = $(foreach mode,func shift,$(VIEWS_DIR)/core_filter_$(mode).sdc)
PARTITION_VIEWS = $(PARTITION_LAYOUT_VIEWS) $(PARTITION_TIMING_VIEWS) $(PARTITION_MODE_SDCS) $(VIEWS_DIR)/core_filter.gds

view_env = VIEW_DESIGN=core_filter VIEW_ABSTRACT=partition VIEW_DB=$(PARTITION_DB) VIEWS_DIR=$(VIEWS_DIR) \
  VIEW_SDC=constraints/$(SDC_PREFIX_core_filter)_func.sdc THREADS=$(THREADS)

$(PARTITION_LAYOUT_VIEWS) &: $(PARTITION_DB) flow/common/views.tcl constraints/$(SDC_PREFIX_core_filter)_func.sdc
	@mkdir -p $(VIEWS_DIR)/logs
	$(view_env) VIEW_STEP=layout $(OPENROAD_EXE) -exit flow/common/views.tcl > $(VIEWS_DIR)/logs/layout.log 2>&1 \
	  || (tail -20 $(VIEWS_DIR)/logs/layout.log; false)
	@grep "^views:" $(VIEWS_DIR)/logs/layout.log

# Each corner in a session of its own: the Liberty model and the mean clock
# arrival at the partition's registers
$(VIEWS_DIR)/core_filter_%.lib $(VIEWS_DIR)/core_filter_%.clock: $(VIEWS_DIR)/core_filter.spef \
    $(VIEWS_DIR)/core_filter_views.sdc flow/common/views.tcl
	$(view_env) VIEW_STEP=timing VIEW_CORNER=$* VIEW_LIBS="$(VIEW_LIBS_$*)" \
	  $(OPENROAD_EXE) -exit flow/common/views.tcl > $(VIEWS_DIR)/logs/timing_$*.log 2>&1 \
	  || (tail -20 $(VIEWS_DIR)/logs/timing_$*.log; false)
	@grep "^views:" $(VIEWS_DIR)/logs/timing_$*.log

# The partition's own GDS, byte for byte, because the top's sign-off finds
# the partition's sign-off run by the digest of this file
$(VIEWS_DIR)/core_filter.gds: $(PARTITION_RESULTS)/6_final.gds
	@test $< -nt $(PARTITION_RESULTS)/6_final.def || \
	  { echo "views: $< is older than the partition's final DEF; make gds-core_filter first"; false; }
	@mkdir -p $(@D)
	cp $< $@

.PHONY: views-core_filter
views-core_filter: $(PARTITION_VIEWS)

# The top's views, timed through the partition's model of each corner
TOP_RESULTS ?= $(BUILD)/flow/snoop_filter
TOP_DB = $(TOP_RESULTS)/6_final.odb
TOP_LAYOUT_VIEWS = $(addprefix $(VIEWS_DIR)/snoop_filter,.lef .v .spef .def _views.sdc)
TOP_TIMING_VIEWS = $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/snoop_filter_$(corner).lib \
  $(VIEWS_DIR)/snoop_filter_$(corner).clock)
TOP_MODE_SDCS = $(foreach mode,func shift,$(VIEWS_DIR)/snoop_filter_$(mode).sdc)
TOP_VIEWS = $(TOP_LAYOUT_VIEWS) $(TOP_TIMING_VIEWS) $(TOP_MODE_SDCS) $(VIEWS_DIR)/snoop_filter.gds

top_view_env = VIEW_DESIGN=snoop_filter VIEW_ABSTRACT=top VIEW_DB=$(TOP_DB) VIEWS_DIR=$(VIEWS_DIR) \
  VIEW_SDC=constraints/snoop_filter_func.sdc THREADS=$(THREADS)

$(TOP_LAYOUT_VIEWS) &: $(TOP_DB) flow/common/views.tcl constraints/snoop_filter_func.sdc
	@mkdir -p $(VIEWS_DIR)/logs
	$(top_view_env) VIEW_STEP=layout $(OPENROAD_EXE) -exit flow/common/views.tcl > $(VIEWS_DIR)/logs/top_layout.log 2>&1 \
	  || (tail -20 $(VIEWS_DIR)/logs/top_layout.log; false)
	@grep "^views:" $(VIEWS_DIR)/logs/top_layout.log

$(VIEWS_DIR)/snoop_filter_%.lib $(VIEWS_DIR)/snoop_filter_%.clock: $(VIEWS_DIR)/snoop_filter.spef \
    $(VIEWS_DIR)/snoop_filter_views.sdc $(VIEWS_DIR)/core_filter_%.lib flow/common/views.tcl
	$(top_view_env) VIEW_STEP=timing VIEW_CORNER=$* VIEW_LIBS="$(VIEW_LIBS_$*) $(VIEWS_DIR)/core_filter_$*.lib" \
	  $(OPENROAD_EXE) -exit flow/common/views.tcl > $(VIEWS_DIR)/logs/top_timing_$*.log 2>&1 \
	  || (tail -20 $(VIEWS_DIR)/logs/top_timing_$*.log; false)
	@grep "^views:" $(VIEWS_DIR)/logs/top_timing_$*.log

$(VIEWS_DIR)/snoop_filter.gds: $(TOP_RESULTS)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

.PHONY: views-snoop_filter
views-snoop_filter: $(TOP_VIEWS)

# The top is synthesized and timed through the partition's slow model once it exists
SYNTH_EXTRA_LIBS_snoop_filter := $(wildcard $(VIEWS_DIR)/core_filter_slow.lib)

# Each level's constraints of each mode as the timer reads them on the routed
# level, at the slow corner
$(PARTITION_MODE_SDCS): $(VIEWS_DIR)/core_filter_%.sdc: $(VIEWS_DIR)/core_filter.spef constraints/$(SDC_PREFIX_core_filter)_%.sdc \
    flow/common/views.tcl
	$(view_env) VIEW_STEP=sdc VIEW_MODE=$* VIEW_SDC=constraints/$(SDC_PREFIX_core_filter)_$*.sdc VIEW_LIBS="$(VIEW_LIBS_slow)" \
	  $(OPENROAD_EXE) -exit flow/common/views.tcl > $(VIEWS_DIR)/logs/sdc_$*.log 2>&1 \
	  || (tail -20 $(VIEWS_DIR)/logs/sdc_$*.log; false)
	@grep "^views:" $(VIEWS_DIR)/logs/sdc_$*.log

$(TOP_MODE_SDCS): $(VIEWS_DIR)/snoop_filter_%.sdc: $(VIEWS_DIR)/snoop_filter.spef constraints/snoop_filter_%.sdc \
    $(VIEWS_DIR)/core_filter_slow.lib flow/common/views.tcl
	$(top_view_env) VIEW_STEP=sdc VIEW_MODE=$* VIEW_SDC=constraints/snoop_filter_$*.sdc \
	  VIEW_LIBS="$(VIEW_LIBS_slow) $(VIEWS_DIR)/core_filter_slow.lib" \
	  $(OPENROAD_EXE) -exit flow/common/views.tcl > $(VIEWS_DIR)/logs/top_sdc_$*.log 2>&1 \
	  || (tail -20 $(VIEWS_DIR)/logs/top_sdc_$*.log; false)
	@grep "^views:" $(VIEWS_DIR)/logs/top_sdc_$*.log
