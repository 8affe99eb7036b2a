# Formal proofs on the unmutated RTL: make -f formal/formal.mk proofs
# Each job holds its proof and a case that must fail. sby exits 0 only when
# every task ends as expected, so an undecided proof or a time-out fails here.

FORMAL_BUILD ?= $(or $(BUILD),build)/formal
FORMAL_JOBS := snoop_free_backlog count_table_reset count_table_credits register_bridge_release count_table_queue_pairs bank_halves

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

# Copies of the register bridge that go from waiting straight to idle, as
# sign-off's mutant 92 does. The copies other than release also carry one
# fault each, for the cases that must fail.
BRIDGE_COPIES := release busy_without_acknowledge held_reloaded access_unmasked done_unqualified
BRIDGE_MUTANTS := $(foreach copy,$(BRIDGE_COPIES),$(FORMAL_BUILD)/mutants/$(copy)/register_bridge_mutant.sv)

BRIDGE_FAULT_busy_without_acknowledge := -e 's/^\([[:space:]]*assign busy = (ring_state != IDLE)\) | acknowledge_ring;/\1;/'
BRIDGE_FAULT_held_reloaded := -e '/Held stable/,/^  end/s/if (start && !busy) begin/if (start) begin/'
BRIDGE_FAULT_access_unmasked := -e 's/^\([[:space:]]*assign access_valid = armed & request_mesh\) & ~acknowledge;/\1;/'
BRIDGE_FAULT_done_unqualified := -e 's/^\([[:space:]]*assign done = \)(ring_state == WAITING) & \(.*\);/\1\2;/'

proof-register_bridge_release: $(BRIDGE_MUTANTS)

$(FORMAL_BUILD)/mutants/%/register_bridge_mutant.sv: rtl/snoop_filter/register_bridge.sv
	@mkdir -p $(@D)
	sed -e 's/^module register_bridge$$/module register_bridge_mutant/' \
	    -e 's/^\([[:space:]]*ring_state <= \)RELEASING;/\1IDLE;/' \
	    $(BRIDGE_FAULT_$*) $< > $@.new
	test "$$(diff $< $@.new | grep -c '^>')" = $(if $(BRIDGE_FAULT_$*),3,2)
	mv $@.new $@

# Copies of both count table banks, which share the module name ram_128x64.
# The copies of the two-half bank other than halves carry one fault each.
BANK_COPIES := halves select_reloaded both_halves_read both_halves_written
BANK_BUILD := $(FORMAL_BUILD)/banks

BANK_FAULT_select_reloaded := -e '/^    if (read_enable)$$/d'
BANK_FAULT_both_halves_read := -e 's/^\([[:space:]]*\.ren_in    (read_enable\) & ~*read_address\[6\])/\1)/'
BANK_FAULT_both_halves_written := -e 's/^\([[:space:]]*\.wen_in    (write_enable\) & ~*write_address\[6\])/\1)/'

BANK_CHANGED_halves := 2
BANK_CHANGED_select_reloaded := 3
BANK_CHANGED_both_halves_read := 6
BANK_CHANGED_both_halves_written := 6

proof-bank_halves: $(BANK_BUILD)/single/ram_128x64_single.sv \
                   $(foreach copy,$(BANK_COPIES),$(BANK_BUILD)/$(copy)/ram_128x64_halves.sv)

$(BANK_BUILD)/single/ram_128x64_single.sv: rtl/common/ram_128x64.sv
	@mkdir -p $(@D)
	sed -e 's/^module ram_128x64 (/module ram_128x64_single (/' $< > $@.new
	test "$$(diff $< $@.new | grep -c '^[<>]')" = 2
	mv $@.new $@

$(BANK_BUILD)/%/ram_128x64_halves.sv: rtl/rf64/ram_128x64.sv
	@mkdir -p $(@D)
	sed -e 's/^module ram_128x64 (/module ram_128x64_halves (/' \
	    $(BANK_FAULT_$*) $< > $@.new
	test "$$(diff $< $@.new | grep -c '^[<>]')" = $(BANK_CHANGED_$*)
	mv $@.new $@
