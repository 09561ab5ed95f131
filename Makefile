# Targets
#   slice-synth       synthesis of sched_slice, build/sched_slice/synth.v
#   slice-floorplan   outline, macros, taps, pins and power grid
#   slice-scan        flops swapped to scan flops
#   slice-place       global placement, scan stitching, repair and the placed timing report
#   slice-picture     build/sched_slice/placed.png from the placed DEF
#   slice-paths       the worst 50 setup paths of the placed slice, sorted by class
#   slice-cts         clock tree, with setup and hold repaired at the slow and fast corners
#   slice-route       global and detailed routing
#   slice-final       fill, the final database, DEF, netlist and SPEF, and the final timing reports
#   slice-gds         build/sched_slice/final.gds, the cells' layouts merged under the final DEF
#   slice-views       LEF abstract and Liberty models of the slice for the top, one corner at a time
#   slice-routed-picture  build/sched_slice/routed.png from the final DEF
#   slice-timing      sign-off of slack, limits and clocks on the final DEF
#   slice-signoff     the whole sign-off of the slice
#   slice-layout-checks  constraints that match nothing, unconstrained endpoints, macros, supplies
#   slice-check       floorplan and scan targets held against the placed design
#   slice-equivalence  the placed netlist proved equal to the RTL
#   slice-early       early sign-off on the placed DEF
#   ci                the flow through placement, its checks, equivalence and early sign-off
#   check-fails       the floorplan check run on a bad placement, which it must reject
#   mutant-proofs     bounded proofs on the two surviving top mutants (flow/formal.mk)
#   reset-proofs      proofs of the register port under both resets (flow/formal.mk)
# A stage runs again only when the checksum of its inputs changes.

include flow/common/grade.mk
include tools/tools.mk
include flow/common/platform.mk
include flow/common/corners.mk
include flow/common/spares.mk
include flow/slice/config.mk
include tools/top.mk
include flow/signoff.mk
include flow/formal.mk

SLICE_NETLIST ?= $(SLICE)/synth.v
LOGS = $(SLICE)/logs
REPORTS = $(SLICE)/reports

.PHONY: slice-synth slice-floorplan slice-scan slice-place slice-picture slice-check slice-layout-checks \
  slice-equivalence slice-early ci check-fails clean-slice FORCE slice-cts slice-route slice-final slice-gds \
  slice-views slice-routed-picture slice-timing slice-signoff \
  slice-early-views test doc-pictures cases slice-paths
.DELETE_ON_ERROR:

slice-synth: $(SLICE)/synth.v
slice-floorplan: $(SLICE)/2_floorplan.odb
slice-scan: $(SLICE)/3_scan.odb
slice-place: $(SLICE)/4_place.odb
slice-picture: $(SLICE)/placed.png
slice-cts: $(SLICE)/5_cts.odb
slice-route: $(SLICE)/6_route.odb
slice-final: $(SLICE)/final.odb
slice-gds: $(SLICE)/final.gds
slice-views: $(SLICE)/sched_slice.lef $(foreach corner,slow typical fast,$(SLICE)/sched_slice_$(corner).lib)
slice-routed-picture: $(SLICE)/routed.png

# content stamps
# $(call stamp,FILES,VARIABLES) writes the checksums of the files and the
# values of the variables, and keeps the old file, and its date, if nothing changed.
define stamp
@mkdir -p $(@D) $(LOGS) $(REPORTS)
@{ sha256sum $(1); echo '$(foreach name,$(2),$(name)=$($(name)))'; } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

LAYOUT_SETTINGS = SLOW_LIB_FILES MACROS DONT_USE_CELLS MIN_ROUTING_LAYER MIN_CLK_ROUTING_LAYER MAX_ROUTING_LAYER \
  $(GRADE_SETTINGS)

# synthesis
$(SLICE)/synth.sum: FORCE
	$(call stamp,$(VERILOG_FILES) $(SDC_FILE) tools/synth.tcl,SLOW_LIB_FILES MACROS SYNTH_DONT_USE_CELLS \
	  $(GRADE_SETTINGS))

$(SLICE)/synth.v: $(SLICE)/synth.sum
	rm -rf $(SLICE)/synth_stages
	mkdir -p $(SLICE)/synth_stages
	SYNTH_STAGES=$(SLICE)/synth_stages SYNTH_REPORTS=$(REPORTS) SYNTH_NETLIST=$@ \
	  $(call synthesize,$(LOGS)/1_synth.log)

# floorplan
$(SLICE)/floorplan.sum: $(SLICE_NETLIST) FORCE
	$(call stamp,$(SLICE_NETLIST) $(SDC_FILE) flow/common/open.tcl flow/common/save.tcl flow/common/layers.tcl \
	  flow/slice/floorplan.tcl flow/slice/macros.tcl flow/slice/pins.tcl flow/slice/pdn.tcl, \
	  $(LAYOUT_SETTINGS) CORE_UTILIZATION PLACED_GROWTH DIE_HEIGHT CORE_MARGIN MACRO_HALO MACRO_STACK_GAP WEST_STRIP \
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
	  flow/common/scan_stitch.tcl flow/common/summary.tcl flow/common/spares.tcl flow/slice/place.tcl \
	  flow/slice/regions.tcl, $(LAYOUT_SETTINGS) $(SPARE_SETTINGS) SCAN_CHAINS PLACE_DENSITY MACRO_HALO)

$(SLICE)/4_place.odb: $(SLICE)/place.sum
	STAGE_INPUT=$(SLICE)/3_scan.odb STAGE_OUTPUT=$(basename $@) REPORTS=$(REPORTS) \
	  $(call layout,flow/slice/place.tcl,$(LOGS)/4_place.log)
	cp $(basename $@).def $(SLICE)/placed.def

# clock tree
CORNER_SETTINGS = CORNERS FAST_LIB_FILES MACRO_LIB_FILES
$(SLICE)/cts.sum: $(SLICE)/4_place.odb FORCE
	$(call stamp,$< $(SDC_FILE) flow/common/open_corners.tcl flow/common/save.tcl flow/common/layers.tcl \
	  flow/common/clock_summary.tcl flow/common/stage_summary.tcl flow/common/scan_restitch.tcl flow/common/port_hold.tcl flow/slice/cts.tcl, \
	  $(LAYOUT_SETTINGS) $(CORNER_SETTINGS) CLOCK_WIRE_LAYER CTS_ROOT_BUFFER CTS_BUFFERS CTS_TOOL_ARGS PORT_BUFFER \
	  SETUP_MARGIN HOLD_MARGIN HOLD_ARGS PORT_HOLD_CELL PORT_HOLD_MARGIN PORT_HOLD_SETUP PORT_HOLD_MOST PORT_HOLD_SKIP \
	  SCAN_RESTITCH MACRO_CLOCK_LIFT)

$(SLICE)/5_cts.odb: $(SLICE)/cts.sum
	STAGE_INPUT=$(SLICE)/4_place.odb STAGE_OUTPUT=$(basename $@) REPORTS=$(REPORTS) \
	  $(call layout,flow/slice/cts.tcl,$(LOGS)/5_cts.log)

# global and detailed routing
$(SLICE)/route.sum: $(SLICE)/5_cts.odb FORCE
	$(call stamp,$< $(SDC_FILE) flow/common/open_corners.tcl flow/common/save.tcl flow/common/layers.tcl \
	  flow/common/stage_summary.tcl flow/slice/route.tcl, \
	  $(LAYOUT_SETTINGS) $(CORNER_SETTINGS) CLOCK_WIRE_LAYER SETUP_MARGIN HOLD_MARGIN HOLD_ARGS ROUTING_ADJUSTMENT)

$(SLICE)/6_route.odb: $(SLICE)/route.sum
	STAGE_INPUT=$(SLICE)/5_cts.odb STAGE_OUTPUT=$(basename $@) REPORTS=$(REPORTS) \
	  $(call layout,flow/slice/route.tcl,$(LOGS)/6_route.log)

# the last setup misses mended by threshold voltage alone, where the grade
# sets VT_ECO_MARGIN; the routing stays as it is
$(SLICE)/vt_eco.sum: $(SLICE)/6_route.odb FORCE
	$(call stamp,$< $(SDC_FILE) flow/common/open_corners.tcl flow/common/save.tcl flow/common/layers.tcl \
	  flow/common/vt_eco.tcl, $(LAYOUT_SETTINGS) $(CORNER_SETTINGS) RCX_RULES VT_ECO_MARGIN)

$(SLICE)/6_eco.odb: $(SLICE)/vt_eco.sum
	STAGE_INPUT=$(SLICE)/6_route.odb STAGE_OUTPUT=$(basename $@) REPORTS=$(REPORTS) \
	  OPEN_CORNERS=flow/common/open_corners.tcl $(call layout,flow/common/vt_eco.tcl,$(LOGS)/6_eco.log)

ROUTED = $(if $(VT_ECO_MARGIN),$(SLICE)/6_eco.odb,$(SLICE)/6_route.odb)

# fill, final database, netlist and parasitics
$(SLICE)/final.sum: $(ROUTED) FORCE
	$(call stamp,$< $(SDC_FILE) flow/common/open_corners.tcl flow/common/save.tcl flow/common/layers.tcl \
	  flow/common/clock_summary.tcl flow/common/stage_summary.tcl flow/slice/finish.tcl, \
	  $(LAYOUT_SETTINGS) $(CORNER_SETTINGS) FILL_CELLS RCX_RULES)

$(SLICE)/final.odb: $(SLICE)/final.sum
	STAGE_INPUT=$(ROUTED) STAGE_OUTPUT=$(basename $@) REPORTS=$(REPORTS) \
	  $(call layout,flow/slice/finish.tcl,$(LOGS)/7_final.log)

# GDS, the cells' layouts merged under the final DEF
# The fakeram macros ship no layout and stay empty cells.
$(SLICE)/final.gds: $(SLICE)/final.odb scripts/merge_gds.py
	python3 scripts/merge_gds.py --def $(SLICE)/final.def --tech $(KLAYOUT_TECH) --top $(DESIGN_NAME) \
	  $(foreach lef,$(TECH_LEF) $(SC_LEF) $(MACRO_LEF_FILES),--lef $(lef)) $(foreach gds,$(GDS_FILES),--gds $(gds)) \
	  --allow-empty '^fakeram' -o $@ > $(LOGS)/8_gds.log 2>&1

# views for the top, one corner a session
# The SDC loses its driving cells, which the model would count into every arc.
$(SLICE)/views.sdc: $(SDC_FILE)
	grep -v set_driving_cell $< > $@

VIEW_INPUTS = $(SLICE)/final.odb $(SLICE)/views.sdc flow/common/write_views.tcl
VIEW_ENV = STAGE_INPUT=$(SLICE)/final.odb VIEW_SDC=$(SLICE)/views.sdc
$(SLICE)/sched_slice_%.lib: $(VIEW_INPUTS)
	$(VIEW_ENV) VIEW_CORNER=$* VIEW_LIB=$@ VIEW_SPEF=$(SLICE)/final_$*.spef \
	  VIEW_LIB_FILES="$($(shell echo $* | tr a-z A-Z)_LIB_FILES)" \
	  $(call layout,flow/common/write_views.tcl,$(LOGS)/9_views_$*.log)

$(SLICE)/sched_slice.lef: $(SLICE)/final.odb flow/common/write_views.tcl
	STAGE_INPUT=$< VIEW_LEF=$@ $(call layout,flow/common/write_views.tcl,$(LOGS)/9_views_lef.log)

# views of the placed slice, with estimated wires, so that the top's early
# checks can run before the slice is routed
SLICE_EARLY = $(SLICE)/early
slice-early-views: $(SLICE_EARLY)/sched_slice.lef $(foreach corner,slow typical fast,$(SLICE_EARLY)/sched_slice_$(corner).lib)

$(SLICE_EARLY)/sched_slice_%.lib: $(SLICE)/4_place.odb $(SLICE)/views.sdc flow/common/write_views.tcl
	mkdir -p $(@D)
	STAGE_INPUT=$< VIEW_SDC=$(SLICE)/views.sdc VIEW_CORNER=$* VIEW_LIB=$@ \
	  VIEW_LIB_FILES="$($(shell echo $* | tr a-z A-Z)_LIB_FILES)" \
	  $(call layout,flow/common/write_views.tcl,$(LOGS)/early_views_$*.log)

$(SLICE_EARLY)/sched_slice.lef: $(SLICE)/4_place.odb flow/common/write_views.tcl
	mkdir -p $(@D)
	STAGE_INPUT=$< VIEW_LEF=$@ $(call layout,flow/common/write_views.tcl,$(LOGS)/early_views_lef.log)

# the directed and error cases of the testbench, from the reference model
cases:
	python3 model/gen_cases.py

# the small pictures in doc/images, from the routed layouts of both grades
doc-pictures: $(SLICE)/routed.png build/sched_top/routed.png
	convert $(SLICE)/routed.png -resize 560x -colors 64 doc/images/sched_slice_routed.png
	convert build/sched_top/routed.png -resize 360x -colors 64 doc/images/sched_top_routed.png
	$(foreach grade,$(GRADES),$(MAKE) GRADE=$(grade) slice-routed-picture top-routed-picture && \
	  convert build/sched_slice_$(grade)/routed.png -resize 560x -colors 64 doc/images/sched_slice_$(grade)_routed.png && \
	  convert build/sched_top_$(grade)/routed.png -resize 360x -colors 64 doc/images/sched_top_$(grade)_routed.png &&) true

# the test command of the README, as CI runs it
test:
	sh scripts/run_tests.sh

$(SLICE)/routed.png: $(SLICE)/final.odb flow/common/picture.tcl
	PICTURE_DEF=$(SLICE)/final.def PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/common/picture.tcl > $(LOGS)/routed_picture.log 2>&1

# sign-off on the final layout
slice-timing: $(SLICE)/final.gds
	signoff run $(SLICE_CONFIG) --only slack,electrical,clocks --out build/signoff/slice_timing$(GRADE_SUFFIX)

slice-signoff: $(SLICE)/final.gds
	signoff run $(SLICE_CONFIG)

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
slice-equivalence: $(SLICE)/4_place.odb
	SYNTH_STAGES=$(SLICE)/synth_stages $(call equivalence,$(SLICE)/4_place.v,$(SLICE)/equivalence)

# early sign-off on the placed DEF
slice-early: $(SLICE)/4_place.odb
	signoff run $(SLICE_CONFIG) --early $(SLICE)/placed.def

ci: slice-layout-checks slice-check check-fails slice-equivalence slice-early

# the worst setup paths of the placed slice at the slow corner, one per
# endpoint, sorted by class
PATH_COUNT = 50
slice-paths: $(SLICE)/4_place.odb flow/common/worst_paths.tcl scripts/path_classes.py
	STAGE_INPUT=$< PATH_CLOCKS=ideal PATH_COUNT=$(PATH_COUNT) PATH_REPORT=$(REPORTS)/4_place_paths.rpt \
	  $(call layout,flow/common/worst_paths.tcl,$(LOGS)/place_paths.log)
	python3 scripts/path_classes.py --report $(REPORTS)/4_place_paths.rpt --name "$(DESIGN_NAME)$(GRADE_SUFFIX), placed" \
	  | tee $(REPORTS)/4_place_path_classes.txt

$(SLICE)/placed.png: $(SLICE)/4_place.odb flow/common/picture.tcl
	PICTURE_DEF=$(SLICE)/placed.def PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/common/picture.tcl > $(LOGS)/picture.log 2>&1

clean-slice:
	rm -rf $(SLICE)
