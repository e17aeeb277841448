set input $::env(FLOW_DIR)/3_grid.odb
source $::env(FLOW_SCRIPTS)/open.tcl

set_routing_layers -signal $min_signal_layer-$max_signal_layer
foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) \
    -random_seed $::env(PLACE_SEED)

# sram read captures
# The plan captures every DOUT bit in a register with nothing in between, so each such
# register, and any buffer that placement put before it, is moved in front of its pin,
# just outside the halo.
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set moved 0
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set box [$macro getBBox]
    foreach pin [$macro getITerms] {
        if {![string match *DOUT* [[$pin getMTerm] getName]] || [$pin getNet] eq "NULL"} continue
        set x [[$pin getBBox] xCenter]
        set nets [list [$pin getNet]]
        while {[llength $nets] > 0} {
            set nets [lassign $nets net]
            foreach load [$net getITerms] {
                set cell [$load getInst]
                if {$cell eq $macro || ![$load isInputSignal]} continue
                set master [$cell getMaster]
                if {[$master isSequential]} {
                    incr moved
                } elseif {[regexp {_(buf|inv)_\d+$} [$master getName]]} {
                    foreach output [$cell getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend nets [$output getNet]
                        }
                    }
                } else {
                    continue
                }
                if {[$macro getOrient] eq "R0"} {
                    set y [expr {[$box yMin] - $halo - [$master getHeight]}]
                } else {
                    set y [expr {[$box yMax] + $halo}]
                }
                $cell setLocation [expr {$x - [$master getWidth] / 2}] $y
            }
        }
    }
}
puts "sram captures moved: $moved"

estimate_parasitics -placement
report_worst_slack -max > $reports/global_place.txt
report_tns -max >> $reports/global_place.txt

write_db $::env(FLOW_DIR)/4_global_place.odb
write_def $::env(FLOW_DIR)/4_global_place.def
