# Metal-only ECO of the top on release 1.3's routed layout. Included by the
# top Makefile.

# Base: release 1.3 rebuilt from its own sources in a build folder of its own.
# The sources come from eco/base (scripts/base_sources.py), and each routed
# level must match the digest recorded from the release run of 1.3.
BASE_DIR = $(BUILD)/base
BASE_SOURCES = $(BASE_DIR)/src
BASE_BUILD = $(BASE_DIR)/build
BASE_TOP_DB = $(BASE_BUILD)/flow/snoop_filter/6_final.odb
BASE_PARTITION_DB = $(BASE_BUILD)/flow/core_filter/6_final.odb
BASE_DIGEST_core_filter = eco/base/release_1_3_core_filter.digest
BASE_DIGEST_snoop_filter = eco/base/release_1_3_snoop_filter.digest

# Two make runs, as release 1.3's own sign-off target ran them, because the
# top's synthesis takes the partition's slow view only if it exists when make
# starts
.PHONY: eco-base
eco-base: eco/base/manifest.txt scripts/base_sources.py
	$(PYTHON_EXE) scripts/base_sources.py assemble --base eco/base --tree $(BASE_SOURCES)
	$(MAKE) --no-print-directory -C $(BASE_SOURCES) BUILD=../build THREADS=$(THREADS) gds-core_filter views-core_filter
	$(MAKE) --no-print-directory -C $(BASE_SOURCES) BUILD=../build THREADS=$(THREADS) gds-snoop_filter
	$(MAKE) --no-print-directory $(BASE_DIR)/base.pass

# The base passes when both routed levels, and the partition that this
# checkout builds, match release 1.3's digests
$(BASE_DIR)/base.pass: $(BASE_TOP_DB) $(BASE_PARTITION_DB) $(BASE_DIGEST_core_filter) $(BASE_DIGEST_snoop_filter) \
    scripts/compare_layouts.tcl
	@rm -f $@
	@$(call compare_digest,$(BASE_PARTITION_DB),$(BASE_DIGEST_core_filter),base_core_filter)
	@$(call compare_digest,$(BASE_TOP_DB),$(BASE_DIGEST_snoop_filter),base_snoop_filter)
	@touch $@

.PHONY: check-partition-base
check-partition-base: $(BUILD)/flow/core_filter/6_final.odb
	@$(call compare_digest,$<,$(BASE_DIGEST_core_filter),partition_core_filter)

# $(call compare_digest,DB,DIGEST,NAME): the layout against a recorded digest
compare_digest = mkdir -p $(COMPARE_OUT); rm -f $(COMPARE_OUT)/$(3).rpt; \
  COMPARE_A=$(1) COMPARE_DIGEST=$(2) COMPARE_REPORT=$(COMPARE_OUT)/$(3).rpt $(OPENROAD_EXE) -exit scripts/compare_layouts.tcl \
    > $(COMPARE_OUT)/$(3).log 2>&1; status=$$?; \
  if [ -f $(COMPARE_OUT)/$(3).rpt ]; then tail -1 $(COMPARE_OUT)/$(3).rpt; \
  else tail -5 $(COMPARE_OUT)/$(3).log; echo "FAIL compare layouts: no report, log in $(COMPARE_OUT)/$(3).log"; status=1; fi; \
  test $$status = 0

# The ECO variant of the top: the patch applied to the base's routed top, with
# the partition's views of this checkout, which equal release 1.3's
ECO_RESULTS = $(BUILD)/flow/snoop_filter_eco
ECO_PATCH_FILE = eco/errors2_patch.txt

.PHONY: eco-snoop_filter
eco-snoop_filter: $(BASE_DIR)/base.pass
	$(FLOW) LEVEL=snoop_filter RESULTS_DIR=$(ECO_RESULTS) ECO_BASE=$(BASE_TOP_DB) ECO_PATCH=$(ECO_PATCH_FILE) gds

# The spares that the patch took, kept in eco/ for the cell and spare checks
.PHONY: used-spares check-used-spares
used-spares: $(ECO_RESULTS)/used_spares.txt
	@{ echo "# Spares that the ECO patch $(ECO_PATCH_FILE) takes, as flow/common/6_eco.tcl writes them"; \
	  echo "# (copied from $< by make used-spares; make check-used-spares compares)"; \
	  grep -v '^#' $<; } > eco/used_spares.txt

check-used-spares: $(ECO_RESULTS)/used_spares.txt
	@grep -v '^#' eco/used_spares.txt > $(ECO_RESULTS)/used_spares.committed; \
	grep -v '^#' $< > $(ECO_RESULTS)/used_spares.built; \
	if cmp -s $(ECO_RESULTS)/used_spares.committed $(ECO_RESULTS)/used_spares.built; then \
	  echo "PASS used spares: eco/used_spares.txt lists the $$(grep -vc '^#' $<) spares that the ECO took"; \
	else echo "FAIL used spares: eco/used_spares.txt differs from $<"; false; fi

# The base's sources assemble from this checkout alone (CI)
.PHONY: check-base-sources
check-base-sources:
	@$(PYTHON_EXE) scripts/base_sources.py assemble --base eco/base --tree $(BASE_DIR)/check
