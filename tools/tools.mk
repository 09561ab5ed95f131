THREADS = 8

# synthesis, scripted
# $(call synthesize,LOG)
synthesize = SYNTH_THREADS=$(THREADS) gatesyn tools/synth.tcl > $(1) 2>&1

# layout, by OpenROAD scripts
# $(call layout,SCRIPT,LOG)
layout = laypnr -exit -no_splash -threads $(THREADS) -log $(2) $(1) > /dev/null

# equivalence, with scan held off
# $(call equivalence,NETLIST,FOLDER)
equivalence = THREADS=$(THREADS) sh tools/eqcheck.sh $(1) $(2)
