source flow/scripts/floorplan.tcl

# pins of the 125 MHz part
# The grade takes the place of the 125 MHz part, so every signal pin gets the layer, shape
# and place that it has in that part's floorplan.
set plan [open $::env(PIN_PLAN_DEF)]
set text [read $plan]
close $plan
if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> section]} {
    error "no pins in $::env(PIN_PLAN_DEF)"
}
set tech [[ord::get_db] getTech]
set moved 0
foreach entry [split $section ";"] {
    if {[string trim $entry] eq ""} continue
    if {![regexp {^\s*-\s+(\S+)\s.*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N\s*$} \
              $entry -> name layer x1 y1 x2 y2 status x y]} {
        error "pin not understood in $::env(PIN_PLAN_DEF): [string trim $entry]"
    }
    set term [$block findBTerm $name]
    if {$term eq "NULL"} {
        error "pin $name of $::env(PIN_PLAN_DEF) is not a port of the design"
    }
    foreach pin [$term getBPins] {
        odb::dbBPin_destroy $pin
    }
    set pin [odb::dbBPin_create $term]
    odb::dbBox_create $pin [$tech findLayer $layer] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
    # the database keeps a DEF pin's FIXED as FIRM
    $pin setPlacementStatus [expr {$status eq "FIXED" ? "FIRM" : "PLACED"}]
    incr moved
}
set ports [llength [$block getBTerms]]
if {$moved != $ports} {
    error "$moved pins taken from $::env(PIN_PLAN_DEF), but the design has $ports ports"
}
puts "floorplan: $moved pins placed as in $::env(PIN_PLAN_DEF)"

write_db $::env(FLOW_DIR)/1_floorplan.odb
write_def $::env(FLOW_DIR)/1_floorplan.def
