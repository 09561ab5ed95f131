include tools/eco.mk

ECO = build/eco/sched_slice
ECO_LOGS = $(ECO)/logs
ECO_REPORTS = $(ECO)/reports
ECO_DESIGN = designs/sched_slice_eco.json
ECO_SOURCES_TARGET = eco-sources

# the frozen routed slice, read and never rebuilt from here
# Its files are checksummed, not made prerequisites, so that no rule of the
# slice can run for them.
ECO_START = $(SLICE)/final.odb
ECO_START_NETLIST = $(SLICE)/final.v

# the patched RTL as the design description lists it
ECO_VERILOG_FILES = $(shell python3 -c 'import json; print(*json.load(open("$(ECO_DESIGN)"))["files"])')

# at most this share of the slice's instances may change, in percent
ECO_MAX_CHANGE = 3

.PHONY: eco eco-synth eco-changes eco-patch eco-route eco-final eco-gds eco-views eco-size \
  eco-size-fails eco-equivalence eco-scan eco-timing eco-signoff clean-eco

eco: eco-gds eco-views eco-size eco-equivalence eco-scan
eco-synth: $(ECO)/synth.v
eco-changes: $(ECO)/changes.txt
eco-patch: $(ECO)/2_patch.odb
eco-route: $(ECO)/3_route.odb
eco-final: $(ECO)/final.odb
eco-gds: $(ECO)/final.gds
eco-views: $(ECO)/sched_slice.lef $(foreach corner,slow typical fast,$(ECO)/sched_slice_$(corner).lib)

$(ECO)/%: LOGS = $(ECO_LOGS)
$(ECO)/%: REPORTS = $(ECO_REPORTS)

# synthesis of the patched RTL onto the spare pool's cells
$(ECO)/synth.sum: $(ECO_SOURCES_TARGET) FORCE
	$(call stamp,$(ECO_DESIGN) $(ECO_VERILOG_FILES) $(SDC_FILE) tools/synth.tcl,SLOW_LIB_FILES MACROS SPARE_USE_ONLY)

$(ECO)/synth.v: $(ECO)/synth.sum
	rm -rf $(ECO)/synth_stages
	mkdir -p $(ECO)/synth_stages
	VERILOG_FILES="$(ECO_VERILOG_FILES)" SYNTH_STAGES=$(ECO)/synth_stages SYNTH_REPORTS=$(ECO_REPORTS) \
	  SYNTH_USE_ONLY="$(SPARE_USE_ONLY)" SYNTH_NETLIST=$@ $(call synthesize,$(ECO_LOGS)/1_synth.log)

# the new netlist with the base's scan flops and chains
$(ECO)/scan.sum: $(ECO)/synth.v FORCE
	$(call stamp,$< $(ECO_START_NETLIST) scripts/eco_scan_netlist.py,)

$(ECO)/scan.v: $(ECO)/scan.sum
	python3 scripts/eco_scan_netlist.py --frozen $(ECO_START_NETLIST) --netlist $(ECO)/synth.v \
	  --chains $(ECO_REPORTS)/scan_chains_netlist.txt -o $@ > $(ECO_LOGS)/1_scan.log
	cat $(ECO_LOGS)/1_scan.log

# the netlist change on a scratch copy of the base, and the rewiring that it
# asks of the base
ECO_COMMON = flow/common/open_corners.tcl flow/common/save.tcl flow/common/layers.tcl
ECO_SPARE_SETTINGS = SPARE_FLOP SPARE_TIE_HIGH SPARE_REACH ECO_TOP_LAYER

$(ECO)/change.sum: $(ECO)/scan.v FORCE
	$(call stamp,$< $(ECO_START) $(SDC_FILE) $(ECO_COMMON) flow/eco/netlist_change.tcl $(ECO_NETLIST_TCL) \
	  scripts/eco_spare_changes.py $(SLICE)/reports/scan_chains.txt,$(LAYOUT_SETTINGS) $(CORNER_SETTINGS) FILL_CELLS SPARE_USE_ONLY)

$(ECO)/changes.txt: $(ECO)/change.sum
	STAGE_INPUT=$(ECO_START) ECO_NETLIST=$(ECO)/scan.v ECO_PATCHED=$(ECO)/1_patched.v SPARE_USE_ONLY="$(SPARE_USE_ONLY)" \
	  $(call layout,flow/eco/netlist_change.tcl,$(ECO_LOGS)/1_change.log)
	python3 scripts/eco_spare_changes.py --base $(ECO_START_NETLIST) --patched $(ECO)/1_patched.v -o $@ \
	  > $(ECO_LOGS)/1_changes.log
	cp $(SLICE)/reports/scan_chains.txt $(ECO_REPORTS)/scan_chains.txt
	cat $(ECO_LOGS)/1_changes.log

# new cells onto spares, removed ones retired in place
$(ECO)/patch.sum: $(ECO)/changes.txt FORCE
	$(call stamp,$< $(ECO_START) $(SDC_FILE) $(ECO_COMMON) flow/eco/spare_patch.tcl flow/eco/upper_metal.tcl flow/eco/gate_logic.tcl, \
	  $(LAYOUT_SETTINGS) $(CORNER_SETTINGS) $(ECO_SPARE_SETTINGS))

$(ECO)/2_patch.odb: $(ECO)/patch.sum
	STAGE_INPUT=$(ECO_START) STAGE_OUTPUT=$(basename $@) ECO_CHANGES=$(ECO)/changes.txt REPORTS=$(ECO_REPORTS) \
	  $(call layout,flow/eco/spare_patch.tcl,$(ECO_LOGS)/2_patch.log)

# the changed nets wired on the lower layers, every other wire kept
$(ECO)/route.sum: $(ECO)/2_patch.odb FORCE
	$(call stamp,$< $(ECO)/2_patch.nets $(SDC_FILE) $(ECO_COMMON) flow/eco/spare_route.tcl flow/eco/upper_metal.tcl $(ECO_LAYERS_TCL), \
	  $(LAYOUT_SETTINGS) $(CORNER_SETTINGS) $(ECO_SPARE_SETTINGS))

$(ECO)/3_route.odb: $(ECO)/route.sum
	STAGE_INPUT=$(ECO)/2_patch.odb STAGE_OUTPUT=$(basename $@) ECO_NETS=$(ECO)/2_patch.nets REPORTS=$(ECO_REPORTS) \
	  $(call layout,flow/eco/spare_route.tcl,$(ECO_LOGS)/3_route.log)

# the final database, netlist and parasitics by the slice's own step, the
# base's fill kept
$(ECO)/final.sum: $(ECO)/3_route.odb FORCE
	$(call stamp,$< $(SDC_FILE) flow/common/open_corners.tcl flow/common/save.tcl flow/common/layers.tcl \
	  flow/common/clock_summary.tcl flow/common/stage_summary.tcl flow/slice/finish.tcl, \
	  $(LAYOUT_SETTINGS) $(CORNER_SETTINGS) FILL_CELLS RCX_RULES)

$(ECO)/final.odb: $(ECO)/final.sum
	STAGE_INPUT=$(ECO)/3_route.odb STAGE_OUTPUT=$(basename $@) REPORTS=$(ECO_REPORTS) KEEP_FILL=1 \
	  $(call layout,flow/slice/finish.tcl,$(ECO_LOGS)/6_final.log)

$(ECO)/final.gds: $(ECO)/final.odb scripts/merge_gds.py
	python3 scripts/merge_gds.py --def $(ECO)/final.def --tech $(KLAYOUT_TECH) --top $(DESIGN_NAME) \
	  $(foreach lef,$(TECH_LEF) $(SC_LEF) $(MACRO_LEF_FILES),--lef $(lef)) $(foreach gds,$(GDS_FILES),--gds $(gds)) \
	  --allow-empty '^fakeram' -o $@ > $(ECO_LOGS)/7_gds.log 2>&1

# views for the top, one corner a session, from the SDC without driving cells
$(ECO)/views.sdc: $(SDC_FILE)
	@mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

$(ECO)/sched_slice_%.lib: $(ECO)/final.odb $(ECO)/views.sdc flow/common/write_views.tcl
	STAGE_INPUT=$(ECO)/final.odb VIEW_SDC=$(ECO)/views.sdc VIEW_CORNER=$* VIEW_LIB=$@ VIEW_SPEF=$(ECO)/final_$*.spef \
	  VIEW_LIB_FILES="$($(shell echo $* | tr a-z A-Z)_LIB_FILES)" \
	  $(call layout,flow/common/write_views.tcl,$(ECO_LOGS)/8_views_$*.log)

$(ECO)/sched_slice.lef: $(ECO)/final.odb flow/common/write_views.tcl
	STAGE_INPUT=$< VIEW_LEF=$@ $(call layout,flow/common/write_views.tcl,$(ECO_LOGS)/8_views_lef.log)

# size of the change against the frozen slice
ECO_SIZE = python3 scripts/eco_size.py --start $(ECO_START_NETLIST) --limit $(ECO_MAX_CHANGE)

eco-size: $(ECO)/final.odb scripts/eco_size.py
	$(ECO_SIZE) --final $(ECO)/final.v --report $(ECO_REPORTS)/eco_size.txt

# the count must reject a change that swaps the flavour of every tenth cell
ECO_BAD = $(ECO)/bad_inputs

eco-size-fails: scripts/eco_size.py
	@mkdir -p $(ECO_BAD)
	awk '/^ *[A-Za-z0-9]+_ASAP7_75t_(L|R|SL) / && ++cells % 10 == 0 { sub(/_75t_(L|R|SL) /, $$1 ~ /_L$$/ ? "_75t_R " : "_75t_L ") } 1' \
	  $(ECO_START_NETLIST) > $(ECO_BAD)/oversized.v
	$(ECO_SIZE) --final $(ECO_BAD)/oversized.v > $(ECO_BAD)/oversized.log; test $$? -eq 1
	cat $(ECO_BAD)/oversized.log
	grep -q '^eco size: FAIL' $(ECO_BAD)/oversized.log

# equivalence of the final netlist with the patched RTL, scan held off
eco-equivalence: $(ECO)/final.odb
	VERILOG_FILES="$(ECO_VERILOG_FILES)" SYNTH_STAGES=$(ECO)/synth_stages \
	  $(call equivalence,$(ECO)/final.v,$(ECO)/equivalence)

# a known pattern through each chain of the final netlist
eco-scan: $(SIM_MODELS) $(ECO)/final.odb scripts/scan_bench.py
	$(call scan_shift,$(ECO)/scan_shift,$(ECO)/final.v, \
	  --netlist $(ECO)/final.v --top $(DESIGN_NAME) --chains $(ECO_REPORTS)/scan_chains.txt --clock clk)

# sign-off of the changed slice
eco-timing: $(ECO)/final.gds
	signoff run signoff/sched_slice_eco.toml --only slack,electrical,clocks --out build/signoff/eco_timing

eco-signoff: $(ECO)/final.gds eco-views
	signoff run signoff/sched_slice_eco.toml --out build/signoff/sched_slice_eco

clean-eco:
	rm -rf $(ECO)

# The placed slice, streamed, against a copy with one cell moved by a site:
# the mask list must name base layers, and fail as a metal-only change.
MASK_BAD = $(BAD)/moved_cell
MASK_STREAM = python3 scripts/merge_gds.py --tech $(KLAYOUT_TECH) --top $(DESIGN_NAME) \
  $(foreach lef,$(TECH_LEF) $(SC_LEF) $(MACRO_LEF_FILES),--lef $(lef)) $(foreach gds,$(GDS_FILES),--gds $(gds)) \
  --allow-empty '^fakeram'

mask-diff-fails: $(SLICE_DIR)/4_place.odb scripts/mask_diff.py scripts/merge_gds.py
	@mkdir -p $(MASK_BAD)
	awk '/^COMPONENTS/ { inside = 1 } /^END COMPONENTS/ { inside = 0 } \
	  inside && !moved && / INVx1_ASAP7_75t_R .*PLACED \( [0-9]+/ && match($$0, /PLACED \( [0-9]+/) { \
	    x = substr($$0, RSTART + 9, RLENGTH - 9); sub(/PLACED \( [0-9]+/, "PLACED ( " (x + 54)); moved = 1 } 1' \
	  $(SLICE_DIR)/placed.def > $(MASK_BAD)/moved.def
	! cmp -s $(SLICE_DIR)/placed.def $(MASK_BAD)/moved.def
	cp $(SLICE_DIR)/placed.def $(MASK_BAD)/placed.def
	$(MASK_STREAM) --def $(MASK_BAD)/placed.def -o $(MASK_BAD)/placed.gds > $(MASK_BAD)/placed_gds.log 2>&1
	$(MASK_STREAM) --def $(MASK_BAD)/moved.def -o $(MASK_BAD)/moved.gds > $(MASK_BAD)/moved_gds.log 2>&1
	python3 scripts/mask_diff.py --base $(MASK_BAD)/placed.gds --eco $(MASK_BAD)/moved.gds --metal-only \
	  > $(MASK_BAD)/mask_diff.log; test $$? -eq 1
	cat $(MASK_BAD)/mask_diff.log
	! grep -q '^base layers changed: none' $(MASK_BAD)/mask_diff.log
