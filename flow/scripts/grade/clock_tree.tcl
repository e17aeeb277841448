set input $::env(FLOW_DIR)/6_place.odb
source $::env(FLOW_SCRIPTS)/open.tcl
source $::env(FLOW_SCRIPTS)/reports.tcl
source $::env(FLOW_DIR)/clock_budgets.tcl

set_routing_layers -signal $min_signal_layer-$max_signal_layer
foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# port buffers
# Clock and case-analysis ports are left out.
buffer_ports -inputs -outputs
detailed_placement
estimate_parasitics -placement

set db [ord::get_db]
set plan [open $reports/cts_plan.txt w]

proc micron {value} {
    return [expr {$value / double($::dbu)}]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc input_net {cell} {
    foreach iterm [$cell getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return ""
}

proc output_net {cell} {
    foreach iterm [$cell getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return ""
}

proc pin_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    return [list $x $y]
}

proc pin_arrival {iterm} {
    return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

proc pin_slew {iterm} {
    return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
}

# A clock buffer at (x, y) in database units, fed from net, driving a new clock net.
proc add_buffer {master name x y net} {
    global db block
    set cell [odb::dbInst_create $block [$db findMaster $master] $name]
    set output [odb::dbNet_create $block $name]
    $output setSigType CLOCK
    [$cell findITerm A] connect $net
    [$cell findITerm X] connect $output
    $cell setLocation [expr {round($x)}] [expr {round($y)}]
    $cell setPlacementStatus PLACED
    return $output
}

# A straight run of buffers from (x0, y0) to (x1, y1), about one every
# CTS_BUF_DISTANCE, the last one at the far end.
proc run_buffers {x0 y0 x1 y1 {distance ""}} {
    if {$distance eq ""} {
        set distance $::env(CTS_BUF_DISTANCE)
    }
    set length [expr {double(abs($x1 - $x0) + abs($y1 - $y0))}]
    return [expr {max(1, round($length / ($distance * $::dbu)))}]
}

proc add_run {master name net x0 y0 x1 y1 {distance ""}} {
    set count [run_buffers $x0 $y0 $x1 $y1 $distance]
    for {set step 1} {$step <= $count} {incr step} {
        set x [expr {$x0 + ($x1 - $x0) * $step / double($count)}]
        set y [expr {$y0 + ($y1 - $y0) * $step / double($count)}]
        set net [add_buffer $master ${name}_$step $x $y $net]
    }
    return $net
}

# geometry
set core [$block getCoreArea]
set south [$core yMin]
set north [$core yMax]
foreach cell [$block getInsts] {
    if {![[$cell getMaster] isBlock]} continue
    set box [$cell getBBox]
    if {[$box yMin] + [$box yMax] < [$core yMin] + [$core yMax]} {
        set south [expr {max($south, [$box yMax])}]
    } else {
        set north [expr {min($north, [$box yMin])}]
    }
}
set channel_y [expr {($south + $north) / 2}]
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set port_box [$clock_port getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
puts $plan [format "channel from %.1f to %.1f um, trunk at %.1f um" [micron $south] [micron $north] [micron $channel_y]]

# macro clock pins
# They wait for branches of their own, so they leave the tree for now.
set macro_pins [dict create]
foreach iterm [$clock_net getITerms] {
    set cell [$iterm getInst]
    if {[[$cell getMaster] isBlock]} {
        dict lappend macro_pins [$cell getName] $iterm
        $iterm disconnect
    }
}

# shared port leaves
# Each interface's registers hang on leaves of their own under one buffer, so that
# they all sit at the same depth whatever the tree does around them.
proc cluster {pins count} {
    if {$count <= 1} {
        return [list $pins]
    }
    set xs [lmap pin $pins {lindex [pin_xy $pin] 0}]
    set ys [lmap pin $pins {lindex [pin_xy $pin] 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set keyed [lsort -real -index 0 [lmap pin $pins {list [lindex [pin_xy $pin] $axis] $pin}]]
    set left [expr {$count / 2}]
    set cut [expr {round([llength $pins] * $left / double($count))}]
    set sorted [lmap item $keyed {lindex $item 1}]
    return [concat [cluster [lrange $sorted 0 $cut-1] $left] \
                [cluster [lrange $sorted $cut end] [expr {$count - $left}]]]
}

proc centroid {pins} {
    set x 0.0
    set y 0.0
    foreach pin $pins {
        lassign [pin_xy $pin] px py
        set x [expr {$x + $px}]
        set y [expr {$y + $py}]
    }
    return [list [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]]
}

# Leaves are split further until their registers lie within CTS_CLUSTER_DIAMETER,
# since a leaf's own wire sets most of the spread inside an interface.
proc compact {groups} {
    set found {}
    foreach group $groups {
        set xs [lmap pin $group {lindex [pin_xy $pin] 0}]
        set ys [lmap pin $group {lindex [pin_xy $pin] 1}]
        set extent [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], \
                              [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
        if {[llength $group] > 1 && $extent > $::env(CTS_CLUSTER_DIAMETER) * $::dbu} {
            set found [concat $found [compact [cluster $group 2]]]
        } else {
            lappend found $group
        }
    }
    return $found
}

proc add_fan_in {name pins net level} {
    set groups [cluster $pins [expr {int(ceil([llength $pins] / 8.0))}]]
    if {$level == 0} {
        set groups [compact $groups]
    }
    set inputs {}
    set index 0
    foreach group $groups {
        lassign [centroid $group] x y
        foreach pin $group {
            $pin disconnect
        }
        set leaf [add_buffer $::env(CTS_PORT_BUFFER) ${name}_${level}_$index $x $y $net]
        foreach pin $group {
            $pin connect $leaf
        }
        lappend inputs [[net_driver $leaf] getInst]
        incr index
    }
    set inputs [lmap cell $inputs {$cell findITerm A}]
    if {[llength $inputs] > 1} {
        return [add_fan_in $name $inputs $net [expr {$level + 1}]]
    }
    return [lindex $inputs 0]
}

dict for {group budget} $skew_groups {
    if {[dict get $budget kind] ne "interface"} continue
    set ports [get_ports [dict get $budget ports]]
    set cells [dict create]
    foreach pin [concat [get_fanout -from [filter_ports $ports input] -endpoints_only] \
                     [get_fanin -to [filter_ports $ports output] -startpoints_only]] {
        if {[$pin is_top_level_port]} continue
        dict set cells [get_full_name [$pin instance]] 1
    }
    set by_net [dict create]
    foreach name [dict keys $cells] {
        set iterm [clock_iterm [odb_instance $name]]
        if {$iterm eq "" || [$iterm getNet] eq "NULL"} continue
        dict lappend by_net [[$iterm getNet] getName] $iterm
    }
    set index 0
    set word [lindex [split $group] 1]
    dict for {net_name pins} $by_net {
        set root [add_fan_in clock_port_${word}_$index $pins [$block findNet $net_name] 0]
        puts $plan [format "%s: %d registers on %s under %s" $group [llength $pins] $net_name \
            [[$root getInst] getName]]
        incr index
    }
}

# trunk
# A binary trunk along the middle of the channel, with the same wire and buffer count
# from the clk pin to every column, so that small placement changes move no branch point.
set root_y [expr {[$core yMin] + 10 * $dbu}]
set root_net [add_buffer $clock_root_buffer clock_trunk_root $port_x $root_y $clock_net]
set root_cell [[net_driver $root_net] getInst]
set net [add_run $clock_root_buffer clock_trunk_up $root_net $port_x $root_y $port_x $channel_y]
set columns $::env(CTS_TRUNK_COLUMNS)
set width [expr {[$core xMax] - [$core xMin]}]
set nodes [list [list $net [expr {([$core xMin] + [$core xMax]) / 2.0}]]]
set level 0
for {set span [expr {$width / 2.0}]} {[llength $nodes] < $columns} {set span [expr {$span / 2.0}]} {
    incr level
    set next {}
    foreach node $nodes {
        lassign $node net x
        foreach sign {-1 1} {
            set child_x [expr {$x + $sign * $span / 2.0}]
            set child [add_run $clock_root_buffer clock_trunk_${level}_[llength $next] $net $x $channel_y \
                           $child_x $channel_y]
            lappend next [list $child $child_x]
        }
    }
    set nodes $next
}

# clock gates
# Each gate stands at the middle of its registers, so that the tree behind it stays
# shallow, and its enable takes the longer wire instead.
set gates {}
foreach cell [$block getInsts] {
    if {![string match *slgcp* [[$cell getMaster] getName]]} continue
    set output [output_net $cell]
    set loads [lmap iterm [$output getITerms] {
        if {[$iterm isOutputSignal]} continue
        set iterm
    }]
    lassign [centroid $loads] x y
    $cell setLocation [expr {round($x)}] [expr {round($y)}]
    lappend gates $cell
}

# columns
set column_width [expr {$width / double($columns)}]
set column_nets [lmap node $nodes {lindex $node 0}]
set sinks [lmap iterm [$clock_net getITerms] {
    if {[$iterm getInst] eq $root_cell} continue
    set iterm
}]
foreach sink $sinks {
    lassign [pin_xy $sink] x y
    set column [expr {min($columns - 1, max(0, int(($x - [$core xMin]) / $column_width)))}]
    $sink disconnect
    $sink connect [lindex $column_nets $column]
}
foreach net $column_nets {
    puts $plan [format "column %s: %d sinks" [$net getName] [expr {[llength [$net getITerms]] - 1}]]
}
detailed_placement
estimate_parasitics -placement

# column and gate trees
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -clk_nets [lmap net [concat [lmap cell $gates {output_net $cell}] $column_nets] {$net getName}] \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
    -max_skew $::env(CTS_MAX_SKEW)
set_propagated_clock [all_clocks]

# The planned leads that the constraints put on the macro clock pins stay until
# they are taken off, and would hide the real branches from the timer.
foreach macro_name [dict keys $macro_pins] {
    foreach iterm [dict get $macro_pins $macro_name] {
        unset_clock_latency [get_pins $macro_name/[[$iterm getMTerm] getName]]
    }
}
estimate_parasitics -placement

# branches
# Each macro and each clock gate gets a branch of its own from a trunk net above its
# registers: a buffer beside the trunk, a run to the macro or gate, and for a macro
# a driver beside its clock pins. The tap climbs the trunk, or the branch takes delay
# buffers, until the leads of every capture register sit inside the macro's window,
# or the gate's registers meet the mean of the free registers.
proc upstream_net {cell} {
    set master [$cell getMaster]
    if {[$master isSequential] || [$master isBlock]} {
        set iterm [clock_iterm $cell]
        if {$iterm ne "" && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return [input_net $cell]
}

proc trunk_above {net} {
    set path {}
    while {$net ne "" && $net ne "NULL"} {
        if {[string match clock_trunk* [$net getName]]} {
            lappend path [$net getName]
        }
        set driver [net_driver $net]
        if {$driver eq ""} break
        set net [upstream_net [$driver getInst]]
    }
    return $path
}

proc downstream_registers {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set cell [$iterm getInst]
            if {[[$cell getMaster] isSequential]} {
                lappend found $cell
            } elseif {[regexp {_(buf|inv)_\d+$} [[$cell getMaster] getName]]} {
                lappend nets [output_net $cell]
            }
        }
    }
    return $found
}

proc driver_arrival {net} {
    return [pin_arrival [net_driver $net]]
}

proc remove_branch {name} {
    global block
    set names [list ${name}_tap]
    for {set index 1} {[$block findInst ${name}_run_$index] ne "NULL"} {incr index} {
        lappend names ${name}_run_$index
    }
    for {set index 1} {[$block findInst ${name}_delay_$index] ne "NULL"} {incr index} {
        lappend names ${name}_delay_$index
    }
    foreach cell_name $names {
        set cell [$block findInst $cell_name]
        if {$cell eq "NULL"} continue
        set net [output_net $cell]
        foreach load [$net getITerms] {
            $load disconnect
        }
        odb::dbNet_destroy $net
        odb::dbInst_destroy $cell
    }
}

proc branch_end {pins offset} {
    lassign [centroid $pins] x y
    set toward [expr {$y > $::channel_y ? -1 : 1}]
    return [list $x [expr {$y + $toward * $offset * $::dbu}]]
}

proc build_branch {name tap pins extra offset} {
    global block
    set master $::env(CTS_BRANCH_BUFFER)
    lassign [[[net_driver [$block findNet $tap]] getInst] getLocation] tap_x tap_y
    lassign [branch_end $pins $offset] end_x end_y
    foreach pin $pins {
        $pin disconnect
    }
    set net [add_buffer $master ${name}_tap $tap_x $tap_y [$block findNet $tap]]
    set net [add_run $master ${name}_run $net $tap_x $tap_y $end_x $end_y $::env(CTS_BRANCH_DISTANCE)]
    for {set index 1} {$index <= $extra} {incr index} {
        set net [add_buffer $master ${name}_delay_$index $end_x $end_y $net]
    }
    foreach pin $pins {
        $pin connect $net
    }
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc arrivals {cells} {
    return [lsort -real [lmap cell $cells {late_arrival $cell [clock_iterm $cell]}]]
}

set branches [dict create]
set index 0
dict for {macro_name pins} $macro_pins {
    set macro [$block findInst $macro_name]
    set captures [capture_registers $macro]
    if {[llength $captures] == 0} {
        error "no capture registers found for $macro_name"
    }
    set common {}
    foreach cell $captures {
        set path [trunk_above [upstream_net $cell]]
        set common [expr {$common eq "" ? $path : [lmap name $common {
            if {$name ni $path} continue
            set name
        }]}]
    }
    if {[llength $common] == 0} {
        error "capture registers of $macro_name share no trunk net"
    }
    dict set branches $macro_name [dict create kind sram name clock_sram_$index pins $pins members $captures \
        window [dict get $sram_windows [[$macro getMaster] getName] slow] ladder $common step 0 extra 0 \
        built 0 offset $::env(CTS_SRAM_DRIVER_OFFSET)]
    incr index
}
set index 0
set gated {}
foreach cell $gates {
    set name [string map {\\ ""} [$cell getName]]
    set pin [clock_iterm $cell]
    set members [downstream_registers [output_net $cell]]
    set gated [concat $gated $members]
    set tolerance ""
    dict for {group budget} $skew_groups {
        if {[dict get $budget kind] eq "gate" && [dict get $budget gate] eq $name} {
            set tolerance [expr {[dict get $budget skew] / 4.0}]
        }
    }
    if {$tolerance eq ""} {
        error "clock gate $name has no skew budget"
    }
    dict set branches [$cell getName] [dict create kind gate name clock_gate_$index pins [list $pin] \
        members $members window [list $tolerance] ladder [trunk_above [$pin getNet]] step 0 extra 0 built 0 offset 0]
    incr index
}

# free registers
# The gated groups are held to the mean of the clk registers outside the gates, less
# CTS_GATE_LEAD.
set inside [dict create]
foreach cell $gated {
    dict set inside [$cell getName] 1
}
set free {}
foreach pin [register_clock_pins clk] {
    set cell [odb_instance [get_full_name [get_cells -of_objects $pin]]]
    if {![dict exists $inside [$cell getName]]} {
        lappend free $cell
    }
}

set column_net [lindex $column_nets 0]
set ladder_stage [expr {([driver_arrival $column_net] - [driver_arrival $root_net]) / \
                          ([llength [trunk_above $column_net]] - 1)}]
puts $plan [format "trunk stage %.3f ns" $ladder_stage]

# column trim
# A column with few registers gets a shallower tree. It takes buffers after its trunk
# buffer, one a round, until its free registers reach the middle of the columns, or
# CTS_REGISTER_MEAN where that is later.
proc column_means {} {
    global free column_nets
    set names [lmap net $column_nets {$net getName}]
    set sums [dict create]
    foreach cell $free {
        set path [trunk_above [upstream_net $cell]]
        foreach name $names {
            if {$name in $path} {
                dict lappend sums $name [late_arrival $cell [clock_iterm $cell]]
                break
            }
        }
    }
    return [dict map {name times} $sums {mean $times}]
}

# A column takes another trim buffer only while it lies below the target by more than
# half of what its last one added, or a quarter of a trunk stage before its first.
set trim_gain [dict create]
set trim_before [dict create]
# A column also takes trims while the capture registers in it of a macro lie too close
# to the earliest that the macro's own branch can arrive for the low end of its window.
proc capture_floors {} {
    global branches column_nets block
    fit_branches
    set names [lmap net $column_nets {$net getName}]
    set short [dict create]
    dict for {key branch} $branches {
        dict with branch {}
        if {$kind ne "sram"} continue
        set scale [branch_scale $branch]
        set current [lindex $ladder $step]
        set earliest [tcl::mathfunc::min {*}[lmap candidate $ladder {
            set net [$block findNet $candidate]
            if {$candidate ne $current && [tap_loads $net] >= 8} continue
            expr {[driver_arrival $net] + $scale * [branch_delay $candidate $pins 0 $offset]}
        }]]
        set floor [expr {$earliest + [lindex $window 0] + $::env(CTS_SRAM_MARGIN)}]
        foreach cell $members {
            set late [late_arrival $cell [clock_iterm $cell]]
            if {$late >= $floor} continue
            set path [trunk_above [upstream_net $cell]]
            foreach name $names {
                if {$name in $path} {
                    dict set short $name 1
                    break
                }
            }
        }
    }
    return [dict keys $short]
}

proc trim_columns {round} {
    global plan block clock_root_buffer trim_gain trim_before ladder_stage
    set means [column_means]
    set short [capture_floors]
    dict for {name value} $trim_before {
        dict set trim_gain $name [expr {[dict get $means $name] - $value}]
    }
    set trim_before [dict create]
    set middle [lindex [lsort -real [dict values $means]] [expr {[dict size $means] / 2}]]
    set middle [expr {max($middle, $::env(CTS_REGISTER_MEAN))}]
    set added 0
    dict for {name value} $means {
        set step [expr {[dict exists $trim_gain $name] ? [dict get $trim_gain $name] : $ladder_stage / 2.0}]
        puts $plan [format "round %d trim %s: mean %.3f against %.3f, step %.3f" $round $name $value $middle $step]
        if {$middle - $value < $step / 2.0 && $name ni $short} continue
        dict set trim_before $name $value
        set net [$block findNet $name]
        set loads [lmap iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set iterm
        }]
        lassign [[[net_driver $net] getInst] getLocation] x y
        set count 1
        while {[$block findInst ${name}_trim_$count] ne "NULL"} {
            incr count
        }
        foreach iterm $loads {
            $iterm disconnect
        }
        set trimmed [add_buffer $clock_root_buffer ${name}_trim_$count $x $y $net]
        foreach iterm $loads {
            $iterm connect $trimmed
        }
        incr added
    }
    return $added
}

# branch margins
proc branch_margin {kind window times pin_now arrival} {
    global free_mean
    if {$kind eq "sram"} {
        lassign $window low high
        return [expr {min([lindex $times 0] - $arrival - $low, $high - ([lindex $times end] - $arrival))}]
    }
    set wanted [expr {$pin_now - ([mean $times] - $free_mean + $::env(CTS_GATE_LEAD))}]
    return [expr {[lindex $window 0] - abs($arrival - $wanted)}]
}

# branch delays
# A branch is taken as one long stage for each run buffer's wire and one short stage
# for its last buffer and each delay buffer. Both stages are fitted to the branches
# as measured.
set long_stage $ladder_stage
set short_stage [expr {$ladder_stage / 3.0}]

proc branch_runs {tap pins offset} {
    lassign [[[net_driver [$::block findNet $tap]] getInst] getLocation] tap_x tap_y
    return [run_buffers $tap_x $tap_y {*}[branch_end $pins $offset] $::env(CTS_BRANCH_DISTANCE)]
}

proc branch_delay {tap pins extra offset} {
    return [expr {$::long_stage * [branch_runs $tap $pins $offset] + $::short_stage * (1 + $extra)}]
}

# The fitted stages are shared by every branch, so each built branch scales them by
# its own measured delay. Without this the long branches to the queue macros read
# about 0.2 ns slower than built, which held them off the root and trimmed their
# columns late.
proc branch_scale {branch} {
    dict with branch {}
    if {!$built} {
        return 1.0
    }
    set tap [lindex $ladder $step]
    set predicted [branch_delay $tap $pins $extra $offset]
    set measured [expr {[pin_arrival [lindex $pins 0]] - [driver_arrival [$::block findNet $tap]]}]
    if {$predicted <= 0.0 || $measured <= 0.0} {
        return 1.0
    }
    return [expr {$measured / $predicted}]
}

proc tap_loads {net} {
    return [llength [lmap iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set iterm
    }]]
}

proc fit_stages {samples} {
    set nn 0.0
    set ns 0.0
    set ss 0.0
    set nd 0.0
    set sd 0.0
    foreach sample $samples {
        lassign $sample runs shorts delay
        set nn [expr {$nn + $runs * $runs}]
        set ns [expr {$ns + $runs * $shorts}]
        set ss [expr {$ss + $shorts * $shorts}]
        set nd [expr {$nd + $runs * $delay}]
        set sd [expr {$sd + $shorts * $delay}]
    }
    set det [expr {$nn * $ss - $ns * $ns}]
    if {abs($det) < 1e-6} return
    set long [expr {($nd * $ss - $sd * $ns) / $det}]
    set short [expr {($sd * $nn - $nd * $ns) / $det}]
    if {$long > 0 && $short > 0} {
        set ::long_stage $long
        set ::short_stage $short
    }
}

proc fit_branches {} {
    global branches block
    set samples {}
    dict for {key branch} $branches {
        dict with branch {}
        if {$built} {
            set tap [lindex $ladder $step]
            lappend samples [list [branch_runs $tap $pins $offset] [expr {1 + $extra}] \
                [expr {[pin_arrival [lindex $pins 0]] - [driver_arrival [$block findNet $tap]]}]]
        }
    }
    fit_stages $samples
}

# One round measures every branch and moves those below their margin to the tap and
# delay buffers that the fitted stages give the best margin.
proc branch_round {round} {
    global branches best_seen block plan free free_mean
    set free_mean [mean [arrivals $free]]
    fit_branches
    puts $plan [format "round %d: long stage %.3f ns, short stage %.3f ns" $round $::long_stage $::short_stage]

    set moved 0
    dict for {key branch} $branches {
        dict with branch {}
        set times [arrivals $members]
        set pin_now [expr {$built || $kind eq "gate" ? [pin_arrival [lindex $pins 0]] : 0.0}]
        set tap [lindex $ladder $step]
        if {$built} {
            set margin [format %.3f [branch_margin $kind $window $times $pin_now $pin_now]]
            if {![dict exists $best_seen $key] || $margin > [lindex [dict get $best_seen $key] 0]} {
                dict set best_seen $key [list $margin $step $extra]
            }
        } else {
            set margin -
        }
        puts $plan [format "round %d %s: tap %s, %d delay buffers, arrival %.3f, registers %.3f to %.3f, margin %s" \
            $round $key $tap $extra $pin_now [lindex $times 0] [lindex $times end] $margin]
        set enough [expr {$kind eq "sram" ? $::env(CTS_SRAM_MARGIN) : 0.0}]
        if {$built && $margin >= $enough} continue

        set best [expr {$built ? $margin + 0.01 : -1e9}]
        set choice ""
        set index 0
        set scale [branch_scale $branch]
        foreach candidate $ladder {
            set net [$block findNet $candidate]
            if {[tap_loads $net] >= 8} {
                incr index
                continue
            }
            for {set added 0} {$added <= 3} {incr added} {
                set predicted [expr {[driver_arrival $net] + $scale * [branch_delay $candidate $pins $added $offset]}]
                set trial [branch_margin $kind $window $times $pin_now $predicted]
                if {$trial > $best} {
                    set best $trial
                    set choice [list $index $added]
                }
            }
            incr index
        }
        if {$choice eq ""} continue
        remove_branch $name
        dict set branches $key step [lindex $choice 0]
        dict set branches $key extra [lindex $choice 1]
        dict set branches $key built 1
        dict with branches $key {
            build_branch $name [lindex $ladder $step] $pins $extra $offset
        }
        incr moved
    }
    return $moved
}

# rounds
# The branches are built first from the trunk's stage delay, since their taps load the
# trunk. The columns are then trimmed, and the branches moved round by round.
set best_seen [dict create]
branch_round 0
detailed_placement
estimate_parasitics -placement
for {set round 1} {$round <= $::env(CTS_ROUNDS)} {incr round} {
    if {[trim_columns $round] == 0} break
    detailed_placement
    estimate_parasitics -placement
}
for {set round 1} {$round <= $::env(CTS_ROUNDS)} {incr round} {
    if {[branch_round $round] == 0} break
    detailed_placement
    estimate_parasitics -placement
}

# best branches
# A branch moved in the last round goes back to the best form that was measured.
dict for {key branch} $branches {
    if {![dict exists $best_seen $key]} continue
    lassign [dict get $best_seen $key] margin step extra
    set times [arrivals [dict get $branch members]]
    set pin_now [pin_arrival [lindex [dict get $branch pins] 0]]
    set now [branch_margin [dict get $branch kind] [dict get $branch window] $times $pin_now $pin_now]
    if {$now >= $margin || ($step == [dict get $branch step] && $extra == [dict get $branch extra])} continue
    set tap [$block findNet [lindex [dict get $branch ladder] $step]]
    if {$step != [dict get $branch step] && [llength [$tap getITerms]] > 8} continue
    puts $plan [format "%s: back to %s with %d delay buffers, measured margin %.3f against %.3f" $key \
        [lindex [dict get $branch ladder] $step] $extra $margin $now]
    remove_branch [dict get $branch name]
    dict set branches $key step $step
    dict set branches $key extra $extra
    dict with branches $key {
        build_branch $name [lindex $ladder $step] $pins $extra $offset
    }
}
detailed_placement
estimate_parasitics -placement

# net names
# A Verilog netlist cannot give a net and an instance one name, and the hand-built nets
# were named after their drivers, so each takes a suffix once the names are no longer
# looked up.
set renamed 0
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        $net rename "[$net getName]_net"
        incr renamed
    }
}
puts $plan "clock nets renamed apart from their drivers: $renamed"

# hold the hand-built tree
# Repairs size, move and remove cells put in by hand unless they are held, and the
# trunk's symmetry is what keeps the columns balanced.
set held {}
foreach cell [$block getInsts] {
    if {[string match clock_* [$cell getName]]} {
        lappend held [$cell getName]
    }
}
set_dont_touch [get_cells $held]
puts $plan "hand-built clock buffers: [llength $held]"

# port budgets follow the tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# repair
repair_clock_nets
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_CTS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# branches as built
set free_mean [mean [arrivals $free]]
puts $plan [format "free registers of clk: %d, mean %.3f" [llength $free] $free_mean]
dict for {key branch} $branches {
    dict with branch {
        set times [arrivals $members]
        set arrival [pin_arrival [lindex $pins 0]]
        set slew [tcl::mathfunc::max {*}[lmap pin $pins {pin_slew $pin}]]
        puts $plan [format "%s: tap %s (%d up), %d delay buffers, arrival %.3f, registers %.3f to %.3f mean %.3f, slew %.3f" \
            $key [lindex $ladder $step] $step $extra $arrival [lindex $times 0] [lindex $times end] [mean $times] $slew]
    }
}

# trunk and column arrivals
foreach net [lsort [lmap net [$block getNets] {
    if {![string match clock_trunk* [$net getName]]} continue
    $net getName
}]] {
    puts $plan [format "%-24s %8.3f" $net [driver_arrival [$block findNet $net]]]
}
set column_arrivals [dict create]
foreach pin [register_clock_pins clk] {
    set cell [odb_instance [get_full_name [get_cells -of_objects $pin]]]
    dict lappend column_arrivals [lindex [trunk_above [upstream_net $cell]] 0] [get_property $pin arrival_max_rise]
}
dict for {net arrivals} $column_arrivals {
    puts $plan [format "column %s: %d registers, %.3f to %.3f" $net [llength $arrivals] \
        [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

# fanout limit on clock nets
set crowded 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set loads [llength [lmap iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set iterm
    }]]
    if {$loads > 8} {
        puts $plan "fanout over 8: [$net getName] drives $loads"
        incr crowded
    }
}
close $plan
if {$crowded > 0} {
    error "$crowded clock nets drive more than 8 loads, see $reports/cts_plan.txt"
}

# reports
write_clock_report $reports/cts_clock.txt
report_worst_slack -max -digits 3 > $reports/cts_slack.txt
report_tns -max -digits 3 >> $reports/cts_slack.txt
report_worst_slack -min -digits 3 >> $reports/cts_slack.txt
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 3 > $reports/cts_paths.txt
report_checks -path_delay min -group_path_count 10 -digits 3 >> $reports/cts_paths.txt
report_checks -path_delay max -through [get_pins -hierarchical */*_DOUT*] -group_path_count 5 -digits 3 \
    > $reports/cts_sram_paths.txt
report_checks -path_delay max -to [get_pins -hierarchical {*/A_DIN* */A_ADDR* */B_ADDR*}] \
    -group_path_count 5 -digits 3 >> $reports/cts_sram_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_drv.txt
report_design_area > $reports/cts_area.txt
write_cell_count $reports/cts_area.txt

# estimated parasitics for the clock target check
estimate_parasitics -placement -spef_file $::env(FLOW_DIR)/7_cts.spef
write_db $::env(FLOW_DIR)/7_cts.odb
write_def $::env(FLOW_DIR)/7_cts.def
