# Targets of the top with the patched slices
#   eco-top-timing   the frozen top timed on the patched slice's views at the slow and fast corners
#   eco-top          the top's final views with the patched slices, and its GDS merged with the patched slice's
#   eco-flat-timing  flat timing across both levels with the patched slices
#   eco-checks       the project's own checks on the patched design
# The top's own layout is frozen. Its database, netlist and parasitics are
# taken as they are once it meets timing on the patched views, and only the
# GDS changes, since it holds the slice's layout.

ECO_SLICE = build/eco/$(SLICE_MASTER)
ECO_TOP = build/eco/$(TOP_DESIGN)

.PHONY: eco-top-timing eco-top eco-flat-timing eco-checks

eco-top-timing: $(ECO_TOP)/timing.txt
eco-top: $(ECO_TOP)/final.gds $(ECO_TOP)/final.def $(ECO_TOP)/final.v $(ECO_TOP)/reports/scan_chains.txt \
  $(foreach corner,slow typical fast,$(ECO_TOP)/final_$(corner).spef)

# The frozen top holds the slice by its abstract, which the ECO must leave as
# it was.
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

$(ECO_TOP)/final.def $(ECO_TOP)/final.v $(ECO_TOP)/final.odb: $(ECO_TOP)/%: $(TOP)/% $(ECO_TOP)/timing.txt
	cp $< $@
	cmp $< $@

$(ECO_TOP)/final_%.spef: $(TOP)/final_%.spef $(ECO_TOP)/timing.txt
	cp $< $@

$(ECO_TOP)/reports/scan_chains.txt: $(TOP_REPORTS)/scan_chains.txt $(ECO_TOP)/timing.txt
	cp $< $@

$(ECO_TOP)/final.gds: $(ECO_TOP)/final.def $(ECO_SLICE)/final.gds scripts/merge_top_gds.py
	python3 scripts/merge_top_gds.py --def $(ECO_TOP)/final.def --tech $(KLAYOUT_TECH) --top $(TOP_DESIGN) \
	  $(foreach lef,$(TECH_LEF) $(SC_LEF) $(TOP_MACRO_LEF_FILES),--lef $(abspath $(lef))) $(foreach gds,$(GDS_FILES),--gds $(gds)) \
	  --block $(ECO_SLICE)/final.gds --allow-empty '^fakeram' -o $@ > $(ECO_TOP)/logs/gds.log 2>&1

# the own checks on the patched design, with results of their own
ECO_CHECK_SETTINGS = CHECK_SLICE=$(ECO_SLICE) CHECK_TOP=$(ECO_TOP) CHECK_DESIGN=designs/$(TOP_DESIGN)_eco.json \
  SLICE_RUN=$(SLICE_MASTER)_eco TOP_RUN=$(TOP_DESIGN)_eco CHECKS=build/checks/eco

eco-flat-timing: eco-top
	$(MAKE) flat-timing $(ECO_CHECK_SETTINGS)

eco-checks: eco-top
	$(MAKE) signoff-checks $(ECO_CHECK_SETTINGS)
