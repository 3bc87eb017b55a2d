# usage: openroad -exit -no_splash -no_init scripts/check_floorplan.tcl, with CHECK_ODB naming the
# database (build/flow/9_place.odb by default)
source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join $root flow pin_order.tcl]

# flip-flops that may stay without a scan twin, each with its reason
set unscanned {}

set misses {}
proc miss {text} {
    lappend ::misses $text
    puts "MISS $text"
}

set odb [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : [file join $build_dir 9_place.odb]}]
read_db $odb
read_timing_views
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} {
    return [expr {double($value) / $::dbu}]
}
set core [$block getCoreArea]
set die [$block getDieArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set core_top [expr {$core_bottom + $core_height}]

# outline and utilization
foreach name {floorplan_cell_area floorplan_macro_area} {
    set property [odb::dbDoubleProperty_find $block $name]
    if {$property eq "NULL"} {
        error "the database carries no $name, so the outline can't be derived"
    }
    set $name [$property getValue]
}
set used [expr {$floorplan_cell_area + $floorplan_macro_area}]
set height [expr {$core_rows * $row_height}]
set width [expr {$core_columns * $site_width}]
if {abs($core_height - $height) > 0.001 || abs($core_width - $width) > 0.001} {
    miss [format "core is %.3f x %.3f um, the fixed outline is %.3f x %.3f um" $core_width $core_height $width $height]
}
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
if {abs($die_width - $width - 2 * $core_margin) > 0.001 || abs($die_height - $height - 2 * $core_margin) > 0.001} {
    miss [format "die is %.3f x %.3f um, the fixed outline is %.3f x %.3f um" $die_width $die_height \
        [expr {$width + 2 * $core_margin}] [expr {$height + 2 * $core_margin}]]
}
set utilization [expr {$used / ($core_width * $core_height)}]
if {$utilization > 0.52 + 1e-6} {
    miss [format "utilization %.2f%% is above 52%%" [expr {100 * $utilization}]]
}
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
if {abs($macro_area - $floorplan_macro_area) > 0.01} {
    miss [format "macro area %.1f um2 differs from the %.1f um2 the floorplan was sized for" $macro_area $floorplan_macro_area]
}
puts [format "outline %.2f x %.2f um, floorplan utilization %.1f%%, cells now %.1f um2 (%.1f%% with macros)" \
    $core_width $core_height [expr {100 * $utilization}] $cell_area [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# zones from west to east, in um from the core's west edge
set zones [list \
    west_band 0 8 \
    west_column 8 28 \
    west_zone 28 68 \
    lane_zone 68 [expr {$core_width - 28}] \
    east_column [expr {$core_width - 28}] [expr {$core_width - 8}] \
    east_band [expr {$core_width - 8}] $core_width]
proc zone_of {left right} {
    foreach {name start end} $::zones {
        if {$left >= $start - 0.01 && $right <= $end + 0.01} {
            return $name
        }
    }
    return "none"
}

# macros
# The pin edge is found from the placed pins, west or east of the macro's centre.
set wanted {
    fakeram_256x128 {{west_column any east} {east_column any west}}
    fakeregfile_128x64 {{west_zone north east} {west_zone north east} {west_zone north east}}
    fakeram_256x64 {{west_zone south east} {west_zone south east} {lane_zone north west}}
}
set found [dict create]
set residual_bottom $core_top
set channel_top $core_bottom
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    set left [expr {[microns [$box xMin]] - $core_left}]
    set right [expr {[microns [$box xMax]] - $core_left}]
    set bottom [microns [$box yMin]]
    set top [microns [$box yMax]]
    if {[$inst getOrient] ni {R0 MY R180 MX}} {
        miss "$name stands in [$inst getOrient], not N, FN, S or FS"
    }
    set pin_x {}
    foreach term [$inst getITerms] {
        if {[[$term getMTerm] getSigType] ne "SIGNAL"} continue
        lappend pin_x [microns [[$term getBBox] xCenter]]
    }
    set middle [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2}]
    set west_pins [llength [lmap x $pin_x {expr {$x < $middle ? 1 : [continue]}}]]
    set edge [expr {$west_pins == [llength $pin_x] ? "west" : $west_pins == 0 ? "east" : "mixed"}]
    # A macro against an edge stands within one M4 pitch of it, since it sits on the M4 tracks.
    set side [expr {abs($top - $core_top) < 0.048 ? "north" : abs($bottom - $core_bottom) < 0.048 ? "south" : "any"}]
    dict lappend found [$master getName] [list [zone_of $left $right] $side $edge $name]
    if {[$master getName] eq "fakeregfile_128x64"} {
        set residual_bottom [expr {min($residual_bottom, $bottom)}]
    }
    if {[$master getName] eq "fakeram_256x64" && $side eq "south"} {
        set channel_top [expr {max($channel_top, $top)}]
    }
}
dict for {master places} $wanted {
    set placed [expr {[dict exists $found $master] ? [dict get $found $master] : {}}]
    foreach place $places {
        lassign $place zone side edge
        set match -1
        foreach candidate $placed index [lsearch -all $placed *] {
            lassign $candidate at_zone at_side at_edge
            if {$at_zone eq $zone && ($side eq "any" || $at_side eq $side) && $at_edge eq $edge} {
                set match $index
                break
            }
        }
        if {$match < 0} {
            miss "no $master in the $zone ([expr {$side eq {any} ? {} : "$side edge, "}]pins $edge); placed: [join [lmap one $placed {join $one /}] {, }]"
        } else {
            set placed [lreplace $placed $match $match]
        }
    }
}

# keep-out channel
# Its ends are taken 0.1 um inside the zone, which leaves room for the site grid.
set channel_box [list [expr {$core_left + 28.1}] $channel_top [expr {$core_left + 67.9}] $residual_bottom]
if {$residual_bottom - $channel_top < 8.6 - 0.001} {
    miss [format "the channel between the west macros is %.2f um high, not 8.6" [expr {$residual_bottom - $channel_top}]]
}
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} continue
    set box [$inst getBBox]
    if {[microns [$box xMax]] > [lindex $channel_box 0] && [microns [$box xMin]] < [lindex $channel_box 2] &&
        [microns [$box yMax]] > [lindex $channel_box 1] && [microns [$box yMin]] < [lindex $channel_box 3]} {
        if {[incr intruders] <= 5} {
            miss "[$inst getName] lies in the keep-out channel"
        }
    }
}
if {$intruders > 5} {
    miss "[expr {$intruders - 5}] more cells lie in the keep-out channel"
}

# pins
set pin_layers {M4 M6}
set edge_pins [dict create west {} east {}]
foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} continue
    set name [$port getName]
    set pins [$port getBPins]
    if {![llength $pins] || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
        miss "$name has no placed pin"
        continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {$layer ni $pin_layers} {
        miss "$name is on $layer, not M4 or M6"
    }
    if {[$box xMin] == [$die xMin]} {
        dict lappend edge_pins west [list $y $name]
    } elseif {[$box xMax] == [$die xMax]} {
        dict lappend edge_pins east [list $y $name]
    } else {
        miss "$name is not on the west or east edge"
    }
}
foreach edge {west east} {
    set placed [lmap entry [lsort -real -decreasing -index 0 [dict get $edge_pins $edge]] {lindex $entry 1}]
    set ordered [expand_pins $pin_order($edge)]
    if {$placed ne $ordered} {
        foreach a $placed b $ordered index [lsearch -all $ordered *] {
            if {$a ne $b} {
                miss "$edge edge: pin [expr {$index + 1}] from the north is $a, pin_order.tcl has $b"
                break
            }
        }
    }
}
set clock_y [lindex [lsearch -inline -index 1 [dict get $edge_pins west] clk] 0]
set middle [expr {([microns [$die yMin]] + [microns [$die yMax]]) / 2}]
if {$clock_y eq "" || abs($clock_y - $middle) > 0.5} {
    miss "clk is not at mid-height of the west edge ($middle um)"
}

# layers
# Signals stay on M1 to M7 and the grid below M8, which the chip grid owns.
set top_routing [[[ord::get_db_tech] findLayer M7] getRoutingLevel]
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        foreach wire [$net getSWires] {
            foreach box [$wire getWires] {
                if {![$box isVia]} {
                    set layer [$box getTechLayer]
                } elseif {[$box getTechVia] ne "NULL"} {
                    set layer [[$box getTechVia] getTopLayer]
                } else {
                    set layer [[$box getBlockVia] getTopLayer]
                }
                if {[$layer getRoutingLevel] > $top_routing} {
                    miss "[$net getName] has a shape on [$layer getName]"
                    break
                }
            }
        }
    }
    # the decoder's opcodes 0 to 3 start a path on a layer, and 12 ends the wire
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        while {[set opcode [$decoder next]] != 12} {
            if {$opcode <= 3 && [[$decoder getLayer] getRoutingLevel] > $top_routing} {
                miss "[$net getName] is routed on [[$decoder getLayer] getName]"
                break
            }
        }
    }
}

# scan flip-flops
foreach register [all_registers -cells] {
    set master [get_property $register ref_name]
    set name [get_full_name $register]
    if {[regexp {^(SDFH|ICG)} $master] || $master in $macros || [dict exists $unscanned $name]} continue
    miss "$name ($master) has no scan twin"
}

# chains, once stitched
set stitched 0
set open 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[[$inst findITerm SI] getNet] eq "NULL"} {
        incr open
    } else {
        incr stitched
    }
}
if {$stitched == 0} {
    puts "chains are not stitched yet, so their count is not checked"
} elseif {$open > 0} {
    miss "$open scan flip-flops have an open SI"
} else {
    set chains 0
    for {set chain 0} {$chain < 17} {incr chain} {
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] > 0} {
            incr chains
        }
    }
    if {$chains != 17} {
        miss "$chains of the 17 scan inputs drive a chain"
    }
}

if {[llength $misses]} {
    puts "check_floorplan: [llength $misses] misses in $odb"
    exit 1
}
puts "check_floorplan: $odb passes"
