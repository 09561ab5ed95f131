# Targets of the bounded proofs on the two surviving top mutants
#   mutant-proofs            the top's slice reset, then each mutated slice against the original
#                            from reset to the depth in its .sby file, each with its bad input
#   mutant-proofs-unbounded  the same comparisons without a bound (abc pdr)
# A proof that times out or stays undecided fails the target.

FORMAL = build/formal
MUTANTS = 6 106

# the two mutations of the allocator's group select, line 58
MUTATION_6 = s/~rst & (|group_any)/1'b1 \& (|group_any)/
MUTATION_106 = s/~rst & (|group_any)/~1'b0 \& (|group_any)/

.PHONY: mutant-proofs mutant-proofs-unbounded

mutant-proofs: $(FORMAL)/slice_reset/pass $(foreach mutant,$(MUTANTS),$(FORMAL)/mutant_$(mutant)/bmc.pass)
mutant-proofs-unbounded: $(foreach mutant,$(MUTANTS),$(FORMAL)/mutant_$(mutant)/pdr.pass)

$(FORMAL)/slice_reset/pass: tests/formal/slice_reset.sby tests/formal/slice_reset.sv rtl/top/sched_sweep.sv \
    rtl/common/sched_reset_sync.sv rtl/common/sched_pkg.sv
	mkdir -p $(@D)
	sby -f --sequential --prefix $(@D)/run tests/formal/slice_reset.sby prove power_up tight \
	  > $(@D)/sby.log 2>&1 || { tail -20 $(@D)/sby.log; exit 1; }
	touch $@

# mutated copy of the slice's RTL, which must differ from rtl/ in exactly one line
$(FORMAL)/mutant_%/rtl/slice/sched_free_alloc.sv: rtl/slice/sched_free_alloc.sv $(wildcard rtl/slice/*.sv rtl/common/*.sv)
	rm -rf $(FORMAL)/mutant_$*/rtl
	mkdir -p $(FORMAL)/mutant_$*/rtl
	cp -r rtl/common rtl/slice $(FORMAL)/mutant_$*/rtl/
	sed -i "58$(MUTATION_$*)" $@
	test "$$(diff rtl/slice/sched_free_alloc.sv $@ | grep -c '^>')" = 1

$(FORMAL)/mutant_%/check.il: $(FORMAL)/mutant_%/rtl/slice/sched_free_alloc.sv tests/formal/slice_miter.tcl \
    tests/formal/miter_rules.py tests/formal/memory_cut.sv tests/formal/clock_gate.sv
	GOLD_RTL=rtl GATE_RTL=$(FORMAL)/mutant_$*/rtl MITER=$(FORMAL)/mutant_$*/miter.il \
	  yosys -c tests/formal/slice_miter.tcl > $(FORMAL)/mutant_$*/miter.log 2>&1
	python3 tests/formal/miter_rules.py $(FORMAL)/mutant_$*/miter.il $@

$(FORMAL)/mutant_%/bmc.pass: $(FORMAL)/mutant_%/check.il tests/formal/mutant_%.sby tests/formal/slice_rules.sv
	sby -f --sequential --prefix $(FORMAL)/mutant_$*/run tests/formal/mutant_$*.sby bmc short \
	  > $(FORMAL)/mutant_$*/bmc.log 2>&1 || { grep -v Warning $(FORMAL)/mutant_$*/bmc.log | tail -20; exit 1; }
	touch $@

$(FORMAL)/mutant_%/pdr.pass: $(FORMAL)/mutant_%/check.il tests/formal/mutant_%.sby tests/formal/slice_rules.sv
	sby -f --prefix $(FORMAL)/mutant_$*/run tests/formal/mutant_$*.sby pdr \
	  > $(FORMAL)/mutant_$*/pdr.log 2>&1 || { grep -v Warning $(FORMAL)/mutant_$*/pdr.log | tail -20; exit 1; }
	touch $@
