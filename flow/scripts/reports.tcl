proc register_clock_pins {clock} {
    set pins {}
    foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro]} continue
        set master [get_property [get_lib_cells -of_objects $cell] name]
        if {[string match *slgcp* $master] || [string match RM_* $master]} continue
        lappend pins $pin
    }
    return $pins
}

proc arrival_spread {pins} {
    set late {}
    set early {}
    foreach pin $pins {
        lappend late [get_property $pin arrival_max_rise]
        lappend early [get_property $pin arrival_min_rise]
    }
    set mean [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
    set late [lsort -real $late]
    set early [lsort -real $early]
    return [list [llength $pins] [lindex $late 0] [lindex $late end] $mean [lindex $early 0] [lindex $early end]]
}

proc write_clock_report {file} {
    set out [open $file w]
    puts $out "slow corner late arrivals and fast corner early arrivals at register clock pins, ns"
    puts $out [format "%-10s %7s %8s %8s %8s %8s %8s %8s" clock sinks min max mean skew fast_min fast_max]
    foreach clock {clk ctrl_clk} {
        set pins [register_clock_pins $clock]
        lassign [arrival_spread $pins] count low high mean fast_low fast_high
        puts $out [format "%-10s %7d %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f" $clock $count $low $high $mean \
            [expr {$high - $low}] $fast_low $fast_high]
        set means($clock) $mean
    }

    # registers on port paths
    set ports [get_ports {upd_* pl_* s_axi_* irq ctrl_phase}]
    set inputs [filter_ports $ports input]
    set outputs [filter_ports $ports output]
    set port_cells [dict create]
    foreach pin [concat [get_fanout -from $inputs -endpoints_only] [get_fanin -to $outputs -startpoints_only]] {
        dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1
    }
    puts $out ""
    puts $out "port registers, deviation of the late arrival from their clock's mean, ns"
    puts $out [format "%-10s %7s %8s %8s" clock registers below above]
    foreach clock {clk ctrl_clk} {
        set below 0.0
        set above 0.0
        set count 0
        foreach pin [register_clock_pins $clock] {
            if {![dict exists $port_cells [get_full_name [get_cells -of_objects $pin]]]} continue
            set offset [expr {[get_property $pin arrival_max_rise] - $means($clock)}]
            set below [expr {min($below, $offset)}]
            set above [expr {max($above, $offset)}]
            incr count
        }
        puts $out [format "%-10s %7d %8.3f %8.3f" $clock $count $below $above]
    }

    # sram clocks against their capture registers
    puts $out ""
    puts $out "sram clock pins against the mean of their capture registers, slow corner late, ns"
    puts $out [format "%-45s %8s %8s %8s" macro sram captures lead]
    foreach macro [get_cells -hierarchical *u_macro] {
        set name [get_full_name $macro]
        set pin [get_pins -quiet $name/B_CLK]
        if {[llength $pin] == 0} {
            set pin [get_pins $name/A_CLK]
        }
        set captures [capture_mean [capture_registers [odb_instance $name]]]
        set arrival [get_property $pin arrival_max_rise]
        if {$captures eq ""} {
            puts $out [format "%-45s %8.3f %8s %8s" $name $arrival - -]
        } else {
            puts $out [format "%-45s %8.3f %8.3f %8.3f" $name $arrival $captures [expr {$captures - $arrival}]]
        }
    }
    close $out
}

proc filter_ports {ports direction} {
    set found {}
    foreach port $ports {
        if {[get_property $port direction] eq $direction} {
            lappend found $port
        }
    }
    return $found
}

proc odb_instance {name} {
    return [[ord::get_db_block] findInst $name]
}

proc clock_iterm {cell} {
    foreach iterm [$cell getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
            return $iterm
        }
    }
    return ""
}

proc late_arrival {cell iterm} {
    return [get_property [get_pins [$cell getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

# Read data of a macro is captured by registers in front of its pins, with at most
# buffers and inverters between.
proc capture_registers {macro} {
    set found {}
    foreach pin [$macro getITerms] {
        if {![string match *_DOUT* [[$pin getMTerm] getName]] || [$pin getNet] eq "NULL"} continue
        set nets [list [$pin getNet]]
        while {[llength $nets] > 0} {
            set nets [lassign $nets net]
            foreach load [$net getITerms] {
                set cell [$load getInst]
                if {$cell eq $macro || ![$load isInputSignal]} continue
                set master [$cell getMaster]
                if {[$master isSequential]} {
                    lappend found $cell
                } elseif {[regexp {_(buf|inv)_\d+$} [$master getName]]} {
                    foreach output [$cell getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend nets [$output getNet]
                        }
                    }
                }
            }
        }
    }
    return [lsort -unique $found]
}

proc capture_mean {cells} {
    if {[llength $cells] == 0} {
        return ""
    }
    set total 0.0
    foreach cell $cells {
        set total [expr {$total + [late_arrival $cell [clock_iterm $cell]]}]
    }
    return [expr {$total / [llength $cells]}]
}

proc write_cell_count {file} {
    set cells 0
    set fill 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
            incr fill
        } else {
            incr cells
        }
    }
    set out [open $file a]
    puts $out "cells $cells fill $fill"
    close $out
}
