set input $::env(FLOW_DIR)/4_global_place.odb
source $::env(FLOW_SCRIPTS)/open.tcl

set chain_count $::env(SCAN_CHAINS)
set scan_masters [lmap plain [array names scan_twin] {set scan_twin($plain)}]

# flops by place
set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} continue
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set flops [lsort -integer -index 2 $flops]
set total [llength $flops]

# Every chain takes a band of rows and serpentines through it, east along the upper half and
# back west along the lower half, so both of its ends lie near the scan pins on the west edge.
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $total / $chain_count}]
    set last [expr {($chain + 1) * $total / $chain_count - 1}]
    set band [lrange $flops $first $last]
    set middle [expr {[llength $band] / 2}]
    set lower [lsort -integer -decreasing -index 1 [lrange $band 0 [expr {$middle - 1}]]]
    set upper [lsort -integer -index 1 [lrange $band $middle end]]
    set order [lmap entry [concat $upper $lower] {lindex $entry 0}]

    # A chain must not end on the first stage of a synchronizer, so such a flop moves inwards.
    set end [expr {[llength $order] - 1}]
    while {$end > 0 && [string match $::env(SCAN_NOT_LAST) [[lindex $order $end] getName]]} {
        incr end -1
    }
    if {$end < [llength $order] - 1} {
        set moved [lrange $order [expr {$end + 1}] end]
        set order [concat [lrange $order 0 [expr {$end - 1}]] $moved [list [lindex $order $end]]]
    }
    lappend chains $order
}

proc net_of {block bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$bterm getName]]
        $bterm connect $net
    }
    return $net
}

proc output_net {block iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[[$iterm getInst] getName].[[$iterm getMTerm] getName]"]
        $iterm connect $net
    }
    return $net
}

# stitch
set report [open $reports/scan_chains.txt w]
set released {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set order [lindex $chains $chain]
    set previous [net_of $block [$block findBTerm "scan_in\[$chain\]"]]
    foreach flop $order {
        [$flop findITerm SCD] connect $previous
        set previous [output_net $block [$flop findITerm Q]]
    }

    # the scan output leaves its tie-off for the last flop of the chain
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tied [$port getNet]
    if {$tied ne "NULL"} {
        $port disconnect
        lappend released $tied
    }
    $port connect $previous
    puts $report "chain $chain length [llength $order] first [[lindex $order 0] getName] last [[lindex $order end] getName]"
}

# tie cells and buffers left with no load
foreach net [lsort -unique $released] {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
        foreach iterm [$net getITerms] {
            odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $net
    }
}
puts $report "scan_flops $total"
close $report

write_db $::env(FLOW_DIR)/5_scan_stitch.odb
write_def $::env(FLOW_DIR)/5_scan_stitch.def
