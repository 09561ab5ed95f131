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
# the same proof, which must find a difference
# $(call equivalence_fails,NETLIST,FOLDER)
equivalence_fails = THREADS=$(THREADS) sh tools/eqcheck.sh $(1) $(2); test $$? -eq 1 && \
  grep 'Verdict: NOT-EQUIVALENT' $(2)/eqcheck.log

# hold repair of the build, after the tree and on the global routes
# laypnr pads ends that meet the margin narrowly against coupling, which
# sign-off does not count (500 buffers at global routing on the slice). Only
# the ends under the margin are repaired.
export HOLD_ARGS = -hold_missed_only

# clock tree options of the layout tool beyond OpenROAD's
# The tree builder spends skew on data paths unless a limit bounds it, and the
# leaves aim at the slew given here.
export CTS_TOOL_ARGS = -max_skew 40 -max_slew 40

# simulation models of the cells, without delays, from their Liberty
# Clock gates get none and need a model of their own.
# $(call cell_models,LIBERTY FILES,MODELS,LOG)
cell_models = gatesyn models $(foreach lib,$(1),--lib $(lib)) -o $(2) > $(3) 2>&1

# four-state simulation, which fails on $error or a failed assertion
# $(call simulate,FILE LIST,TOP MODULES,LOG,PLUSARGS)
simulate = poppy sim -f $(1) $(foreach top,$(2),--top $(top)) --timescale 1ns/1ps --seed 1 \
  --threads $(THREADS) $(4) > $(3) 2>&1

# options of simulate that start the flops and memories of one module in a
# random two-state state, seeded
# $(call random_start,SEED,MODULE)
random_start = --two-state=random:$(1) --two-state-module $(2)
