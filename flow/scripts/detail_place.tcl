set input $::env(FLOW_DIR)/5_spare_cells.odb
source $::env(FLOW_SCRIPTS)/open.tcl

set_routing_layers -signal $min_signal_layer-$max_signal_layer
foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# legalize the stitched placement first
detailed_placement
estimate_parasitics -placement

# repair
# -case_ports buffers scan_mode too, which the constraints hold constant.
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -case_ports
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PLACE)
detailed_placement
improve_placement
check_placement -verbose
estimate_parasitics -placement

# reports
report_worst_slack -max -digits 3 > $reports/place_slack.txt
report_tns -max -digits 3 >> $reports/place_slack.txt
report_worst_slack -min -digits 3 >> $reports/place_slack.txt
foreach group {clk ctrl_clk asynchronous} {
    set worst [get_property [find_timing_paths -path_group $group -path_delay max -group_path_count 1] slack]
    set total 0.0
    set failing 0
    foreach path [find_timing_paths -path_group $group -path_delay max -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max 0] {
        set total [expr {$total + [get_property $path slack]}]
        incr failing
    }
    set stats [open $reports/place_slack.txt a]
    puts $stats [format "%s wns %.3f tns %.3f failing %d" $group $worst $total $failing]
    close $stats
}
report_checks -path_delay max -path_group clk -group_path_count 10 -fields {fanout cap slew} -digits 3 \
    > $reports/place_paths.txt
report_checks -path_delay max -path_group ctrl_clk -group_path_count 5 -fields {fanout cap slew} -digits 3 \
    >> $reports/place_paths.txt
report_checks -path_delay max -path_group asynchronous -group_path_count 3 -digits 3 >> $reports/place_paths.txt

# sram reads, queue pop loop, lock loop
report_checks -path_delay max -through [get_pins -hierarchical */A_DOUT*] -group_path_count 5 -digits 3 \
    > $reports/place_loops.txt
report_checks -path_delay max -through [get_pins -hierarchical */B_DOUT*] -group_path_count 5 -digits 3 \
    >> $reports/place_loops.txt
report_checks -path_delay max -through [get_pins -hierarchical */B_ADDR*] -group_path_count 5 -digits 3 \
    >> $reports/place_loops.txt
report_checks -path_delay max -to [get_pins u_tile_lock.*/D] -group_path_count 5 -digits 3 \
    >> $reports/place_loops.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_drv.txt
report_design_area > $reports/place_area.txt

write_db $::env(FLOW_DIR)/6_place.odb
write_def $::env(FLOW_DIR)/6_place.def
