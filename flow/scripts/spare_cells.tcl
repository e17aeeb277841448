set input $::env(FLOW_DIR)/5_scan_stitch.odb
source $::env(FLOW_SCRIPTS)/open.tcl

set db [ord::get_db]

# mix of one group
set mix {}
foreach {name count} $::env(SPARE_MIX) {
    if {$name ni $spare_cells} {
        error "spare cells: $name is not on the set-up's spare list"
    }
    lappend mix [$db findMaster $name] $count
}
foreach name [list [lindex $tie_low 0] [lindex $tie_high 0]] {
    if {$name ni $spare_cells} {
        error "spare cells: tie cell $name is not on the set-up's spare list"
    }
}
set tie_master(low) [$db findMaster [lindex $tie_low 0]]
set tie_pin(low) [lindex $tie_low 1]
set tie_master(high) [$db findMaster [lindex $tie_high 0]]
set tie_pin(high) [lindex $tie_high 1]

# channel between the macro rows, outside the halos
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set core [$block getCoreArea]
set left [$core xMin]
set right [$core xMax]
set bottom [$core yMin]
set top [$core yMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $sram_macros} continue
    set box [$inst getBBox]
    if {[$box yMin] + [$box yMax] < [$core yMin] + [$core yMax]} {
        set bottom [expr {max($bottom, [$box yMax] + $halo)}]
    } else {
        set top [expr {min($top, [$box yMin] - $halo)}]
    }
}

# region boxes
# Each box holds the middle of its region's cells, cut at the quantile on every side, so
# that a few cells pulled far away by their nets do not stretch it.
set quantile $::env(SPARE_REGION_QUANTILE)
set boxes {}
foreach {region pattern} $::env(SPARE_REGIONS) {
    set xs {}
    set ys {}
    foreach inst [$block getInsts] {
        if {![string match $pattern [$inst getName]]} continue
        set box [$inst getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $xs] == 0} {
        error "spare cells: no instance matches $pattern"
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set low [expr {int($quantile * ([llength $xs] - 1))}]
    set high [expr {[llength $xs] - 1 - $low}]
    lappend boxes $region [list [lindex $xs $low] [lindex $ys $low] [lindex $xs $high] [lindex $ys $high]]
}

# lattice
# One group at the center of every lattice cell, and in a region one more at each inner
# corner, which doubles the density there.
set pitch [expr {$::env(SPARE_PITCH) * $dbu}]
set columns [expr {max(1, round(double($right - $left) / $pitch))}]
set rows [expr {max(1, round(double($top - $bottom) / $pitch))}]
set step_x [expr {double($right - $left) / $columns}]
set step_y [expr {double($top - $bottom) / $rows}]
set points {}
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        lappend points [list channel [expr {round($left + ($column + 0.5) * $step_x)}] \
                            [expr {round($bottom + ($row + 0.5) * $step_y)}]]
    }
}
for {set row 1} {$row < $rows} {incr row} {
    for {set column 1} {$column < $columns} {incr column} {
        set x [expr {round($left + $column * $step_x)}]
        set y [expr {round($bottom + $row * $step_y)}]
        foreach {region box} $boxes {
            lassign $box x0 y0 x1 y1
            if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                lappend points [list $region $x $y]
                break
            }
        }
    }
}

# placed cells that a group must not cover
set fixed {}
foreach inst [$block getInsts] {
    if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
        lappend fixed [$inst getBBox]
    }
}

# The kit's Liberty allows a fanout of 8 on every output, tie cells included.
set tie_fanout 8

set report [open $reports/spare_cells.txt w]
set spares {}
foreach point $points {
    lassign $point region x y
    if {![info exists groups($region)]} {
        set groups($region) 0
    }
    set prefix [format "%s_%02d" $region $groups($region)]
    incr groups($region)

    # cells, each input on a tie cell
    # Active-low pins (RESET_B) are tied high, so that the spare flops stay out of reset, and
    # every other input is tied low, the flops' clock and scan enable too.
    set strip {}
    array set loads [list low $tie_fanout high $tie_fanout]
    array set ties {low 0 high 0}
    foreach {master number} $mix {
        set kind [regsub {^sg13g2_(.*)_\d+$} [$master getName] {\1}]
        if {[$master isSequential]} {
            set kind flop
        }
        for {set n 0} {$n < $number} {incr n} {
            set cell [odb::dbInst_create $block $master spare_${prefix}_${kind}_$n]
            foreach mterm [$master getMTerms] {
                if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ni {SIGNAL CLOCK}} continue
                set level [expr {[string match *_B [$mterm getName]] ? "high" : "low"}]
                if {$loads($level) == $tie_fanout} {
                    set name spare_tie_${prefix}_${level}_$ties($level)
                    set tie [odb::dbInst_create $block $tie_master($level) $name]
                    set net($level) [odb::dbNet_create $block ${name}_net]
                    [$tie findITerm $tie_pin($level)] connect $net($level)
                    lappend strip $tie
                    incr ties($level)
                    set loads($level) 0
                }
                [$cell findITerm [$mterm getName]] connect $net($level)
                incr loads($level)
            }
            lappend strip $cell
        }
    }

    # place the group side by side in the row under its point, and fix it
    set width 0
    foreach cell $strip {
        incr width [[$cell getMaster] getWidth]
    }
    set found ""
    foreach candidate [$block getRows] {
        set box [$candidate getBBox]
        set site_width [[$candidate getSite] getWidth]
        set start [expr {[$box xMin] + (($x - $width / 2 - [$box xMin]) / $site_width) * $site_width}]
        if {$y >= [$box yMin] && $y < [$box yMax] && $start >= [$box xMin] && $start + $width <= [$box xMax]} {
            set found $candidate
            break
        }
    }
    if {$found eq ""} {
        error "spare cells: no row holds group $prefix at ([expr {$x / $dbu}], [expr {$y / $dbu}])"
    }
    set row_y [[$found getBBox] yMin]
    foreach box $fixed {
        if {[$box xMin] < $start + $width && [$box xMax] > $start && [$box yMin] <= $row_y && [$box yMax] > $row_y} {
            error "spare cells: group $prefix would cover a fixed cell"
        }
    }
    set place $start
    foreach cell $strip {
        $cell setOrient [$found getOrient]
        $cell setLocation $place $row_y
        $cell setPlacementStatus LOCKED
        incr place [[$cell getMaster] getWidth]
        lappend spares $cell
    }
    puts $report [format "group %s region %s x %.1f y %.1f cells %d" $prefix $region \
                      [expr {double($start) / $dbu}] [expr {double($row_y) / $dbu}] [llength $strip]]
}

# supplies, before the cells are made dont_touch
global_connect

# The gates and tie cells are kept from repair and sizing. The flops stay free, because the
# tree builder stops on a dont_touch flop among its sinks, and a used spare flop is one.
foreach cell $spares {
    if {![[$cell getMaster] isSequential]} {
        $cell setDoNotTouch 1
    }
}

# totals by region and cell
set totals [dict create]
foreach cell $spares {
    regexp {^spare_(?:tie_)?([a-z]+)_} [$cell getName] -> region
    dict incr totals "$region [[$cell getMaster] getName]"
}
dict for {key total} $totals {
    puts $report "total $key $total"
}
puts $report "spare_cells [llength $spares] groups [llength $points]"
close $report
puts "spare cells: [llength $spares] in [llength $points] groups"

write_db $::env(FLOW_DIR)/5_spare_cells.odb
write_def $::env(FLOW_DIR)/5_spare_cells.def
