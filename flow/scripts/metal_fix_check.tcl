# Check of a round's joined wiring: the router's own rule check on the layout in which
# the branches are joined to their nets' old wires. Its faults are the round's: a fault
# of the route between a branch and old wires (held as special wiring, whose net the
# router's report leaves unnamed) may vanish in the join, and one that stays is found
# here. A fault marks the used spares and anchor pins near it, which the next round
# avoids.
source $::env(TECH_DIR)/tech.tcl
set out_dir $::env(FLOW_DIR)
set reports $out_dir/reports

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $out_dir/metal_fix.def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

detailed_route -check_only -output_drc $reports/metal_fix_joined_drc.rpt -verbose 0

set file [open $out_dir/metal_fix_faults.txt]
set lines [split [string trim [read $file]] "\n"]
close $file
set route_faults [lindex $lines 0]
set marked [dict create]
set file [open $out_dir/metal_fix_round_cells.txt]
set cells {}
foreach name [split [string trim [read $file]] "\n"] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "metal fix check: cell $name is not in the joined layout"
    }
    lappend cells $inst
}
close $file

set file [open $reports/metal_fix_joined_drc.rpt]
set text [read $file]
close $file
# A net cut back from a lost pin keeps the rest of a dead branch on the held layers, and
# a floating piece (metal_fix_floating_*) keeps such a rest with no pin at all; the
# checker marks each end of them that meets no pin as a dead end. Those are counted
# apart; any other marker is a fault.
set cut_nets [dict create]
if {[file exists $reports/metal_fix_cut_nets.txt]} {
    set file [open $reports/metal_fix_cut_nets.txt]
    foreach line [split [read $file] "\n"] {
        if {[regexp {^(\S+): cut,} $line -> name]} {
            dict set cut_nets $name 1
        }
    }
    close $file
}
set listed [regexp -all {violation type:} $text]
set faults 0
set dead_ends 0
set read 0
foreach {all type sources x1 y1 x2 y2} [regexp -all -inline \
        {violation type: ([^\n]*)\n\s*srcs:([^\n]*)\n\s*bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)} $text] {
    incr read
    set names [lmap source [regexp -all -inline {\S+} $sources] {regsub {^(net|inst):} $source {}}]
    if {[string trim $type] eq $::env(ROUTER_DEAD_END_MARKER) && [llength $names] == 1
            && ([dict exists $cut_nets [lindex $names 0]] || [string match metal_fix_floating_* [lindex $names 0]])} {
        incr dead_ends
        continue
    }
    incr faults
    set margin 3.0
    foreach inst $cells {
        set box [$inst getBBox]
        if {[$box xMin] / $dbu < $x2 + $margin && [$box xMax] / $dbu > $x1 - $margin
                && [$box yMin] / $dbu < $y2 + $margin && [$box yMax] / $dbu > $y1 - $margin} {
            dict set marked [$inst getName] 1
        }
    }
}
if {$read != $listed} {
    error "metal fix check: $listed markers in the router's report, $read of them read"
}
# Antenna rules: a long branch adds metal to the gates that it reaches, and the fix may
# add no diode, so a net over the limit marks the used spares and the anchor on it,
# which the next round avoids.
check_antennas -report_file $reports/metal_fix_joined_antennas.txt
set file [open $reports/metal_fix_joined_antennas.txt]
set antenna_nets [dict create]
set net ""
set pin ""
foreach line [split [read $file] "\n"] {
    if {[regexp {^Net: (\S+)} $line -> net]} continue
    if {[regexp {^\s*Pin:\s+(\S+)/} $line -> pin]} continue
    if {[string match *VIOLATED* $line]} {
        if {$net eq "" || $pin eq ""} {
            error "metal fix check: an antenna violation without its net and pin"
        }
        dict set antenna_nets $net 1
        # the used spares and the anchor on the net
        set on_net [dict create]
        foreach iterm [[$block findNet $net] getITerms] {
            dict set on_net [[$iterm getInst] getName] 1
        }
        foreach inst $cells {
            if {[dict exists $on_net [$inst getName]]} {
                dict set marked [$inst getName] 1
            }
        }
    }
}
close $file
incr faults [dict size $antenna_nets]
puts "metal fix check: $route_faults faults of the route, $faults in the joined wiring with\
    [dict size $antenna_nets] antenna violations, $dead_ends dead ends of kept wires"

set file [open $out_dir/metal_fix_faults.txt w]
puts $file $faults
foreach name [dict keys $marked] {
    puts $file $name
}
close $file
