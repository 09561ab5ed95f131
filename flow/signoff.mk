# Targets of the project's own sign-off checks
#   flat-timing      setup and hold across both levels with extracted parasitics, each mode at the slow and fast corners
#   scan-slice       a known pattern shifted through each of the slice's chains on its final netlist
#   scan-top         the same through the 20 chains of the top's final netlist with its four slices
#   reset-unknowns   a four-state RTL run of the testbench, which fails on a control output unknown after reset
#   targets          slice utilization, channels between slices, SLVT share, IR drop of both levels, clock-path slew
#   signoff-checks   all of the above
#   signoff          both levels rebuilt to GDS, a whole sign-off run of each, then the checks
#   handoff          GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in build/handoff
#   signoff-checks-fail  each check run on its bad input under tests/cases, which it must reject
# The checks read what the flow has built and build nothing themselves.

SLICE_DIR = build/$(SLICE_MASTER)
CHECKS = build/checks
MODELS = $(CHECKS)/models
FLAT = $(CHECKS)/flat_timing
HANDOFF = build/handoff

# the specification's targets, and the band around the utilization target that counts as met
SLICE_UTILIZATION = 54
UTILIZATION_TOLERANCE = 2
MAX_CHANNEL = 12
MAX_SLVT = 25
MAX_IR_DROP = 3

SIGNOFF_CHECKS = flat-timing scan-slice scan-top reset-unknowns targets

.PHONY: signoff-checks signoff handoff handoff-slice handoff-top signoff-checks-fail $(SIGNOFF_CHECKS) \
  flat-timing-fails scan-fails reset-unknowns-fails targets-fails

signoff-checks: $(SIGNOFF_CHECKS)

# simulation models
# The kit's memory models OR each write into the word already stored, so the
# simulations read copies that store the written word.
MEMORY_MODELS = $(foreach macro,$(MACROS) $(TOP_MACROS),$(MODELS)/$(macro).v)
SIM_MODELS = $(MODELS)/cells.v flow/signoff/extra_models.v $(MEMORY_MODELS)

$(MODELS)/cells.v: $(SLOW_LIB_FILES)
	@mkdir -p $(@D)
	$(call cell_models,$(SLOW_LIB_FILES),$@,$(MODELS)/cells.log)

$(MODELS)/%.v: $(PLATFORM_DIR)/verilog/%.v
	@mkdir -p $(@D)
	sed 's/<= (wd_in) | (mem\[addr_in\]);/<= wd_in;/' $< > $@
	grep -q '<= wd_in;' $@

# flat timing, one session a mode and corner
# Each slice instance reads the slice's own SPEF under its path. Only the
# memories' Liberty is read for macros, so that the slices link to their netlist.
FLAT_RUNS = func_slow func_fast shift_slow shift_fast
FLAT_SDC_func = $(TOP_SDC_FILE)
FLAT_SDC_shift = $(TOP_SHIFT_SDC_FILE)
FLAT_LIBS_slow = $(SLOW_LIB_FILES)
FLAT_LIBS_fast = $(FAST_LIB_FILES)
FLAT_MEMORY_LIBS = $(foreach macro,$(MACROS) $(TOP_MACROS),$(LIB_DIR)/$(macro).lib)

# $(call flat_env,MODE,CORNER,TOP MODULE,NETLISTS,SPEF,BLOCKS,SDC,RESULT)
flat_env = FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_TOP=$(3) FLAT_NETLISTS="$(4)" FLAT_SPEF=$(strip $(5)) \
  FLAT_BLOCKS="$(6)" FLAT_SDC=$(strip $(7)) FLAT_LIB_FILES="$(FLAT_LIBS_$(2)) $(FLAT_MEMORY_LIBS)" FLAT_RESULT=$(strip $(8))

# $(call flat_top,MODE,CORNER)
flat_top = $(call flat_env,$(1),$(2),$(TOP_DESIGN),$(SLICE_DIR)/final.v $(TOP)/final.v,$(TOP)/final_$(2).spef, \
  $(SLICE_MASTER) $(SLICE_DIR)/final_$(2).spef,$(FLAT_SDC_$(1)),$(FLAT)/$(1)_$(2))

.PHONY: $(addprefix flat-timing-,$(FLAT_RUNS))
flat-timing: $(addprefix flat-timing-,$(FLAT_RUNS))

$(addprefix flat-timing-,$(FLAT_RUNS)): flat-timing-%: $(SLICE_DIR)/final.v $(TOP)/final.v
	@mkdir -p $(FLAT)
	@rm -f $(FLAT)/$*.txt
	$(call flat_top,$(firstword $(subst _, ,$*)),$(lastword $(subst _, ,$*))) \
	  $(call layout,flow/signoff/flat_timing.tcl,$(FLAT)/$*.log) || { tail -n 20 $(FLAT)/$*.log; exit 1; }
	@cat $(FLAT)/$*.txt

# scan shift on the final netlists
# $(call scan_shift,FOLDER,NETLISTS,BENCH OPTIONS)
define scan_shift
@mkdir -p $(1)
python3 scripts/scan_bench.py $(3) -o $(1)/scan_tb.sv
printf '%s\n' $(SIM_MODELS) $(2) $(1)/scan_tb.sv > $(1)/files.f
$(call simulate,$(1)/files.f,scan_tb,$(1)/scan.log) || { tail -n 30 $(1)/scan.log; exit 1; }
@grep '^chain' $(1)/scan.log
@grep '^scan shift passed' $(1)/scan.log
endef

SCAN_SLICE = --netlist $(SLICE_DIR)/final.v --top $(SLICE_MASTER) --chains $(SLICE_DIR)/reports/scan_chains.txt --clock clk

# Top chain 4i+k runs through chain k of slice i, so the slice's four chains
# take the first 16 of the top's scan ports.
SCAN_TOP = --netlist $(TOP)/final.v --top $(TOP_DESIGN) --chains $(TOP_REPORTS)/scan_chains.txt \
  --block-chains $(SLICE_DIR)/reports/scan_chains.txt --blocks 4 --clock clk --clock mgmt_clk

scan-slice: $(SIM_MODELS) $(SLICE_DIR)/final.v $(SLICE_DIR)/reports/scan_chains.txt scripts/scan_bench.py
	$(call scan_shift,$(CHECKS)/scan_slice,$(SLICE_DIR)/final.v,$(SCAN_SLICE))

scan-top: $(SIM_MODELS) $(SLICE_DIR)/final.v $(TOP)/final.v $(SLICE_DIR)/reports/scan_chains.txt \
  $(TOP_REPORTS)/scan_chains.txt scripts/scan_bench.py
	$(call scan_shift,$(CHECKS)/scan_top,$(SLICE_DIR)/final.v $(TOP)/final.v,$(SCAN_TOP))

# four-state RTL run of the testbench
# The testbench fails the run on a control output that is unknown after reset.
RTL_FILES = $(shell python3 -c 'import json; d = json.load(open("design.json")); print(*d["files"], *d["bench"]["files"])')
RTL_RUN = $(CHECKS)/reset_unknowns

reset-unknowns: $(MEMORY_MODELS) flow/signoff/extra_models.v
	@mkdir -p $(RTL_RUN)
	printf '%s\n' $(RTL_FILES) $^ > $(RTL_RUN)/files.f
	$(call simulate,$(RTL_RUN)/files.f,sched_tb,$(RTL_RUN)/latency.log,+test=latency) || \
	  { tail -n 20 $(RTL_RUN)/latency.log; exit 1; }
	@tail -n 3 $(RTL_RUN)/latency.log
	@! grep -q '^BENCH FAIL' $(RTL_RUN)/latency.log && grep -q '^BENCH PASS' $(RTL_RUN)/latency.log

# targets beyond the sign-off runs
# Utilization and IR drop come from the report of each level's whole run.
targets: $(SLICE_DIR)/final.v $(TOP)/final.v $(TOP)/final.def scripts/check_targets.py
	python3 scripts/check_targets.py --slice-report build/signoff/$(SLICE_MASTER)/report.json \
	  --top-report build/signoff/$(TOP_DESIGN)/report.json --top-def $(TOP)/final.def \
	  --slice-lef $(SLICE_DIR)/$(SLICE_MASTER).lef --slice-master $(SLICE_MASTER) \
	  --netlist $(SLICE_DIR)/final.v --netlist $(TOP)/final.v $(foreach sdc,$(wildcard constraints/*.sdc),--sdc $(sdc)) \
	  --flat-results $(foreach run,$(FLAT_RUNS),$(FLAT)/$(run).txt) \
	  --utilization $(SLICE_UTILIZATION) --utilization-tolerance $(UTILIZATION_TOLERANCE) \
	  --channel $(MAX_CHANNEL) --slvt $(MAX_SLVT) --ir-drop $(MAX_IR_DROP)

# sign-off from the sources
# Every level is built to GDS first, the slice with its views ahead of the
# top. The two sign-off runs follow one at a time, the slice's first, since
# the top's needs its verdict. Every run and check goes on after a failure, so
# that one pass lists all of them.
signoff:
	$(MAKE) slice-gds slice-views
	$(MAKE) top-gds
	@mkdir -p $(CHECKS)
	@failed=""; \
	for level in $(SLICE_MASTER) $(TOP_DESIGN); do \
	  signoff run signoff/$$level.toml $(SIGNOFF_RUN_FLAGS) > $(CHECKS)/signoff_$$level.log 2>&1; \
	  verdict=$$(tail -n 1 $(CHECKS)/signoff_$$level.log); \
	  echo "$$level: $$verdict"; \
	  case "$$verdict" in "SIGNOFF PASS"*) ;; *) failed="$$failed $$level" ;; esac; \
	done; \
	for check in $(SIGNOFF_CHECKS); do \
	  $(MAKE) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "sign-off failed:$$failed"; exit 1; fi; \
	echo "sign-off passed at both levels"

# hand-off views
# The top's abstract and Liberty are written here, each Liberty in a session
# of its own corner from the SDC without driving cells.
HANDOFF_CORNERS = slow typical fast
TOP_VIEWS = $(CHECKS)/top_views

handoff: handoff-slice handoff-top

handoff-slice: $(SLICE_DIR)/final.gds $(SLICE_DIR)/$(SLICE_MASTER).lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(SLICE_DIR)/$(SLICE_MASTER)_$(corner).lib)
	rm -rf $(HANDOFF)/$(SLICE_MASTER)
	mkdir -p $(HANDOFF)/$(SLICE_MASTER)
	cp $(SLICE_DIR)/final.gds $(HANDOFF)/$(SLICE_MASTER)/$(SLICE_MASTER).gds
	cp $(SLICE_DIR)/final.v $(HANDOFF)/$(SLICE_MASTER)/$(SLICE_MASTER).v
	cp $(filter %.lef %.lib,$^) constraints/$(SLICE_MASTER).sdc constraints/$(SLICE_MASTER)_shift.sdc $(HANDOFF)/$(SLICE_MASTER)
	$(foreach corner,$(HANDOFF_CORNERS),cp $(SLICE_DIR)/final_$(corner).spef $(HANDOFF)/$(SLICE_MASTER)/$(SLICE_MASTER)_$(corner).spef;)

handoff-top: $(TOP)/final.gds $(TOP_VIEWS)/$(TOP_DESIGN).lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(TOP_VIEWS)/$(TOP_DESIGN)_$(corner).lib)
	rm -rf $(HANDOFF)/$(TOP_DESIGN)
	mkdir -p $(HANDOFF)/$(TOP_DESIGN)
	cp $(TOP)/final.gds $(HANDOFF)/$(TOP_DESIGN)/$(TOP_DESIGN).gds
	cp $(TOP)/final.v $(HANDOFF)/$(TOP_DESIGN)/$(TOP_DESIGN).v
	cp $(filter %.lef %.lib,$^) $(TOP_SDC_FILE) $(TOP_SHIFT_SDC_FILE) $(HANDOFF)/$(TOP_DESIGN)
	$(foreach corner,$(HANDOFF_CORNERS),cp $(TOP)/final_$(corner).spef $(HANDOFF)/$(TOP_DESIGN)/$(TOP_DESIGN)_$(corner).spef;)

$(TOP_VIEWS)/views.sdc: $(TOP_SDC_FILE)
	@mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

$(TOP_VIEWS)/$(TOP_DESIGN).lef: $(TOP)/final.odb flow/common/write_views.tcl
	@mkdir -p $(@D)
	STAGE_INPUT=$< VIEW_LEF=$@ $(call layout,flow/common/write_views.tcl,$(TOP_VIEWS)/lef.log)

$(TOP_VIEWS)/$(TOP_DESIGN)_%.lib: $(TOP)/final.odb $(TOP_VIEWS)/views.sdc $(SLICE_DIR)/$(SLICE_MASTER)_%.lib \
  flow/common/write_views.tcl
	DESIGN_NAME=$(TOP_DESIGN) STAGE_INPUT=$< VIEW_SDC=$(TOP_VIEWS)/views.sdc VIEW_CORNER=$* VIEW_LIB=$@ \
	  VIEW_SPEF=$(TOP)/final_$*.spef VIEW_LIB_FILES="$($(shell echo $* | tr a-z A-Z)_LIB_FILES)" \
	  MACRO_LIB_FILES="$(foreach macro,$(TOP_MACROS),$(LIB_DIR)/$(macro).lib) $(SLICE_DIR)/$(SLICE_MASTER)_$*.lib" \
	  $(call layout,flow/common/write_views.tcl,$(TOP_VIEWS)/lib_$*.log)

# bad inputs
# Each target passes only when its check rejects the input, for the reason
# that the input was made for.
signoff-checks-fail: flat-timing-fails scan-fails reset-unknowns-fails targets-fails
BAD = $(CHECKS)/bad_inputs

# the slice alone against a clock far faster than its own
FLAT_BAD = $(call flat_env,func,slow,$(SLICE_MASTER),$(SLICE_DIR)/final.v,$(SLICE_DIR)/final_slow.spef,, \
  tests/cases/short_period/$(SLICE_MASTER).sdc,$(BAD)/flat_timing)

flat-timing-fails: $(SLICE_DIR)/final.v
	@mkdir -p $(BAD)
	$(FLAT_BAD) $(call layout,flow/signoff/flat_timing.tcl,$(BAD)/flat_timing.log); test $$? -eq 1
	grep '^setup_slack_ns -' $(BAD)/flat_timing.txt

scan-fails: $(SIM_MODELS)
	@mkdir -p $(BAD)
	python3 scripts/scan_bench.py --netlist tests/cases/broken_chain/netlist.v --top scan_pair \
	  --chains tests/cases/broken_chain/scan_chains.txt --clock clk -o $(BAD)/scan_tb.sv
	printf '%s\n' $(SIM_MODELS) tests/cases/broken_chain/netlist.v $(BAD)/scan_tb.sv > $(BAD)/scan_files.f
	$(call simulate,$(BAD)/scan_files.f,scan_tb,$(BAD)/scan.log); test $$? -eq 1
	grep '^chain' $(BAD)/scan.log
	grep -q 'scan shift failed on 1 of 2 chains' $(BAD)/scan.log

reset-unknowns-fails: $(MEMORY_MODELS) flow/signoff/extra_models.v
	@mkdir -p $(BAD)
	printf '%s\n' $(RTL_FILES) $^ tests/cases/unknown_after_reset/unknown_pull_ready.sv > $(BAD)/rtl_files.f
	$(call simulate,$(BAD)/rtl_files.f,sched_tb unknown_pull_ready,$(BAD)/latency.log,+test=latency)
	grep '^BENCH FAIL pull_ready unknown' $(BAD)/latency.log

targets-fails:
	@mkdir -p $(CHECKS)
	python3 scripts/check_targets.py --slice-report tests/cases/missed_targets/slice_report.json \
	  --top-report tests/cases/missed_targets/top_report.json --top-def tests/cases/missed_targets/top.def \
	  --slice-lef tests/cases/missed_targets/slice.lef --netlist tests/cases/missed_targets/slice.v \
	  --sdc tests/cases/missed_targets/clock_slew.sdc --flat-results \
	  --utilization $(SLICE_UTILIZATION) --utilization-tolerance $(UTILIZATION_TOLERANCE) \
	  --channel $(MAX_CHANNEL) --slvt $(MAX_SLVT) --ir-drop $(MAX_IR_DROP) > $(CHECKS)/missed_targets.log; test $$? -eq 1
	cat $(CHECKS)/missed_targets.log
	test $$(grep -c ': FAIL$$' $(CHECKS)/missed_targets.log) -eq 5
