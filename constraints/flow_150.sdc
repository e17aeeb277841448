source constraints/func_150.sdc

# planned sram clock leads
# Until the clock tree is built, each macro clock pin is given the lead over its capture
# registers that the clock tree will build, so that placement and repair see the read
# paths and the macro inputs as they will be.
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
    foreach {macro lead pins} [list RM_IHPSG13_1P_512x64_c2_bm_bist $::env(SRAM_LEAD_CELL_STORE) {A_CLK} \
                                   RM_IHPSG13_2P_512x32_c2_bm_bist $::env(SRAM_LEAD_QUEUE) {A_CLK B_CLK}] {
        foreach cell [get_cells -hierarchical -filter "ref_name == $macro"] {
            foreach pin $pins {
                set_clock_latency -$lead [get_pins -of_objects $cell -filter "lib_pin_name == $pin"]
            }
        }
    }
}
