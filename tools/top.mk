# Targets of the top
#   top-synth       synthesis of sched_top with the slices as black boxes, build/sched_top/synth.v
#   top-floorplan   outline, slice column, memories, rows, taps, pins and the power grid
#   top-scan        the top's own flops swapped to scan flops
#   top-place       global placement, scan stitching, repair and the placed timing report
#   top-picture     build/sched_top/placed.png from the placed DEF
#   top-paths       the worst 50 setup paths of the placed top, sorted by class
#   top-bumps       power sources of the bump array for sign-off, build/sched_top/bumps.toml
#   top-early       early sign-off on the synthesized netlist
#   top-cts         clock tree, with setup and hold repaired at the slow and fast corners
#   top-route       global and detailed routing
#   top-final       fill, the final database, DEF, netlist and SPEF, and the final timing reports
#   top-gds         build/sched_top/final.gds, the cells' and the slices' layouts under the final DEF
#   top-routed-picture  build/sched_top/routed.png from the final DEF
#   top-timing      sign-off of slack, limits and clocks on the final layout
#   top-signoff     the whole sign-off of the top
# A stage runs again only when the checksum of its inputs changes.

include flow/top/config.mk

# TOP, the build folder of the grade, comes from flow/common/grade.mk.
TOP_LOGS = $(TOP)/logs
TOP_REPORTS = $(TOP)/reports
TOP_THREADS = 8
TOP_CPUS ?= 7-14

.PHONY: top-synth top-floorplan top-scan top-place top-picture top-paths top-bumps top-early clean-top top-cts top-route \
  top-final top-gds top-routed-picture top-timing top-signoff
.DELETE_ON_ERROR:
FORCE:

top-synth: $(TOP)/synth.v
top-floorplan: $(TOP)/2_floorplan.odb
top-scan: $(TOP)/3_scan.odb
top-place: $(TOP)/4_place.odb
top-picture: $(TOP)/placed.png
top-bumps: $(TOP)/bumps.toml
top-cts: $(TOP)/5_cts.odb
top-route: $(TOP)/6_route.odb
top-final: $(TOP)/final.odb
top-gds: $(TOP)/final.gds
top-routed-picture: $(TOP)/routed.png

# $(call top_stamp,FILES,VARIABLES) keeps the old stamp, and its date, while
# the checksums of the files and the values of the variables stay the same.
define top_stamp
@mkdir -p $(@D) $(TOP_LOGS) $(TOP_REPORTS)
@{ sha256sum $(1); echo '$(foreach name,$(2),$(name)=$($(name)))'; } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

TOP_FLOORPLAN_SETTINGS = SLICE_MASTER TOP_MACROS TOP_ASPECT TOP_CORE_MARGIN SLICE_CHANNEL SLICE_MARGIN \
  REQUEST_STRIP PORT_STRIP TOP_MACRO_HALO TOP_MIN_STRIP TOP_TAP_DISTANCE TOP_PIN_LAYER_HORIZONTAL \
  TOP_PIN_LAYER_VERTICAL TOP_STRAP_PITCH UPPER_STRAP_PITCH MESH_PITCH MESH_WIDTH
TOP_PLACE_SETTINGS = TOP_MACRO_HALO TOP_CORE_CHAINS TOP_MANAGEMENT_CHAINS TOP_PLACE_DENSITY TOP_SPARE_CLOCKS
TOP_SETTINGS = $(sort $(TOP_FLOORPLAN_SETTINGS) $(TOP_PLACE_SETTINGS))
TOP_LIBRARIES = SLOW_LIB_FILES DONT_USE_CELLS TOP_MIN_ROUTING_LAYER TOP_MIN_CLK_ROUTING_LAYER TOP_MAX_ROUTING_LAYER \
  $(GRADE_SETTINGS)
TOP_COMMON = flow/common/open.tcl flow/common/save.tcl flow/common/layers.tcl

# The slice's configuration exports the same generic names, so every command
# of the top gets its own values.
TOP_ENV = DESIGN_NAME=$(TOP_DESIGN) SDC_FILE=$(TOP_SDC_FILE) MIN_ROUTING_LAYER=$(TOP_MIN_ROUTING_LAYER) \
  MIN_CLK_ROUTING_LAYER=$(TOP_MIN_CLK_ROUTING_LAYER) MAX_ROUTING_LAYER=$(TOP_MAX_ROUTING_LAYER) \
  MACROS="$(TOP_MACROS)" MACRO_LEF_FILES="$(TOP_MACRO_LEF_FILES)" MACRO_LIB_FILES="$(TOP_MACRO_LIB_FILES)" \
  REPORTS=$(TOP_REPORTS) SPARE_OTHER_CLOCKS="$(TOP_SPARE_CLOCKS)" $(foreach name,$(TOP_SETTINGS),$(name)="$($(name))")
TOP_LAYOUT = $(TOP_ENV) taskset -c $(TOP_CPUS) laypnr -exit -no_splash -threads $(TOP_THREADS)

# synthesis
$(TOP)/synth.sum: FORCE
	$(call top_stamp,$(TOP_VERILOG_FILES) $(TOP_SDC_FILE) $(TOP_MACRO_LIB_FILES) tools/synth.tcl, \
	  SLOW_LIB_FILES TOP_MACROS SYNTH_DONT_USE_CELLS $(GRADE_SETTINGS))

$(TOP)/synth.v: $(TOP)/synth.sum
	rm -rf $(TOP)/synth_stages
	mkdir -p $(TOP)/synth_stages
	$(TOP_ENV) VERILOG_FILES="$(TOP_VERILOG_FILES)" SYNTH_THREADS=$(TOP_THREADS) SYNTH_STAGES=$(TOP)/synth_stages \
	  SYNTH_REPORTS=$(TOP_REPORTS) SYNTH_NETLIST=$@ \
	  taskset -c $(TOP_CPUS) gatesyn tools/synth.tcl > $(TOP_LOGS)/1_synth.log 2>&1
	awk '$$3 ~ /_ASAP7_75t_/ { cells += $$1; if ($$3 ~ /_SL$$/) fast += $$1 } \
	  END { printf "standard cells %d, SLVT %d (%.1f%%)\n", cells, fast, 100 * fast / cells; exit (fast > cells / 4) }' \
	  $(TOP_REPORTS)/synth_cells.txt > $(TOP_REPORTS)/synth_mix.txt
	cat $(TOP_REPORTS)/synth_mix.txt

# synthesis and layout of the top with settings of the caller's, which
# override the top's own, for its functional ECO
# $(call top_synthesize,VERILOG FILES,STAGES FOLDER,REPORTS FOLDER,NETLIST,LOG,SETTINGS)
top_synthesize = $(TOP_ENV) $(6) VERILOG_FILES="$(1)" SYNTH_THREADS=$(TOP_THREADS) SYNTH_STAGES=$(2) \
  SYNTH_REPORTS=$(3) SYNTH_NETLIST=$(4) taskset -c $(TOP_CPUS) gatesyn tools/synth.tcl > $(5) 2>&1
# $(call top_layout,SETTINGS,SCRIPT,LOG)
top_layout = $(TOP_ENV) $(1) taskset -c $(TOP_CPUS) laypnr -exit -no_splash -threads $(TOP_THREADS) -log $(3) $(2) > /dev/null

# floorplan
$(TOP)/floorplan.sum: $(TOP)/synth.v FORCE
	$(call top_stamp,$< $(TOP_SDC_FILE) $(TOP_MACRO_LEF_FILES) $(TOP_MACRO_LIB_FILES) $(TOP_COMMON) \
	  flow/top/floorplan.tcl flow/top/power.tcl,$(TOP_LIBRARIES) $(TOP_FLOORPLAN_SETTINGS))

$(TOP)/2_floorplan.odb: $(TOP)/floorplan.sum
	STAGE_INPUT=$(TOP)/synth.v STAGE_OUTPUT=$(basename $@) \
	  $(TOP_LAYOUT) -log $(TOP_LOGS)/2_floorplan.log flow/top/floorplan.tcl > /dev/null

# scan flops
$(TOP)/scan.sum: $(TOP)/2_floorplan.odb FORCE
	$(call top_stamp,$< $(TOP_SDC_FILE) $(TOP_COMMON) flow/common/scan_swap.tcl,$(TOP_LIBRARIES))

$(TOP)/3_scan.odb: $(TOP)/scan.sum
	STAGE_INPUT=$(TOP)/2_floorplan.odb STAGE_OUTPUT=$(basename $@) \
	  $(TOP_LAYOUT) -log $(TOP_LOGS)/3_scan.log flow/common/scan_swap.tcl > /dev/null

# placement
$(TOP)/place.sum: $(TOP)/3_scan.odb FORCE
	$(call top_stamp,$< $(TOP_SDC_FILE) $(TOP_COMMON) flow/common/summary.tcl flow/common/spares.tcl flow/top/place.tcl \
	  flow/top/scan_stitch.tcl,$(TOP_LIBRARIES) $(TOP_PLACE_SETTINGS) $(SPARE_SETTINGS))

$(TOP)/4_place.odb: $(TOP)/place.sum
	STAGE_INPUT=$(TOP)/3_scan.odb STAGE_OUTPUT=$(basename $@) \
	  $(TOP_LAYOUT) -log $(TOP_LOGS)/4_place.log flow/top/place.tcl > /dev/null
	cp $(basename $@).def $(TOP)/placed.def

$(TOP)/placed.png: $(TOP)/4_place.odb flow/top/picture.tcl
	MACRO_LEF_FILES="$(TOP_MACRO_LEF_FILES)" PICTURE_DEF=$(TOP)/placed.def PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/top/picture.tcl > $(TOP_LOGS)/picture.log 2>&1

# the worst setup paths of the placed top at the slow corner, one per
# endpoint, sorted by class
top-paths: $(TOP)/4_place.odb flow/common/worst_paths.tcl scripts/path_classes.py
	STAGE_INPUT=$< PATH_CLOCKS=ideal PATH_COUNT=$(PATH_COUNT) PATH_REPORT=$(TOP_REPORTS)/4_place_paths.rpt \
	  $(TOP_LAYOUT) -log $(TOP_LOGS)/place_paths.log flow/common/worst_paths.tcl > /dev/null
	python3 scripts/path_classes.py --report $(TOP_REPORTS)/4_place_paths.rpt --name "$(TOP_DESIGN)$(GRADE_SUFFIX), placed" \
	  | tee $(TOP_REPORTS)/4_place_path_classes.txt

$(TOP)/bumps.toml: $(TOP)/4_place.odb scripts/bumps.py
	python3 scripts/bumps.py --def $(TOP)/placed.def --pitch $(BUMP_PITCH) --pad $(BUMP_PAD) -o $@

# stages after placement, at the slow and fast corners
TOP_CORNER_ENV = CORNERS="$(TOP_CORNERS)" MEMORY_LIB_FILES="$(TOP_MEMORY_LIB_FILES)" SLICE_SLOW_LIB=$(SLICE_LIB) \
  SLICE_FAST_LIB=$(SLICE_FAST_LIB) CLOCK_WIRE_LAYER=$(TOP_CLOCK_WIRE_LAYER) \
  SETUP_MARGIN=$(TOP_SETUP_MARGIN) HOLD_MARGIN=$(TOP_HOLD_MARGIN) SCAN_RESTITCH="$(TOP_SCAN_RESTITCH)" \
  PORT_HOLD_SKIP="$(TOP_PORT_HOLD_SKIP)" PORT_HOLD_CELL=$(TOP_PORT_HOLD_CELL)
TOP_CORNER_INPUTS = $(TOP_SDC_FILE) $(TOP_MACRO_LEF_FILES) $(TOP_MEMORY_LIB_FILES) $(SLICE_LIB) $(SLICE_FAST_LIB) \
  flow/top/open_corners.tcl flow/common/save.tcl flow/common/layers.tcl flow/common/stage_summary.tcl
TOP_CORNER_SETTINGS = TOP_CORNERS FAST_LIB_FILES TOP_CLOCK_WIRE_LAYER TOP_SETUP_MARGIN TOP_HOLD_MARGIN HOLD_ARGS TOP_SCAN_RESTITCH \
  TOP_PORT_HOLD_SKIP TOP_PORT_HOLD_CELL PORT_HOLD_MARGIN PORT_HOLD_SETUP PORT_HOLD_MOST

# clock tree
# The tree builder spends skew on data paths unless a limit bounds it, and the
# leaves aim at the slew given here.
TOP_CTS_TOOL_ARGS = -max_skew 30 -max_slew 40

$(TOP)/cts.sum: $(TOP)/4_place.odb FORCE
	$(call top_stamp,$< $(TOP_CORNER_INPUTS) flow/top/cts.tcl flow/top/clock_summary.tcl flow/common/scan_restitch.tcl \
	  flow/common/port_hold.tcl, \
	  $(TOP_LIBRARIES) $(TOP_CORNER_SETTINGS) TOP_CTS_ROOT_BUFFER TOP_CTS_BUFFERS TOP_CTS_TOOL_ARGS \
	  TOP_MEMORY_CLOCK_OFFSET)

$(TOP)/5_cts.odb: $(TOP)/cts.sum
	STAGE_INPUT=$(TOP)/4_place.odb STAGE_OUTPUT=$(basename $@) $(TOP_CORNER_ENV) \
	  CTS_ROOT_BUFFER=$(TOP_CTS_ROOT_BUFFER) CTS_BUFFERS="$(TOP_CTS_BUFFERS)" CTS_TOOL_ARGS="$(TOP_CTS_TOOL_ARGS)" \
	  MEMORY_CLOCK_OFFSET=$(TOP_MEMORY_CLOCK_OFFSET) \
	  $(TOP_LAYOUT) -log $(TOP_LOGS)/5_cts.log flow/top/cts.tcl > /dev/null

# global and detailed routing
$(TOP)/route.sum: $(TOP)/5_cts.odb FORCE
	$(call top_stamp,$< $(TOP_CORNER_INPUTS) flow/top/route.tcl, \
	  $(TOP_LIBRARIES) $(TOP_CORNER_SETTINGS) TOP_ROUTING_ADJUSTMENT)

$(TOP)/6_route.odb: $(TOP)/route.sum
	STAGE_INPUT=$(TOP)/5_cts.odb STAGE_OUTPUT=$(basename $@) $(TOP_CORNER_ENV) \
	  ROUTING_ADJUSTMENT=$(TOP_ROUTING_ADJUSTMENT) \
	  $(TOP_LAYOUT) -log $(TOP_LOGS)/6_route.log flow/top/route.tcl > /dev/null

# the last setup misses mended by threshold voltage alone, where the grade
# sets TOP_VT_ECO_MARGIN; the routing stays as it is
$(TOP)/vt_eco.sum: $(TOP)/6_route.odb FORCE
	$(call top_stamp,$< $(TOP_CORNER_INPUTS) flow/common/vt_eco.tcl, \
	  $(TOP_LIBRARIES) $(TOP_CORNER_SETTINGS) RCX_RULES TOP_VT_ECO_MARGIN)

$(TOP)/6_eco.odb: $(TOP)/vt_eco.sum
	STAGE_INPUT=$(TOP)/6_route.odb STAGE_OUTPUT=$(basename $@) $(TOP_CORNER_ENV) \
	  OPEN_CORNERS=flow/top/open_corners.tcl VT_ECO_MARGIN=$(TOP_VT_ECO_MARGIN) \
	  $(TOP_LAYOUT) -log $(TOP_LOGS)/6_eco.log flow/common/vt_eco.tcl > /dev/null

TOP_ROUTED = $(if $(TOP_VT_ECO_MARGIN),$(TOP)/6_eco.odb,$(TOP)/6_route.odb)

# fill, final database, netlist and parasitics
$(TOP)/final.sum: $(TOP_ROUTED) FORCE
	$(call top_stamp,$< $(TOP_CORNER_INPUTS) flow/top/finish.tcl flow/top/clock_summary.tcl \
	  signoff/sched_top_bumps.toml, \
	  $(TOP_LIBRARIES) $(TOP_CORNER_SETTINGS) FILL_CELLS RCX_RULES)

$(TOP)/final.odb: $(TOP)/final.sum
	STAGE_INPUT=$(TOP_ROUTED) STAGE_OUTPUT=$(basename $@) $(TOP_CORNER_ENV) BUMPS=signoff/sched_top_bumps.toml \
	  $(TOP_LAYOUT) -log $(TOP_LOGS)/7_final.log flow/top/finish.tcl > /dev/null

# GDS, the cells' and the slices' layouts under the final DEF
# The LEF paths are absolute, since the technology counts them from the DEF's folder.
$(TOP)/final.gds: $(TOP)/final.odb $(SLICE)/final.gds scripts/merge_top_gds.py
	python3 scripts/merge_top_gds.py --def $(TOP)/final.def --tech $(KLAYOUT_TECH) --top $(TOP_DESIGN) \
	  $(foreach lef,$(TECH_LEF) $(SC_LEF) $(TOP_MACRO_LEF_FILES),--lef $(abspath $(lef))) $(foreach gds,$(GDS_FILES),--gds $(gds)) \
	  --block $(SLICE)/final.gds --allow-empty '^fakeram' -o $@ > $(TOP_LOGS)/8_gds.log 2>&1

$(TOP)/routed.png: $(TOP)/final.odb flow/top/picture.tcl
	MACRO_LEF_FILES="$(TOP_MACRO_LEF_FILES)" PICTURE_DEF=$(TOP)/final.def PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/top/picture.tcl > $(TOP_LOGS)/routed_picture.log 2>&1

# sign-off on the final layout
top-timing: $(TOP)/final.gds
	signoff run $(TOP_CONFIG) --only slack,electrical,clocks --out build/signoff/top_timing$(GRADE_SUFFIX)

top-signoff: $(TOP)/final.gds
	signoff run $(TOP_CONFIG)

# early sign-off on the netlist
top-early: $(TOP)/synth.v
	signoff run $(TOP_CONFIG) --early $(TOP)/synth.v

clean-top:
	rm -rf $(TOP)
