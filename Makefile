# Targets
#   slice-synth       synthesis of sched_slice, build/sched_slice/synth.v
#   slice-floorplan   outline, macros, taps, pins and power grid
#   slice-scan        flops swapped to scan flops
#   slice-place       global placement, scan stitching, repair and the placed timing report
#   slice-picture     build/sched_slice/placed.png from the placed DEF
#   slice-layout-checks  constraints that match nothing, unconstrained endpoints, macros, supplies
#   slice-check       floorplan and scan targets held against the placed design
#   slice-eqcheck     the placed netlist proved equal to the RTL
#   slice-early       early sign-off on the placed DEF
#   ci                the flow through placement, its checks, equivalence and early sign-off
#   check-fails       the floorplan check run on a bad placement, which it must reject
# A stage runs again only when the checksum of its inputs changes.

include tools/tools.mk
include flow/common/platform.mk
include flow/slice/config.mk

SLICE = build/sched_slice
SLICE_NETLIST ?= $(SLICE)/synth.v
LOGS = $(SLICE)/logs
REPORTS = $(SLICE)/reports

.PHONY: slice-synth slice-floorplan slice-scan slice-place slice-picture slice-check slice-layout-checks \
  slice-eqcheck slice-early ci check-fails clean-slice FORCE
.DELETE_ON_ERROR:

slice-synth: $(SLICE)/synth.v
slice-floorplan: $(SLICE)/2_floorplan.odb
slice-scan: $(SLICE)/3_scan.odb
slice-place: $(SLICE)/4_place.odb
slice-picture: $(SLICE)/placed.png

# content stamps
# $(call stamp,FILES,VARIABLES) writes the checksums of the files and the
# values of the variables, and keeps the old file, and its date, if nothing changed.
define stamp
@mkdir -p $(@D) $(LOGS) $(REPORTS)
@{ sha256sum $(1); echo '$(foreach name,$(2),$(name)=$($(name)))'; } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

LAYOUT_SETTINGS = SLOW_LIB_FILES MACROS DONT_USE_CELLS MIN_ROUTING_LAYER MIN_CLK_ROUTING_LAYER MAX_ROUTING_LAYER

# synthesis
$(SLICE)/synth.sum: FORCE
	$(call stamp,$(VERILOG_FILES) $(SDC_FILE) tools/synth.tcl,SLOW_LIB_FILES MACROS SYNTH_DONT_USE_CELLS)

$(SLICE)/synth.v: $(SLICE)/synth.sum
	rm -rf $(SLICE)/synth_stages
	mkdir -p $(SLICE)/synth_stages
	SYNTH_STAGES=$(SLICE)/synth_stages SYNTH_REPORTS=$(REPORTS) SYNTH_NETLIST=$@ \
	  $(call synthesize,$(LOGS)/1_synth.log)

# floorplan
$(SLICE)/floorplan.sum: $(SLICE_NETLIST) FORCE
	$(call stamp,$(SLICE_NETLIST) $(SDC_FILE) flow/common/open.tcl flow/common/save.tcl flow/common/layers.tcl \
	  flow/slice/floorplan.tcl flow/slice/macros.tcl flow/slice/pins.tcl flow/slice/pdn.tcl, \
	  $(LAYOUT_SETTINGS) CORE_UTILIZATION PLACED_GROWTH DIE_HEIGHT CORE_MARGIN MACRO_HALO WEST_STRIP \
	  BETWEEN_STRIP EAST_STRIP MIN_STRIP TAP_DISTANCE TAP_CELL PIN_LAYER_HORIZONTAL PIN_LAYER_VERTICAL \
	  SUPPLY_PIN_LAYER STRAP_PITCH)

$(SLICE)/2_floorplan.odb: $(SLICE)/floorplan.sum
	STAGE_INPUT=$(SLICE_NETLIST) STAGE_OUTPUT=$(basename $@) \
	  $(call layout,flow/slice/floorplan.tcl,$(LOGS)/2_floorplan.log)

# scan flops
$(SLICE)/scan.sum: $(SLICE)/2_floorplan.odb FORCE
	$(call stamp,$< $(SDC_FILE) flow/common/open.tcl flow/common/save.tcl flow/common/layers.tcl \
	  flow/common/scan_swap.tcl, $(LAYOUT_SETTINGS))

$(SLICE)/3_scan.odb: $(SLICE)/scan.sum
	STAGE_INPUT=$(SLICE)/2_floorplan.odb STAGE_OUTPUT=$(basename $@) \
	  $(call layout,flow/common/scan_swap.tcl,$(LOGS)/3_scan.log)

# placement
$(SLICE)/place.sum: $(SLICE)/3_scan.odb FORCE
	$(call stamp,$< $(SDC_FILE) flow/common/open.tcl flow/common/save.tcl flow/common/layers.tcl \
	  flow/common/scan_stitch.tcl flow/common/summary.tcl flow/slice/place.tcl flow/slice/regions.tcl, \
	  $(LAYOUT_SETTINGS) SCAN_CHAINS PLACE_DENSITY MACRO_HALO)

$(SLICE)/4_place.odb: $(SLICE)/place.sum
	STAGE_INPUT=$(SLICE)/3_scan.odb STAGE_OUTPUT=$(basename $@) REPORTS=$(REPORTS) \
	  $(call layout,flow/slice/place.tcl,$(LOGS)/4_place.log)
	cp $(basename $@).def $(SLICE)/placed.def

# layout checks for CI
slice-layout-checks: $(SLICE)/4_place.odb
	STAGE_INPUT=$< $(call layout,flow/common/checks.tcl,$(LOGS)/checks.log)

# floorplan and scan targets
CHECK_FLOORPLAN = python3 scripts/check_floorplan.py --config flow/slice/config.mk \
  --limits signoff/sched_slice.limits.toml $(foreach lef,$(TECH_LEF) $(SC_LEF) $(MACRO_LEF_FILES),--lef $(lef))

slice-check: $(SLICE)/4_place.odb
	$(CHECK_FLOORPLAN) --def $(SLICE)/placed.def

# the check must reject a placement that breaks its rules
check-fails:
	$(CHECK_FLOORPLAN) --def tests/cases/bad_floorplan/placed.def; test $$? -eq 1

# equivalence of the placed netlist with the RTL, scan held off
slice-eqcheck: $(SLICE)/4_place.odb
	SYNTH_STAGES=$(SLICE)/synth_stages $(call equivalence,$(SLICE)/4_place.v,$(SLICE)/eqcheck)

# early sign-off on the placed DEF
slice-early: $(SLICE)/4_place.odb
	signoff run signoff/sched_slice.toml --early $(SLICE)/placed.def

ci: slice-layout-checks slice-check check-fails slice-eqcheck slice-early

$(SLICE)/placed.png: $(SLICE)/4_place.odb flow/common/picture.tcl
	PICTURE_DEF=$(SLICE)/placed.def PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/common/picture.tcl > $(LOGS)/picture.log 2>&1

clean-slice:
	rm -rf $(SLICE)
