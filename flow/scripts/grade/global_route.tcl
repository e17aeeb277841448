set ::clock_tree_built 1
set input $::env(FLOW_DIR)/7_cts.odb
source $::env(FLOW_SCRIPTS)/open.tcl
source $::env(FLOW_SCRIPTS)/reports.tcl
set_propagated_clock [all_clocks]

set_routing_layers -signal $min_signal_layer-$max_signal_layer
foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# route
global_route -congestion_report_file $reports/global_route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 3 > $reports/global_route_slack.txt
report_tns -max -digits 3 >> $reports/global_route_slack.txt
report_worst_slack -min -digits 3 >> $reports/global_route_slack.txt

# repair on routed estimates
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_GLOBAL_ROUTE)
# No hold repair here. The estimate puts up to half as much capacitance again on the
# tree's nets with the non-default rule as extraction finds, so the planner port
# registers are clocked about 0.3 ns late and their input paths would get delay that
# sign-off does not need. The post-route stage repairs hold on the extracted wires.
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# antennas
repair_antennas [lindex $antenna_cell 0] -ratio_margin $::env(ANTENNA_MARGIN)
check_placement -verbose
check_antennas -report_file $reports/global_route_antennas.txt

# reports
set stats [open $reports/global_route_slack.txt a]
puts $stats "after repair"
close $stats
report_worst_slack -max -digits 3 >> $reports/global_route_slack.txt
report_tns -max -digits 3 >> $reports/global_route_slack.txt
report_worst_slack -min -digits 3 >> $reports/global_route_slack.txt
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 3 > $reports/global_route_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 3 >> $reports/global_route_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/global_route_drv.txt
report_design_area > $reports/global_route_area.txt
write_cell_count $reports/global_route_area.txt

write_db $::env(FLOW_DIR)/8_global_route.odb
write_def $::env(FLOW_DIR)/8_global_route.def
