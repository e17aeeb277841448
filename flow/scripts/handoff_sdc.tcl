source $::env(TECH_DIR)/tech.tcl
set top $::env(DESIGN_TOP)
set out $::env(HANDOFF_DIR)

foreach lib $libs_slow {
    read_liberty $lib
}
read_db $::env(FLOW_DIR)/final.odb
read_spef $out/${top}_slow_1p08V_125C.spef

# The port delays are taken against the register nearest the mean clock arrival of the
# routed tree, and the written file names that register.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

write_sdc -map_hpins $out/$top.sdc
