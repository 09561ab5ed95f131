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

.PHONY: eco eco-synth eco-patch eco-place eco-route eco-repair eco-final eco-gds eco-views eco-size \
  eco-size-fails eco-equivalence eco-scan eco-timing eco-signoff clean-eco

eco: eco-gds eco-views eco-size eco-equivalence eco-scan
eco-synth: $(ECO)/synth.v
eco-patch: $(ECO)/2_patch.odb
eco-place: $(ECO)/3_place.odb
eco-route: $(ECO)/4_route.odb
eco-repair: $(ECO)/5_repair.odb
eco-final: $(ECO)/final.odb
eco-gds: $(ECO)/final.gds
eco-views: $(ECO)/sched_slice.lef $(foreach corner,slow typical fast,$(ECO)/sched_slice_$(corner).lib)

$(ECO)/%: LOGS = $(ECO_LOGS)
$(ECO)/%: REPORTS = $(ECO_REPORTS)

# synthesis of the patched RTL, as for the slice
$(ECO)/synth.sum: $(ECO_SOURCES_TARGET) FORCE
	$(call stamp,$(ECO_DESIGN) $(ECO_VERILOG_FILES) $(SDC_FILE) tools/synth.tcl,SLOW_LIB_FILES MACROS SYNTH_DONT_USE_CELLS)

$(ECO)/synth.v: $(ECO)/synth.sum
	rm -rf $(ECO)/synth_stages
	mkdir -p $(ECO)/synth_stages
	VERILOG_FILES="$(ECO_VERILOG_FILES)" SYNTH_STAGES=$(ECO)/synth_stages SYNTH_REPORTS=$(ECO_REPORTS) \
	  SYNTH_NETLIST=$@ $(call synthesize,$(ECO_LOGS)/1_synth.log)

# the new netlist with the frozen scan flops and chains, new registers
# chained beside their neighbours
$(ECO)/scan.sum: $(ECO)/synth.v FORCE
	$(call stamp,$< $(ECO_START_NETLIST) scripts/eco_scan_netlist.py,)

$(ECO)/scan.v: $(ECO)/scan.sum
	python3 scripts/eco_scan_netlist.py --frozen $(ECO_START_NETLIST) --netlist $(ECO)/synth.v \
	  --chains $(ECO_REPORTS)/scan_chains.txt -o $@ > $(ECO_LOGS)/1_scan.log
	cat $(ECO_LOGS)/1_scan.log

# netlist change on the frozen layout, fill removed
ECO_COMMON = flow/common/open_corners.tcl flow/common/save.tcl flow/common/layers.tcl flow/common/stage_summary.tcl \
  flow/eco/changes.tcl

$(ECO)/patch.sum: $(ECO)/scan.v FORCE
	$(call stamp,$< $(ECO_START) $(SDC_FILE) $(ECO_COMMON) flow/eco/patch.tcl $(ECO_NETLIST_TCL), \
	  $(LAYOUT_SETTINGS) $(CORNER_SETTINGS))

$(ECO)/2_patch.odb: $(ECO)/patch.sum
	STAGE_INPUT=$(ECO_START) STAGE_OUTPUT=$(basename $@) ECO_NETLIST=$(ECO)/scan.v ECO_CHANGES=$(basename $@) \
	  REPORTS=$(ECO_REPORTS) $(call layout,flow/eco/patch.tcl,$(ECO_LOGS)/2_patch.log)

# new cells placed with the others locked, their nets routed globally
$(ECO)/place.sum: $(ECO)/2_patch.odb FORCE
	$(call stamp,$< $(ECO)/2_patch.cells $(ECO)/2_patch.nets $(SDC_FILE) $(ECO_COMMON) flow/eco/place.tcl, \
	  $(LAYOUT_SETTINGS) $(CORNER_SETTINGS))

$(ECO)/3_place.odb: $(ECO)/place.sum
	STAGE_INPUT=$(ECO)/2_patch.odb STAGE_OUTPUT=$(basename $@) ECO_CHANGES=$(ECO)/2_patch REPORTS=$(ECO_REPORTS) \
	  $(call layout,flow/eco/place.tcl,$(ECO_LOGS)/3_place.log)

# detailed routing around the wires that stay
$(ECO)/route.sum: $(ECO)/3_place.odb FORCE
	$(call stamp,$< $(SDC_FILE) $(ECO_COMMON) flow/eco/route.tcl,$(LAYOUT_SETTINGS) $(CORNER_SETTINGS))

$(ECO)/4_route.odb: $(ECO)/route.sum
	STAGE_INPUT=$(ECO)/3_place.odb STAGE_OUTPUT=$(basename $@) REPORTS=$(ECO_REPORTS) \
	  $(call layout,flow/eco/route.tcl,$(ECO_LOGS)/4_route.log)

# setup and hold on the extracted layout, with the margins of the slice
$(ECO)/repair.sum: $(ECO)/4_route.odb FORCE
	$(call stamp,$< $(ECO)/2_patch.cells $(SDC_FILE) $(ECO_COMMON) flow/eco/repair.tcl, \
	  $(LAYOUT_SETTINGS) $(CORNER_SETTINGS) RCX_RULES SETUP_MARGIN HOLD_MARGIN ECO_HOLD_ARGS)

$(ECO)/5_repair.odb: $(ECO)/repair.sum
	STAGE_INPUT=$(ECO)/4_route.odb STAGE_OUTPUT=$(basename $@) ECO_CHANGES=$(ECO)/2_patch REPORTS=$(ECO_REPORTS) \
	  $(call layout,flow/eco/repair.tcl,$(ECO_LOGS)/5_repair.log)

# fill, final database, netlist and parasitics, by the slice's own step
$(ECO)/final.sum: $(ECO)/5_repair.odb FORCE
	$(call stamp,$< $(SDC_FILE) flow/common/open_corners.tcl flow/common/save.tcl flow/common/layers.tcl \
	  flow/common/clock_summary.tcl flow/common/stage_summary.tcl flow/slice/finish.tcl, \
	  $(LAYOUT_SETTINGS) $(CORNER_SETTINGS) FILL_CELLS RCX_RULES)

$(ECO)/final.odb: $(ECO)/final.sum
	STAGE_INPUT=$(ECO)/5_repair.odb STAGE_OUTPUT=$(basename $@) REPORTS=$(ECO_REPORTS) \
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
