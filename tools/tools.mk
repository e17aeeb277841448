SYNTH_TOOL := gatesyn
SYNTH_THREADS ?= 8
SYNTH_EFFORT ?= medium
SYNTH_RUN = $(SYNTH_TOOL) tools/synth.tcl

PNR_TOOL := laypnr
PNR_THREADS := 4
PNR_RUN = $(PNR_TOOL) -threads $(PNR_THREADS) -no_splash -exit

SIM_TOOL := poppy
EQUIV_TOOL := eqcheck
