FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
LEF_DIR = $(PLATFORM_DIR)/lef

export TECH_LEF = $(LEF_DIR)/asap7_tech_1x_201209.lef
export SC_LEF = $(foreach vt,L R SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export SET_RC_TCL = $(PLATFORM_DIR)/setRC.tcl
export MAKE_TRACKS = $(PLATFORM_DIR)/openRoad/make_tracks.tcl
export PLACE_SITE = asap7sc7p5t

# slow corner, LVT first
# Only the LVT flops are read, so that registers and clock gates share one flavour.
LOGIC_GROUPS = INVBUF_%_SS_nldm_220122.lib.gz SIMPLE_%_SS_nldm_211120.lib.gz AO_%_SS_nldm_211120.lib.gz OA_%_SS_nldm_211120.lib.gz
export SLOW_LIB_FILES = $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
  $(foreach vt,LVT RVT SLVT,$(addprefix $(LIB_DIR)/asap7sc7p5t_,$(subst %,$(vt),$(LOGIC_GROUPS))))

# cell choice
# The stock list also bars SDF* and ICG*, which scan and the clock gates need.
# Flops without a scan twin and latches stay out, and synthesis leaves the scan
# flops to the swap after the floorplan.
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHLx* DLLx* SDFL*
export SYNTH_DONT_USE_CELLS = $(DONT_USE_CELLS) SDFH*
export TAP_CELL = TAPCELL_ASAP7_75t_L
