source $::env(TECH_DIR)/tech.tcl

# corners
define_corners slow fast
foreach lib $libs_slow {
    read_liberty -corner slow $lib
}
foreach lib $libs_fast {
    read_liberty -corner fast $lib
}

# design
if {[file extension $input] eq ".odb"} {
    read_db $input
} else {
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $macro_lefs {
        read_lef $lef
    }
    read_verilog $input
    link_design $::env(DESIGN_TOP)
}

# constraints
read_sdc $::env(FLOW_SDC)
source $::env(TECH_DIR)/rc.tcl
set_dont_use [concat $dont_use_cells $clock_gate_cell]

# The functional mode holds scan_en at 0. The flow frees it, so that the scan
# enable tree is buffered and the chains get hold repair in the same session.
unset_case_analysis [get_ports scan_en]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(FLOW_DIR)/reports
file mkdir $reports
