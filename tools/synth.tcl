source $::env(TECH_DIR)/tech.tcl
set top $::env(DESIGN_TOP)
set out $::env(SYNTH_DIR)

set_thread_count $::env(SYNTH_THREADS)
set_flatten_separator "."

# technology
read_lef $tech_lef $cell_lef {*}$macro_lefs

# The clock gate wrapper instantiates its cell, and synthesis infers no other gates.
set barred [concat $dont_use_cells $not_mapped_cells]
foreach cell [list [lindex $tie_high 0] [lindex $tie_low 0] $clock_gate_cell] {
    set barred [lsearch -all -inline -not -exact $barred $cell]
}
read_liberty -dont_use $barred {*}$libs_slow
set_tie_cells -high $tie_high -low $tie_low

# Registers stay as written, so that the rtl check and equivalence pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Logic is optimized across module borders, but every cell is grouped under its module, so
# that the flat netlist names each cell by its place in the RTL.
set_keep_hierarchy -all -across

# design
foreach folder $::env(DESIGN_INCLUDES) {
    read_rtl -include $folder
}
read_rtl -top $top {*}$::env(DESIGN_FILES)
link_design $top
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SYNTH_SDC)

synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

write_netlist -flat -paths $out/$top.v
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 20 -group_path_count 5 > $out/paths.txt
report_memories > $out/memories.txt
