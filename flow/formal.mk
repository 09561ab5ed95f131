# Targets of the bounded proofs on the two surviving top mutants, and of the register port's resets
#   mutant-proofs            the top's slice reset, then each mutated slice against the original
#                            from reset to the depth in its .sby file, each with its bad input
#   mutant-proofs-unbounded  the same comparisons without a bound (abc pdr)
#   reset-proofs             the register port from any start state under both resets, its read
#                            data across a core reset, and that each answer follows an acknowledge
#                            for its own request, each with its bad input
# A proof that times out or stays undecided fails the target.

FORMAL = build/formal
MUTANTS = 6 106

# the two mutations of the allocator's group select, line 58
MUTATION_6 = s/~rst & (|group_any)/1'b1 \& (|group_any)/
MUTATION_106 = s/~rst & (|group_any)/~1'b0 \& (|group_any)/

.PHONY: mutant-proofs mutant-proofs-unbounded reset-proofs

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

# register port resets
# Every task must meet its expectation: the proofs and covers pass, and each
# bad input fails on the assertion named in RESET_FAILS (task:assertion).
# The bad inputs are the harness without the lead of mgmt_rst_n, the port of
# release 1.0.1, the port whose core reset clears an acknowledged access, and
# the port of release 1.5, whose acknowledge keeps its start state.
RESET_PROOF = $(FORMAL)/reg_port_reset
RESET_FAILS = lead0:real_access frozen:real_access ack_reset:read_hold ack_reset_once:access_once answer_stale:fresh_answer

reset-proofs: $(RESET_PROOF)/pass

$(RESET_PROOF)/pass: tests/formal/reg_port_reset.sby tests/formal/reg_port_reset.sv rtl/top/sched_reg_port.sv \
    tests/formal/sched_reg_port_frozen.sv tests/formal/sched_reg_port_ack_reset.sv \
    tests/formal/sched_reg_port_stale_ack.sv tests/formal/clock_gate.sv \
    rtl/common/sched_clock_gate.sv rtl/common/sched_reset_sync.sv rtl/common/sched_sync.sv
	mkdir -p $(@D)
	sby -f -j 4 --prefix $(RESET_PROOF)/run tests/formal/reg_port_reset.sby \
	  > $(RESET_PROOF)/sby.log 2>&1 || { grep -v Warning $(RESET_PROOF)/sby.log | tail -20; exit 1; }
	for fail in $(RESET_FAILS); do \
	  grep -q "failed assertion reg_port_reset\.$${fail#*:} at" $(RESET_PROOF)/run_$${fail%%:*}/logfile.txt \
	    || { echo "task $${fail%%:*} did not fail on $${fail#*:}"; exit 1; }; \
	done
	grep -h 'DONE' $(RESET_PROOF)/run_*/logfile.txt
	touch $@
