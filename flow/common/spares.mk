# spare pool of both levels
# Every register lies within 22 um of an island's centre by Manhattan
# distance when the islands are placed, which leaves 3 um of the 25 um reach
# for the island's own width and for registers that move later. The kit has no two-input multiplexer, so AOI22 with a
# spare inverter serves as one.
export SPARE_REACH = 22
export SPARE_KEEP = 22
export SPARE_HALO = 3
export SPARE_CLOCK = clk
export SPARE_TIE = TIELOx1_ASAP7_75t_L
export SPARE_KINDS = inv_a=INVx1_ASAP7_75t_R inv_b=INVx1_ASAP7_75t_R nand2=NAND2x1_ASAP7_75t_R \
  nor2=NOR2x1_ASAP7_75t_R aoi21=AOI21x1_ASAP7_75t_R oai21=OAI21x1_ASAP7_75t_R xor2=XOR2x1_ASAP7_75t_R \
  aoi22=AOI22x1_ASAP7_75t_R buf_s=BUFx2_ASAP7_75t_R buf_l=BUFx4_ASAP7_75t_R hold=HB4xp67_ASAP7_75t_R \
  tiehi=TIEHIx1_ASAP7_75t_L flop=SDFHx1_ASAP7_75t_L
SPARE_SETTINGS = SPARE_REACH SPARE_KEEP SPARE_HALO SPARE_CLOCK SPARE_TIE SPARE_KINDS SPARE_PLACEMENT

# cells that a metal-only change may be mapped to: the pool's kinds but the
# hold cell, with plain flops for the spare scan flops and the clock gate that
# the RTL instantiates
SPARE_MASTERS = $(foreach kind,$(SPARE_KINDS),$(lastword $(subst =, ,$(kind))))
SPARE_USE_ONLY = $(sort $(filter-out SDFH% HB%,$(SPARE_MASTERS)) $(SPARE_TIE) DFFHQNx1_ASAP7_75t_L ICG*)
export SPARE_FLOP = $(lastword $(subst =, ,$(filter flop=%,$(SPARE_KINDS))))

# metal-only changes are wired on M2 to M4, so that M5 and above and their
# vias stay as the base has them
export ECO_TOP_LAYER = M4
export SPARE_TIE_HIGH = $(lastword $(subst =, ,$(filter tiehi=%,$(SPARE_KINDS))))

# How the islands' cells find their sites (flow/common/spares.tcl): release
# 1.3 legalized them with the rest after the placement, which moved their
# neighbours aside; the 900 MHz grade puts them in the free sites that the
# legalized placement leaves, so that no other cell moves. The top's other
# clocks come from its configuration.
export SPARE_PLACEMENT = $(if $(GRADE),free,legalized)
export SPARE_OTHER_CLOCKS =
