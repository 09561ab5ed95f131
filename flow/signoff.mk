# Targets of the project's own sign-off checks
#   flat-timing      setup and hold across both levels with extracted parasitics, each mode at the slow and fast corners
#   scan-slice       a known pattern shifted through each of the slice's chains on its final netlist
#   scan-top         the same through the 20 chains of the top's final netlist with its four slices
#   reset-unknowns   a four-state RTL run of the testbench, which fails on a control output unknown after reset
#   powerup-backdoor the power-up run with the whole state compared by backdoor
#   targets          slice utilization, channels between slices, SLVT share, IR drop of both levels, clock-path slew
#   cell-classes     count, area and sign-off power of each class of cell in the final DEF of both levels
#   final-equivalence  the final netlists of the slice and top proved equal to their RTL
#   spare-reach      every register within 25 um of a spare of each kind, on both levels' base layouts
#   spare-clock      the spare mapping of a metal-only change on the top, each new flop onto a spare of its own clock
#   signoff-checks   all of the above
#   signoff          both levels of both grades rebuilt to GDS, four whole sign-off runs, then the checks
#                    on each grade
#   release          the release bars (signoff run --release) on the four configurations, after signoff
#   handoff          GDS, DEF, LEF, Liberty, netlist, SPEF, SDC and database of both levels of both grades
#   signoff-checks-fail  each check run on its bad input under tests/cases, which it must reject
#   response-window-fails  the resets run on a copy of the RTL whose core reset stops responses a cycle early
#   tie-order-fails  the tie run on a copy of the RTL whose pick compares distances as signed numbers
#   reset-entry-fails  the reset entry run on copies of the RTL whose ready registers fall a cycle late
#   powerup-ack-fails  the power-up acknowledge run on the RTL and on the register port of release 1.5,
#                    from a start state with the core acknowledge high; it must fail on 1.5's port
#   slice-ports      one request and one dequeue command at each offset, at the slice's own ports
#   slice-ports-fails  the same on a copy of the RTL whose count row 30 misses operations
#   spare-reach-fails  the reach measured on a slice that keeps one island of its pool, which it must reject
#   path-classes-fails  the path classes of a report cut off inside a path, which they must refuse
# The checks read what the flow has built and build nothing themselves. With
# GRADE=900 they read the 900 MHz grade and keep their results apart.

SLICE_DIR = $(SLICE)
CHECKS = build/checks$(if $(GRADE),/$(GRADE))

# what the checks read
CHECK_SLICE = $(SLICE_DIR)
CHECK_TOP = $(TOP)
CHECK_DESIGN = $(GRADE_TOP_DESIGN)
SLICE_RUN = $(SLICE_MASTER)$(GRADE_SUFFIX)
TOP_RUN = $(TOP_DESIGN)$(GRADE_SUFFIX)
MODELS = $(CHECKS)/models
FLAT = $(CHECKS)/flat_timing
HANDOFF = build/handoff

# the specification's targets, and the band around the utilization target that counts as met
SLICE_UTILIZATION = 54
UTILIZATION_TOLERANCE = 2
MAX_CHANNEL = 12
MAX_SLVT = 25
MAX_IR_DROP = 3

SIGNOFF_CHECKS = flat-timing scan-slice scan-top reset-unknowns targets cell-classes spare-reach spare-clock

.PHONY: signoff-checks signoff release handoff signoff-checks-fail $(SIGNOFF_CHECKS) \
  flat-timing-fails scan-fails reset-unknowns-fails targets-fails response-window-fails cell-classes \
  cell-classes-fails final-equivalence slice-final-equivalence top-final-equivalence spare-reach \
  spare-clock spare-reach-fails handoff-grade path-classes-fails powerup-backdoor \
  tie-order-fails reset-entry-fails powerup-ack-fails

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
flat_top = $(call flat_env,$(1),$(2),$(TOP_DESIGN),$(CHECK_SLICE)/final.v $(CHECK_TOP)/final.v, \
  $(CHECK_TOP)/final_$(2).spef,$(SLICE_MASTER) $(CHECK_SLICE)/final_$(2).spef,$(FLAT_SDC_$(1)),$(FLAT)/$(1)_$(2))

.PHONY: $(addprefix flat-timing-,$(FLAT_RUNS))
flat-timing: $(addprefix flat-timing-,$(FLAT_RUNS))

$(addprefix flat-timing-,$(FLAT_RUNS)): flat-timing-%: $(CHECK_SLICE)/final.v $(CHECK_TOP)/final.v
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

SCAN_SLICE = --netlist $(CHECK_SLICE)/final.v --top $(SLICE_MASTER) --chains $(CHECK_SLICE)/reports/scan_chains.txt \
  --clock clk

# Top chain 4i+k runs through chain k of slice i, so the slice's four chains
# take the first 16 of the top's scan ports.
SCAN_TOP = --netlist $(CHECK_TOP)/final.v --top $(TOP_DESIGN) --chains $(CHECK_TOP)/reports/scan_chains.txt \
  --block-chains $(CHECK_SLICE)/reports/scan_chains.txt --blocks 4 --clock clk --clock mgmt_clk

scan-slice: $(SIM_MODELS) $(CHECK_SLICE)/final.v $(CHECK_SLICE)/reports/scan_chains.txt scripts/scan_bench.py
	$(call scan_shift,$(CHECKS)/scan_slice,$(CHECK_SLICE)/final.v,$(SCAN_SLICE))

scan-top: $(SIM_MODELS) $(CHECK_SLICE)/final.v $(CHECK_TOP)/final.v $(CHECK_SLICE)/reports/scan_chains.txt \
  $(CHECK_TOP)/reports/scan_chains.txt scripts/scan_bench.py
	$(call scan_shift,$(CHECKS)/scan_top,$(CHECK_SLICE)/final.v $(CHECK_TOP)/final.v,$(SCAN_TOP))

# four-state RTL run of the testbench
# The testbench fails the run on a control output that is unknown after reset.
RTL_FILES = $(shell python3 -c 'import json; d = json.load(open("$(CHECK_DESIGN)")); \
  print(*["+incdir+" + folder for folder in d["bench"]["inc"]], *d["files"], *d["bench"]["files"])')
RTL_RUN = $(CHECKS)/reset_unknowns
RTL_PERIOD = +period_ns=$(shell python3 -c 'import json; print(json.load(open("$(CHECK_DESIGN)"))["clocks"][0]["period_ns"])')

reset-unknowns: $(MEMORY_MODELS) flow/signoff/extra_models.v
	@mkdir -p $(RTL_RUN)
	printf '%s\n' $(RTL_FILES) $^ > $(RTL_RUN)/files.f
	$(call simulate,$(RTL_RUN)/files.f,sched_tb,$(RTL_RUN)/latency.log,+test=latency $(RTL_PERIOD)) || \
	  { tail -n 20 $(RTL_RUN)/latency.log; exit 1; }
	@tail -n 3 $(RTL_RUN)/latency.log
	@! grep -q '^BENCH FAIL' $(RTL_RUN)/latency.log && grep -q '^BENCH PASS' $(RTL_RUN)/latency.log

# power-up run with the whole state compared by backdoor
# The backdoor reads the RTL by instance name, so only this file list names
# it. Every item must be compared after each of the 33 episodes.
BACKDOOR = $(CHECKS)/powerup_backdoor
BACKDOOR_DONE = ^powerup backdoor: 2331 items compared after each of 33 episodes

powerup-backdoor: $(MEMORY_MODELS) flow/signoff/extra_models.v
	@mkdir -p $(BACKDOOR)
	printf '%s\n' $(RTL_FILES) tb/sched_powerup_backdoor.sv $^ > $(BACKDOOR)/files.f
	$(call simulate,$(BACKDOOR)/files.f,sched_tb,$(BACKDOOR)/powerup.log,+test=powerup +backdoor $(RTL_PERIOD)) || \
	  { tail -n 20 $(BACKDOOR)/powerup.log; exit 1; }
	@! grep -q '^BENCH FAIL' $(BACKDOOR)/powerup.log && grep '^BENCH PASS' $(BACKDOOR)/powerup.log
	grep '$(BACKDOOR_DONE)' $(BACKDOOR)/powerup.log

# targets beyond the sign-off runs
# Utilization and IR drop come from the report of each level's whole run.
targets: $(CHECK_SLICE)/final.v $(CHECK_TOP)/final.v $(CHECK_TOP)/final.def scripts/check_targets.py
	python3 scripts/check_targets.py --slice-report build/signoff/$(SLICE_RUN)/report.json \
	  --top-report build/signoff/$(TOP_RUN)/report.json --top-def $(CHECK_TOP)/final.def \
	  --slice-lef $(CHECK_SLICE)/$(SLICE_MASTER).lef --slice-master $(SLICE_MASTER) \
	  --netlist $(CHECK_SLICE)/final.v --netlist $(CHECK_TOP)/final.v \
	  $(foreach sdc,$(wildcard constraints/*.sdc),--sdc $(sdc)) \
	  --flat-results $(foreach run,$(FLAT_RUNS),$(FLAT)/$(run).txt) \
	  --utilization $(SLICE_UTILIZATION) --utilization-tolerance $(UTILIZATION_TOLERANCE) \
	  --channel $(MAX_CHANNEL) --slvt $(MAX_SLVT) --ir-drop $(MAX_IR_DROP)

# cells of the final layouts by class, with the power of each from the
# per-instance table of the level's whole sign-off run
CLASS_LEFS = $(foreach lef,$(TECH_LEF) $(SC_LEF) $(MACRO_LEF_FILES) \
  $(foreach macro,$(TOP_MACROS),$(LEF_DIR)/$(macro).lef),--lef $(lef))
CELL_CLASSES = $(CHECKS)/cell_classes_$(SLICE_RUN).txt $(CHECKS)/cell_classes_$(TOP_RUN).txt

cell-classes: $(CHECK_SLICE)/final.def $(CHECK_TOP)/final.def scripts/cell_classes.py
	@mkdir -p $(CHECKS)
	python3 scripts/cell_classes.py --def $(CHECK_SLICE)/final.def --synth $(CHECK_SLICE)/synth.v $(CLASS_LEFS) \
	  --power build/signoff/$(SLICE_RUN)/power/instances.tsv --name $(SLICE_RUN) \
	  --csv $(CHECKS)/cell_classes_$(SLICE_RUN).csv > $(CHECKS)/cell_classes_$(SLICE_RUN).txt
	python3 scripts/cell_classes.py --def $(CHECK_TOP)/final.def --synth $(CHECK_TOP)/synth.v $(CLASS_LEFS) \
	  --lef $(CHECK_SLICE)/$(SLICE_MASTER).lef --power build/signoff/$(TOP_RUN)/power/instances.tsv --name $(TOP_RUN) \
	  --csv $(CHECKS)/cell_classes_$(TOP_RUN).csv > $(CHECKS)/cell_classes_$(TOP_RUN).txt
	cat $(CELL_CLASSES)

# reach of the spare pool from every register, on the layout the checks read
SPARE_REACH_LIMIT = 25
SPARE_REACH_CHECK = python3 scripts/spare_reach.py --limit $(SPARE_REACH_LIMIT) $(CLASS_LEFS)

spare-reach: $(CHECK_SLICE)/final.def $(CHECK_TOP)/final.def scripts/spare_reach.py
	@mkdir -p $(CHECKS)
	$(SPARE_REACH_CHECK) --def $(CHECK_SLICE)/final.def --report $(CHECKS)/spare_reach_$(SLICE_RUN).txt
	$(SPARE_REACH_CHECK) --lef $(CHECK_SLICE)/$(SLICE_MASTER).lef --def $(CHECK_TOP)/final.def \
	  --report $(CHECKS)/spare_reach_$(TOP_RUN).txt

# ECO spare mapping by clock, on the top's base layout of the grade in hand
# Each probe is a change of one new flop, mapped by the ECO's own script on
# a scratch copy. On clk it must take a spare flop that the final netlist
# clocks from clk's tree. On mgmt_clk it must take a spare on mgmt_clk's
# tree where the pool has one (the 900 MHz grade), and stop where it has
# none (800 MHz). On the gated clock of a response tag register, and on
# scan_en, a port that clocks nothing, it must stop.
SPARE_PROBES = $(CHECKS)/spare_clock
SPARE_CLOCK_PROBES = 'clk:u_core_reset.rst$$_DFF_P_:maps' \
  'mgmt_clk:u_mgmt_reset.rst$$_DFF_P_:$(if $(TOP_SPARE_CLOCKS),maps,stops)' \
  'gated:u_dispatcher.g_response[3].tag_q[54]$$_DFF_P_:stops' 'scan_en:u_mgmt_reset.rst$$_DFF_P_:stops'
# the net on an instance's CLK pin in a netlist: $(call clock_pin_net,INSTANCE,NETLIST)
clock_pin_net = awk -v cell="$(1)" '{ name = $$2; sub(/^\\/, "", name) } cell != "" && name == cell { found = 1 } \
  found && /\.CLK\(/ { print; exit }' $(2) | sed 's/.*\.CLK(\([^)]*\)).*/\1/'

spare-clock: $(TOP)/final.odb $(TOP)/final.v flow/eco/spare_patch.tcl
	rm -rf $(SPARE_PROBES)
	@failed=""; \
	for probe in $(SPARE_CLOCK_PROBES); do \
	  clock=$${probe%%:*}; near=$${probe#*:}; outcome=$${near##*:}; near=$${near%:*}; \
	  dir=$(SPARE_PROBES)/$$clock; mkdir -p $$dir; clock_net=$$clock; \
	  if [ $$clock = gated ]; then clock_net=$$($(call clock_pin_net,$$near,$(TOP)/final.v)); fi; \
	  echo "add eco_probe $(SPARE_FLOP) CLK=$$clock_net D=eco_probe_d QN=eco_probe_q near $$near" > $$dir/changes.txt; \
	  STAGE_INPUT=$(TOP)/final.odb STAGE_OUTPUT=$$dir/2_patch ECO_CHANGES=$$dir/changes.txt \
	    $(call top_layout,$(TOP_CORNER_ENV) ECO_OPEN_TCL=flow/top/open_corners.tcl REPORTS=$$dir,flow/eco/spare_patch.tcl,$$dir/patch.log); \
	  rc=$$?; spare=$$(awk '$$1 == "eco_probe" { print $$3 }' $$dir/spare_map.txt 2>/dev/null); \
	  net=$$($(call clock_pin_net,$$spare,$(TOP)/final.v)); \
	  if [ $$outcome = maps ]; then \
	    if [ $$rc -eq 0 ] && echo "$$net" | grep -Eq "^(clknet_(leaf_)?[0-9_]+)?$$clock\$$"; then \
	      echo "spare clock: $$clock probe mapped onto $$spare, clocked by $$net"; \
	    else echo "spare clock: FAIL $$clock probe: exit $$rc, spare '$$spare' on '$$net'"; failed="$$failed $$clock"; fi; \
	  else \
	    reason=$$(grep -Eo "(no free spare of $(SPARE_FLOP) on clock|the clock net [^ ]* of new flop eco_probe comes from no clock port).*" $$dir/patch.log | head -n 1); \
	    if [ $$rc -ne 0 ] && [ -n "$$reason" ]; then \
	      echo "spare clock: $$clock probe ($$clock_net) stopped: $$reason"; \
	    else echo "spare clock: FAIL $$clock probe: exit $$rc, spare '$$spare' on '$$net', where it must stop"; failed="$$failed $$clock"; fi; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "spare clock: FAIL:$$failed"; exit 1; fi; \
	echo "spare clock: PASS"

# both levels' final netlists proved equal to their RTL, scan held off, the
# top on both clocks
final-equivalence: slice-final-equivalence top-final-equivalence

slice-final-equivalence: $(SLICE_DIR)/final.odb
	SYNTH_STAGES=$(SLICE_DIR)/synth_stages $(call equivalence,$(SLICE_DIR)/final.v,$(SLICE_DIR)/final_equivalence)

top-final-equivalence: $(TOP)/final.odb
	$(TOP_ENV) MACRO_LIB_FILES="$(abspath $(TOP_MACRO_LIB_FILES))" VERILOG_FILES="$(TOP_VERILOG_FILES)" \
	  SYNTH_STAGES=$(TOP)/synth_stages EQ_CLOCKS="clk mgmt_clk" \
	  $(call equivalence,$(TOP)/final.v,$(TOP)/final_equivalence)

# sign-off from the sources
# Every level of each grade is built to GDS first, the slice with its views
# ahead of the top. The four sign-off runs follow one at a time, each slice
# ahead of its top, since the top's needs its verdict. The own checks then
# run on each grade, with the proofs of its final netlists. Every run and
# check goes on after a failure, so that one pass lists all of them. Each run
# takes the grade's settings from its own configuration's modes alone, not
# from this make's environment.
GRADES = 900
SIGNOFF_CONFIGS = $(SLICE_MASTER) $(TOP_DESIGN) $(foreach grade,$(GRADES),$(SLICE_MASTER)_$(grade) $(TOP_DESIGN)_$(grade))
GRADE_CHECKS = $(SIGNOFF_CHECKS) final-equivalence

signoff:
	$(MAKE) slice-gds slice-views
	$(MAKE) top-gds
	$(foreach grade,$(GRADES),$(MAKE) GRADE=$(grade) slice-gds slice-views && $(MAKE) GRADE=$(grade) top-gds &&) true
	@mkdir -p $(CHECKS)
	@failed=""; open=""; \
	for config in $(SIGNOFF_CONFIGS); do \
	  env $(foreach name,$(GRADE_SETTINGS),-u $(name)) signoff run signoff/$$config.toml $(SIGNOFF_RUN_FLAGS) > $(CHECKS)/signoff_$$config.log 2>&1; \
	  verdict=$$(tail -n 1 $(CHECKS)/signoff_$$config.log); \
	  echo "$$config: $$verdict"; \
	  case "$$verdict" in "SIGNOFF PASS"*) ;; "SIGNOFF OPEN"*) open="$$open $$config" ;; \
	    *) failed="$$failed $$config" ;; esac; \
	done; \
	for grade in "" $(GRADES); do \
	  for check in $(GRADE_CHECKS); do \
	    $(MAKE) GRADE=$$grade $$check || failed="$$failed $${grade:-800}:$$check"; \
	  done; \
	done; \
	if [ -n "$$failed" ]; then echo "sign-off failed:$$failed"; exit 1; fi; \
	if [ -n "$$open" ]; then echo "not signed off, open items in signoff/pending:$$open"; exit 1; fi; \
	echo "sign-off passed on all $(words $(SIGNOFF_CONFIGS)) configurations"

# release bars
# Each configuration is run again with --release, which allows no open item,
# in a folder of its own so that the whole runs' folders stay as they are.
# It reads what `make signoff` built, and builds nothing.
release:
	@mkdir -p $(CHECKS)
	@failed=""; \
	for config in $(SIGNOFF_CONFIGS); do \
	  env $(foreach name,$(GRADE_SETTINGS),-u $(name)) signoff run signoff/$$config.toml --release --out build/signoff/release_$$config \
	    > $(CHECKS)/release_$$config.log 2>&1; \
	  verdict=$$(tail -n 1 $(CHECKS)/release_$$config.log); \
	  echo "$$config --release: $$verdict"; \
	  case "$$verdict" in "SIGNOFF PASS"*) ;; *) failed="$$failed $$config" ;; esac; \
	done; \
	if [ -n "$$failed" ]; then echo "release bars not met:$$failed"; exit 1; fi; \
	echo "release bars met on all $(words $(SIGNOFF_CONFIGS)) configurations"

# hand-off views
# Both levels of each grade go out in a set of the grade's name. The top's
# abstract and Liberty are written here, each Liberty in a session of its own
# corner from the SDC without driving cells. The manifest lists every file
# with its checksum and the commit it was built from.
HANDOFF_CORNERS = slow typical fast
HANDOFF_SET = $(GRADE_MHZ)
HANDOFF_SETS = 800 $(GRADES)
# A faster grade's SDC files are headed by its settings.
HANDOFF_SDC = $(CHECKS)/handoff_sdc
HANDOFF_SLICE_SDC = $(if $(GRADE),$(HANDOFF_SDC),constraints)
HANDOFF_TOP_SDC = $(if $(GRADE),$(HANDOFF_SDC),constraints)

$(HANDOFF_SDC)/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	{ echo "# generated by make GRADE=$(GRADE) handoff-grade from constraints/$*.sdc, with the settings of"; \
	  echo "# the $(GRADE) MHz grade ahead of it"; \
	  $(foreach name,$(GRADE_SETTINGS),echo "set ::env($(name)) $($(name))";) cat $<; } > $@

handoff-grade: $(HANDOFF)/$(HANDOFF_SET)/$(SLICE_MASTER).done $(HANDOFF)/$(HANDOFF_SET)/$(TOP_DESIGN).done

handoff:
	$(foreach grade,"" $(GRADES),$(MAKE) GRADE=$(grade) handoff-grade &&) true
	$(MAKE) $(HANDOFF)/MANIFEST

# $(call handoff_level,SET,LEVEL,LAYOUT FOLDER,SDC FILES)
define handoff_level
$(HANDOFF)/$(1)/$(2).done: $(3)/final.gds $(3)/final.v $(3)/final.def $(3)/final.odb $(3)/$(2).lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(3)/$(2)_$(corner).lib $(3)/final_$(corner).spef) $(4)
	rm -rf $(HANDOFF)/$(1)/$(2)
	mkdir -p $(HANDOFF)/$(1)/$(2)
	cp $(3)/final.gds $(HANDOFF)/$(1)/$(2)/$(2).gds
	cp $(3)/final.v $(HANDOFF)/$(1)/$(2)/$(2).v
	cp $(3)/final.def $(HANDOFF)/$(1)/$(2)/$(2).def
	cp $(3)/final.odb $(HANDOFF)/$(1)/$(2)/$(2).odb
	cp $(3)/$(2).lef $(foreach corner,$(HANDOFF_CORNERS),$(3)/$(2)_$(corner).lib) $(4) $(HANDOFF)/$(1)/$(2)
	$(foreach corner,$(HANDOFF_CORNERS),cp $(3)/final_$(corner).spef $(HANDOFF)/$(1)/$(2)/$(2)_$(corner).spef;)
	touch $$@
endef

$(eval $(call handoff_level,$(HANDOFF_SET),$(SLICE_MASTER),$(SLICE), \
  $(HANDOFF_SLICE_SDC)/$(SLICE_MASTER).sdc $(HANDOFF_SLICE_SDC)/$(SLICE_MASTER)_shift.sdc))
$(eval $(call handoff_level,$(HANDOFF_SET),$(TOP_DESIGN),$(TOP), \
  $(HANDOFF_TOP_SDC)/$(TOP_DESIGN).sdc $(HANDOFF_TOP_SDC)/$(TOP_DESIGN)_shift.sdc))

$(HANDOFF)/MANIFEST: FORCE
	{ echo "commit $$(git rev-parse HEAD)$$(git diff --quiet HEAD || echo ' with uncommitted changes')"; \
	  cd $(HANDOFF) && find $(HANDOFF_SETS) -type f ! -name '*.done' | sort | xargs sha256sum; } > $@.new
	mv $@.new $@
	cat $@

# the top's abstract and timing views, from its final database with the
# slice views of the same set
TOP_VIEWS_SDC = $(CHECKS)/top_views/views.sdc

$(TOP_VIEWS_SDC): $(TOP_SDC_FILE)
	@mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

# $(call top_views,VIEW FOLDER,LAYOUT FOLDER,SLICE FOLDER,PREREQUISITES)
define top_views
$(1)/$(TOP_DESIGN).lef: $(2)/final.odb flow/common/write_views.tcl $(4)
	@mkdir -p $(1)/logs
	STAGE_INPUT=$(2)/final.odb VIEW_LEF=$$@ $$(call layout,flow/common/write_views.tcl,$(1)/logs/views_lef.log)

$(1)/$(TOP_DESIGN)_%.lib: $(2)/final.odb $(TOP_VIEWS_SDC) $(3)/$(SLICE_MASTER)_%.lib flow/common/write_views.tcl $(4)
	@mkdir -p $(1)/logs
	DESIGN_NAME=$(TOP_DESIGN) STAGE_INPUT=$(2)/final.odb VIEW_SDC=$(TOP_VIEWS_SDC) VIEW_CORNER=$$* VIEW_LIB=$$@ \
	  VIEW_SPEF=$(2)/final_$$*.spef VIEW_LIB_FILES="$$($$(shell echo $$* | tr a-z A-Z)_LIB_FILES)" \
	  MACRO_LIB_FILES="$(foreach macro,$(TOP_MACROS),$(LIB_DIR)/$(macro).lib) $(3)/$(SLICE_MASTER)_$$*.lib" \
	  $$(call layout,flow/common/write_views.tcl,$(1)/logs/views_$$*.log)
endef

$(eval $(call top_views,$(TOP),$(TOP),$(SLICE_DIR)))

# bad inputs
# Each target passes only when its check rejects the input, for the reason
# that the input was made for.
signoff-checks-fail: flat-timing-fails scan-fails reset-unknowns-fails targets-fails cell-classes-fails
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

# a DEF with a cell that no LEF holds and a line that does not parse, and
# the same DEF mended, which must pass
cell-classes-fails:
	@mkdir -p $(BAD)
	python3 scripts/cell_classes.py --def tests/cases/cell_classes/bad.def --synth tests/cases/cell_classes/synth.v \
	  $(foreach lef,$(SC_LEF),--lef $(lef)) > $(BAD)/cell_classes.log 2>&1; test $$? -eq 1
	cat $(BAD)/cell_classes.log
	grep -q 'cannot parse component line' $(BAD)/cell_classes.log
	grep -q 'which is in no LEF given' $(BAD)/cell_classes.log
	python3 scripts/cell_classes.py --def tests/cases/cell_classes/good.def --synth tests/cases/cell_classes/synth.v \
	  $(foreach lef,$(SC_LEF),--lef $(lef)) > $(BAD)/cell_classes_good.log

# the placed slice's pool cut to its first island, so that registers across
# the die lie far from every kind
spare-reach-fails: $(SLICE_DIR)/4_place.odb scripts/spare_reach.py
	@mkdir -p $(BAD)
	awk 'FNR == 1 { pass++ } /^COMPONENTS/ { inside = 1 } /^END COMPONENTS/ { inside = 0 } \
	  inside && /^ *- spare_i0*[1-9][0-9]*_/ { if (pass == 1) dropped++; next } pass == 1 { next } \
	  /^COMPONENTS/ { $$2 -= dropped } 1' $(SLICE_DIR)/placed.def $(SLICE_DIR)/placed.def > $(BAD)/one_island.def
	$(SPARE_REACH_CHECK) --def $(SLICE_DIR)/placed.def > $(BAD)/spare_reach_placed.log
	$(SPARE_REACH_CHECK) --def $(BAD)/one_island.def > $(BAD)/spare_reach.log; test $$? -eq 1
	cat $(BAD)/spare_reach.log
	grep -q '^spare reach: FAIL' $(BAD)/spare_reach.log

# a report whose second path ends before its slack
path-classes-fails: scripts/path_classes.py
	@mkdir -p $(BAD)
	python3 scripts/path_classes.py --report tests/cases/path_classes/cut_off.rpt > $(BAD)/path_classes.log 2>&1; \
	  test $$? -eq 2
	cat $(BAD)/path_classes.log
	grep -q '^error: path 2 from .*: no slack' $(BAD)/path_classes.log

# The grant flop is cleared as the synchronized core reset rises, not at the
# next edge, so the grant due in the third cycle of a core reset is lost. The
# same run must pass on the RTL itself.
WINDOW = $(BAD)/response_window
WINDOW_MUTANT = $(WINDOW)/sched_dispatcher.sv
WINDOW_RUN = +test=resets +start=together

response-window-fails: $(MEMORY_MODELS) flow/signoff/extra_models.v
	@mkdir -p $(WINDOW)
	sed -z 's/always_ff @(posedge clk)\( begin\n    if (rst) begin\n      grant_valid <=\)/always_ff @(posedge clk or posedge rst)\1/' \
	  rtl/top/sched_dispatcher.sv > $(WINDOW_MUTANT)
	test $$(grep -c 'posedge rst' $(WINDOW_MUTANT)) -eq 1
	printf '%s\n' $(RTL_FILES) $^ > $(WINDOW)/real.f
	printf '%s\n' $(patsubst rtl/top/sched_dispatcher.sv,$(WINDOW_MUTANT),$(RTL_FILES)) $^ > $(WINDOW)/mutant.f
	$(call simulate,$(WINDOW)/real.f,sched_tb,$(WINDOW)/real.log,$(WINDOW_RUN)) || { tail -n 20 $(WINDOW)/real.log; exit 1; }
	@! grep -q '^BENCH FAIL' $(WINDOW)/real.log && grep '^BENCH PASS' $(WINDOW)/real.log
	$(call simulate,$(WINDOW)/mutant.f,sched_tb,$(WINDOW)/mutant.log,$(WINDOW_RUN))
	grep '^BENCH FAIL grant due in cycle 3 of a core reset did not leave' $(WINDOW)/mutant.log

# The pick compares each slice's distance from the pointer as a signed
# number, so ties search pointer+2, pointer+3, pointer, pointer+1 and the
# winner of a tie of two wins again. The tie run must fail on it and pass on
# the RTL itself.
TIES = $(BAD)/tie_order
TIES_MUTANT = $(TIES)/sched_slice_pick.sv
TIES_RUN = +test=tie_order

tie-order-fails: $(MEMORY_MODELS) flow/signoff/extra_models.v
	@mkdir -p $(TIES)
	sed 's/if (distance\[i\] < distance\[j\])/if (signed'"'"'(distance[i]) < signed'"'"'(distance[j]))/' \
	  rtl/top/sched_slice_pick.sv > $(TIES_MUTANT)
	test $$(grep -c 'signed.(distance' $(TIES_MUTANT)) -eq 1
	printf '%s\n' $(RTL_FILES) $^ > $(TIES)/real.f
	printf '%s\n' $(patsubst rtl/top/sched_slice_pick.sv,$(TIES_MUTANT),$(RTL_FILES)) $^ > $(TIES)/mutant.f
	$(call simulate,$(TIES)/real.f,sched_tb,$(TIES)/real.log,$(TIES_RUN) $(RTL_PERIOD)) || { tail -n 20 $(TIES)/real.log; exit 1; }
	@! grep -q '^BENCH FAIL' $(TIES)/real.log && grep '^BENCH PASS' $(TIES)/real.log
	$(call simulate,$(TIES)/mutant.f,sched_tb,$(TIES)/mutant.log,$(TIES_RUN) $(RTL_PERIOD))
	grep '^BENCH FAIL tie of slices 0 and 1 after a pick in slice 1: grants from slices 0000000011111111' $(TIES)/mutant.log

# Each ready register on its own without the early fall at reset entry:
# pull_ready without the synchronized reset, and the request port's ready
# without the slice's incoming reset. The reset entry run must fail on each
# and pass on the RTL itself.
ENTRY = $(BAD)/reset_entry
ENTRY_RUN = +test=reset_entry

reset-entry-fails: $(MEMORY_MODELS) flow/signoff/extra_models.v
	@mkdir -p $(ENTRY)
	sed 's/assign pull_ready = pull_ready_q & ~rst;/assign pull_ready = pull_ready_q;/' \
	  rtl/top/sched_dispatcher.sv > $(ENTRY)/sched_dispatcher.sv
	! cmp -s rtl/top/sched_dispatcher.sv $(ENTRY)/sched_dispatcher.sv
	sed 's/assign ready_next = ~rst & ~rst_next & /assign ready_next = ~rst \& /' \
	  rtl/slice/sched_input_buffer.sv > $(ENTRY)/sched_input_buffer.sv
	! cmp -s rtl/slice/sched_input_buffer.sv $(ENTRY)/sched_input_buffer.sv
	printf '%s\n' $(RTL_FILES) $^ > $(ENTRY)/real.f
	printf '%s\n' $(patsubst rtl/top/sched_dispatcher.sv,$(ENTRY)/sched_dispatcher.sv,$(RTL_FILES)) $^ > $(ENTRY)/pull.f
	printf '%s\n' $(patsubst rtl/slice/sched_input_buffer.sv,$(ENTRY)/sched_input_buffer.sv,$(RTL_FILES)) $^ > $(ENTRY)/request.f
	$(call simulate,$(ENTRY)/real.f,sched_tb,$(ENTRY)/real.log,$(ENTRY_RUN) $(RTL_PERIOD)) || { tail -n 20 $(ENTRY)/real.log; exit 1; }
	@! grep -q '^BENCH FAIL' $(ENTRY)/real.log && grep '^BENCH PASS' $(ENTRY)/real.log
	$(call simulate,$(ENTRY)/pull.f,sched_tb,$(ENTRY)/pull.log,$(ENTRY_RUN) $(RTL_PERIOD))
	grep '^BENCH FAIL reset entry, 4 cycles, slot in cycle 3: pull_ready high in cycle 3 of the reset' $(ENTRY)/pull.log
	$(call simulate,$(ENTRY)/request.f,sched_tb,$(ENTRY)/request.log,$(ENTRY_RUN) $(RTL_PERIOD))
	grep '^BENCH FAIL reset entry, 4 cycles, slot in cycle 3: req0_ready high in cycle 5 of the reset' $(ENTRY)/request.log

# Power-up with rst_n high and the management reset alone, from a start
# state whose core side is idle with its acknowledge high
# (tb/sched_powerup_ack_state.sv). A read raised right after the management
# reset is taken while the first core reset begins, and must be answered
# after that reset with the register's value. The run must pass on the RTL
# and fail on the register port of release 1.5, which answers during the
# core reset. The same run from POWERUP_ACK_STARTS random two-state start
# states of the design must pass on the RTL in each, and fail on release
# 1.5's port in at least one.
POWERUP_ACK = $(BAD)/powerup_ack
POWERUP_ACK_STARTS = 24
POWERUP_ACK_RUN = +test=powerup_ack
POWERUP_ACK_PORT = $(POWERUP_ACK)/sched_reg_port.sv

powerup-ack-fails: $(MEMORY_MODELS) flow/signoff/extra_models.v
	@mkdir -p $(POWERUP_ACK)
	sed 's/^module sched_reg_port_stale_ack (/module sched_reg_port (/' tests/formal/sched_reg_port_stale_ack.sv \
	  > $(POWERUP_ACK_PORT)
	test $$(grep -c '^module sched_reg_port (' $(POWERUP_ACK_PORT)) -eq 1
	printf '%s\n' $(RTL_FILES) tb/sched_powerup_ack_state.sv $^ > $(POWERUP_ACK)/real.f
	printf '%s\n' $(patsubst rtl/top/sched_reg_port.sv,$(POWERUP_ACK_PORT),$(RTL_FILES)) \
	  tb/sched_powerup_ack_state.sv $^ > $(POWERUP_ACK)/stale.f
	! cmp -s $(POWERUP_ACK)/real.f $(POWERUP_ACK)/stale.f
	$(call simulate,$(POWERUP_ACK)/real.f,sched_tb sched_powerup_ack_state,$(POWERUP_ACK)/real.log,$(POWERUP_ACK_RUN) $(RTL_PERIOD)) || \
	  { tail -n 20 $(POWERUP_ACK)/real.log; exit 1; }
	grep -q '^powerup_ack start state: core side idle, core_ack 1' $(POWERUP_ACK)/real.log
	@! grep -q '^BENCH FAIL' $(POWERUP_ACK)/real.log && grep '^BENCH PASS' $(POWERUP_ACK)/real.log
	$(call simulate,$(POWERUP_ACK)/stale.f,sched_tb sched_powerup_ack_state,$(POWERUP_ACK)/stale.log,$(POWERUP_ACK_RUN) $(RTL_PERIOD))
	grep -q '^powerup_ack start state: core side idle, core_ack 1' $(POWERUP_ACK)/stale.log
	grep '^BENCH FAIL powerup_ack: reg_ack 1 in cycle [0-9]*, before the core reset that the request waits for has ended' \
	  $(POWERUP_ACK)/stale.log
	grep -v '^tb/sched_powerup_ack_state.sv$$' $(POWERUP_ACK)/real.f > $(POWERUP_ACK)/real_random.f
	grep -v '^tb/sched_powerup_ack_state.sv$$' $(POWERUP_ACK)/stale.f > $(POWERUP_ACK)/stale_random.f
	test $$(grep -c sched_powerup_ack_state $(POWERUP_ACK)/real_random.f $(POWERUP_ACK)/stale_random.f | grep -c ':0$$') -eq 2
	@for start in $$(seq 1 $(POWERUP_ACK_STARTS)); do \
	  for port in real stale; do \
	    $(call simulate,$(POWERUP_ACK)/$${port}_random.f,sched_tb,$(POWERUP_ACK)/$${port}_random_$$start.log, \
	      $(call random_start,$$start,sched_top) $(POWERUP_ACK_RUN) $(RTL_PERIOD)); \
	  done; \
	  grep -q '^BENCH PASS' $(POWERUP_ACK)/real_random_$$start.log && ! grep -q '^BENCH FAIL' $(POWERUP_ACK)/real_random_$$start.log \
	    || { echo "random start $$start fails on the RTL"; tail -n 5 $(POWERUP_ACK)/real_random_$$start.log; exit 1; }; \
	done
	@stale=$$(grep -l '^BENCH FAIL powerup_ack: reg_ack 1 in cycle' $(POWERUP_ACK)/stale_random_*.log | wc -l); \
	echo "random starts: $(POWERUP_ACK_STARTS) pass on the RTL, $$stale fail on release 1.5's port"; test $$stale -ge 1

# the slice at its own ports
# One request goes into the empty slice, and a dequeue command for its queue
# follows in a dequeue slot at each offset around the transfer, for every
# service and key and both phases of deq_slot. A command must miss before
# offset 1 and find the request from there on.
SLICE_PORTS = $(CHECKS)/slice_ports
SLICE_RTL_FILES = $(shell python3 -c 'import json; print(*json.load(open("$(GRADE_SLICE_DESIGN)"))["files"])')
SLICE_PORTS_BENCH = tb/sched_slice_checks.sv tb/sched_slice_ports_tb.sv

.PHONY: slice-ports slice-ports-fails

slice-ports: $(MEMORY_MODELS) flow/signoff/extra_models.v
	@mkdir -p $(SLICE_PORTS)
	printf '%s\n' $(SLICE_RTL_FILES) $(SLICE_PORTS_BENCH) $^ > $(SLICE_PORTS)/real.f
	$(call simulate,$(SLICE_PORTS)/real.f,sched_slice_ports_tb,$(SLICE_PORTS)/real.log) || \
	  { tail -n 20 $(SLICE_PORTS)/real.log; exit 1; }
	@! grep -q '^BENCH FAIL' $(SLICE_PORTS)/real.log && grep '^BENCH PASS' $(SLICE_PORTS)/real.log

# The clock gate of service row 30's counts opens for fixes and clears but not
# for operations, so that an enqueue marks its queue nonempty a cycle late. The
# bench must fail on service 30 alone, after it has passed on the RTL itself.
SLICE_PORTS_MUTANT = $(SLICE_PORTS)/sched_count_array.sv

slice-ports-fails: slice-ports
	sed '106s/rst | op_here | fix_here/rst | (op_here \& (row != 30)) | fix_here/' \
	  rtl/slice/sched_count_array.sv > $(SLICE_PORTS_MUTANT)
	test $$(diff rtl/slice/sched_count_array.sv $(SLICE_PORTS_MUTANT) | grep -c '^[<>]') -eq 2
	printf '%s\n' $(patsubst rtl/slice/sched_count_array.sv,$(SLICE_PORTS_MUTANT),$(SLICE_RTL_FILES)) \
	  $(SLICE_PORTS_BENCH) $(MEMORY_MODELS) flow/signoff/extra_models.v > $(SLICE_PORTS)/mutant.f
	$(call simulate,$(SLICE_PORTS)/mutant.f,sched_slice_ports_tb,$(SLICE_PORTS)/mutant.log) || \
	  { tail -n 20 $(SLICE_PORTS)/mutant.log; exit 1; }
	grep '^BENCH FAIL service 30 ' $(SLICE_PORTS)/mutant.log
	! grep '^BENCH FAIL' $(SLICE_PORTS)/mutant.log | grep -v '^BENCH FAIL service 30 '
