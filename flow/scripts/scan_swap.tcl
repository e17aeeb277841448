set input $::env(FLOW_DIR)/1_floorplan.odb
source $::env(FLOW_SCRIPTS)/open.tcl

# Each flop is rebuilt as its scan twin under the same name, with the same nets on the
# pins that both have. SCE joins scan_en now, SCD stays open until the chains are stitched.
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
foreach inst [$block getInsts] {
    set plain [[$inst getMaster] getName]
    if {![info exists scan_twin($plain)]} continue
    set twin [$db findMaster $scan_twin($plain)]
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SCE] connect $scan_enable
    incr swapped
}

set left 0
foreach inst [$block getInsts] {
    if {[info exists scan_twin([[$inst getMaster] getName])]} {
        incr left
    }
}
if {$left > 0} {
    error "$left flops have no scan twin in place"
}

set stats [open $reports/scan_swap.txt w]
puts $stats "scan_flops $swapped"
close $stats
puts "scan swap: $swapped flops"

write_db $::env(FLOW_DIR)/2_scan_swap.odb
write_def $::env(FLOW_DIR)/2_scan_swap.def
