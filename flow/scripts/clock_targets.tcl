foreach library $::env(CLOCK_LIBERTY) {
    read_liberty $library
}
read_db $::env(CLOCK_DATABASE)

# constraints and parasitics of one corner
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
read_spef $::env(CLOCK_SPEF)

set block [ord::get_db_block]
set dump [open $::env(CLOCK_ARRIVALS) w]
puts $dump "corner\t$::env(CLOCK_CORNER)"

# drivers without parasitics
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
    error "no count of unannotated drivers in: $text"
}
set bare [dict create]
foreach line [split $text \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match Found* $line]} {
        dict set bare $line 1
    }
}
puts $dump "unannotated\t$unannotated"

# A driver without parasitics is expected only where it drives nothing, such as an unused
# spare cell, the queue macros' unread port A data or an unread input port.
foreach name [dict keys $bare] {
    set slash [string last / $name]
    if {$slash < 0} {
        set term [$block findBTerm $name]
        set net [expr {$term eq "NULL" ? "NULL" : [$term getNet]}]
    } else {
        set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} {
            error "unannotated driver $name not found in the layout"
        }
        set net [[$inst findITerm [string range $name [expr {$slash + 1}] end]] getNet]
    }
    if {$net eq "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        puts $dump "loaded_unannotated\t$name"
    }
}

# buffers and inverters pass a clock on unchanged
set repeaters [dict create]
foreach cell [get_lib_cells */*] {
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        dict set repeaters [get_property $cell base_name] 1
    }
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc clock_driver {name} {
    global bare clock_drivers
    incr clock_drivers
    if {[dict exists $bare $name]} {
        puts $::dump "bare_clock\t$name"
    }
}
set clock_drivers 0

# The group of a clock net is the first instance above it that is not a buffer
# or an inverter (a clock gate), or "free" where the walk reaches the port.
proc clock_group {net} {
    global repeaters group_of
    set name [$net getName]
    if {[info exists group_of($name)]} {
        return $group_of($name)
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
        set group free
        foreach port [$net getBTerms] {
            clock_driver [$port getName]
        }
    } else {
        clock_driver "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
        set cell [$driver getInst]
        if {![dict exists $repeaters [[$cell getMaster] getName]]} {
            set group [get_full_name [sta::db_inst_to_sta $cell]]
        } else {
            set group free
            foreach iterm [$cell getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    set group [clock_group [$iterm getNet]]
                }
            }
        }
    }
    set group_of($name) $group
    return $group
}

# register clock pins
foreach clock [all_clocks] {
    set name [get_name $clock]
    puts $dump "clock\t$name\t[get_property $clock period]\t[get_property $clock is_generated]"
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [sta::sta_to_db_inst [$pin instance]]
        if {[[$cell getMaster] isBlock]} continue
        set group [clock_group [[sta::sta_to_db_pin $pin] getNet]]
        puts $dump [join [list register $name $group [get_property $pin arrival_max_rise] \
            [get_property $pin arrival_min_rise] [get_full_name $pin]] \t]
    }
}

# shared trunk
source flow/scripts/clock_shared.tcl
foreach {clock shared where} [shared_trunk] {
    puts $dump "shared\t$clock\t$shared\t$where"
}

# sram clock pins and the registers that capture each read port
proc capture_registers {macro port} {
    global repeaters
    set found {}
    foreach iterm [$macro getITerms] {
        if {![string match ${port}_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        set nets [list [$iterm getNet]]
        while {[llength $nets] > 0} {
            set nets [lassign $nets net]
            foreach load [$net getITerms] {
                set cell [$load getInst]
                if {$cell eq $macro || ![$load isInputSignal]} continue
                set master [$cell getMaster]
                if {[$master isSequential]} {
                    dict set found [$cell getName] $cell
                } elseif {[dict exists $repeaters [$master getName]]} {
                    foreach output [$cell getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend nets [$output getNet]
                        }
                    }
                }
            }
        }
    }
    return [dict values $found]
}

foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    foreach iterm [$macro getITerms] {
        set port_name [[$iterm getMTerm] getName]
        if {![regexp {^([AB])_CLK$} $port_name -> port] || [$iterm getNet] eq "NULL"} continue
        set pin [sta::db_to_sta_pin $iterm]
        set pin_name [get_full_name $pin]
        clock_group [$iterm getNet]
        foreach clock [get_property $pin clocks] {
            puts $dump [join [list sram [get_name $clock] [get_property $pin arrival_max_rise] \
                [get_property $pin arrival_min_rise] $pin_name [get_property $pin slew_max] \
                [[$macro getMaster] getName]] \t]
        }
        foreach cell [capture_registers $macro $port] {
            puts $dump "capture\t$pin_name\t[get_full_name [sta::db_inst_to_sta $cell]]"
        }
    }
}

# registers that capture an input port or launch an output port
foreach port [all_inputs -no_clocks] {
    foreach pin [get_fanout -from $port -endpoints_only -trace_arcs enabled] {
        if {[$pin is_top_level_port]} continue
        puts $dump "port\t[get_full_name $port]\tinput\t[get_full_name [$pin instance]]"
    }
}
foreach port [all_outputs] {
    foreach pin [get_fanin -to $port -startpoints_only -trace_arcs enabled] {
        if {[$pin is_top_level_port]} continue
        puts $dump "port\t[get_full_name $port]\toutput\t[get_full_name [$pin instance]]"
    }
}

puts $dump "clock_nets\t$clock_drivers"
puts $dump end
close $dump
