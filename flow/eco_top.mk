# Targets of the top's functional ECO (release 1.1), on the patched slices
#   eco-top-synth    synthesis of the patched top RTL, build/eco/sched_top/synth.v
#   eco-top-patch    the patched netlist's changed cones copied into the routed top of 1.0.1, dead gates swept
#   eco-top-place    new and resized cells placed with every other cell locked, their nets routed globally
#   eco-top-route    detailed routing around the wires that stay
#   eco-top-repair   setup and hold on the extracted layout, the frozen cells kept
#   eco-top-final    fill, the final database, DEF, netlist and SPEF, and the final timing reports
#   eco-top          the above, the GDS with the patched slices, size, equivalence and scan shift
#   eco-top-size     size of the change against the routed top of 1.0.1, at most 3% of its instances
#   eco-top-size-fails  the count run on a change that is too large, which it must reject
#   eco-top-equivalence-fails  the final netlist against the RTL of release 1.0.1, which the proof must reject
#   eco-top-picture  the changed cells marked on the routed layout (eco_cells.png), and the routed top (routed.png)
#   eco-flat-timing  flat timing across both levels, patched top on patched slices
#   eco-checks       the project's own checks on the patched design
# The routed top of 1.0.1 is read and never rebuilt from here. Its database
# holds the slice's abstract as it was routed on it, so the patched slice's
# abstract must be the same (lef.ok).

ECO_SLICE = build/eco/$(SLICE_MASTER)
ECO_TOP = build/eco/$(TOP_DESIGN)
ECO_TOP_LOGS = $(ECO_TOP)/logs
ECO_TOP_REPORTS = $(ECO_TOP)/reports

ECO_TOP_START = $(TOP)/final.odb
ECO_TOP_START_NETLIST = $(TOP)/final.v
ECO_TOP_VERILOG_FILES = $(patsubst %,$(LATE_SRC)/%,$(TOP_FROZEN_VERILOG_FILES))
ECO_TOP_MAX_CHANGE = 3

# New registers on the core clock follow a register of the core clock's
# chains; by name alone they would join the management chain.
ECO_TOP_FOLLOW = --follow 'u_mgmt_reset_core.first_stage$$_DFF_P_=u_core_reset.rst$$_DFF_P_' \
  --follow 'u_mgmt_reset_core.rst$$_DFF_P_=u_core_reset.rst$$_DFF_P_' \
  --follow 'u_reg_port.mgmt_wait$$_DFFE_PP_=u_reg_port.core_state[1]$$_SDFFE_PP0P_'

# repair margins of the ECO, in ps
# The routed top of 1.0.1 ended at 17.5 ps of setup and 10.6 ps of hold in the
# flow's own timing, under the top's build margins of 20 and 15. Margins below
# those leave its paths as they were and repair only what the change makes
# worse.
ECO_TOP_SETUP_MARGIN = 10
ECO_TOP_HOLD_MARGIN = 5

# every stage runs on the patched slice's views, and writes its reports here
ECO_TOP_MACRO_LIBS = $(foreach macro,$(TOP_MACROS),$(LIB_DIR)/$(macro).lib) $(abspath $(ECO_SLICE)/$(SLICE_MASTER)_slow.lib)
ECO_TOP_ENV = $(TOP_CORNER_ENV) SLICE_SLOW_LIB=$(ECO_SLICE)/$(SLICE_MASTER)_slow.lib \
  SLICE_FAST_LIB=$(ECO_SLICE)/$(SLICE_MASTER)_fast.lib MACRO_LIB_FILES="$(ECO_TOP_MACRO_LIBS)" \
  SETUP_MARGIN=$(ECO_TOP_SETUP_MARGIN) HOLD_MARGIN=$(ECO_TOP_HOLD_MARGIN) ECO_OPEN_TCL=flow/top/open_corners.tcl \
  REPORTS=$(ECO_TOP_REPORTS)
ECO_TOP_INPUTS = $(ECO_TOP)/lef.ok $(ECO_SLICE)/$(SLICE_MASTER)_slow.lib $(ECO_SLICE)/$(SLICE_MASTER)_fast.lib \
  $(TOP_SDC_FILE) flow/top/open_corners.tcl flow/common/save.tcl flow/common/layers.tcl \
  flow/common/stage_summary.tcl
ECO_TOP_SETTINGS = $(TOP_LIBRARIES) $(TOP_CORNER_SETTINGS) ECO_TOP_SETUP_MARGIN ECO_TOP_HOLD_MARGIN

.PHONY: eco-top-picture eco-top eco-top-synth eco-top-changes eco-top-patch eco-top-route eco-top-final eco-top-gds \
  eco-top-size eco-top-size-fails eco-top-equivalence eco-top-equivalence-fails eco-top-scan eco-flat-timing eco-checks

eco-top: eco-top-gds eco-top-size eco-top-equivalence eco-top-scan
eco-top-synth: $(ECO_TOP)/synth.v
eco-top-changes: $(ECO_TOP)/changes.txt
eco-top-patch: $(ECO_TOP)/2_patch.odb
eco-top-route: $(ECO_TOP)/3_route.odb
eco-top-final: $(ECO_TOP)/final.odb
eco-top-gds: $(ECO_TOP)/final.gds
eco-top-picture: $(ECO_TOP)/eco_cells.png $(ECO_TOP)/routed.png

$(ECO_TOP)/lef.ok: $(TOP)/final.odb $(SLICE_LEF) $(ECO_SLICE)/$(SLICE_MASTER).lef
	@mkdir -p $(@D)
	cmp $(SLICE_LEF) $(ECO_SLICE)/$(SLICE_MASTER).lef
	touch $@

# $(call eco_top_stamp,FILES,VARIABLES)
define eco_top_stamp
@mkdir -p $(@D) $(ECO_TOP_LOGS) $(ECO_TOP_REPORTS)
@{ sha256sum $(1); echo '$(foreach name,$(2),$(name)=$($(name)))'; } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

# synthesis of the patched top onto the spare pool's cells, with the patched
# slice's slow view
$(ECO_TOP)/synth.sum: eco-sources $(ECO_SLICE)/$(SLICE_MASTER)_slow.lib FORCE
	$(call eco_top_stamp,$(ECO_TOP_VERILOG_FILES) $(TOP_SDC_FILE) $(ECO_SLICE)/$(SLICE_MASTER)_slow.lib tools/synth.tcl, \
	  SLOW_LIB_FILES TOP_MACROS SPARE_USE_ONLY)

$(ECO_TOP)/synth.v: $(ECO_TOP)/synth.sum
	rm -rf $(ECO_TOP)/synth_stages
	mkdir -p $(ECO_TOP)/synth_stages
	$(call top_synthesize,$(ECO_TOP_VERILOG_FILES),$(ECO_TOP)/synth_stages,$(ECO_TOP_REPORTS),$@, \
	  $(ECO_TOP_LOGS)/1_synth.log,$(ECO_TOP_ENV) SYNTH_USE_ONLY="$(SPARE_USE_ONLY)")

# the new netlist with the base's scan flops and chains
$(ECO_TOP)/scan.sum: $(ECO_TOP)/synth.v FORCE
	$(call eco_top_stamp,$< $(ECO_TOP_START_NETLIST) scripts/eco_scan_netlist.py,ECO_TOP_FOLLOW)

$(ECO_TOP)/scan.v: $(ECO_TOP)/scan.sum
	python3 scripts/eco_scan_netlist.py --frozen $(ECO_TOP_START_NETLIST) --netlist $(ECO_TOP)/synth.v \
	  $(ECO_TOP_FOLLOW) --chains $(ECO_TOP_REPORTS)/scan_chains_netlist.txt -o $@ > $(ECO_TOP_LOGS)/1_scan.log
	cat $(ECO_TOP_LOGS)/1_scan.log

# the netlist change on a scratch copy of the routed top, and the rewiring
# that it asks of it; the chains stay as built
$(ECO_TOP)/change.sum: $(ECO_TOP)/scan.v $(ECO_TOP)/lef.ok FORCE
	$(call eco_top_stamp,$< $(ECO_TOP_START) $(ECO_TOP_INPUTS) flow/eco/netlist_change.tcl $(ECO_NETLIST_TCL) \
	  scripts/eco_spare_changes.py $(TOP_REPORTS)/scan_chains.txt,$(ECO_TOP_SETTINGS) FILL_CELLS SPARE_USE_ONLY)

$(ECO_TOP)/changes.txt: $(ECO_TOP)/change.sum
	STAGE_INPUT=$(ECO_TOP_START) ECO_NETLIST=$(ECO_TOP)/scan.v ECO_PATCHED=$(ECO_TOP)/1_patched.v SPARE_USE_ONLY="$(SPARE_USE_ONLY)" \
	  $(call top_layout,$(ECO_TOP_ENV),flow/eco/netlist_change.tcl,$(ECO_TOP_LOGS)/1_change.log)
	python3 scripts/eco_spare_changes.py --base $(ECO_TOP_START_NETLIST) --patched $(ECO_TOP)/1_patched.v -o $@ \
	  > $(ECO_TOP_LOGS)/1_changes.log
	cp $(TOP_REPORTS)/scan_chains.txt $(ECO_TOP_REPORTS)/scan_chains.txt
	cat $(ECO_TOP_LOGS)/1_changes.log

# new cells onto spares, removed ones retired in place
$(ECO_TOP)/patch.sum: $(ECO_TOP)/changes.txt FORCE
	$(call eco_top_stamp,$< $(ECO_TOP_START) $(ECO_TOP_INPUTS) flow/eco/spare_patch.tcl flow/eco/upper_metal.tcl flow/eco/gate_logic.tcl,$(ECO_TOP_SETTINGS) \
	  $(ECO_SPARE_SETTINGS))

$(ECO_TOP)/2_patch.odb: $(ECO_TOP)/patch.sum
	STAGE_INPUT=$(ECO_TOP_START) STAGE_OUTPUT=$(basename $@) ECO_CHANGES=$(ECO_TOP)/changes.txt \
	  $(call top_layout,$(ECO_TOP_ENV),flow/eco/spare_patch.tcl,$(ECO_TOP_LOGS)/2_patch.log)

# the changed nets wired on the lower layers, every other wire kept
$(ECO_TOP)/route.sum: $(ECO_TOP)/2_patch.odb FORCE
	$(call eco_top_stamp,$< $(ECO_TOP)/2_patch.nets $(ECO_TOP_INPUTS) flow/eco/spare_route.tcl flow/eco/upper_metal.tcl $(ECO_LAYERS_TCL), \
	  $(ECO_TOP_SETTINGS) $(ECO_SPARE_SETTINGS))

$(ECO_TOP)/3_route.odb: $(ECO_TOP)/route.sum
	STAGE_INPUT=$(ECO_TOP)/2_patch.odb STAGE_OUTPUT=$(basename $@) ECO_NETS=$(ECO_TOP)/2_patch.nets \
	  $(call top_layout,$(ECO_TOP_ENV),flow/eco/spare_route.tcl,$(ECO_TOP_LOGS)/3_route.log)

# the final database, netlist and parasitics by the top's own step, the
# base's fill kept
$(ECO_TOP)/final.sum: $(ECO_TOP)/3_route.odb FORCE
	$(call eco_top_stamp,$< $(ECO_TOP_INPUTS) flow/top/finish.tcl flow/top/clock_summary.tcl \
	  signoff/sched_top_bumps.toml,$(ECO_TOP_SETTINGS) FILL_CELLS RCX_RULES)

$(ECO_TOP)/final.odb: $(ECO_TOP)/final.sum
	STAGE_INPUT=$(ECO_TOP)/3_route.odb STAGE_OUTPUT=$(basename $@) BUMPS=signoff/sched_top_bumps.toml KEEP_FILL=1 \
	  $(call top_layout,$(ECO_TOP_ENV),flow/top/finish.tcl,$(ECO_TOP_LOGS)/6_final.log)

# GDS, the cells' and the patched slices' layouts under the final DEF
$(ECO_TOP)/final.gds: $(ECO_TOP)/final.odb $(ECO_SLICE)/final.gds scripts/merge_top_gds.py
	python3 scripts/merge_top_gds.py --def $(ECO_TOP)/final.def --tech $(KLAYOUT_TECH) --top $(TOP_DESIGN) \
	  $(foreach lef,$(TECH_LEF) $(SC_LEF) $(TOP_MACRO_LEF_FILES),--lef $(abspath $(lef))) $(foreach gds,$(GDS_FILES),--gds $(gds)) \
	  --block $(ECO_SLICE)/final.gds --allow-empty '^fakeram' -o $@ > $(ECO_TOP_LOGS)/7_gds.log 2>&1

# the changed cells marked on the layout around them
$(ECO_TOP)/eco_cells.png: $(ECO_TOP)/final.gds scripts/eco_picture.py
	awk '/^retired/ { retired = 1; next } /^(free|inputs)/ { retired = 0 } retired && NF == 2 { print $$1 } \
	  !retired && $$3 ~ /^spare_/ { print $$3 }' $(ECO_TOP_REPORTS)/spare_map.txt | tr -d '\\' > $(ECO_TOP)/eco_cells.txt
	$(PYTHON_EXE) scripts/eco_picture.py --gds $(ECO_TOP)/final.gds --def $(ECO_TOP)/final.def \
	  $(foreach lef,$(SC_LEF),--lef $(lef)) --cells $(ECO_TOP)/eco_cells.txt --margin 5 -o $@

$(ECO_TOP)/routed.png: $(ECO_TOP)/final.odb flow/top/picture.tcl
	MACRO_LEF_FILES="$(TOP_MACRO_LEF_FILES)" PICTURE_DEF=$(ECO_TOP)/final.def PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/top/picture.tcl > $(ECO_TOP_LOGS)/routed_picture.log 2>&1

# size of the change against the routed top of 1.0.1, in its own instances
ECO_TOP_SIZE = python3 scripts/eco_size.py --start $(ECO_TOP_START_NETLIST) --limit $(ECO_TOP_MAX_CHANGE)

eco-top-size: $(ECO_TOP)/final.odb scripts/eco_size.py
	$(ECO_TOP_SIZE) --final $(ECO_TOP)/final.v --report $(ECO_TOP_REPORTS)/eco_size.txt

# the count must reject a change that swaps the flavour of every tenth cell
eco-top-size-fails: scripts/eco_size.py
	@mkdir -p $(ECO_TOP)/bad_inputs
	awk '/^ *[A-Za-z0-9]+_ASAP7_75t_(L|R|SL) / && ++cells % 10 == 0 { sub(/_75t_(L|R|SL) /, $$1 ~ /_L$$/ ? "_75t_R " : "_75t_L ") } 1' \
	  $(ECO_TOP_START_NETLIST) > $(ECO_TOP)/bad_inputs/oversized.v
	$(ECO_TOP_SIZE) --final $(ECO_TOP)/bad_inputs/oversized.v > $(ECO_TOP)/bad_inputs/oversized.log; test $$? -eq 1
	cat $(ECO_TOP)/bad_inputs/oversized.log
	grep -q '^eco size: FAIL' $(ECO_TOP)/bad_inputs/oversized.log

# equivalence of the final netlist with the patched RTL, scan held off, on
# both clocks
# The spare flops that hold new registers take the registers' names in a
# copy of the netlist, so that the proof can pair them.
$(ECO_TOP)/final_named.v: $(ECO_TOP)/final.odb scripts/spare_register_names.py
	python3 scripts/spare_register_names.py --netlist $(ECO_TOP)/final.v --map $(ECO_TOP_REPORTS)/spare_map.txt -o $@

eco-top-equivalence: $(ECO_TOP)/final_named.v
	$(TOP_ENV) $(ECO_TOP_ENV) VERILOG_FILES="$(ECO_TOP_VERILOG_FILES)" SYNTH_STAGES=$(ECO_TOP)/synth_stages \
	  EQ_CLOCKS="clk mgmt_clk" \
	  $(call equivalence,$(ECO_TOP)/final_named.v,$(ECO_TOP)/equivalence)

# the own checks on the patched design, with results of their own
ECO_CHECK_SETTINGS = CHECK_SLICE=$(ECO_SLICE) CHECK_TOP=$(ECO_TOP) CHECK_DESIGN=designs/$(TOP_DESIGN)_eco.json \
  SLICE_RUN=$(SLICE_MASTER)_eco TOP_RUN=$(TOP_DESIGN)_eco CHECKS=build/checks/eco

# scan shift through the top's 20 chains, with the patched slices
eco-top-scan: $(ECO_TOP)/final.odb
	$(MAKE) scan-top $(ECO_CHECK_SETTINGS)

eco-flat-timing: eco-top-final
	$(MAKE) flat-timing $(ECO_CHECK_SETTINGS)

eco-checks: eco-top
	$(MAKE) signoff-checks $(ECO_CHECK_SETTINGS)

# the same proof against the RTL of release 1.0.1, which must find a difference
eco-top-equivalence-fails: $(ECO_TOP)/final_named.v $(POWERUP_BUILD)/applied
	$(TOP_ENV) $(ECO_TOP_ENV) VERILOG_FILES="$(patsubst $(LATE_SRC)/%,$(POWERUP_SRC)/%,$(ECO_TOP_VERILOG_FILES))" \
	  SYNTH_STAGES=$(ECO_TOP)/synth_stages EQ_CLOCKS="clk mgmt_clk" \
	  $(call equivalence_fails,$(ECO_TOP)/final_named.v,$(ECO_TOP)/equivalence_1_0_1)
