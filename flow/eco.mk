# Targets of the late change
#   eco-sources      rtl/ tb/ model/ tests/ and doc/ copied to build/eco/src with the patches under eco/ applied
#   eco-test         every run of the patched testbench on the patched RTL
#   eco-test-frozen  the patched testbench's directed run on the frozen RTL, which must fail in its late-change test
#   eco-check        every patch tried against the current files, without changing them
#   powerup-fails    the power-up run on the RTL of release 1.0.1, which must fail on a stray register write
#   powerup-backdoor the power-up run with the whole state compared by backdoor, on the patched RTL and on 1.0.1
# The copy is redone only when the checksum of a source or a patch changes.

LATE_BUILD = build/eco
LATE_SRC = $(LATE_BUILD)/src
LATE_TREES = rtl tb model tests doc
# the late change of release 1.0, then the reset fix of release 1.1
LATE_CHANGE_PATCHES = eco/rtl.patch eco/tb.patch eco/model.patch eco/tests.patch eco/doc.patch
RESET_PATCHES = eco/reset_rtl.patch eco/reset_model.patch eco/reset_tests.patch eco/reset_tb.patch eco/reset_backdoor.patch
LATE_PATCHES = $(LATE_CHANGE_PATCHES) $(RESET_PATCHES)
LATE_DESIGN = designs/sched_top_eco.json

.PHONY: eco-sources eco-test eco-test-frozen eco-check powerup-fails powerup-backdoor

eco-sources: $(LATE_BUILD)/applied

# copy and patches
# The test inputs must be what the patched model writes.
$(LATE_BUILD)/sources.sum: FORCE
	$(call stamp,$(shell find $(LATE_TREES) -type f | sort) $(LATE_PATCHES) flow/eco.mk,LATE_TREES LATE_PATCHES)

$(LATE_BUILD)/applied: $(LATE_BUILD)/sources.sum
	rm -rf $(LATE_SRC) $(LATE_BUILD)/cases
	mkdir -p $(LATE_SRC) $(LATE_BUILD)/cases
	cp -r $(LATE_TREES) $(LATE_SRC)/
	for patch in $(LATE_PATCHES); do patch -p1 -s -d $(LATE_SRC) < $$patch || exit 1; done
	python3 $(LATE_SRC)/model/gen_cases.py --out $(LATE_BUILD)/cases
	for case in $(LATE_BUILD)/cases/*.mem; do cmp $$case $(LATE_SRC)/tests/cases/$${case##*/} || exit 1; done
	touch $@

eco-check:
	rm -rf $(LATE_BUILD)/check
	mkdir -p $(LATE_BUILD)/check
	cp -r $(LATE_TREES) $(LATE_BUILD)/check/
	for patch in $(LATE_PATCHES); do patch -p1 --dry-run -d $(LATE_BUILD)/check < $$patch || exit 1; done
	rm -rf $(LATE_BUILD)/check

# testbench runs
late_json = $(shell python3 -c 'import json; d = json.load(open("$(1)")); print(*$(2))')
LATE_RTL = $(call late_json,$(LATE_DESIGN),d["files"])
LATE_BENCH = $(call late_json,$(LATE_DESIGN),d["bench"]["files"])
LATE_FROZEN_RTL = $(call late_json,design.json,d["files"])
LATE_PERIOD = $(call late_json,$(LATE_DESIGN),[d["clocks"][0]["period_ns"]])
LATE_MODELS = $(MEMORY_MODELS) flow/signoff/extra_models.v

$(LATE_BUILD)/%/files.f: $(LATE_BUILD)/applied $(LATE_DESIGN) design.json $(LATE_MODELS)
	@mkdir -p $(@D)
	printf '%s\n' +incdir+$(LATE_SRC)/tb $(LATE_MODELS) $(if $(filter frozen,$*),$(LATE_FROZEN_RTL),$(LATE_RTL)) \
	  $(LATE_BENCH) > $@

# one run of the bench, named as the sign-off names it
# $(call late_run,FOLDER,PLUSARGS)
late_run = name=$$(echo "$(2)" | sed 's/^+//; s/ +/,/g; s|=[^,]*/|=|g'); log=$(1)/run.$$name.log; \
  $(call simulate,$(1)/files.f,sched_tb,$$log,$(2) +period_ns=$(LATE_PERIOD)); status=$$?; \
  grep '^BENCH' $$log | tail -n 1 | sed "s/^/$$name: /"

LATE_RUNS = $(LATE_BUILD)/runs.txt
LATE_DIRECTED = +test=directed +cases=$(LATE_SRC)/tests/cases

$(LATE_RUNS): $(LATE_DESIGN)
	@mkdir -p $(@D)
	python3 -c 'import json; print(*json.load(open("$<"))["bench"]["plusargs"], sep="\n")' > $@

eco-test: $(LATE_BUILD)/patched/files.f $(LATE_RUNS)
	@failed=0; while read -r args; do \
	  $(call late_run,$(LATE_BUILD)/patched,$$args); \
	  if [ $$status -ne 0 ] || grep -q '^BENCH FAIL' $$log || ! grep -q '^BENCH PASS' $$log; then failed=$$((failed + 1)); fi; \
	done < $(LATE_RUNS); \
	echo "$$failed failed"; [ $$failed -eq 0 ]

# The late-change test must be what fails, so any other failure fails the target.
LATE_EXPECTED = ^BENCH FAIL late change: request of cycle [0-9]* in slice [0-3] not granted

eco-test-frozen: $(LATE_BUILD)/frozen/files.f
	@$(call late_run,$(LATE_BUILD)/frozen,$(LATE_DIRECTED)); \
	if grep -q '$(LATE_EXPECTED)' $$log; then echo "fails as expected"; else exit 1; fi

# power-up run without the reset fix
# The folder has a rule of its own, so the pattern rule above does not build it.
POWERUP_BUILD = $(LATE_BUILD)/powerup_1_0_1
POWERUP_SRC = $(POWERUP_BUILD)/src
POWERUP_PATCHES = $(LATE_CHANGE_PATCHES) $(filter-out eco/reset_rtl.patch,$(RESET_PATCHES))
POWERUP_EXPECTED = ^BENCH FAIL powerup [a-z_]*, core first: 0002 reads [0-9a-f]* after both resets, clean 00000000

$(POWERUP_BUILD)/applied: $(LATE_BUILD)/sources.sum
	rm -rf $(POWERUP_SRC)
	mkdir -p $(POWERUP_SRC)
	cp -r $(LATE_TREES) $(POWERUP_SRC)/
	for patch in $(POWERUP_PATCHES); do patch -p1 -s -d $(POWERUP_SRC) < $$patch || exit 1; done
	touch $@

$(POWERUP_BUILD)/files.f: $(POWERUP_BUILD)/applied $(LATE_DESIGN) $(LATE_MODELS)
	printf '%s\n' +incdir+$(POWERUP_SRC)/tb $(LATE_MODELS) $(patsubst $(LATE_SRC)/%,$(POWERUP_SRC)/%,$(LATE_RTL) $(LATE_BENCH)) > $@

powerup-fails: $(POWERUP_BUILD)/files.f
	@$(call late_run,$(POWERUP_BUILD),+test=powerup +cases=$(POWERUP_SRC)/tests/cases); \
	if grep -q '$(POWERUP_EXPECTED)' $$log; then echo "fails as expected"; else exit 1; fi

# power-up run with the whole state compared by backdoor
# The backdoor reads the RTL by instance name, so only these file lists name
# it. It must pass on the patched RTL after all 33 episodes and fail on 1.0.1.
BACKDOOR_BUILD = $(LATE_BUILD)/backdoor
BACKDOOR_FILE = tb/sched_powerup_backdoor.sv
BACKDOOR_DONE = ^powerup backdoor: 2331 items compared after each of 33 episodes
BACKDOOR_EXPECTED = ^BENCH FAIL powerup backdoor [a-z_]*, core first: register 0002 holds [0-9a-f]*, clean 0

$(BACKDOOR_BUILD)/patched/files.f: $(LATE_BUILD)/patched/files.f
	@mkdir -p $(@D)
	{ cat $<; echo $(LATE_SRC)/$(BACKDOOR_FILE); } > $@

$(BACKDOOR_BUILD)/1_0_1/files.f: $(POWERUP_BUILD)/files.f
	@mkdir -p $(@D)
	{ cat $<; echo $(POWERUP_SRC)/$(BACKDOOR_FILE); } > $@

powerup-backdoor: $(BACKDOOR_BUILD)/patched/files.f $(BACKDOOR_BUILD)/1_0_1/files.f
	@$(call late_run,$(BACKDOOR_BUILD)/patched,+test=powerup +cases=$(LATE_SRC)/tests/cases +backdoor); \
	if [ $$status -ne 0 ] || grep -q '^BENCH FAIL' $$log || ! grep -q '^BENCH PASS' $$log || \
	  ! grep -q '$(BACKDOOR_DONE)' $$log; then exit 1; fi; \
	$(call late_run,$(BACKDOOR_BUILD)/1_0_1,+test=powerup +cases=$(POWERUP_SRC)/tests/cases +backdoor); \
	if grep -q '$(BACKDOOR_EXPECTED)' $$log; then echo "fails as expected on 1.0.1"; else exit 1; fi
