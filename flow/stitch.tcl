source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] repair_hold.tcl]
set ::clock_tree_built 1
open_checkpoint 10_cts.odb

# The database keeps no wire model, so the clock wires are estimated on M5 again, as in the tree stage.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# port behind a pin's net, through buffers, inverters and clock gates
# Returns the port name and the number of inversions, or an empty list.
proc source_port {net} {
    set inversions 0
    for {set step 0} {$step < 64} {incr step} {
        if {$net eq "NULL"} {
            return {}
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list [$bterm getName] $inversions]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return {}
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master kind]} {
            if {$kind in {INV CKINV}} {
                incr inversions
            }
            set net [[$inst findITerm A] getNet]
        } else {
            return {}
        }
    }
    return {}
}

# scan flip-flops by clock
set domains [dict create clk {} pclk {}]
set clock_of_net [dict create]
set unclocked {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
        lappend unclocked [$inst getName]
        continue
    }
    set key [$net getName]
    if {![dict exists $clock_of_net $key]} {
        dict set clock_of_net $key [lindex [source_port $net] 0]
    }
    set clock [dict get $clock_of_net $key]
    if {![dict exists $domains $clock]} {
        lappend unclocked [$inst getName]
        continue
    }
    set box [$inst getBBox]
    dict lappend domains $clock [list $inst \
        [expr {0.5 * ([$box xMin] + [$box xMax]) / $dbu}] [expr {0.5 * ([$box yMin] + [$box yMax]) / $dbu}] $key]
}
if {[llength $unclocked]} {
    error "stitch: [llength $unclocked] scan flip-flops reached by neither clk nor pclk, first [lindex $unclocked 0]"
}

# every scan enable on scan_enable
set wrong_enable {}
foreach entry [concat [dict get $domains clk] [dict get $domains pclk]] {
    set inst [lindex $entry 0]
    if {[source_port [[$inst findITerm SE] getNet]] ne {scan_enable 0}} {
        lappend wrong_enable [$inst getName]
    }
}
if {[llength $wrong_enable]} {
    error "stitch: [llength $wrong_enable] SE pins not driven by scan_enable, first [lindex $wrong_enable 0]"
}

# clock arrival of every register
# The port budgets refer to the mean arrival of each clock, so the constraints are read again once the
# tree has its wire load.
read_sdc [file join $root constraints flow.sdc]
estimate_parasitics -placement

set arrival [dict create]
set clock_mean [dict create]
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    set sums [dict create slow 0.0 fast 0.0]
    dict for {pin corners} $pins {
        set name [[[sta::sta_to_db_pin $pin] getInst] getName]
        foreach corner {slow fast} {
            if {![dict exists $corners $corner]} {
                error "stitch: no $corner clock arrival at $name"
            }
            set value [expr {1e12 * [dict get $corners $corner]}]
            dict set arrival $name $corner $value
            dict set sums $corner [expr {[dict get $sums $corner] + $value}]
        }
    }
    dict for {corner sum} $sums {
        dict set clock_mean $clock $corner [expr {$sum / [dict size $pins]}]
    }
}
set missing {}
foreach entry [concat [dict get $domains clk] [dict get $domains pclk]] {
    if {![dict exists $arrival [[lindex $entry 0] getName]]} {
        lappend missing [[lindex $entry 0] getName]
    }
}
if {[llength $missing]} {
    error "stitch: [llength $missing] scan flip-flops without a clock arrival, first [lindex $missing 0]"
}
foreach clock {clk pclk} {
    puts [format "stitch: %s mean register arrival %.1f ps slow, %.1f ps fast" $clock \
        [dict get $clock_mean $clock slow] [dict get $clock_mean $clock fast]]
}

# serpentine order
# The leaves are cut into an even number of lanes by height, run west to east and back, so that a chain
# starts and ends at the west edge where the scan pins are. The lane height balances the lane length
# against the zigzag inside a lane, for which a third of the lane height is taken per link.
proc serpentine {points} {
    set xs [lsort -real [lmap point $points {lindex $point 1}]]
    set ys [lsort -real [lmap point $points {lindex $point 2}]]
    set width [expr {max([lindex $xs end] - [lindex $xs 0], 1.0)}]
    set height [expr {max([lindex $ys end] - [lindex $ys 0], 1.0)}]
    set lane_height [expr {sqrt(3.0 * $width * $height / [llength $points])}]
    set lanes [expr {max(2, 2 * int(round($height / $lane_height / 2.0)))}]
    set ordered {}
    set sorted [lsort -real -index 2 $points]
    set count [llength $sorted]
    for {set lane 0} {$lane < $lanes} {incr lane} {
        set part [lrange $sorted [expr {$lane * $count / $lanes}] [expr {($lane + 1) * $count / $lanes - 1}]]
        if {$lane % 2} {
            lappend ordered {*}[lsort -real -decreasing -index 1 $part]
        } else {
            lappend ordered {*}[lsort -real -increasing -index 1 $part]
        }
    }
    return $ordered
}

# cells of a leaf by nearest neighbour from a point
proc nearest_path {cells x y} {
    set path {}
    while {[llength $cells]} {
        set best 0
        set best_distance 1e30
        set index 0
        foreach cell $cells {
            set distance [expr {abs([lindex $cell 1] - $x) + abs([lindex $cell 2] - $y)}]
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set cell [lindex $cells $best]
        lappend path $cell
        lassign $cell - x y
        set cells [lreplace $cells $best $best]
    }
    return $path
}

proc centroid {cells} {
    set count [llength $cells]
    list [expr {[tcl::mathop::+ {*}[lmap cell $cells {lindex $cell 1}]] / $count}] \
        [expr {[tcl::mathop::+ {*}[lmap cell $cells {lindex $cell 2}]] / $count}]
}

# order within a chain
# The cells are grouped by the net on their clock pin, a leaf of the tree. The leaves follow the
# serpentine of their centroids and the cells of a leaf follow each other by nearest neighbour, so that
# a link crosses to another leaf only where the chain moves on.
# The last cell drives scan_out, and the port register check holds its clock arrival near the mean of its
# clock. The chain therefore ends on the cell nearest to scan_out among those within end_tolerance of
# that mean at SS, or else on the cell closest to the mean, and the rest of its leaf goes just ahead of
# it. The tolerance leaves most of the margin to the changes that later stages make to the tree.
# A synchronizer's first stage may sit inside a chain but must not end one, because its output would
# then reach a port.
set end_tolerance 10.0

# leaf order by clock arrival
# A link whose capture register is clocked later than its launch register needs hold cells; one clocked no
# later needs none. At stitching without a margin (run 21), links of 0 to 2 ps later capture at FF failed
# hold in 50 of 6,392 cases, of 2 to 5 ps in 50 of 142, and of more than 5 ps in 92 of 139; every link
# inside a leaf held. Shift runs at 100 MHz, so a longer link costs no setup. The serpentine order of the
# leaves is therefore improved by moving single leaves and swapping pairs, against a cost of the distance
# between leaf centroids plus leaf_penalty um for each link into a leaf whose mean arrival at FF is more
# than leaf_skew ps after that of the leaf before (the first leaf: after the clock mean, at which scan_in
# is launched). The penalty is about the width of one leaf, so a leaf moves about one neighbour away to
# spare a hold cell, not across the chain.
set leaf_penalty 15.0
set leaf_skew 2.0

proc leaf_cost {order places arrivals first_place first_arrival last_place last_arrival} {
    global leaf_penalty leaf_skew
    set cost 0.0
    set place $first_place
    set time $first_arrival
    foreach leaf [concat $order [list ""]] {
        if {$leaf eq ""} {
            if {$last_place eq ""} break
            set next_place $last_place
            set next_time $last_arrival
        } else {
            set next_place [dict get $places $leaf]
            set next_time [dict get $arrivals $leaf]
        }
        set cost [expr {$cost + abs([lindex $next_place 0] - [lindex $place 0]) + abs([lindex $next_place 1] - [lindex $place 1])}]
        if {$next_time - $time > $leaf_skew} {
            set cost [expr {$cost + $leaf_penalty}]
        }
        set place $next_place
        set time $next_time
    }
    return $cost
}

proc arrival_order {leaves groups clock start end_leaf} {
    global arrival clock_mean
    if {[llength $leaves] < 2} {
        return $leaves
    }
    set places [dict create]
    set arrivals [dict create]
    foreach leaf [concat $leaves [expr {$end_leaf eq "" ? {} : [list $end_leaf]}]] {
        set members [dict get $groups $leaf]
        dict set places $leaf [centroid $members]
        set sum 0.0
        foreach member $members {
            set sum [expr {$sum + [dict get $arrival [[lindex $member 0] getName] fast]}]
        }
        dict set arrivals $leaf [expr {$sum / [llength $members]}]
    }
    set last_place [expr {$end_leaf eq "" ? "" : [dict get $places $end_leaf]}]
    set last_arrival [expr {$end_leaf eq "" ? "" : [dict get $arrivals $end_leaf]}]
    set first_arrival [dict get $clock_mean $clock fast]
    set order $leaves
    set best [leaf_cost $order $places $arrivals $start $first_arrival $last_place $last_arrival]
    set count [llength $order]
    for {set pass 0} {$pass < 20} {incr pass} {
        set improved 0
        for {set from 0} {$from < $count} {incr from} {
            for {set to 0} {$to < $count} {incr to} {
                if {$to == $from} continue
                # move the leaf at from to to, then swap the two
                set leaf [lindex $order $from]
                set moved [linsert [lreplace $order $from $from] $to $leaf]
                set swapped [lreplace [lreplace $order $from $from [lindex $order $to]] $to $to $leaf]
                foreach candidate [list $moved $swapped] {
                    set cost [leaf_cost $candidate $places $arrivals $start $first_arrival $last_place $last_arrival]
                    if {$cost < $best - 1e-6} {
                        set order $candidate
                        set best $cost
                        set improved 1
                    }
                }
            }
        }
        if {!$improved} break
    }
    return $order
}

proc order_chain {cells clock start finish} {
    global arrival clock_mean end_tolerance
    set mean [dict get $clock_mean $clock slow]
    lassign $finish finish_x finish_y
    set end ""
    set end_distance 1e30
    set closest ""
    set closest_offset 1e30
    foreach cell $cells {
        lassign $cell inst x y
        if {[string match *first_stage* [$inst getName]]} continue
        set offset [expr {abs([dict get $arrival [$inst getName] slow] - $mean)}]
        set distance [expr {abs($x - $finish_x) + abs($y - $finish_y)}]
        if {$offset <= $end_tolerance && $distance < $end_distance} {
            set end $cell
            set end_distance $distance
        }
        if {$offset < $closest_offset} {
            set closest $cell
            set closest_offset $offset
        }
    }
    if {$closest eq ""} {
        error "stitch: a chain holds first stages only"
    }
    if {$end eq ""} {
        set end $closest
    }

    set groups [dict create]
    foreach cell $cells {
        if {$cell ne $end} {
            dict lappend groups [lindex $cell 3] $cell
        }
    }
    set end_leaf [lindex $end 3]
    set entries {}
    dict for {leaf members} $groups {
        if {$leaf ne $end_leaf} {
            lappend entries [list $leaf {*}[centroid $members]]
        }
    }
    set leaves {}
    if {[llength $entries]} {
        set leaves [lmap entry [serpentine $entries] {lindex $entry 0}]
    }
    set leaves [arrival_order $leaves $groups $clock $start [expr {[dict exists $groups $end_leaf] ? $end_leaf : ""}]]
    if {[dict exists $groups $end_leaf]} {
        lappend leaves $end_leaf
    }

    set ordered {}
    lassign $start x y
    foreach leaf $leaves {
        set path [nearest_path [dict get $groups $leaf] $x $y]
        lappend ordered {*}$path
        lassign [lindex $path end] - x y
    }
    lappend ordered $end
    return $ordered
}

proc pin_centre {name} {
    global block dbu
    set box [[$block findBTerm $name] getBBox]
    list [expr {0.5 * ([$box xMin] + [$box xMax]) / $dbu}] [expr {0.5 * ([$box yMin] + [$box yMax]) / $dbu}]
}

# chains
# The clk leaves are taken by the height of their centroid and their cells cut into 16 bands of equal
# count, the lowest band for the southmost scan_in pin. A leaf on the border of two bands is shared by
# their chains. pclk has one chain of its own.
set leaf_cells [dict create]
foreach cell [dict get $domains clk] {
    dict lappend leaf_cells [lindex $cell 3] $cell
}
set leaf_heights {}
dict for {leaf cells} $leaf_cells {
    lappend leaf_heights [list $leaf [lindex [centroid $cells] 1]]
}
set clk_cells {}
foreach entry [lsort -real -index 1 $leaf_heights] {
    lappend clk_cells {*}[lsort -real -index 2 [dict get $leaf_cells [lindex $entry 0]]]
}
puts "stitch: [dict size $leaf_cells] clk leaves"

set clk_count [llength $clk_cells]
set pin_heights {}
for {set chain 0} {$chain < 16} {incr chain} {
    set box [[$block findBTerm "scan_in\[$chain\]"] getBBox]
    lappend pin_heights [list $chain [$box yMin]]
}
set chains [dict create]
set band 0
foreach entry [lsort -integer -index 1 $pin_heights] {
    set chain [lindex $entry 0]
    set cells [lrange $clk_cells [expr {$band * $clk_count / 16}] [expr {($band + 1) * $clk_count / 16 - 1}]]
    dict set chains $chain [list clk [order_chain $cells clk [pin_centre "scan_in\[$chain\]"] \
        [pin_centre "scan_out\[$chain\]"]]]
    incr band
}
dict set chains 16 [list pclk [order_chain [dict get $domains pclk] pclk [pin_centre "scan_in\[16\]"] \
    [pin_centre "scan_out\[16\]"]]]
set chains [dict create {*}[lsort -integer -stride 2 -index 0 $chains]]

# net of an output pin, made if the pin is open
proc output_net {iterm name} {
    global block
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $iterm connect $net
    }
    return $net
}

# a port's inner net, behind its port buffer if there is one
proc port_side {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        return NULL
    }
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[string match BUF* [$master getName]]} {
            set inst [$iterm getInst]
            if {[$bterm getIoType] eq "INPUT"} {
                return [output_net [$inst findITerm Y] "[$bterm getName]_buffered"]
            } else {
                return [list input [$inst findITerm A]]
            }
        }
    }
    return $net
}

# earlier chains
# Every SI and the inner side of every scan_out are freed first. scan_out is tied low in a database that
# was never stitched. A net left without a load is removed with whatever drove it for the chains alone:
# buffers and inverters on a link, the tie cell on scan_out, or the QN net of a flip-flop. Port buffers
# and nets that still have a load are kept.
proc scan_out_load {chain} {
    global block
    set port [$block findBTerm "scan_out\[$chain\]"]
    set side [port_side $port]
    if {[llength $side] == 2} {
        return [lindex $side 1]
    }
    return $port
}

proc driven_by_port {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return 1
        }
    }
    return 0
}

set removed [dict create nets 0 ties 0 buffers 0]
proc release {name} {
    global block removed
    set net [$block findNet $name]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} return
        set driver ""
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} return
            set driver [$iterm getInst]
        }
        set input NULL
        if {$driver ne ""} {
            set master [[$driver getMaster] getName]
            if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
                set input [[$driver findITerm A] getNet]
                if {$input ne "NULL" && [driven_by_port $input]} return
                odb::dbInst_destroy $driver
                dict incr removed buffers
            } elseif {[string match TIELO* $master]} {
                odb::dbInst_destroy $driver
                dict incr removed ties
            } elseif {![string match SDFH* $master]} {
                error "stitch: [$net getName] is left without a load and driven by [$driver getName] ($master)"
            }
        }
        odb::dbNet_destroy $net
        dict incr removed nets
        set net $input
    }
}

set freed {}
foreach entry [concat [dict get $domains clk] [dict get $domains pclk]] {
    set si [[lindex $entry 0] findITerm SI]
    set net [$si getNet]
    if {$net ne "NULL"} {
        lappend freed [$net getName]
        $si disconnect
    }
}
dict for {chain entry} $chains {
    set load [scan_out_load $chain]
    set net [$load getNet]
    if {$net ne "NULL"} {
        lappend freed [$net getName]
        $load disconnect
    }
}
foreach name [lsort -unique $freed] {
    release $name
}
puts "stitch: [llength $freed] scan pins freed, [dict get $removed nets] nets, [dict get $removed buffers]\
    buffers and [dict get $removed ties] tie cells removed"

# stitching
# The last QN takes over the port buffer's input on scan_out, or the port itself where no buffer stands.
dict for {chain entry} $chains {
    lassign $entry clock cells
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set previous [port_side $in_port]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
        $in_port connect $previous
    }
    foreach cell $cells {
        set inst [lindex $cell 0]
        [$inst findITerm SI] connect $previous
        set previous [output_net [$inst findITerm QN] "[$inst getName]_scan_out"]
    }
    [scan_out_load $chain] connect $previous
}

# chain order for the shift simulation
# Every SDFH captures SI and drives QN, so each link inverts. A chain of odd length delivers scan_in
# inverted at scan_out.
set lines [list [format "%-6s %-5s %-14s %-14s %7s %10s" chain clock scan_in scan_out cells inverted]]
dict for {chain entry} $chains {
    lassign $entry clock cells
    set length [llength $cells]
    lappend lines [format "%-6d %-5s %-14s %-14s %7d %10s" $chain $clock "scan_in\[$chain\]" "scan_out\[$chain\]" \
        $length [expr {$length % 2 ? "yes" : "no"}]]
}
lappend lines "" [format "%-6s %-8s %-60s %-6s %-9s %s" chain position instance output inverting x_y_um]
dict for {chain entry} $chains {
    set position 0
    foreach cell [lindex $entry 1] {
        lassign $cell inst x y
        set name [string map {\\ {}} [$inst getName]]
        lappend lines [format "%-6d %-8d %-60s %-6s %-9d %.2f %.2f" $chain $position $name QN 1 $x $y]
        incr position
    }
}
set report [open [file join $report_dir scan_chains.txt] w]
puts $report [join $lines \n]
close $report

# length, leaf changes and clock arrivals of each chain
# A link's length is its half perimeter, and its skew the difference of the two arrivals at SS. The
# offsets compare the arrival of the last cell, the one on scan_out, with the mean of its clock.
set report [open [file join $report_dir 11_stitch_chains.txt] w]
puts $report [format "%-6s %-5s %7s %10s %12s %14s %13s %8s %15s %15s" chain clock cells length_um \
    leaf_changes worst_skew_ps mean_skew_ps end_ps offset_slow_ps offset_fast_ps]
set total [dict create links 0 changes 0 skew 0.0 worst 0.0]
dict for {chain entry} $chains {
    lassign $entry clock cells
    set length 0.0
    set changes 0
    set skew 0.0
    set worst 0.0
    for {set index 1} {$index < [llength $cells]} {incr index} {
        lassign [lindex $cells $index-1] from x0 y0 leaf0
        lassign [lindex $cells $index] to x1 y1 leaf1
        set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
        if {$leaf0 ne $leaf1} {
            incr changes
        }
        set difference [expr {abs([dict get $arrival [$to getName] slow] - [dict get $arrival [$from getName] slow])}]
        set skew [expr {$skew + $difference}]
        set worst [expr {max($worst, $difference)}]
    }
    set links [expr {[llength $cells] - 1}]
    set last [[lindex $cells end 0] getName]
    set end [dict get $arrival $last slow]
    puts $report [format "%-6d %-5s %7d %10.1f %12d %14.1f %13.1f %8.1f %15.1f %15.1f" $chain $clock \
        [llength $cells] $length $changes $worst [expr {$links ? $skew / $links : 0.0}] $end \
        [expr {$end - [dict get $clock_mean $clock slow]}] \
        [expr {[dict get $arrival $last fast] - [dict get $clock_mean $clock fast]}]]
    puts [format "stitch: chain %d (%s) %d cells, %.0f um, %d leaf changes, worst skew %.1f ps, end %+.1f ps from the mean" \
        $chain $clock [llength $cells] $length $changes $worst [expr {$end - [dict get $clock_mean $clock slow]}]]
    dict incr total links $links
    dict incr total changes $changes
    dict set total skew [expr {[dict get $total skew] + $skew}]
    dict set total worst [expr {max([dict get $total worst], $worst)}]
}
set summary [format "%d of %d links change leaf, worst skew %.1f ps, mean skew %.1f ps" [dict get $total changes] \
    [dict get $total links] [dict get $total worst] [expr {[dict get $total skew] / [dict get $total links]}]]
puts $report "\n$summary"
foreach clock {clk pclk} {
    puts $report [format "mean register arrival of %s: %.1f ps slow, %.1f ps fast" $clock \
        [dict get $clock_mean $clock slow] [dict get $clock_mean $clock fast]]
}
close $report
puts "stitch: $summary"

# open SI pins would leave a chain broken
set open_inputs {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
        lappend open_inputs [$inst getName]
    }
}
if {[llength $open_inputs]} {
    error "stitch: [llength $open_inputs] SI pins left open, first [lindex $open_inputs 0]"
}

# hold before repair, by class of endpoint
# Each register and macro input that ends a hold path is counted by its worst hold slack over both corners
# on placement estimates: scan inputs split into links within one leaf and links between leaves, with the
# clock arrival of the capture register less the launch register's at FF, functional D pins, macro inputs
# and the rest. This is the first hold repair of the flow, on the built tree.
estimate_parasitics -placement
set previous_of [dict create]
dict for {chain entry} $chains {
    set cells [lindex $entry 1]
    for {set index 1} {$index < [llength $cells]} {incr index} {
        dict set previous_of [[lindex $cells $index 0] getName] [lindex $cells $index-1]
    }
}
set leaf_of [dict create]
foreach entry [concat [dict get $domains clk] [dict get $domains pclk]] {
    dict set leaf_of [[lindex $entry 0] getName] [lindex $entry 3]
}
set classes [dict create]
proc count_slack {class slack} {
    global classes
    foreach {bound key} {0 below_0 5 below_5 10 below_10} {
        if {$slack < $bound} {
            dict incr classes $class,$key
        }
    }
    dict incr classes $class,all
}
set skews {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {CLOCK POWER GROUND}} continue
        set pin_name [[$iterm getMTerm] getName]
        if {[$master isBlock]} {
            set class macro_input
        } elseif {[string match SDFH* [$master getName]] && $pin_name eq "SI"} {
            set class scan_input
        } elseif {[string match SDFH* [$master getName]] && $pin_name eq "D"} {
            set class functional_d
        } elseif {[string match ICG* [$master getName]] || [string match DFF* [$master getName]]} {
            set class other_register
        } else {
            continue
        }
        set pin ""
        foreach candidate [get_pins -of_objects [sta::find_instance $name]] {
            if {[get_property $candidate lib_pin_name] eq $pin_name} {
                set pin $candidate
            }
        }
        if {$pin eq ""} {
            error "stitch: no timing pin $name/$pin_name"
        }
        set slack [get_property $pin slack_min]
        if {$slack eq "INF" || $slack eq ""} continue
        set slack [expr {$slack}]
        if {$class eq "scan_input" && [dict exists $previous_of $name]} {
            set from [lindex [dict get $previous_of $name] 0]
            set skew [expr {[dict get $arrival $name fast] - [dict get $arrival [$from getName] fast]}]
            set class [expr {[dict get $leaf_of $name] eq [dict get $leaf_of [$from getName]] ? "scan_link_same_leaf" : "scan_link_cross_leaf"}]
            lappend skews [list $class $skew $slack]
        }
        count_slack $class $slack
    }
}
set report [open [file join $report_dir 11_stitch_hold_classes.txt] w]
puts $report [format "%-22s %8s %10s %10s %11s" class endpoints "below 0" "below 5" "below 10"]
foreach class {macro_input scan_input scan_link_same_leaf scan_link_cross_leaf functional_d other_register} {
    set values [lmap key {all below_0 below_5 below_10} {expr {[dict exists $classes $class,$key] ? [dict get $classes $class,$key] : 0}}]
    puts $report [format "%-22s %8d %10d %10d %11d" $class {*}$values]
}
puts $report "\nscan links by capture-less-launch clock arrival at FF: links, below 0 ps hold slack"
foreach {low high} {-1e9 -10 -10 -5 -5 -2 -2 0 0 2 2 5 5 10 10 1e9} {
    set links 0
    set failing 0
    foreach entry $skews {
        lassign $entry class skew slack
        if {$skew >= $low && $skew < $high} {
            incr links
            if {$slack < 0} {
                incr failing
            }
        }
    }
    puts $report [format "skew %6s to %6s ps: %6d links, %6d below 0" $low $high $links $failing]
}
close $report

# hold on the stitched chains
# No margin. Release 1.0 repaired here and at global route with 10 ps to spare, and still lost that and
# more on the way: the worst hold slack at FF went from +9.7 ps at global route to +1.0 ps on the detailed
# route and to -7.8 ps after the ECO stage's new route (run 20). The routed stages repair what the routes
# change, on extracted wires, so a margin before routing only adds cells.
set cells_before [llength [$block getInsts]]
repair_hold 0
set hold_buffers [expr {[llength [$block getInsts]] - $cells_before}]
puts "11_stitch: $hold_buffers cells added by hold repair"
set report [open [file join $report_dir 11_stitch_chains.txt] a]
puts $report "\nhold repair: $hold_buffers cells added"
close $report

detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_stage_timing 11_stitch

save_checkpoint 11_stitch.odb
