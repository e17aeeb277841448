set ::clock_tree_built 1
set input $::env(FLOW_DIR)/10_eco.odb
source $::env(FLOW_SCRIPTS)/open.tcl
source $::env(FLOW_SCRIPTS)/reports.tcl
set_propagated_clock [all_clocks]

global_connect
check_placement -verbose

# final views
# The DEF and database are written ahead of extraction, which drops the router's patches.
write_db $::env(FLOW_DIR)/final.odb
write_def $::env(FLOW_DIR)/final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP}} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(FLOW_DIR)/final.v

# extracted timing
define_process_corner -ext_model_index 0 slow
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(FLOW_DIR)/final.spef
read_spef $::env(FLOW_DIR)/final.spef

# reports
write_clock_report $reports/final_clock.txt
report_worst_slack -max -digits 3 > $reports/final_slack.txt
report_tns -max -digits 3 >> $reports/final_slack.txt
report_worst_slack -min -digits 3 >> $reports/final_slack.txt
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 3 > $reports/final_paths.txt
report_checks -path_delay min -group_path_count 10 -digits 3 >> $reports/final_paths.txt
report_checks -path_delay max -through [get_pins -hierarchical */A_DOUT*] -group_path_count 5 -digits 3 \
    > $reports/final_loops.txt
report_checks -path_delay max -through [get_pins -hierarchical */B_DOUT*] -group_path_count 5 -digits 3 \
    >> $reports/final_loops.txt
report_checks -path_delay max -through [get_pins -hierarchical */B_ADDR*] -group_path_count 5 -digits 3 \
    >> $reports/final_loops.txt
report_checks -path_delay max -to [get_pins u_tile_lock.*/D] -group_path_count 5 -digits 3 >> $reports/final_loops.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_drv.txt
report_design_area > $reports/final_area.txt
write_cell_count $reports/final_area.txt
