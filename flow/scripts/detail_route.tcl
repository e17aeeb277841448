set ::clock_tree_built 1
set input $::env(FLOW_DIR)/8_global_route.odb
source $::env(FLOW_SCRIPTS)/open.tcl
source $::env(FLOW_SCRIPTS)/reports.tcl
set_propagated_clock [all_clocks]

set_routing_layers -signal $min_signal_layer-$max_signal_layer
foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# route
detailed_route -output_drc $reports/route_drc_first.rpt \
    -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer -verbose 1

# repair on extracted wires
# Estimates before routing put less capacitance on long nets than extraction does, so
# the limits are checked again on the routed wires. Every net of a changed or moved cell
# loses its wires and is routed again.
define_process_corner -ext_model_index 0 slow
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(FLOW_DIR)/9_route_first.spef
read_spef $::env(FLOW_DIR)/9_route_first.spef
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_drv_first.txt

proc signature {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
}

set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [signature $inst]
}
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
detailed_placement
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [signature $inst]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "nets routed again: [dict size $touched]"
global_route -end_incremental

# fill
# Plain fill cells only, since the kit's decap cells break rule M1.b.
filler_placement $fill_cells
global_connect
check_placement -verbose

detailed_route -output_drc $reports/route_drc.rpt \
    -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer -verbose 1

# antennas
# The diodes were placed for the global routes, and the detailed routes can differ, so
# the routed wires are checked and repaired for up to three rounds.
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas [lindex $antenna_cell 0] -ratio_margin $::env(ANTENNA_MARGIN)
    detailed_route -output_drc $reports/route_drc.rpt \
        -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer -verbose 1
}
check_antennas -report_file $reports/route_antennas.txt
report_design_area > $reports/route_area.txt
write_cell_count $reports/route_area.txt

write_db $::env(FLOW_DIR)/9_route.odb
write_def $::env(FLOW_DIR)/9_route.def
