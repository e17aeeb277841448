set input $::env(NETLIST)
source $::env(FLOW_SCRIPTS)/open.tcl

set margin $::env(CORE_MARGIN)
set halo $::env(MACRO_HALO)
set window $::env(PIN_WINDOW)
set max_die_area $::env(MAX_DIE_AREA)

# macros by master
set bank_macros {}
set queue_macros {}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq [lindex $sram_macros 0]} {
        lappend bank_macros $inst
    } elseif {[$master getName] eq [lindex $sram_macros 1]} {
        lappend queue_macros $inst
    } else {
        set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
}
if {[llength $bank_macros] != 8 || [llength $queue_macros] != 4} {
    error "expected 8 bank and 4 queue macros, found [llength $bank_macros] and [llength $queue_macros]"
}

# Instances are ordered by the first index in their names (bank 0 to 7, queue 0 to 3).
proc by_index {insts} {
    set keyed {}
    foreach inst $insts {
        set name [$inst getName]
        if {![regexp {\[(\d+)} $name -> index]} {
            error "no index in macro instance $name"
        }
        lappend keyed [list $index $inst]
    }
    return [lmap pair [lsort -integer -index 0 $keyed] {lindex $pair 1}]
}
set bank_macros [by_index $bank_macros]
set queue_macros [by_index $queue_macros]

set bank_master [[lindex $bank_macros 0] getMaster]
set queue_master [[lindex $queue_macros 0] getMaster]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
set queue_width [expr {[$queue_master getWidth] / double($dbu)}]
set queue_height [expr {[$queue_master getHeight] / double($dbu)}]
set macro_area [expr {8 * $bank_width * $bank_height + 4 * $queue_width * $queue_height}]

# outline
# The die was frozen with the RTL, sized then for 60% starting utilization at a 4:1 aspect.
foreach lib [[ord::get_db] getLibs] {
    if {[set site_object [$lib findSite $site]] ne "NULL"} break
}
set site_width [expr {[$site_object getWidth] / double($dbu)}]
set row_height [expr {[$site_object getHeight] / double($dbu)}]
set die_width $::env(DIE_WIDTH)
set die_height $::env(DIE_HEIGHT)
set core_width [expr {$site_width * floor(($die_width - 2 * $margin) / $site_width + 1e-6)}]
set core_height [expr {$row_height * floor(($die_height - 2 * $margin) / $row_height + 1e-6)}]
set row_width [expr {2 * $queue_width + 4 * $bank_width + $window + 6 * $::env(MACRO_GAP_MIN)}]
if {$core_width < $row_width} {
    error "core of [format %.2f $core_width] um is narrower than a macro row of [format %.2f $row_width] um"
}
if {$die_width * $die_height > $max_die_area} {
    error "die of [format %.0f [expr {$die_width * $die_height}]] um2 is over $max_die_area um2"
}
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
    -site $site
source $::env(TECH_DIR)/tracks.tcl

set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# macro rows
# Each row runs west to east as queue, bank, bank, pin window, bank, bank, queue. The spare
# width is shared out between the six gaps, and the window takes its own width on top.
set fixed [expr {2 * $queue_width + 4 * $bank_width + $window}]
set gap [expr {($core_right - $core_left - $fixed) / 6.0}]
set rows [list \
    north [list [lindex $queue_macros 0] [lindex $bank_macros 0] [lindex $bank_macros 1] window \
               [lindex $bank_macros 2] [lindex $bank_macros 3] [lindex $queue_macros 1]] \
    south [list [lindex $queue_macros 2] [lindex $bank_macros 4] [lindex $bank_macros 5] window \
               [lindex $bank_macros 6] [lindex $bank_macros 7] [lindex $queue_macros 3]]]
foreach {row members} $rows {
    set x $core_left
    foreach member $members {
        if {$member eq "window"} {
            set window_${row} [list [expr {$x - $gap}] [expr {$x + $window + $gap}]]
            set x [expr {$x + $window + $gap}]
            continue
        }
        set width [expr {[[$member getMaster] getWidth] / double($dbu)}]
        set left [expr {$core_left + $site_width * floor(($x - $core_left) / $site_width)}]
        # north row R0 keeps its pins on the south edge, south row MX turns them north
        if {$row eq "north"} {
            set bottom [expr {$core_top - [[$member getMaster] getHeight] / double($dbu)}]
            set orient R0
        } else {
            set bottom $core_bottom
            set orient MX
        }
        set bottom [expr {0.005 * round($bottom / 0.005)}]
        place_macro -macro_name [$member getName] -location [list $left $bottom] -orientation $orient -exact
        $member setPlacementStatus FIRM
        set x [expr {$x + $width + $gap}]
    }
}

# halos
# Rows are cut around every macro, so no cell comes nearer than the halo to a macro edge.
cut_rows -halo_width_x $halo -halo_width_y $halo

# pins
# Update stream through the north window, planner and clock through the south one, control
# and test on the west edge. The east edge abuts nothing and gets no pins.
set north_region "top:[format %.2f [lindex $window_north 0]]-[format %.2f [lindex $window_north 1]]"
set south_region "bottom:[format %.2f [lindex $window_south 0]]-[format %.2f [lindex $window_south 1]]"
set south_macro_top [expr {$core_bottom + max($bank_height, $queue_height)}]
set north_macro_bottom [expr {$core_top - max($bank_height, $queue_height)}]
set west_region "left:[format %.2f [expr {$south_macro_top + $halo}]]-[format %.2f [expr {$north_macro_bottom - $halo}]]"

set update_pins [get_ports {upd_*}]
set planner_pins [get_ports {pl_*}]
set west_pins [get_ports {s_axi_* irq ctrl_phase rst_n ctrl_rst_n scan_*}]
set all_pins [get_ports *]
set placed [concat $update_pins $planner_pins $west_pins [get_ports clk]]
if {[llength $placed] != [llength $all_pins]} {
    error "[expr {[llength $all_pins] - [llength $placed]}] ports have no edge"
}

if {$::env(PIN_PLAN) eq ""} {
    set clock_x [expr {([lindex $window_south 0] + [lindex $window_south 1]) / 2.0}]
    place_pin -pin_name clk -layer $::env(PIN_LAYER_VERTICAL) -location [list $clock_x 0] -force_to_die_boundary

    set_io_pin_constraint -pin_names [lmap port $update_pins {get_full_name $port}] -region $north_region
    set_io_pin_constraint -pin_names [lmap port $planner_pins {get_full_name $port}] -region $south_region
    set_io_pin_constraint -pin_names [lmap port $west_pins {get_full_name $port}] -region $west_region
    place_pins -hor_layers $::env(PIN_LAYER_HORIZONTAL) -ver_layers $::env(PIN_LAYER_VERTICAL) \
        -exclude right:* -min_distance 2 -min_distance_in_tracks
} else {
    # The pin placer follows the netlist, so a changed netlist would move pins. A part that
    # is already in the SoC keeps every pin's layer, shape and place from its plan instead.
    source $::env(PIN_PLAN)
    set tech [[ord::get_db] getTech]
    foreach entry $pin_plan {
        lassign $entry name layer box status
        set term [$block findBTerm $name]
        if {$term eq "NULL"} {
            error "pin $name of $::env(PIN_PLAN) is not a port of the design"
        }
        foreach pin [$term getBPins] {
            odb::dbBPin_destroy $pin
        }
        set pin [odb::dbBPin_create $term]
        lassign [lmap value $box {expr {round($value * $dbu)}}] x1 y1 x2 y2
        odb::dbBox_create $pin [$tech findLayer $layer] $x1 $y1 $x2 $y2
        # the database keeps a DEF pin's FIXED as FIRM
        $pin setPlacementStatus [expr {$status eq "FIXED" ? "FIRM" : "PLACED"}]
    }
    if {[llength $pin_plan] != [llength [$block getBTerms]]} {
        error "[llength $pin_plan] pins in $::env(PIN_PLAN), but the design has [llength [$block getBTerms]] ports"
    }
    puts "floorplan: [llength $pin_plan] pins placed as in $::env(PIN_PLAN)"
}

# report
set stats [open $reports/floorplan.txt w]
puts $stats [format "cell_area_um2 %.1f" $cell_area]
puts $stats [format "macro_area_um2 %.1f" $macro_area]
puts $stats [format "die_um %.2f %.2f" $die_width $die_height]
puts $stats [format "die_area_um2 %.0f" [expr {$die_width * $die_height}]]
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
puts $stats [format "core_um %.2f %.2f" [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}]]
puts $stats [format "core_area_um2 %.0f" $core_area]
puts $stats [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $stats [format "macro_gap_um %.1f" $gap]
foreach inst [concat $bank_macros $queue_macros] {
    set box [$inst getBBox]
    puts $stats [format "macro %s %s %.2f %.2f %.2f %.2f" [$inst getName] [$inst getOrient] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
close $stats

write_db $::env(FLOW_DIR)/1_floorplan.odb
write_def $::env(FLOW_DIR)/1_floorplan.def
