# The derates act only where two clock paths part, so an insertion budget may count from
# the last net that the clock of every register passes through. The walk goes down from
# the clock port through buffers, inverters and clock gates while one load alone leads
# to registers, and gives that net's name and its driver's late arrival.
proc clock_passes {cell} {
    global passes
    set master [[$cell getMaster] getName]
    if {![info exists passes($master)]} {
        set lib_cell [lindex [get_lib_cells -quiet */$master] 0]
        set passes($master) [expr {[string match *lgcp* $master] || ($lib_cell ne "" \
            && ([get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]))}]
    }
    return $passes($master)
}

proc leads_to_registers {net} {
    global register_cells registers_below
    set name [$net getName]
    if {[info exists registers_below($name)]} {
        return $registers_below($name)
    }
    set registers_below($name) 0
    set found 0
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set cell [$load getInst]
        if {[dict exists $register_cells [$cell getName]]} {
            set found 1
            break
        }
        if {![clock_passes $cell]} continue
        foreach output [$cell getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [leads_to_registers [$output getNet]]} {
                set found 1
            }
        }
        if {$found} break
    }
    set registers_below($name) $found
    return $found
}

proc shared_trunk {} {
    global register_cells registers_below
    set block [ord::get_db_block]
    set register_cells [dict create]
    array unset registers_below
    foreach clock [all_clocks] {
        foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
            dict set register_cells [[sta::sta_to_db_inst [$pin instance]] getName] 1
        }
    }
    set found {}
    foreach clock [all_clocks] {
        if {[get_property $clock is_generated]} continue
        set port [lindex [get_property $clock sources] 0]
        set net [[$block findBTerm [get_full_name $port]] getNet]
        set shared 0.0
        while {1} {
            set onward {}
            set direct 0
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} continue
                set cell [$load getInst]
                if {[dict exists $register_cells [$cell getName]]} {
                    set direct 1
                } elseif {[clock_passes $cell]} {
                    foreach output [$cell getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL" \
                                && [leads_to_registers [$output getNet]]} {
                            lappend onward $output
                        }
                    }
                }
            }
            if {$direct || [llength $onward] != 1} break
            set driver [lindex $onward 0]
            set shared [get_property [sta::db_to_sta_pin $driver] arrival_max_rise]
            set net [$driver getNet]
        }
        lappend found [get_name $clock] $shared [$net getName]
    }
    return $found
}
