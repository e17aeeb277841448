set input $::env(FLOW_DIR)/6_place.odb
source $::env(FLOW_SCRIPTS)/open.tcl
source $::env(FLOW_SCRIPTS)/reports.tcl

set_routing_layers -signal $min_signal_layer-$max_signal_layer
foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# port buffers
# Every port meets a buffer of its own, so that its load and drive are those of one
# known cell. Clock and case-analysis ports are left out.
buffer_ports -inputs -outputs
detailed_placement
estimate_parasitics -placement

# tree
# One tree from the clk port. The control clock gate and the lane clock gates are
# branches of it, balanced against the free registers. The kit's fanout limit of 8
# holds on clock nets too, so sink clusters stay at 8 or below. The tree's skew is
# bounded, since the builder otherwise spends skew on timing.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
    -max_skew $::env(CTS_MAX_SKEW)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# sram clocks
# Each macro is moved up its capture registers' own branch, to the first tree net
# that arrives at least SRAM_CLOCK_LEAD ahead of them, so that its read path gets
# that much more time and the derates act only below the branch point.
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc input_net {cell} {
    foreach iterm [$cell getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return ""
}

set sram_moves [open $reports/cts_sram_moves.txt w]
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set captures [capture_registers $macro]
    if {[llength $captures] == 0} continue
    set target [expr {[capture_mean $captures] - $::env(SRAM_CLOCK_LEAD)}]
    set arrivals [lsort -real [lmap cell $captures {late_arrival $cell [clock_iterm $cell]}]]
    set first [lindex $arrivals 0]
    set last [lindex $arrivals end]
    set lead_low [expr {$::env(SRAM_CLOCK_LEAD) - $::env(SRAM_CLOCK_LEAD_TOLERANCE)}]
    set lead_high [expr {$::env(SRAM_CLOCK_LEAD) + $::env(SRAM_CLOCK_LEAD_TOLERANCE)}]
    set clock_pins {}
    foreach pin [$macro getITerms] {
        if {[[$pin getMTerm] getName] in {A_CLK B_CLK} && [$pin getNet] ne "NULL"} {
            lappend clock_pins $pin
        }
    }

    # branch with the most capture registers
    set count [dict create]
    foreach cell $captures {
        dict incr count [[[clock_iterm $cell] getNet] getName]
    }
    set net [$block findNet [lindex [lsort -stride 2 -index 1 -integer -decreasing $count] 0]]

    # Walk up the branch, and take the net with room for the macro's pins that leaves the
    # most margin between the registers' leads and the ends of the tolerance.
    set chosen ""
    set best ""
    while {$net ne "" && $net ne "NULL"} {
        set driver [net_driver $net]
        if {$driver eq ""} break
        set here [late_arrival [$driver getInst] $driver]
        set loads [expr {[llength [$net getITerms]] - 1}]
        set margin [expr {min($first - $here - $lead_low, $lead_high - ($last - $here))}]
        if {$loads + [llength $clock_pins] <= 8 && ($best eq "" || $margin > $best)} {
            set chosen $net
            set arrival $here
            set best $margin
        }
        if {$last - $here > $lead_high} break
        set net [input_net [$driver getInst]]
    }
    if {$chosen eq ""} {
        puts $sram_moves "[$macro getName] stays on its own branch"
        continue
    }
    foreach pin $clock_pins {
        $pin disconnect
        $pin connect $chosen
    }
    puts $sram_moves [format "%s to %s, driver arrival %.3f, target %.3f, leads %.3f to %.3f" [$macro getName] \
        [$chosen getName] $arrival $target [expr {$first - $arrival}] [expr {$last - $arrival}]]
}

# A branch that fed only macro clock pins is left driving nothing, so its buffers go,
# from the leaf up to the first buffer that still has loads.
set removed 0
set dead 1
while {$dead} {
    set dead 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $clock_buffers} continue
        set net ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set net [$iterm getNet]
            }
        }
        if {$net eq "" || $net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
        if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} continue
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
        set dead 1
    }
}
puts $sram_moves "clock buffers left without loads and removed: $removed"
close $sram_moves
estimate_parasitics -placement

# port budgets follow the tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# repair
repair_clock_nets
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_CTS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# reports
write_clock_report $reports/cts_clock.txt
report_worst_slack -max -digits 3 > $reports/cts_slack.txt
report_tns -max -digits 3 >> $reports/cts_slack.txt
report_worst_slack -min -digits 3 >> $reports/cts_slack.txt
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 3 > $reports/cts_paths.txt
report_checks -path_delay min -group_path_count 10 -digits 3 >> $reports/cts_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_drv.txt
report_design_area > $reports/cts_area.txt
write_cell_count $reports/cts_area.txt

write_db $::env(FLOW_DIR)/7_cts.odb
write_def $::env(FLOW_DIR)/7_cts.def
