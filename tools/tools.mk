SYNTH_TOOL := gatesyn
SYNTH_THREADS ?= 8
SYNTH_EFFORT ?= medium
SYNTH_RUN = $(SYNTH_TOOL) tools/synth.tcl

PNR_TOOL := laypnr
PNR_THREADS := 4
PNR_RUN = $(PNR_TOOL) -threads $(PNR_THREADS) -no_splash -exit

SIM_TOOL := poppy
EQUIV_TOOL := eqcheck

# the router's own wiring check, and the name it gives a wire end that meets nothing
export ROUTER_WIRING_HOOK := tools/wiring_check.tcl
export ROUTER_DEAD_END_MARKER := DeadEnd
