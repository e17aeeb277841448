source $::env(TECH_DIR)/tech.tcl
set top $::env(DESIGN_TOP)
set out $::env(HANDOFF_DIR)

read_db $::env(FLOW_DIR)/final.odb

# abstract
# The plain abstract leaves gaps between merged shapes on Metal1 to Metal5, so the
# whole outline is blocked on every layer that the block uses. The supply straps are
# opened on TopMetal2 afterwards, by abstract_supply.py.
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_BLOCKED_LEF)

# netlists
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP}} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $out/$top.v
write_verilog -include_pwr_gnd -remove_cells $physical $out/${top}_pg.v

# cut resistances
# The flow's wire estimates have overwritten the cuts' resistance in the database, and the
# extraction rules hold none, so each cut layer takes its value from the kit's LEF again.
set lef [open $tech_lef]
set text [read $lef]
close $lef
foreach layer [[ord::get_db_tech] getLayers] {
    set name [$layer getName]
    if {[$layer getType] eq "CUT" && [regexp "\nLAYER $name\\s(.*?)\nEND $name" $text -> body]
        && [regexp -line {^\s*RESISTANCE\s+([\d.]+)} $body -> ohms]} {
        $layer setResistance $ohms
    }
}

# extraction
define_process_corner -ext_model_index 0 typ
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/${top}_typ_1p20V_25C.spef
