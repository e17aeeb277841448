set ::clock_tree_built 1
set input $::env(STAGE_INPUT)
source $::env(FLOW_SCRIPTS)/open.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -$::env(STAGE_ESTIMATE) -spef_file $::env(STAGE_SPEF)
