source $::env(TECH_DIR)/tech.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]

# signal pins by edge
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set box [$bterm getBBox]
    if {[$box yMax] >= [$die yMax]} {
        lappend span(north) [$box xMin] [$box xMax]
    } elseif {[$box yMin] <= [$die yMin]} {
        lappend span(south) [$box xMin] [$box xMax]
    } elseif {[$box xMin] <= [$die xMin]} {
        lappend span(west) [$box yMin] [$box yMax]
    } else {
        lappend span(east) [$box yMin] [$box yMax]
    }
}

# Rulers, labels and highlights need the GUI, which an offscreen session lacks, so each
# pin window is marked by a TopMetal2 shape on a net made for the picture. The
# database is never written.
set net [odb::dbNet_create $block pin_window_marks]
$net setSpecial
set marks [odb::dbSWire_create $net ROUTED]
set layer [[ord::get_db_tech] findLayer TopMetal2]
set depth [expr {60 * $dbu}]
foreach side [array names span] {
    set low [tcl::mathfunc::min {*}$span($side)]
    set high [tcl::mathfunc::max {*}$span($side)]
    switch $side {
        north {
            set mark [list $low [expr {[$die yMax] - $depth}] $high [$die yMax]]
        }
        south {
            set mark [list $low [$die yMin] $high [expr {[$die yMin] + $depth}]]
        }
        west {
            set mark [list [$die xMin] $low [expr {[$die xMin] + $depth}] $high]
        }
        east {
            set mark [list [expr {[$die xMax] - $depth}] $low [$die xMax] $high]
        }
    }
    odb::dbSBox_create $marks $layer {*}$mark STRIPE
}

# macros, halos and pins, with signal wires and the supply grid hidden
set margin 40
set area [list -$margin -$margin [expr {[$die xMax] / double($dbu) + $margin}] \
    [expr {[$die yMax] / double($dbu) + $margin}]]
set width 800
if {[info exists ::env(IMAGE_WIDTH)]} {
    set width $::env(IMAGE_WIDTH)
}
save_image -width $width -area $area \
    -display_option [list "Shape Types/Routing/Segments" false] \
    -display_option [list "Shape Types/Routing/Vias" false] \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Names false} $::env(IMAGE)
