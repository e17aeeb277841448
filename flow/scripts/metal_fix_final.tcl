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
