# fast and typical corners, in the slow corner's order
# The fakeram macros have a typical view only, which every corner reads.
export FAST_LIB_FILES = $(subst _SS_,_FF_,$(SLOW_LIB_FILES))
export TYPICAL_LIB_FILES = $(subst _SS_,_TT_,$(SLOW_LIB_FILES))
export CORNERS = slow fast

# extraction, fill and the GDS stream
export RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
export KLAYOUT_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt
export GDS_FILES = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
export FILL_CELLS = $(foreach vt,L R SL,$(foreach cell,DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5,$(cell)_ASAP7_75t_$(vt)))
