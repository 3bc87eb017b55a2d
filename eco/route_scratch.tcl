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
# Every other net becomes special, its wires turned into special wires of the same shapes, so that the
# router sees them as fixed and neither rips up nor moves them. An ordinary incremental route would move
# neighbours and the clock trunk, which run beside the APB block in the west port band. The shapes on
# the lower layers are kept in 1 um bins, to find the nets beside a violation.
set path_iterator [odb::dbWirePathItr]
set wire_path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set nearby [dict create]
set held 0
set held_shapes 0
proc bin_shape {net layer box} {
    global nearby
    if {$layer ni {M1 V1 M2 V2 M3 V3 M4}} return
    set entry [list $net [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    for {set x [expr {[$box xMin] / 1000}]} {$x <= [$box xMax] / 1000} {incr x} {
        for {set y [expr {[$box yMin] / 1000}]} {$y <= [$box yMax] / 1000} {incr y} {
            dict lappend nearby $layer,$x,$y $entry
        }
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $routed $net]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set special_wire [odb::dbSWire_create $net ROUTED]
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
                    set layer [[[$via getBottomLayer] getUpperLayer] getName]
                    set box [odb::dbSBox_create $special_wire $via [$point getX] [$point getY] NONE]
                } else {
                    set layer [[$shape getTechLayer] getName]
                    set box [odb::dbSBox_create $special_wire [$shape getTechLayer] \
                        [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE]
                }
                bin_shape $net $layer $box
                incr held_shapes
            }
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
puts "eco_route: $held nets held as special, $held_shapes shapes"

# keepouts from earlier rounds, in this session only
set keepout_file [file join $build_dir eco_route_keepouts.txt]
if {[file exists $keepout_file]} {
    set channel [open $keepout_file]
    foreach line [split [read $channel] \n] {
        if {[llength $line] < 5} continue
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
# A held net in a violation is released to the next round, which routes it again with the patch. Where a
# violation lies between routed nets only, the held nets with shapes within 0.2 um of it on its layer
# and the via layers beside it are released instead. Clock nets are never released.
set channel [open $drc_report]
set text [read $channel]
close $channel
set markers [regexp -all -inline {violation type: ([^\n]*)\n\s*srcs:([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $text]
set violations [expr {[llength $markers] / 8}]
if {$violations != [regexp -all {violation type:} $text]} {
    error "eco_route: unread lines in $drc_report"
}
set release [dict create]
foreach {match type sources x1 y1 x2 y2 layer} $markers {
    set place [format "%s on %s at (%.3f, %.3f)" $type $layer $x1 $y1]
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
        set tech_layer [[ord::get_db_tech] findLayer $layer]
        foreach neighbour [list [$tech_layer getLowerLayer] [$tech_layer getUpperLayer]] {
            if {$neighbour ne "NULL"} {
                lappend layers [$neighbour getName]
            }
        }
        set low_x [expr {round(($x1 - 0.2) * 1000)}]
        set low_y [expr {round(($y1 - 0.2) * 1000)}]
        set high_x [expr {round(($x2 + 0.2) * 1000)}]
        set high_y [expr {round(($y2 + 0.2) * 1000)}]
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
