set ::clock_tree_built 1
set input $::env(METAL_FIX_BASE)
source $::env(FLOW_SCRIPTS)/open.tcl
source $::env(FLOW_SCRIPTS)/reports.tcl
set_propagated_clock [all_clocks]
source $::env(METAL_FIX_PATCH)
set spare_flop $::env(METAL_FIX_SPARE_FLOP)

set out_dir $::env(FLOW_DIR)

# spares and anchor pins that an earlier round could not reach
set avoid [dict create]
if {[file exists $out_dir/metal_fix_avoid.txt]} {
    set file [open $out_dir/metal_fix_avoid.txt]
    foreach name [split [read $file] "\n"] {
        if {$name ne ""} {
            dict set avoid $name 1
        }
    }
    close $file
}
set max_fanout $::env(METAL_FIX_MAX_FANOUT)
set held_layer [[[ord::get_db] getTech] findLayer $::env(METAL_FIX_TOP_LAYER)]
set held_level [$held_layer getRoutingLevel]

proc point_of {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc net_loads {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return [expr {$count + [llength [$net getBTerms]]}]
}

# highest routing level and a fingerprint of a net's wires
proc wire_summary {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return [list 0 {}]
    }
    set top 0
    set shapes {}
    set iterator [odb::new_dbWireShapeItr]
    set shape [odb::new_dbShape]
    odb::dbWireShapeItr_begin $iterator $wire
    while {[odb::dbWireShapeItr_next $iterator $shape]} {
        if {[odb::dbShape_isVia $shape]} {
            set via [odb::dbShape_getTechVia $shape]
            if {$via eq "NULL"} {
                set via [[odb::dbShape_getVia $shape] getTechVia]
            }
            set layer [$via getTopLayer]
            set name [$via getName]
        } else {
            set layer [odb::dbShape_getTechLayer $shape]
            set name [$layer getName]
        }
        set top [expr {max($top, [$layer getRoutingLevel])}]
        lappend shapes [list $name [odb::dbShape_xMin $shape] [odb::dbShape_yMin $shape] \
            [odb::dbShape_xMax $shape] [odb::dbShape_yMax $shape]]
    }
    odb::delete_dbWireShapeItr $iterator
    odb::delete_dbShape $shape
    return [list $top [lsort $shapes]]
}

# nearest pin of a net to a point
proc net_distance {net point} {
    set best 1e12
    foreach iterm [$net getITerms] {
        set best [expr {min($best, [distance [point_of $iterm] $point])}]
    }
    return $best
}

# Of several nets that carry one signal, take the nearest that has room for one more load.
proc nearest_copy {names point} {
    global block held_level max_fanout dbu
    set best ""
    set best_cost 1e15
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "metal fix: net $name is not in the base"
        }
        if {[net_loads $net] >= $max_fanout} continue
        set cost [net_distance $net $point]
        if {$cost < $best_cost} {
            set best $net
            set best_cost $cost
        }
    }
    if {$best eq ""} {
        error "metal fix: no copy of [lindex $names 0] has room for another load"
    }
    return $best
}

# patch items
# Each gate and new register of the patch is an item, and each item gets one spare.
set items [dict create]
foreach gate $patch_gates {
    lassign $gate name cell pins output
    dict set items $name [dict create cell $cell pins $pins output $output kind gate]
}
foreach register $patch_registers {
    lassign $register name pins clock_like
    dict set items $name [dict create cell $spare_flop pins $pins output Q kind register clock_like $clock_like]
}

# loads of each item, for placing it
set item_loads [dict create]
foreach name [dict keys $items] {
    dict set item_loads $name {}
}
foreach name [dict keys $items] {
    foreach {pin signal} [dict get $items $name pins] {
        lassign $signal kind value
        if {$kind in {gate register}} {
            dict lappend item_loads $value [list item $name]
        }
    }
}
foreach endpoint $patch_endpoints {
    lassign $endpoint instance pin old_net signal
    set inst [$block findInst $instance]
    if {$inst eq "NULL"} {
        error "metal fix: endpoint $instance is not in the base"
    }
    lassign $signal kind value
    if {$kind in {gate register}} {
        dict lappend item_loads $value [list point [point_of [$inst findITerm $pin]]]
    }
}

# free spares by cell
set free [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name] || [string match spare_tie_* $name]} continue
    set used 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [net_loads [$iterm getNet]] > 0} {
            set used 1
        }
    }
    if {$used} continue
    dict lappend free [[$inst getMaster] getName] $inst
}

# Wires of other nets on Metal1, Via1 or Metal2 over a spare's pins can shut the pins
# off, and the router may not move them, so spares with such pins are taken last.
set spare_tiles [dict create]
set tile [expr {20 * $dbu}]
set reach [expr {round(0.3 * $dbu)}]
dict for {cell insts} $free {
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
            set box [$iterm getBBox]
            for {set x [expr {[$box xMin] / $tile}]} {$x <= [$box xMax] / $tile} {incr x} {
                for {set y [expr {[$box yMin] / $tile}]} {$y <= [$box yMax] / $tile} {incr y} {
                    dict lappend spare_tiles "$x,$y" $iterm
                }
            }
        }
    }
}
set blocked [dict create]
set iterator [odb::new_dbWireShapeItr]
set shape [odb::new_dbShape]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [string match spare_tie_* [$net getName]]} continue
    odb::dbWireShapeItr_begin $iterator $wire
    while {[odb::dbWireShapeItr_next $iterator $shape]} {
        if {[odb::dbShape_isVia $shape]} {
            if {[[[odb::dbShape_getTechVia $shape] getBottomLayer] getName] ne "Metal1"} continue
        } elseif {[[odb::dbShape_getTechLayer $shape] getName] ni {Metal1 Metal2}} {
            continue
        }
        set x1 [expr {[odb::dbShape_xMin $shape] - $reach}]
        set y1 [expr {[odb::dbShape_yMin $shape] - $reach}]
        set x2 [expr {[odb::dbShape_xMax $shape] + $reach}]
        set y2 [expr {[odb::dbShape_yMax $shape] + $reach}]
        for {set x [expr {$x1 / $tile}]} {$x <= $x2 / $tile} {incr x} {
            for {set y [expr {$y1 / $tile}]} {$y <= $y2 / $tile} {incr y} {
                if {![dict exists $spare_tiles "$x,$y"]} continue
                foreach iterm [dict get $spare_tiles "$x,$y"] {
                    set box [$iterm getBBox]
                    if {$x1 < [$box xMax] && $x2 > [$box xMin] && $y1 < [$box yMax] && $y2 > [$box yMin]} {
                        dict set blocked [[$iterm getInst] getName] 1
                    }
                }
            }
        }
    }
}
puts "metal fix: [dict size $blocked] of [llength [concat {*}[dict values $free]]] free spares have pins under other wires"

proc item_points {name place} {
    global items item_loads block
    set points {}
    set here [dict get $place $name]
    foreach {pin signal} [dict get $items $name pins] {
        lassign $signal kind value
        switch $kind {
            net {
                set net [nearest_copy $value $here]
                set best {}
                set best_distance 1e12
                foreach iterm [$net getITerms] {
                    set point [point_of $iterm]
                    if {[distance $point $here] < $best_distance} {
                        set best $point
                        set best_distance [distance $point $here]
                    }
                }
                lappend points $best
            }
            gate - register {
                lappend points [dict get $place $value]
            }
        }
    }
    foreach load [dict get $item_loads $name] {
        lassign $load kind value
        lappend points [expr {$kind eq "item" ? [dict get $place $value] : $value}]
    }
    return $points
}

proc centre {points} {
    set xs [lsort -integer [lmap point $points {lindex $point 0}]]
    set ys [lsort -integer [lmap point $points {lindex $point 1}]]
    set middle [expr {[llength $points] / 2}]
    return [list [lindex $xs $middle] [lindex $ys $middle]]
}

# placement of the items
# Every item starts at the middle of the endpoints, and three passes move each to the
# free spare of its cell nearest the median of the pins it connects.
set start {}
foreach endpoint $patch_endpoints {
    set inst [$block findInst [lindex $endpoint 0]]
    lappend start [point_of [$inst findITerm [lindex $endpoint 1]]]
}
foreach register $patch_registers {
    foreach reference [lindex $register 2] {
        set inst [$block findInst $reference]
        if {$inst ne "NULL"} {
            lappend start [point_of [$inst findITerm CLK]]
        }
    }
}
set start [centre $start]
set place [dict create]
set chosen [dict create]
foreach name [dict keys $items] {
    dict set place $name $start
}
for {set pass 0} {$pass < 3} {incr pass} {
    set taken [dict create]
    foreach name [dict keys $items] {
        set target [centre [item_points $name $place]]
        set cell [dict get $items $name cell]
        if {![dict exists $free $cell]} {
            error "metal fix: no spare $cell"
        }
        set best ""
        set best_distance 1e12
        foreach inst [dict get $free $cell] {
            if {[dict exists $taken [$inst getName]] || [dict exists $avoid [$inst getName]]} continue
            set point [point_of [lindex [$inst getITerms] 0]]
            set cost [distance $point $target]
            if {[dict exists $blocked [$inst getName]]} {
                set cost [expr {$cost + $::env(METAL_FIX_CROSSED_PENALTY) * $dbu}]
            }
            if {$cost < $best_distance} {
                set best $inst
                set best_distance $cost
            }
        }
        if {$best eq ""} {
            error "metal fix: too few spares $cell"
        }
        dict set taken [$best getName] 1
        dict set chosen $name $best
        dict set place $name [point_of [lindex [$best getITerms] 0]]
    }
}

global_route -start_incremental

# output nets of the items
set changed [dict create]
set lost [dict create]
set lost_pins [dict create]
set gained [dict create]
proc touch {net} {
    global changed
    if {$net ne "NULL"} {
        dict set changed [$net getName] $net
    }
}

# Spare cells and their tie nets are dont_touch in the base, so that repair leaves
# them alone. The flag is lifted for each edit and set again after it.
proc reconnect {iterm net} {
    set inst [$iterm getInst]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    foreach other [list [$iterm getNet] $net] {
        if {$other ne "NULL"} {
            $other setDoNotTouch 0
        }
    }
    touch [$iterm getNet]
    if {[$iterm getNet] ne "NULL"} {
        dict set ::lost [[$iterm getNet] getName] 1
        dict lappend ::lost_pins [[$iterm getNet] getName] $iterm
        $iterm disconnect
    }
    $iterm connect $net
    touch $net
    dict lappend ::gained [$net getName] $iterm
    $inst setDoNotTouch $held
}

set item_nets [dict create]
foreach name [dict keys $items] {
    set inst [dict get $chosen $name]
    set iterm [$inst findITerm [dict get $items $name output]]
    if {[dict get $items $name kind] eq "register"} {
        regsub {\$.*$} $name {} net_name
    } else {
        set net_name $name
    }
    if {[$block findNet $net_name] ne "NULL"} {
        error "metal fix: net $net_name exists in the base"
    }
    set net [odb::dbNet_create $block $net_name]
    reconnect $iterm $net
    dict set item_nets $name $net
}

proc signal_net {signal point inst} {
    global item_nets block
    lassign $signal kind value
    switch $kind {
        net {
            return [nearest_copy $value $point]
        }
        gate - register {
            return [dict get $item_nets $value]
        }
        const {
            # the spare group's own tie cell of that level
            regexp {^spare_([a-z]+_[0-9]+)_} [$inst getName] -> group
            set level [expr {$value ? "high" : "low"}]
            foreach net [$block getNets] {
                if {[string match spare_tie_${group}_${level}_* [$net getName]]} {
                    return $net
                }
            }
            error "metal fix: group $group has no tie $level"
        }
    }
    error "metal fix: signal $signal"
}

# item inputs
set report [open $out_dir/reports/metal_fix_spares.txt w]
puts $report [format "%-36s %-18s %-40s %s" spare cell function nets]
foreach name [dict keys $items] {
    set inst [dict get $chosen $name]
    set point [point_of [lindex [$inst getITerms] 0]]
    set nets {}
    foreach {pin signal} [dict get $items $name pins] {
        set net [signal_net $signal $point $inst]
        reconnect [$inst findITerm $pin] $net
        lappend nets "$pin=[$net getName]"
    }
    lappend nets "[dict get $items $name output]=[[dict get $item_nets $name] getName]"
    puts $report [format "%-36s %-18s %-40s %s" [$inst getName] [[$inst getMaster] getName] $name $nets]
}

# endpoints
puts $report ""
puts $report [format "%-44s %-6s %-40s %s" endpoint pin "net before" "net after"]
foreach endpoint $patch_endpoints {
    lassign $endpoint instance pin old_net signal
    set iterm [[$block findInst $instance] findITerm $pin]
    if {[[$iterm getNet] getName] ne $old_net} {
        error "metal fix: $instance/$pin is on [[$iterm getNet] getName], not $old_net"
    }
    set net [signal_net $signal [point_of $iterm] [$iterm getInst]]
    reconnect $iterm $net
    puts $report [format "%-44s %-6s %-40s %s" $instance $pin $old_net [$net getName]]
}

# clock domain of a register: the nets below the clock gate or port that drives it,
# through buffers, and the leaf nets among them that drive register clock pins (a clock
# gate's own clock pin makes no leaf)
proc clock_leaves {reference} {
    global block
    set net [[[$block findInst $reference] findITerm CLK] getNet]
    while 1 {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set master [[$driver getInst] getMaster]
        if {![string match *buf* [$master getName]]} break
        set input [lindex [lmap iterm [[$driver getInst] getITerms] {
            expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
        set net [$input getNet]
    }
    set leaves {}
    set queue [list $net]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set leaf 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[string match *buf* [$master getName]]} {
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            } elseif {[[$iterm getMTerm] getName] eq "CLK" && [$master findMTerm Q] ne "NULL"
                    && ![string match spare_* [[$iterm getInst] getName]]} {
                set leaf 1
            }
        }
        if {$leaf} {
            lappend leaves $net
        }
    }
    return $leaves
}

# clocks, scan and chains of the used spare flops
puts $report ""
puts $report [format "%-36s %-28s %-28s %-28s %s" "spare flop" clock "scan in" "scan out to" "scan enable"]
set stitched {}
foreach name [dict keys $items] {
    if {[dict get $items $name kind] ne "register"} continue
    set inst [dict get $chosen $name]
    set point [point_of [$inst findITerm CLK]]
    set leaves [clock_leaves [lindex [dict get $items $name clock_like] 0]]

    # nearest leaf with room
    set best ""
    set best_cost 1e15
    foreach leaf $leaves {
        if {[net_loads $leaf] >= $max_fanout} continue
        set cost [net_distance $leaf $point]
        if {$cost < $best_cost} {
            set best $leaf
            set best_cost $cost
        }
    }
    if {$best eq ""} {
        error "metal fix: no clock leaf for $name"
    }
    reconnect [$inst findITerm CLK] $best

    # The flop goes into a chain between two flops on leaves of its own clock, so that
    # shift hold sees the skew of one branch only.
    set leaf_names [dict create]
    foreach leaf $leaves {
        dict set leaf_names [$leaf getName] 1
    }
    set link ""
    set link_cost 1e15
    foreach leaf $leaves {
        foreach iterm [$leaf getITerms] {
            if {[[$iterm getMTerm] getName] ne "CLK"} continue
            set next [$iterm getInst]
            if {[string match spare_* [$next getName]]} continue
            set scan_in [$next findITerm SCD]
            if {$scan_in eq "NULL"} continue
            set chain_net [$scan_in getNet]
            set driver [$chain_net getFirstOutput]
            if {$driver eq "NULL" || [[$driver getMTerm] getName] ne "Q"} continue
            set previous [$driver getInst]
            if {[string match spare_* [$previous getName]]} continue
            set previous_clock [[$previous findITerm CLK] getNet]
            if {$previous_clock eq "NULL" || ![dict exists $leaf_names [$previous_clock getName]]} continue
            set enable_net [[$next findITerm SCE] getNet]
            if {$enable_net eq "NULL" || [net_loads $enable_net] >= $max_fanout} continue
            set cost [expr {[distance [point_of $scan_in] $point] + [distance [point_of $driver] $point]}]
            # the chain net loses a pin and is routed anew, so one with upper wires would
            # change an upper mask
            if {[lindex [wire_summary $chain_net] 0] > $held_level} {
                set cost [expr {$cost + 2000 * $dbu}]
            }
            if {$cost < $link_cost} {
                set link $scan_in
                set link_cost $cost
            }
        }
    }
    if {$link eq ""} {
        error "metal fix: no chain link for $name"
    }
    set chain_net [$link getNet]
    set enable [[[$link getInst] findITerm SCE] getNet]
    reconnect [$inst findITerm SCD] $chain_net
    reconnect $link [dict get $item_nets $name]
    reconnect [$inst findITerm SCE] $enable
    puts $report [format "%-36s %-28s %-28s %-28s %s" [$inst getName] [$best getName] [$chain_net getName] \
        [[$link getInst] getName] [$enable getName]]
    lappend stitched [$inst getName]
}
close $report

# chain lengths
# Each used spare flop lengthens the chain that it joined by one. The chain is found by
# following scan data from the flop to its scan_out port.
# Repair may have put buffers, inverters or hold delay cells between a flop and the next
# scan input, so
# scan data is followed through them.
proc chain_of {inst} {
    global block
    for {set step 0} {$step < 100000} {incr step} {
        set nets [list [[$inst findITerm Q] getNet]]
        set next ""
        for {set index 0} {$index < [llength $nets] && $index < 64} {incr index} {
            set net [lindex $nets $index]
            foreach bterm [$net getBTerms] {
                if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> chain]} {
                    return $chain
                }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set master [[$iterm getInst] getMaster]
                if {[[$iterm getMTerm] getName] eq "SCD"} {
                    set next [$iterm getInst]
                } elseif {[regexp {_(buf|inv|dlygate)} [$master getName]]} {
                    foreach output [[$iterm getInst] getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend nets [$output getNet]
                        }
                    }
                }
            }
        }
        if {$next eq ""} {
            error "metal fix: the chain from [$inst getName] ends without a scan_out port"
        }
        set inst $next
    }
    error "metal fix: the chain from [$inst getName] does not end"
}
set added [dict create]
foreach name $stitched {
    dict incr added [chain_of [$block findInst $name]]
}
set file [open $::env(METAL_FIX_SCAN_REPORT)]
set lines [split [string trimright [read $file] "\n"] "\n"]
close $file
set report [open $out_dir/reports/scan_chains.txt w]
foreach line $lines {
    if {[regexp {^chain (\d+) length (\d+)(.*)$} $line -> chain length rest] && [dict exists $added $chain]} {
        set line "chain $chain length [expr {$length + [dict get $added $chain]}]$rest"
    }
    puts $report $line
}
close $report

# routing of the changed nets
# A net that lost a pin and has wires above the changeable layers keeps them: the shapes
# that served only the lost pins are cut away on the changeable layers, back to where the
# wires branch to a kept pin, and the net then counts as one that only gained pins. If
# the rest would join fewer than two pins, it is cut from them all, its shapes on the
# held layers stay in place, held apart as special wiring of a net without pins while
# the net is routed anew, and go back onto the net in metal_fix_final.tcl
# (metal_fix_cut.py).
proc pin_line {net kind iterm} {
    set layers [lsort -unique [lmap mpin [[$iterm getMTerm] getMPins] {
        lsort -unique [lmap box [$mpin getGeometry] {[$box getTechLayer] getName}]}]]
    if {[llength $layers] != 1} {
        error "metal fix: pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is on layers $layers"
    }
    set box [$iterm getBBox]
    return "PIN $net $kind [lindex $layers 0] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
set to_cut {}
dict for {name net} $changed {
    if {[dict exists $lost_pins $name] && [lindex [wire_summary $net] 0] > $held_level} {
        lappend to_cut $net
    }
}
set cut_nets [dict create]
set floating [dict create]
close [open $out_dir/reports/metal_fix_cut_nets.txt w]
if {[llength $to_cut]} {
    set table [open $out_dir/metal_fix_cut_pins.txt w]
    foreach layer [[[ord::get_db] getTech] getLayers] {
        if {[$layer getType] eq "ROUTING"} {
            puts $table "WIDTH [$layer getName] [$layer getWidth]"
        }
    }
    foreach via [concat [[[ord::get_db] getTech] getVias] [$block getVias]] {
        puts $table "VIA [$via getName] [[$via getBottomLayer] getName] [[$via getTopLayer] getName]"
        foreach box [$via getBoxes] {
            puts $table "VIABOX [$via getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
    }
    foreach net $to_cut {
        set name [$net getName]
        foreach iterm [dict get $lost_pins $name] {
            puts $table [pin_line $name lost $iterm]
        }
        set new_pins [expr {[dict exists $gained $name] ? [dict get $gained $name] : {}}]
        foreach iterm [$net getITerms] {
            if {[lsearch -exact $new_pins $iterm] < 0} {
                puts $table [pin_line $name kept $iterm]
            }
        }
    }
    close $table
    write_def $out_dir/metal_fix_uncut.def
    set python [expr {[info exists ::env(PYTHON)] ? $::env(PYTHON) : "python3"}]
    puts [exec {*}$python $::env(FLOW_SCRIPTS)/metal_fix_cut.py --def $out_dir/metal_fix_uncut.def \
        --pins $out_dir/metal_fix_cut_pins.txt --changeable {*}$::env(METAL_FIX_CHANGEABLE_LAYERS) \
        --out $out_dir/metal_fix_cut_wires.txt --report $out_dir/reports/metal_fix_cut_nets.txt]
    file delete $out_dir/metal_fix_uncut.def
    set tech [[ord::get_db] getTech]
    set file [open $out_dir/metal_fix_cut_wires.txt]
    set encoder ""
    foreach line [split [read $file] "\n"] {
        set fields [split $line " "]
        switch -- [lindex $fields 0] {
            NET {
                set net [$block findNet [lindex $fields 1]]
                odb::dbWire_destroy [$net getWire]
                set encoder [odb::new_dbWireEncoder]
                $encoder begin [odb::dbWire_create $net]
                dict set cut_nets [$net getName] $net
            }
            FLOAT {
                # the net is routed anew, and its rest on the held layers stays in place
                # on a net without pins
                set net [$block findNet [lindex $fields 1]]
                odb::dbWire_destroy [$net getWire]
                set piece [odb::dbNet_create $block metal_fix_floating_[dict size $floating]]
                dict set floating [$piece getName] [$net getName]
                set encoder [odb::new_dbWireEncoder]
                $encoder begin [odb::dbWire_create $piece]
            }
            JOIN {
                # where the final step joins the piece to the net's new route
            }
            PATH {
                $encoder newPath [$tech findLayer [lindex $fields 1]] ROUTED
            }
            POINT {
                $encoder addPoint [lindex $fields 1] [lindex $fields 2]
            }
            VIA {
                set via [$tech findVia [lindex $fields 1]]
                if {$via ne "NULL"} {
                    $encoder addTechVia $via
                } else {
                    $encoder addVia [$block findVia [lindex $fields 1]]
                }
            }
            RECT {
                $encoder addRect {*}[lrange $fields 1 4]
            }
            END {
                $encoder end
                odb::delete_dbWireEncoder $encoder
                set encoder ""
            }
            "" {}
            default {
                error "metal fix: unread line in the cut wires: $line"
            }
        }
    }
    close $file
    if {$encoder ne ""} {
        error "metal fix: the cut wires end inside a net"
    }

    # A net without pins gets an empty connection section in extracted SPEF, which
    # timing can't read, so a floating piece is kept as special wiring, which
    # extraction leaves out.
    dict for {name base} $floating {
        set piece [$block findNet $name]
        set special [odb::dbSWire_create $piece ROUTED]
        odb::dbWireShapeItr_begin $iterator [$piece getWire]
        while {[odb::dbWireShapeItr_next $iterator $shape]} {
            if {[odb::dbShape_isVia $shape]} {
                lassign [odb::dbShape_getViaXY $shape] x y
                odb::dbSBox_create $special [odb::dbShape_getTechVia $shape] $x $y NONE
            } else {
                odb::dbSBox_create $special [odb::dbShape_getTechLayer $shape] [odb::dbShape_xMin $shape] \
                    [odb::dbShape_yMin $shape] [odb::dbShape_xMax $shape] [odb::dbShape_yMax $shape] NONE
            }
        }
        odb::dbWire_destroy [$piece getWire]
        $piece setSpecial
    }
    dict for {name net} $cut_nets {
        dict unset lost $name
        if {![dict exists $gained $name]} {
            dict set gained $name {}
        }
    }
}

# A net that lost a pin, or is new, loses its wires and is routed anew on the lower
# layers.
set routed_anew {}
dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire ne "NULL" && [dict exists $lost $name]} {
        odb::dbWire_destroy $wire
    }
    if {[$net getWire] eq "NULL"} {
        lappend routed_anew $net
    }
}
write_db $out_dir/metal_fix_edit.odb
write_def $out_dir/metal_fix_edit.def

# A net that only gained pins keeps its wires. Its new pins and the old pin nearest to
# them go on a branch net of their own, which is routed on the lower layers and then
# joined to the net's wires. The branch meets the old wires only at that pin, where a
# via that the two would both put on the pin is kept once.
set branches [dict create]
set anchors {}
set count 0
dict for {name net} $changed {
    if {[lsearch -exact $routed_anew $net] >= 0} continue
    set new_pins [dict get $gained $name]
    # a net cut back from a lost pin that gained none keeps its wires as they are now
    if {![llength $new_pins]} continue
    set points [lmap iterm $new_pins {point_of $iterm}]
    set middle [centre $points]
    # the nearest old pin that no earlier round avoided, or else the nearest old pin, since
    # routing the net anew would lose its wires on the held layers
    set anchor ""
    foreach pass {avoiding any} {
        set anchor_distance 1e12
        foreach iterm [$net getITerms] {
            if {[lsearch -exact $new_pins $iterm] >= 0} continue
            if {$pass eq "avoiding" && [dict exists $avoid [[$iterm getInst] getName]]} continue
            if {[distance [point_of $iterm] $middle] < $anchor_distance} {
                set anchor $iterm
                set anchor_distance [distance [point_of $iterm] $middle]
            }
        }
        if {$anchor ne ""} break
    }
    if {$anchor eq ""} {
        error "metal fix: net $name has no old pin to join"
    }
    set branch [odb::dbNet_create $block metal_fix_branch_$count]
    incr count
    foreach iterm [concat $new_pins [list $anchor]] {
        set inst [$iterm getInst]
        set held [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $iterm disconnect
        $iterm connect $branch
        $inst setDoNotTouch $held
    }
    dict set branches [$branch getName] $name
    lappend anchors [$anchor getInst]
    lappend routed_anew $branch
}
set report [open $out_dir/reports/metal_fix_rerouted_nets.txt w]
foreach net $routed_anew {
    puts $report [$net getName]
}
close $report
set report [open $out_dir/reports/metal_fix_branches.txt w]
dict for {branch name} $branches {
    puts $report "$branch $name"
}
close $report

# The router moves wires of other nets to make way, dont_touch or not, so every net
# that is not routed here is held as special wiring of the same shapes.
set held 0
set held_wires {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [lsearch -exact $routed_anew $net] >= 0} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set special [odb::dbSWire_create $net ROUTED]
    lappend held_wires $special
    odb::dbWireShapeItr_begin $iterator $wire
    while {[odb::dbWireShapeItr_next $iterator $shape]} {
        if {[odb::dbShape_isVia $shape]} {
            set via [odb::dbShape_getTechVia $shape]
            lassign [odb::dbShape_getViaXY $shape] x y
            odb::dbSBox_create $special $via $x $y NONE
        } else {
            odb::dbSBox_create $special [odb::dbShape_getTechLayer $shape] [odb::dbShape_xMin $shape] \
                [odb::dbShape_yMin $shape] [odb::dbShape_xMax $shape] [odb::dbShape_yMax $shape] NONE
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "metal fix: $held nets held, [llength $routed_anew] routed, [dict size $branches] of them branches"

set_net_routing -layers $::env(METAL_FIX_BOTTOM_LAYER)-$::env(METAL_FIX_TOP_LAYER) $routed_anew
global_route -verbose
detailed_route -output_drc $reports/metal_fix_drc.rpt -droute_end_iter $::env(METAL_FIX_ROUTE_ITERATIONS) -verbose 1

# faults of the route, for the log
# The round is judged on the joined wiring (metal_fix_check.tcl): a fault between a
# branch and its own net's wires at the anchor pin mostly goes away when the join drops
# the branch's via that doubles an old one, and the router's report names no net for
# held wiring, so that such a fault can't be told from one with another net here.
set file [open $reports/metal_fix_drc.rpt]
set text [read $file]
close $file
set faults 0
set next_avoid [dict create]
set read_faults [regexp -all {violation type:} $text]
set parsed 0
foreach {all type sources x1 y1 x2 y2} [regexp -all -inline \
        {violation type: ([^\n]*)\n\s*srcs:([^\n]*)\n\s*bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)} $text] {
    incr parsed
    set names [lsort -unique [lmap source [regexp -all -inline {\S+} $sources] {
        regsub {^(net|inst):} $source {}}]]
    set own [lsort -unique [lmap name $names {expr {[dict exists $branches $name] ? [dict get $branches $name] : $name}}]]
    if {[llength $own] == 1 && [dict exists $changed [lindex $own 0]]} continue
    incr faults
    set margin 3.0
    foreach inst [concat [dict values $chosen] $anchors] {
        set box [$inst getBBox]
        if {[$box xMin] / $dbu < $x2 + $margin && [$box xMax] / $dbu > $x1 - $margin
                && [$box yMin] / $dbu < $y2 + $margin && [$box yMax] / $dbu > $y1 - $margin} {
            dict set next_avoid [$inst getName] 1
        }
    }
}
if {$parsed != $read_faults} {
    error "metal fix: $read_faults faults in the router's report, $parsed of them read"
}
set file [open $out_dir/metal_fix_faults.txt w]
puts $file $faults
foreach name [dict keys $next_avoid] {
    puts $file $name
}
close $file
# the cells that the check of the joined wiring may mark
set file [open $out_dir/metal_fix_round_cells.txt w]
foreach inst [lsort -unique [concat [dict values $chosen] $anchors]] {
    puts $file [$inst getName]
}
close $file
puts "metal fix: $faults faults left by the router, near [dict size $next_avoid] cells"

# The held wiring holds patches that DEF can't write as special wiring, and only the
# routed nets are read from this DEF.
foreach special $held_wires {
    odb::dbSWire_destroy $special
}
write_def $out_dir/metal_fix_routed.def

set report [open $out_dir/reports/metal_fix_changed_nets.txt w]
foreach name [lsort [dict keys $changed]] {
    puts $report $name
}
close $report

