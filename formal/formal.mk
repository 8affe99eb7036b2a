# Formal proofs on the unmutated RTL: make -f formal/formal.mk proofs
# Each job holds its proof and a case that must fail. sby exits 0 only when
# every task ends as expected, so an undecided proof or a time-out fails here.

FORMAL_BUILD ?= $(or $(BUILD),build)/formal
FORMAL_JOBS := snoop_free_backlog count_table_reset count_table_credits count_table_queue_pairs

.PHONY: proofs $(addprefix proof-,$(FORMAL_JOBS))
proofs: $(addprefix proof-,$(FORMAL_JOBS))

$(addprefix proof-,$(FORMAL_JOBS)): proof-%:
	@mkdir -p $(FORMAL_BUILD)
	cd formal && FORMAL_BUILD=$(abspath $(FORMAL_BUILD)) sby -f --prefix $(abspath $(FORMAL_BUILD))/$* $*.sby

# Copies of the count table with one reset value changed, made the way
# sign-off's mutant generator changes it
MUTANT_COPIES := $(FORMAL_BUILD)/mutants/done_valid/count_table_mutant.sv \
                 $(FORMAL_BUILD)/mutants/check_valid/count_table_mutant.sv

proof-count_table_reset: $(MUTANT_COPIES)

$(FORMAL_BUILD)/mutants/%/count_table_mutant.sv: rtl/core_filter/count_table.sv
	@mkdir -p $(@D)
	sed -e 's/^module count_table$$/module count_table_mutant/' \
	    -e "s/^\([[:space:]]*$* <= \)1'b0;/\11'b1;/" \
	    -e "s/^\([[:space:]]*$* <= \)'0;/\1'1;/" $< > $@.new
	test "$$(diff $< $@.new | grep -c '^>')" = 2
	mv $@.new $@
