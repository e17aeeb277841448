set ::clock_tree_built 1
source $::env(TECH_DIR)/tech.tcl
set out_dir $::env(FLOW_DIR)
set reports $out_dir/reports

# corners
define_corners slow fast
foreach lib $libs_slow {
    read_liberty -corner slow $lib
}
foreach lib $libs_fast {
    read_liberty -corner fast $lib
}

# the spliced layout
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $out_dir/metal_fix.def
set block [ord::get_db_block]

# A floating piece (metal_fix_floating_N, from the N-th FLOAT entry of the cut wires) was
# held as special wiring while the changed nets were routed. It goes back onto the net
# that it came from, with the shapes that the cut left, and is joined to the net's new
# route by a via that the cut took away from under it (JOIN), where the route's metal
# covers the via's place on the layer below. A piece that no such via joins stops the
# stage: metal that reaches no pin can't be extracted.
proc route_cover {net layer x y} {
    set iterator [odb::new_dbWireShapeItr]
    set shape [odb::new_dbShape]
    odb::dbWireShapeItr_begin $iterator [$net getWire]
    set cover {}
    while {[odb::dbWireShapeItr_next $iterator $shape]} {
        if {![odb::dbShape_isVia $shape] && [[odb::dbShape_getTechLayer $shape] getName] eq $layer
            && [odb::dbShape_xMin $shape] <= $x && $x <= [odb::dbShape_xMax $shape]
            && [odb::dbShape_yMin $shape] <= $y && $y <= [odb::dbShape_yMax $shape]} {
            set cover [list [odb::dbShape_xMin $shape] [odb::dbShape_yMin $shape] \
                [odb::dbShape_xMax $shape] [odb::dbShape_yMax $shape]]
            break
        }
    }
    odb::delete_dbWireShapeItr $iterator
    odb::delete_dbShape $shape
    return $cover
}
set pieces [lsort [lmap net [$block getNets] {
    expr {[string match metal_fix_floating_* [$net getName]] ? [$net getName] : [continue]}}]]
if {[llength $pieces]} {
    set tech [[ord::get_db] getTech]
    set file [open $out_dir/metal_fix_cut_wires.txt]
    set count 0
    set encoder ""
    set skipping 0
    foreach line [split [read $file] "\n"] {
        set fields [split $line " "]
        set key [lindex $fields 0]
        if {$skipping} {
            set skipping [expr {$key ne "END"}]
            continue
        }
        switch -- $key {
            NET {
                set skipping 1
            }
            FLOAT {
                set piece [$block findNet metal_fix_floating_$count]
                set net [$block findNet [lindex $fields 1]]
                if {$piece eq "NULL" || $net eq "NULL" || [$net getWire] eq "NULL"} {
                    error "metal fix: floating piece $count of [lindex $fields 1] has no routed net to go back to"
                }
                incr count
                odb::dbNet_destroy $piece
                set join {}
            }
            JOIN {
                # read before the encoder takes the net's wire
                set via [$tech findVia [lindex $fields 1]]
                lassign [lrange $fields 2 3] x y
                if {$encoder ne "" || $via eq "NULL"} {
                    error "metal fix: unread line in the cut wires: $line"
                }
                if {![llength $join]} {
                    set cover [route_cover $net [[$via getBottomLayer] getName] $x $y]
                    if {[llength $cover]} {
                        set join [list $via $x $y $cover]
                    }
                }
            }
            PATH {
                if {$encoder eq ""} {
                    if {![llength $join]} {
                        error "metal fix: the new route of [$net getName] passes under no via of its kept wires"
                    }
                    # The via's enclosure below is filled out to the route's shape under
                    # it, so that the two leave no notch where one is wider.
                    lassign $join via x y cover
                    lassign $cover x1 y1 x2 y2
                    foreach box [$via getBoxes] {
                        if {[$box getTechLayer] eq [$via getBottomLayer]} {
                            set x1 [expr {min($x1, $x + [$box xMin])}]
                            set y1 [expr {min($y1, $y + [$box yMin])}]
                            set x2 [expr {max($x2, $x + [$box xMax])}]
                            set y2 [expr {max($y2, $y + [$box yMax])}]
                        }
                    }
                    set encoder [odb::new_dbWireEncoder]
                    $encoder append [$net getWire]
                    $encoder newPath [$via getBottomLayer] ROUTED
                    $encoder addPoint $x $y
                    $encoder addRect [expr {$x1 - $x}] [expr {$y1 - $y}] [expr {$x2 - $x}] [expr {$y2 - $y}]
                    $encoder newPath [$via getBottomLayer] ROUTED
                    $encoder addPoint $x $y
                    $encoder addTechVia $via
                    puts "metal fix: [$net getName] joined to its kept wires by [$via getName] at $x $y,\
                        its enclosure filled out to $x1 $y1 $x2 $y2"
                }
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
    if {$encoder ne "" || $skipping || $count != [llength $pieces]} {
        error "metal fix: [llength $pieces] floating pieces, $count put back on their nets"
    }
}

read_sdc $::env(FLOW_SDC)
source $::env(TECH_DIR)/rc.tcl
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
source $::env(FLOW_SCRIPTS)/reports.tcl

# checks of the joined wiring
global_connect
check_placement -verbose
detailed_route -check_only -output_drc $reports/metal_fix_final_drc.rpt -verbose 1
source $::env(ROUTER_WIRING_HOOK)
check_antennas -report_file $reports/metal_fix_antennas.txt
set file [open $reports/metal_fix_antennas.txt]
set antenna_faults [regexp -all {VIOLATED} [read $file]]
close $file
puts "metal fix: $antenna_faults antenna violations"
if {$antenna_faults} {
    error "metal fix: $antenna_faults antenna violations in the joined wiring"
}

# final views
write_db $out_dir/final.odb
write_def $out_dir/final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP}} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $out_dir/final.v

# extracted timing
define_process_corner -ext_model_index 0 slow
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out_dir/final.spef
read_spef $out_dir/final.spef

# reports
write_clock_report $reports/final_clock.txt
report_worst_slack -max -digits 3 > $reports/final_slack.txt
report_tns -max -digits 3 >> $reports/final_slack.txt
report_worst_slack -min -digits 3 >> $reports/final_slack.txt
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 3 > $reports/final_paths.txt
report_checks -path_delay min -group_path_count 10 -digits 3 >> $reports/final_paths.txt
set patch_cells [get_cells spare_*]
report_checks -path_delay max -through $patch_cells -group_path_count 10 -digits 3 > $reports/metal_fix_paths.txt
report_checks -path_delay min -through $patch_cells -group_path_count 10 -digits 3 >> $reports/metal_fix_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_drv.txt
report_design_area > $reports/final_area.txt
write_cell_count $reports/final_area.txt
