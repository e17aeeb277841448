source $::env(TECH_DIR)/tech.tcl
set top $::env(DESIGN_TOP)
set out $::env(HANDOFF_DIR)
set corner $::env(HANDOFF_CORNER)

# One corner's Liberty only. With several loaded, every view gets the slow corner's
# clock-to-output delays.
foreach lib [set libs_[lindex [split $corner _] 0]] {
    read_liberty $lib
}
read_db $::env(FLOW_DIR)/final.odb
read_spef $out/${top}_$corner.spef

set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

write_timing_model -library_name ${top}_$corner -cell_name $top $out/${top}_$corner.lib
