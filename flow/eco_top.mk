# Targets of the top with the patched slices
#   eco-top-timing   the top's routed database timed on the patched slice's views at the slow and fast corners
#   eco-top          the top's GDS merged with the patched slice's, and its timing on the patched views
#   eco-flat-timing  flat timing across both levels with the patched slices
#   eco-checks       the project's own checks on the patched design
# The late change leaves the top's own layout as it is. Its DEF, netlist,
# database, parasitics and scan chains are read where the top's build wrote
# them. Only the GDS, which holds the slice's layout, and the top's timing
# views, which hold the slice's timing, are made again.

ECO_SLICE = build/eco/$(SLICE_MASTER)
ECO_TOP = build/eco/$(TOP_DESIGN)

.PHONY: eco-top-timing eco-top eco-flat-timing eco-checks

eco-top-timing: $(ECO_TOP)/timing.txt
eco-top: $(ECO_TOP)/final.gds $(ECO_TOP)/timing.txt

# The top's database holds the slice's abstract as the top was routed on it.
# The timing runs and views that read that database with the patched slice's
# Liberty hold only while the patched abstract is the same.
$(ECO_TOP)/lef.ok: $(TOP)/final.odb $(SLICE_LEF) $(ECO_SLICE)/$(SLICE_MASTER).lef
	@mkdir -p $(@D)
	cmp $(SLICE_LEF) $(ECO_SLICE)/$(SLICE_MASTER).lef
	touch $@

$(ECO_TOP)/timing.txt: $(ECO_TOP)/lef.ok $(ECO_SLICE)/$(SLICE_MASTER)_slow.lib $(ECO_SLICE)/$(SLICE_MASTER)_fast.lib \
  flow/top/eco_timing.tcl flow/top/open_corners.tcl $(TOP_SDC_FILE)
	@mkdir -p $(ECO_TOP)/logs $(ECO_TOP)/reports
	STAGE_INPUT=$(TOP)/final.odb STAGE_OUTPUT=$@ TOP_SPEF_PREFIX=$(TOP)/final ECO_REPORTS=$(ECO_TOP)/reports \
	  $(TOP_CORNER_ENV) SLICE_SLOW_LIB=$(ECO_SLICE)/$(SLICE_MASTER)_slow.lib \
	  SLICE_FAST_LIB=$(ECO_SLICE)/$(SLICE_MASTER)_fast.lib \
	  $(TOP_LAYOUT) -log $(ECO_TOP)/logs/eco_timing.log flow/top/eco_timing.tcl > /dev/null \
	  || { tail -n 5 $(ECO_TOP)/logs/eco_timing.log; exit 1; }
	cat $@

$(ECO_TOP)/final.gds: $(TOP)/final.def $(ECO_SLICE)/final.gds scripts/merge_top_gds.py
	@mkdir -p $(ECO_TOP)/logs
	python3 scripts/merge_top_gds.py --def $(TOP)/final.def --tech $(KLAYOUT_TECH) --top $(TOP_DESIGN) \
	  $(foreach lef,$(TECH_LEF) $(SC_LEF) $(TOP_MACRO_LEF_FILES),--lef $(abspath $(lef))) $(foreach gds,$(GDS_FILES),--gds $(gds)) \
	  --block $(ECO_SLICE)/final.gds --allow-empty '^fakeram' -o $@ > $(ECO_TOP)/logs/gds.log 2>&1

# the own checks on the patched design, with results of their own
ECO_CHECK_SETTINGS = CHECK_SLICE=$(ECO_SLICE) CHECK_TOP=$(TOP) CHECK_DESIGN=designs/$(TOP_DESIGN)_eco.json \
  SLICE_RUN=$(SLICE_MASTER)_eco TOP_RUN=$(TOP_DESIGN)_eco CHECKS=build/checks/eco

eco-flat-timing: eco-top
	$(MAKE) flat-timing $(ECO_CHECK_SETTINGS)

eco-checks: eco-top
	$(MAKE) signoff-checks $(ECO_CHECK_SETTINGS)
