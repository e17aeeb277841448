set ::clock_tree_built 1
set input $::env(FLOW_DIR)/9_route.odb
source $::env(FLOW_SCRIPTS)/open.tcl
source $::env(FLOW_SCRIPTS)/reports.tcl
source $::env(FLOW_DIR)/clock_budgets.tcl
source $::env(FLOW_SCRIPTS)/clock_shared.tcl
set_propagated_clock [all_clocks]

set_routing_layers -signal $min_signal_layer-$max_signal_layer
foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
define_process_corner -ext_model_index 0 slow

set guard $::env(ECO_CLOCK_GUARD)
set db [ord::get_db]
set changes [open $reports/eco_changes.txt w]
set figures [open $reports/eco_clock.txt w]
set candidates [open $reports/eco_candidates.txt w]

proc extract_wires {} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(FLOW_DIR)/10_eco.spef
    read_spef $::env(FLOW_DIR)/10_eco.spef
}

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

proc is_repeater {master} {
    return [regexp {_(buf|inv)_\d+$} [$master getName]]
}

proc pin_arrival {iterm} {
    return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

# arrivals on the extracted wires, kept while estimates stand in for trials
proc truth_arrival {iterm} {
    global truth
    if {![info exists truth($iterm)]} {
        set truth($iterm) [pin_arrival $iterm]
    }
    return $truth($iterm)
}

proc sink_count {net} {
    return [expr {[llength [$net getITerms]] - 1}]
}

# The group of a clock net is the first cell above it that is not a buffer or an
# inverter (a clock gate), or "free" where the walk reaches the port.
proc clock_group {net} {
    global group_of
    set name [$net getName]
    if {[info exists group_of($name)]} {
        return $group_of($name)
    }
    set driver [net_driver $net]
    set group free
    if {$driver ne ""} {
        set cell [$driver getInst]
        if {![is_repeater [$cell getMaster]]} {
            set group [string map {\\ ""} [$cell getName]]
        } elseif {[input_net $cell] ne ""} {
            set group [clock_group [input_net $cell]]
        }
    }
    set group_of($name) $group
    return $group
}

proc macro_clock_pins {macro} {
    set pins {}
    foreach iterm [$macro getITerms] {
        if {[[$iterm getMTerm] getName] in {A_CLK B_CLK} && [$iterm getNet] ne "NULL"} {
            lappend pins $iterm
        }
    }
    return $pins
}

# registers of each skew group, as clock pins
proc skew_members {} {
    global skew_groups
    array unset ::group_of
    set generated {}
    foreach clock [all_clocks] {
        if {[get_property $clock is_generated]} {
            foreach pin [register_clock_pins $clock] {
                dict set generated [get_full_name $pin] 1
            }
        }
    }
    set members [dict create]
    dict for {name budget} $skew_groups {
        set clock [get_clocks [dict get $budget clock]]
        set pins {}
        foreach pin [register_clock_pins $clock] {
            if {![get_property $clock is_generated] && [dict exists $generated [get_full_name $pin]]} continue
            lappend pins $pin
        }
        switch [dict get $budget kind] {
            gate {
                set inside {}
                foreach pin $pins {
                    set iterm [sta::sta_to_db_pin $pin]
                    if {[clock_group [$iterm getNet]] eq [dict get $budget gate]} {
                        lappend inside $pin
                    }
                }
                set pins $inside
            }
            interface {
                set cells [dict create]
                foreach port [get_ports [dict get $budget ports]] {
                    if {[get_property $port direction] eq "input"} {
                        set ends [get_fanout -from $port -endpoints_only -trace_arcs enabled]
                    } else {
                        set ends [get_fanin -to $port -startpoints_only -trace_arcs enabled]
                    }
                    foreach end $ends {
                        if {![$end is_top_level_port]} {
                            dict set cells [get_full_name [$end instance]] 1
                        }
                    }
                }
                set inside {}
                foreach pin $pins {
                    if {[dict exists $cells [get_full_name [$pin instance]]]} {
                        lappend inside $pin
                    }
                }
                set pins $inside
            }
        }
        dict set members $name [lmap pin $pins {sta::sta_to_db_pin $pin}]
    }
    return $members
}

# A macro type with a lead window of its own keeps to it, any other macro to the common one.
proc lead_window {macro} {
    global sram_lead sram_windows
    set master [[$macro getMaster] getName]
    if {[dict exists $sram_windows $master slow]} {
        return [dict get $sram_windows $master slow]
    }
    return [dict get $sram_lead slow]
}

# sram clocks against their capture registers, and the skew of each group
proc measure {label} {
    global block figures skew_groups captures members
    set out {}
    puts $figures "$label"
    puts $figures [format "  %-48s %8s %8s %8s  %s" "sram clock" arrival "lead min" "lead max" window]
    foreach macro [$block getInsts] {
        if {![[$macro getMaster] isBlock] || ![dict exists $captures [$macro getName]]} continue
        set pins [macro_clock_pins $macro]
        set arrival [pin_arrival [lindex $pins 0]]
        set leads [lsort -real [lmap cell [dict get $captures [$macro getName]] {
            expr {[late_arrival $cell [clock_iterm $cell]] - $arrival}
        }]]
        set first [lindex $leads 0]
        set last [lindex $leads end]
        lassign [lead_window $macro] low high
        set verdict [expr {$first >= $low && $last <= $high ? "inside" : "OUTSIDE"}]
        puts $figures [format "  %-48s %8.3f %8.3f %8.3f  %s" [$macro getName] $arrival $first $last $verdict]
        lappend out sram [$macro getName] $arrival $first $last
    }
    puts $figures [format "  %-48s %8s %8s %8s  %s" "register group" count min max "skew of budget"]
    dict for {name pins} $members {
        if {[llength $pins] == 0} {
            error "no registers in the group $name"
        }
        set arrivals [lsort -real [lmap iterm $pins {pin_arrival $iterm}]]
        set skew [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]
        set budget [dict get $skew_groups $name skew]
        puts $figures [format "  %-48s %8d %8.3f %8.3f  %.3f of %.3f" $name [llength $arrivals] \
            [lindex $arrivals 0] [lindex $arrivals end] $skew $budget]
    }
    puts $figures [format "  setup %.3f ns, hold %.3f ns" [worst_slack -max] [worst_slack -min]]
    flush $figures
    return $out
}

# leaf nets of the tree: driven by a clock buffer, loads are registers only
proc leaf_nets {} {
    global block clock_buffers
    set leaves {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [net_driver $net]
        if {$driver eq "" || [[[$driver getInst] getMaster] getName] ni $clock_buffers} continue
        set sinks {}
        foreach iterm [$net getITerms] {
            if {$iterm eq $driver} continue
            set master [[$iterm getInst] getMaster]
            if {[$master isBlock] || ![$master isSequential]} {
                set sinks {}
                break
            }
            lappend sinks $iterm
        }
        if {[llength $sinks] > 0} {
            lappend leaves $net
        }
    }
    return $leaves
}

# center, mean arrival and load count of each leaf
proc leaf_table {} {
    set table [dict create]
    foreach net [leaf_nets] {
        set x 0.0
        set y 0.0
        set total 0.0
        set count 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            lassign [[$iterm getInst] getLocation] px py
            set x [expr {$x + $px}]
            set y [expr {$y + $py}]
            set total [expr {$total + [truth_arrival $iterm]}]
            incr count
        }
        dict set table [$net getName] [list $net [clock_group $net] [expr {$x / $count}] [expr {$y / $count}] \
            [expr {$total / $count}] $count]
    }
    return $table
}

# The window of a group spans its budget, less the guard, up to its latest register.
# Registers below it move to a nearby leaf that arrives inside it, or else their leaf
# gets a clock buffer of its own.
proc skew_moves {} {
    global members skew_groups guard changes
    set ::early_leaves [dict create]
    set ::leaves ""
    set moves {}
    set shared 0.0
    dict for {name budget} $skew_groups {
        if {[dict exists $budget from_shared]} {
            set shared [lindex [shared_trunk] 1]
            break
        }
    }
    dict for {name pins} $members {
        set width [expr {[dict get $skew_groups $name skew] - $guard}]
        set latest [expr {[dict get $skew_groups $name insertion] - $guard}]
        if {[dict exists $skew_groups $name from_shared]} {
            set latest [expr {$latest + $shared}]
        }
        set values [lsort -real [lmap iterm $pins {truth_arrival $iterm}]]
        set skew [expr {[lindex $values end] - [lindex $values 0]}]
        if {$skew <= $width && [lindex $values end] <= $latest} continue

        # The window ends at the latest register, or at the insertion budget less the
        # guard. Early registers are raised, since a buffer adds delay wherever it
        # stands, where an earlier leaf may not lie near a late register.
        set end [expr {min([lindex $values end], $latest)}]
        set start [expr {$end - $width}]
        set outside 0
        foreach value $values {
            if {$value < $start || $value > $end} {
                incr outside
            }
        }
        puts $changes [format "  %s: skew %.3f of %.3f, window %.3f to %.3f, %d registers outside it" $name $skew \
            $width $start $end $outside]
        if {$outside > $::env(ECO_MOVE_LIMIT)} {
            puts $changes "    more than $::env(ECO_MOVE_LIMIT) registers to move, which is work for the clock tree stage"
            continue
        }
        lappend moves {*}[window_moves $pins $start $end]
    }
    return $moves
}

# Registers outside a window move to a leaf nearby whose sinks arrive inside it, with
# half the guard to spare. An early register without one waits for a buffer of its own.
proc window_moves {pins start end} {
    global guard dbu changes
    if {$::leaves eq ""} {
        set ::leaves [leaf_table]
    }
    set window_low [expr {$start + $guard / 2}]
    set window_high [expr {$end - $guard / 2}]
    set moves {}
    foreach iterm $pins {
        set arrival [truth_arrival $iterm]
        if {$arrival >= $start && $arrival <= $end} continue
        set cell [$iterm getInst]
        set net [$iterm getNet]
        set group [clock_group $net]
        lassign [$cell getLocation] x y
        set chosen ""
        dict for {leaf_name leaf} $::leaves {
            lassign $leaf leaf_net leaf_group lx ly predicted loads
            if {$leaf_net eq $net || $leaf_group ne $group || $loads >= 8} continue
            set distance [expr {hypot($lx - $x, $ly - $y) / $dbu}]
            if {$distance > $::env(ECO_LEAF_RADIUS)} continue
            if {$predicted < $window_low || $predicted > $window_high} continue
            if {$chosen eq "" || $distance < $chosen_distance} {
                set chosen $leaf_name
                set chosen_distance $distance
                set chosen_arrival $predicted
            }
        }
        if {$chosen eq "" && $arrival < $start} {
            dict lappend ::early_leaves [$net getName] [list $iterm $window_low $window_high $start $end]
            continue
        }
        if {$chosen eq ""} {
            puts $changes [format "    %s at %.3f: no leaf within %s um arrives inside the window" \
                [$cell getName] $arrival $::env(ECO_LEAF_RADIUS)]
            continue
        }
        set leaf [dict get $::leaves $chosen]
        lset leaf 5 [expr {[lindex $leaf 5] + 1}]
        dict set ::leaves $chosen $leaf
        lappend moves [list $iterm [lindex $leaf 0]]
        puts $changes [format "    %s at %.3f to leaf %s at %.3f, %.0f um away" [$cell getName] $arrival \
            $chosen $chosen_arrival $chosen_distance]
    }
    return $moves
}

# Early registers that found no later leaf nearby get a clock buffer of their own, fed
# from their leaf, with the buffer whose predicted arrivals fall nearest the middle of
# the window, if one brings them all within the guard of it, and so within the budget.
# The other registers of the leaf stay where they are.
proc leaf_delays {} {
    global block clock_buffers changes
    set edits {}
    dict for {name registers} $::early_leaves {
        set net [$block findNet $name]
        set iterms [lmap item $registers {lindex $item 0}]
        estimate_parasitics -placement
        set base [lmap iterm $iterms {pin_arrival $iterm}]
        set best ""
        foreach master $clock_buffers {
            set buffer [leaf_buffer $net $master trial $iterms]
            estimate_parasitics -placement
            set outside 0.0
            set offset 0.0
            set predicted {}
            foreach item $registers old $base {
                lassign $item iterm low high start end
                set value [expr {[pin_arrival $iterm] - $old + [truth_arrival $iterm]}]
                lappend predicted $value
                set outside [expr {max($outside, $start - $value, $value - $end)}]
                set offset [expr {$offset + abs($value - ($low + $high) / 2)}]
            }
            leaf_unbuffer $net $buffer
            if {$best eq "" || $outside < $best_outside - 1e-6 || (abs($outside - $best_outside) < 1e-6 && $offset < $best_offset)} {
                set best $master
                set best_outside $outside
                set best_offset $offset
                set best_predicted $predicted
            }
        }
        set values [lsort -real $best_predicted]
        if {$best_outside > $::guard} {
            puts $changes [format "    %d early registers on leaf %s: no buffer brings them inside, %s gives %.3f to %.3f" \
                [llength $registers] $name $best [lindex $values 0] [lindex $values end]]
            continue
        }
        puts $changes [format "    %d early registers on leaf %s: buffer %s of their own, predicted %.3f to %.3f" \
            [llength $registers] $name $best [lindex $values 0] [lindex $values end]]
        lappend edits [list $net $best $iterms]
    }
    return $edits
}

proc leaf_buffer {net master name loads} {
    global block db
    set x 0
    set y 0
    foreach iterm $loads {
        lassign [[$iterm getInst] getLocation] px py
        incr x $px
        incr y $py
    }
    set buffer [odb::dbInst_create $block [$db findMaster $master] $name]
    $buffer setLocation [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_clk]
    $output setSigType CLOCK
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    return $buffer
}

proc leaf_unbuffer {net buffer} {
    set output [[$buffer findITerm X] getNet]
    [$buffer findITerm A] disconnect
    [$buffer findITerm X] disconnect
    foreach iterm [$output getITerms] {
        $iterm disconnect
        $iterm connect $net
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
}

# Each candidate feeds the macro's clock pins through a clock buffer of its own from a
# net up its branch, or from its own net for a later clock. The buffer stands next to
# the nearest pin of that net, so the tree above sees one more input and a short wire.
# Arrivals are predicted as the extracted ones plus the change that placement estimates
# give, with the edits chosen before in place.
proc sram_candidates {macro name done} {
    global block clock_buffers
    set pins [macro_clock_pins $macro]
    set original [[lindex $pins 0] getNet]
    set branch [sram_branch $macro]

    # nets up the branch, and the nets one level below its start for a later clock
    set nets {}
    set net $branch
    while {$net ne "" && $net ne "NULL"} {
        set driver [net_driver $net]
        if {$driver eq ""} break
        lappend nets $net
        if {![is_repeater [[$driver getInst] getMaster]]} break
        set net [input_net [$driver getInst]]
    }
    foreach iterm [$branch getITerms] {
        set cell [$iterm getInst]
        if {![$iterm isInputSignal] || ![is_repeater [$cell getMaster]] || $cell eq [own_buffer $macro]} continue
        foreach output [$cell getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend nets [$output getNet]
            }
        }
    }

    set cells [dict get $::captures $name]
    set macro_arrival [truth_arrival [lindex $pins 0]]
    set first_arrivals [lmap cell $cells {expr {[truth_arrival [clock_iterm $cell]] - $macro_arrival}}]
    estimate_parasitics -placement
    set base [capture_leads $macro $cells]
    set applied {}
    foreach edit $done {
        lassign $edit done_macro done_master done_net
        lappend applied [sram_apply $done_macro $done_master $done_net trial_[llength $applied]]
    }
    estimate_parasitics -placement
    set results {}
    foreach net $nets {
        set others {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [$iterm getInst] ne $macro} {
                lappend others $iterm [pin_arrival $iterm]
            }
        }

        # A net near the macro may drive its clock pins directly. A buffer that drives a
        # long wire to the macro is ECO_SRAM_LONG_BUFFER, so that the macro still gets
        # a sharp clock edge.
        set reach [lindex [nearest_pin $macro $net] 1]
        set masters {}
        if {$reach <= $::env(ECO_SRAM_REACH) && $net ne $original && [sink_count $net] + [llength $pins] <= 8} {
            lappend masters direct
        }
        if {[sink_count $net] + 1 <= 8} {
            if {$reach > $::env(ECO_SRAM_REACH)} {
                lappend masters $::env(ECO_SRAM_LONG_BUFFER)
            } else {
                lappend masters {*}$clock_buffers
            }
        }
        foreach master $masters {
            set handle [sram_apply $macro $master $net trial]
            estimate_parasitics -placement
            set leads [capture_leads $macro $cells]
            set shift 0.0
            foreach {iterm old} $others {
                set shift [expr {max($shift, abs([pin_arrival $iterm] - $old))}]
            }
            sram_undo $macro $handle $original
            set predicted {}
            foreach now $leads old $base truth $first_arrivals {
                lappend predicted [expr {$truth + $now - $old}]
            }
            set predicted [lsort -real $predicted]
            lappend results [list $net $master [lindex $predicted 0] [lindex $predicted end] $shift $reach]
        }
    }
    foreach handle [lreverse $applied] edit [lreverse $done] {
        sram_undo [lindex $edit 0] $handle [lindex $edit 3]
    }
    return $results
}

# the macro's clock pins on a net directly, or through a buffer of their own
proc sram_apply {macro master net name {replace 0}} {
    global block
    if {$master ne "direct"} {
        return [sram_buffer $macro $master $net $name $replace]
    }
    set pins [macro_clock_pins $macro]
    set old [own_buffer $macro]
    foreach pin $pins {
        $pin disconnect
        $pin connect $net
    }
    if {$replace && $old ne ""} {
        set old_net [[$old findITerm X] getNet]
        odb::dbInst_destroy $old
        odb::dbNet_destroy $old_net
    }
    return ""
}

proc sram_undo {macro handle original} {
    if {$handle ne ""} {
        sram_unbuffer $macro $handle $original
        return
    }
    foreach pin [macro_clock_pins $macro] {
        $pin disconnect
        $pin connect $original
    }
}

# leads of the capture registers over the macro, in their order
proc capture_leads {macro cells} {
    set arrival [pin_arrival [lindex [macro_clock_pins $macro] 0]]
    return [lmap cell $cells {expr {[late_arrival $cell [clock_iterm $cell]] - $arrival}}]
}

proc sram_unbuffer {macro buffer original} {
    set output [[$buffer findITerm X] getNet]
    foreach pin [macro_clock_pins $macro] {
        $pin disconnect
        $pin connect $original
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
}

# A buffer that drives nothing but the macro's clock pins is its own, from an earlier
# round, and gives way to the new one.
proc own_buffer {macro} {
    set pins [macro_clock_pins $macro]
    set net [[lindex $pins 0] getNet]
    set driver [net_driver $net]
    if {$driver eq "" || [sink_count $net] != [llength $pins]} {
        return ""
    }
    if {[[[$driver getInst] getMaster] getName] ni $::clock_buffers} {
        return ""
    }
    return [$driver getInst]
}

proc sram_branch {macro} {
    set buffer [own_buffer $macro]
    if {$buffer ne ""} {
        return [input_net $buffer]
    }
    return [[lindex [macro_clock_pins $macro] 0] getNet]
}

# the pin of a net nearest the macro's clock pins, and its distance in um
proc nearest_pin {macro net} {
    lassign [[lindex [macro_clock_pins $macro] 0] getAvgXY] found x y
    set nearest ""
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
            set location [list $px $py]
        }
    }
    return [list $location [expr {$nearest / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}

proc sram_buffer {macro master net name {replace 0}} {
    global block db
    set pins [macro_clock_pins $macro]
    set location [lindex [nearest_pin $macro $net] 0]
    set old [own_buffer $macro]
    if {$replace && $old ne ""} {
        set old_net [[lindex $pins 0] getNet]
        foreach pin $pins {
            $pin disconnect
        }
        odb::dbInst_destroy $old
        odb::dbNet_destroy $old_net
    }
    set buffer [odb::dbInst_create $block [$db findMaster $master] $name]
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_clk]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    foreach pin $pins {
        $pin disconnect
        $pin connect $output
    }
    return $buffer
}

proc signature {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
}

# wires of every net whose pins changed or moved go, and the nets are routed again
proc route_changes {before} {
    global block
    set touched [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now [signature $inst]
        if {[dict exists $before $name]} {
            set old_nets [lindex [dict get $before $name] 3]
            if {[lrange [dict get $before $name] 0 2] eq [lrange $now 0 2]} {
                foreach old $old_nets new [lindex $now 3] {
                    if {$old eq $new} continue
                    foreach net_name [list $old $new] {
                        if {$net_name ne ""} {
                            dict set touched $net_name 1
                        }
                    }
                }
                continue
            }
        }
        set nets [lindex $now 3]
        if {[dict exists $before $name]} {
            lappend nets {*}[lindex [dict get $before $name] 3]
        }
        foreach net_name $nets {
            if {$net_name ne ""} {
                dict set touched $net_name 1
            }
        }
    }
    set count 0
    foreach name [dict keys $touched] {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr count
    }
    return $count
}

proc detailed_route_block {} {
    global reports min_signal_layer max_signal_layer
    detailed_route -output_drc $reports/eco_drc.rpt \
        -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer -verbose 1
}

# rounds of measure, change, place and route
set captures [dict create]
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set cells [capture_registers $macro]
    if {[llength $cells] > 0} {
        dict set captures [$macro getName] $cells
    }
}
set buffers 0
extract_wires
set members [skew_members]
for {set round 1} {$round <= $::env(ECO_ROUNDS)} {incr round} {
    set state [measure "round $round, extracted"]
    puts $changes "round $round"

    # timing and limits on the extracted wires
    array unset truth
    dict for {name pins} $members {
        foreach iterm $pins {
            truth_arrival $iterm
        }
    }
    dict for {name cells} $captures {
        truth_arrival [lindex [macro_clock_pins [$block findInst $name]] 0]
        foreach cell $cells {
            truth_arrival [clock_iterm $cell]
        }
    }
    set setup [worst_slack -max]
    set hold [worst_slack -min]
    set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
                          + [sta::max_fanout_violation_count]}]

    # sram clocks outside the lead window less the guard, then registers outside their
    # group's window, and the capture registers of a macro whose clock stays
    set sram_edits {}
    set unchanged {}
    foreach {kind name arrival first last} $state {
        set macro [$block findInst $name]
        lassign [lead_window $macro] lead_low lead_high
        if {$first >= $lead_low + $guard && $last <= $lead_high - $guard} continue
        # Where the tree builds the macro clocks, a lead outside its window is trimmed
        # at the capture registers only, so that no long tap is added after routing.
        if {[info exists ::env(ECO_SRAM_FEEDS)] && $::env(ECO_SRAM_FEEDS) eq "0"} {
            puts $changes [format "  %s at %.3f, leads %.3f to %.3f: its clock stays, as the tree built it" \
                $name $arrival $first $last]
            lappend unchanged $name $arrival
            continue
        }
        set cells [dict get $captures $name]
        set ranked {}
        # The margin of a set of leads is its distance from the nearer end of the
        # window. A candidate that moves the other loads of the net it taps by more
        # than ECO_TAP_SHIFT is dropped, and a change must gain more margin than the
        # prediction's error.
        foreach candidate [sram_candidates $macro $name $sram_edits] {
            lassign $candidate net master low high shift reach
            puts $::candidates [format "%s %s %s: %.0f um, leads %.3f to %.3f, other loads %.3f" $name \
                [$net getName] $master $reach $low $high $shift]
            if {$shift > $::env(ECO_TAP_SHIFT)} continue
            set margin [expr {min($low - $lead_low, $lead_high - $high)}]
            lappend ranked [list $net $master $low $high $margin $margin $shift $reach]
        }
        flush $::candidates
        if {[llength $ranked] == 0} {
            puts $changes [format "  %s at %.3f, leads %.3f to %.3f: no net near its branch has room" \
                $name $arrival $first $last]
            continue
        }
        lassign [lindex [lsort -real -decreasing -index 4 $ranked] 0] net master low high key margin shift reach
        set present [expr {min($first - $lead_low, $lead_high - $last)}]
        if {$key - $::env(ECO_PREDICTION) <= $present} {
            puts $changes [format "  %s at %.3f, leads %.3f to %.3f: the best change, %s from %s, predicts %.3f to %.3f, no better" \
                $name $arrival $first $last $master [$net getName] $low $high]
            lappend unchanged $name $arrival
            continue
        }
        puts $changes [format "  %s at %.3f, leads %.3f to %.3f: %s from %s, %.0f um away, predicted leads %.3f to %.3f, other loads move %.3f" \
            $name $arrival $first $last $master [$net getName] $reach $low $high $shift]
        lappend sram_edits [list $macro $master $net [[lindex [macro_clock_pins $macro] 0] getNet]]
    }
    # A capture register moves only within the window of its clock's registers too, so
    # that the lead is not bought with register skew.
    set register_moves [skew_moves]
    foreach {name arrival} $unchanged {
        lassign [lead_window [$block findInst $name]] lead_low lead_high
        set pins [lmap cell [dict get $captures $name] {clock_iterm $cell}]
        set low [expr {$arrival + $lead_low + $guard}]
        set high [expr {$arrival + $lead_high - $guard}]
        dict for {group budget} $skew_groups {
            if {[dict get $budget kind] ne "clock" || [dict get $budget clock] ne "clk"} continue
            set values [lsort -real [lmap iterm [dict get $members $group] {truth_arrival $iterm}]]
            set low [expr {max($low, [lindex $values end] - [dict get $budget skew] + $guard)}]
            set high [expr {min($high, [lindex $values end])}]
        }
        puts $changes [format "  capture registers of %s, window %.3f to %.3f" $name $low $high]
        if {$low < $high} {
            lappend register_moves {*}[window_moves $pins $low $high]
        }
    }
    set leaf_edits [leaf_delays]
    read_spef $::env(FLOW_DIR)/10_eco.spef

    if {[llength $sram_edits] + [llength $register_moves] + [llength $leaf_edits] == 0 && $setup >= 0 && $hold >= 0 && $limits == 0} {
        puts $changes "  no change left to make"
        break
    }

    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [signature $inst]
    }
    remove_fillers
    global_route -start_incremental
    foreach edit $sram_edits {
        lassign $edit macro master net
        sram_apply $macro $master $net eco_sram_clock_$buffers 1
        incr buffers
    }
    foreach move $register_moves {
        lassign $move iterm leaf
        $iterm disconnect
        $iterm connect $leaf
    }
    foreach edit $leaf_edits {
        lassign $edit net master loads
        leaf_buffer $net $master eco_register_clock_$buffers $loads
        incr buffers
    }
    if {$limits > 0} {
        repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
    }
    if {$setup < 0} {
        repair_timing -setup -setup_margin 0
    }
    if {$hold < 0} {
        repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
    }

    # Only new and resized cells are legalized, every other cell keeps its site.
    set held [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [lrange [dict get $before $name] 0 2] eq [lrange [signature $inst] 0 2]} {
            dict set held $name [$inst getPlacementStatus]
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    dict for {name status} $held {
        [$block findInst $name] setPlacementStatus $status
    }
    filler_placement $fill_cells
    global_connect
    check_placement -verbose
    puts $changes "  nets routed again: [route_changes $before]"
    global_route -end_incremental
    detailed_route_block
    for {set pass 0} {$pass < 3 && [check_antennas]} {incr pass} {
        repair_antennas [lindex $antenna_cell 0] -ratio_margin $::env(ANTENNA_MARGIN)
        detailed_route_block
    }
    extract_wires
    set members [skew_members]
}
measure "final, extracted"
close $changes
close $figures
close $candidates

check_antennas -report_file $reports/eco_antennas.txt
report_worst_slack -max -digits 3 > $reports/eco_slack.txt
report_worst_slack -min -digits 3 >> $reports/eco_slack.txt
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 3 > $reports/eco_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 3 >> $reports/eco_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_drv.txt

write_db $::env(FLOW_DIR)/10_eco.odb
write_def $::env(FLOW_DIR)/10_eco.def
