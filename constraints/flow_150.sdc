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

    # planned clock gate leads
    # The tree feeds each clock gate ahead of the registers behind it by the insertion
    # below the gate, so the gate's enable is timed against that earlier edge as well.
    # A latency on a pin carries on to the pins after it, so the gate's output is put
    # back to the registers' edge.
    foreach cell [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"] {
        set_clock_latency -$::env(CLOCK_GATE_LEAD) [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
        set_clock_latency 0 [get_pins -of_objects $cell -filter "lib_pin_name == GCLK"]
    }
} else {
    # A session that read these before the tree keeps them, and a latency on a pin
    # makes the clock ideal from there on, so they go once the tree is built.
    foreach {macro pins} {RM_IHPSG13_1P_512x64_c2_bm_bist {A_CLK} RM_IHPSG13_2P_512x32_c2_bm_bist {A_CLK B_CLK}
                          sg13g2_slgcp_1 {CLK GCLK}} {
        foreach cell [get_cells -hierarchical -filter "ref_name == $macro"] {
            foreach pin $pins {
                unset_clock_latency [get_pins -of_objects $cell -filter "lib_pin_name == $pin"]
            }
        }
    }
}
