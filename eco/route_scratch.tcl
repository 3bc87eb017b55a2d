source [file join [file dirname [info script]] .. flow settings.tcl]

# The scratch session starts from the patched DEF, because routing on the database read from an .odb
# crashes in this mode.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def [file join $build_dir eco_patch.def]
set block [ord::get_db_block]
set scratch_dir [file join $root build eco scratch]
file mkdir $scratch_dir

# nets to route
proc read_names {path} {
    set channel [open $path]
    set names {}
    foreach line [split [read $channel] \n] {
        if {[regexp {^[^#\s]\S*} $line name]} {
            lappend names $name
        }
    }
    close $channel
    return $names
}

set routed [dict create]
set round $::env(ECO_ROUTE_ROUND)
set released_file [file join $build_dir eco_route_released.txt]
set lists [list [file join $build_dir eco_patch_nets.txt] [file join $report_dir eco_spares.nets]]
if {[file exists $released_file]} {
    lappend lists $released_file
}
foreach path $lists {
    foreach name [read_names $path] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "eco_route: net $name of [file tail $path] is not in the design"
        }
        if {[$net isSpecial]} {
            error "eco_route: net $name is a supply net"
        }
        dict set routed $net 1
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
puts "eco_route: round $round, [dict size $routed] nets to route"

# held nets
# Every other net becomes special, so that the router neither rips up nor moves it. Near the routed nets
# its shapes become obstructions instead of special wires: the router checks corner spacing against an
# obstruction, but not against a special wire, and the assembled design found corner spacing markers
# between new wires and held ones on M2 and M3 for that reason (a held net as special wires gave none in
# the same box, as obstructions the same markers as on regular wires). Away from them, special wires
# keep the session small. An ordinary incremental route would move neighbours and the clock trunk, which
# run beside the APB block in the west port band. The shapes on the lower layers are kept in 1 um bins,
# to find the nets beside a violation.
set dbu [$block getDbUnitsPerMicron]
set near [dict create]
set margin 5
foreach net [dict keys $routed] {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
    if {![llength $xs]} continue
    set x1 [expr {[tcl::mathfunc::min {*}$xs] / $dbu - $margin}]
    set x2 [expr {[tcl::mathfunc::max {*}$xs] / $dbu + $margin}]
    set y1 [expr {[tcl::mathfunc::min {*}$ys] / $dbu - $margin}]
    set y2 [expr {[tcl::mathfunc::max {*}$ys] / $dbu + $margin}]
    for {set x $x1} {$x <= $x2} {incr x} {
        for {set y $y1} {$y <= $y2} {incr y} {
            dict set near $x,$y 1
        }
    }
}
set path_iterator [odb::dbWirePathItr]
set wire_path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set nearby [dict create]
set held 0
set held_shapes 0
set obstructed 0
proc bin_shape {net layer x1 y1 x2 y2} {
    global nearby
    if {$layer ni {M1 V1 M2 V2 M3 V3 M4}} return
    set entry [list $net $x1 $y1 $x2 $y2]
    for {set x [expr {$x1 / 1000}]} {$x <= $x2 / 1000} {incr x} {
        for {set y [expr {$y1 / 1000}]} {$y <= $y2 / 1000} {incr y} {
            dict lappend nearby $layer,$x,$y $entry
        }
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $routed $net]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        # shapes: a via as its placed via and its boxes, a segment as its rectangle
        set shapes {}
        set close 0
        $path_iterator begin $wire
        while {[$path_iterator getNextPath $wire_path]} {
            while {[$path_iterator getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {[$shape isVia]} {
                    set point [$path_shape cget -point]
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    set x [$point getX]
                    set y [$point getY]
                    set boxes {}
                    foreach box [$via getBoxes] {
                        lappend boxes [list [$box getTechLayer] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
                            [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
                    }
                    lappend shapes [list via $via $x $y $boxes]
                } else {
                    set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
                    set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
                    lappend shapes [list rect [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                }
                if {[dict exists $near [expr {$x / $dbu}],[expr {$y / $dbu}]]} {
                    set close 1
                }
            }
        }
        if {$close} {
            incr obstructed
        } else {
            set special_wire [odb::dbSWire_create $net ROUTED]
        }
        foreach shape $shapes {
            if {[lindex $shape 0] eq "via"} {
                lassign $shape kind via x y boxes
                if {!$close} {
                    odb::dbSBox_create $special_wire $via $x $y NONE
                }
                foreach box $boxes {
                    lassign $box layer x1 y1 x2 y2
                    if {$close} {
                        odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2
                    }
                    bin_shape $net [$layer getName] $x1 $y1 $x2 $y2
                }
            } else {
                lassign $shape kind layer x1 y1 x2 y2
                if {$close} {
                    odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2
                } else {
                    odb::dbSBox_create $special_wire $layer $x1 $y1 $x2 $y2 NONE
                }
                bin_shape $net [$layer getName] $x1 $y1 $x2 $y2
            }
            incr held_shapes
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
puts "eco_route: $held nets held as special, $held_shapes shapes, $obstructed of the nets within $margin um of a routed net's cells as obstructions"

# keepouts from earlier rounds, in this session only
# Each line: layer, box in um, the marker, and the held nets that the keepout spares.
set keepout_file [file join $build_dir eco_route_keepouts.txt]
set keepouts {}
if {[file exists $keepout_file]} {
    set channel [open $keepout_file]
    foreach line [split [read $channel] \n] {
        if {[llength $line] < 5} continue
        lappend keepouts $line
        lassign $line layer x1 y1 x2 y2
        set dbu [$block getDbUnitsPerMicron]
        odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
            [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
    }
    close $channel
}

# route
# The router stops before its slow stubborn-tile passes. What it leaves is settled by the next round.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3-M7 0.25
global_route -congestion_report_file [file join $report_dir eco_route_overflow.rpt]
set drc_report [file join $report_dir eco_route_drc.rpt]
detailed_route -output_drc $drc_report -droute_end_iter 6 -verbose 1

set unrouted {}
foreach net [dict keys $routed] {
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend unrouted [$net getName]
    }
}
if {[llength $unrouted]} {
    error "eco_route: no wires on [join $unrouted {, }]"
}

# violations left
# A held net in a violation is released to the next round, which routes it again with the patch. Where the
# violation is against obstructions, the held nets whose shapes on its layer overlap it (a short) or lie
# within 0.03 um of it are released; where it lies between routed nets only, those with shapes within
# 0.2 um of it on its layer and the via layers beside it. Clock nets are never released.
set channel [open $drc_report]
set text [read $channel]
close $channel
set markers [regexp -all -inline {violation type: ([^\n]*)\n\s*srcs:([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $text]
set violations [expr {[llength $markers] / 8}]
if {$violations != [regexp -all {violation type:} $text]} {
    error "eco_route: unread lines in $drc_report"
}
set release [dict create]
set dropped {}
foreach {match type sources x1 y1 x2 y2 layer} $markers {
    set place [format "%s on %s at (%.3f, %.3f)" $type $layer $x1 $y1]
    # A violation against a keepout: the routed net cannot keep away from it, so the keepout is dropped
    # and the held nets that it spared are released instead.
    set against_keepout 0
    if {[string match *obstruction* $sources]} {
        foreach keepout $keepouts {
            lassign $keepout k_layer k1 l1 k2 l2 k_place k_held
            if {$k_layer eq $layer && $x1 <= $k2 + 0.03 && $x2 >= $k1 - 0.03 && $y1 <= $l2 + 0.03 && $y2 >= $l1 - 0.03 &&
                [llength $k_held]} {
                set against_keepout 1
                if {$keepout ni $dropped} {
                    lappend dropped $keepout
                }
                foreach name $k_held {
                    if {![dict exists $release $name]} {
                        dict set release $name "round $round: $place against the keepout for $k_place, which the routed net cannot avoid"
                    }
                }
            }
        }
    }
    if {$against_keepout} continue
    set candidates {}
    set others {}
    foreach {item name} [regexp -all -inline {net:(\S+)} $sources] {
        set net [$block findNet $name]
        if {$net ne "NULL" && ![dict exists $routed $net] && [$net getSigType] ni {POWER GROUND}} {
            lappend candidates $net
        } else {
            lappend others $name
        }
    }
    if {![llength $candidates]} {
        set layers [list $layer]
        if {[string match *obstruction* $sources]} {
            # against held shapes made obstructions: the held nets with a shape on the layer that overlaps
            # the marker (a short) or lies within the layer's spacing of it
            set reach [expr {$type eq "Short" ? 0.001 : 0.03}]
        } else {
            set reach 0.2
            set tech_layer [[ord::get_db_tech] findLayer $layer]
            foreach neighbour [list [$tech_layer getLowerLayer] [$tech_layer getUpperLayer]] {
                if {$neighbour ne "NULL"} {
                    lappend layers [$neighbour getName]
                }
            }
        }
        set low_x [expr {round(($x1 - $reach) * 1000)}]
        set low_y [expr {round(($y1 - $reach) * 1000)}]
        set high_x [expr {round(($x2 + $reach) * 1000)}]
        set high_y [expr {round(($y2 + $reach) * 1000)}]
        for {set x [expr {$low_x / 1000}]} {$x <= $high_x / 1000} {incr x} {
            for {set y [expr {$low_y / 1000}]} {$y <= $high_y / 1000} {incr y} {
                foreach name $layers {
                    if {![dict exists $nearby $name,$x,$y]} continue
                    foreach entry [dict get $nearby $name,$x,$y] {
                        lassign $entry net u1 v1 u2 v2
                        if {$u1 <= $high_x && $u2 >= $low_x && $v1 <= $high_y && $v2 >= $low_y} {
                            lappend candidates $net
                        }
                    }
                }
            }
        }
    }
    foreach net [lsort -unique $candidates] {
        if {[$net getSigType] eq "CLOCK" || [dict exists $release [$net getName]]} continue
        set with [expr {[llength $others] ? "against [join $others {, }]" : "beside it"}]
        dict set release [$net getName] "round $round: $place, $with"
    }
}

set status [open [file join $scratch_dir eco_route_status.txt] w]
if {$violations == 0} {
    write_def [file join $scratch_dir eco_routed.def]
    puts $status "clean"
} elseif {[dict size $release]} {
    if {[llength $dropped]} {
        set channel [open $keepout_file w]
        foreach keepout $keepouts {
            if {$keepout ni $dropped} {
                puts $channel [list {*}$keepout]
            }
        }
        close $channel
    }
    set channel [open $released_file a]
    dict for {name reason} $release {
        puts $channel "$name  $reason"
    }
    close $channel
    puts $status "released [dict size $release]"
} else {
    puts $status "stuck"
}
close $status
puts "eco_route: round $round left $violations violations, [dict size $release] held nets released"
