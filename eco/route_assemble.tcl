source [file join [file dirname [info script]] .. flow settings.tcl]
set scratch_dir [file join $root build eco scratch]
set round $::env(ECO_ROUTE_ROUND)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def [file join $build_dir eco_route.def]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# what DEF does not carry
# Placement status (LOCKED and FIRM read back as FIXED), dont_touch and the supply connection rules are
# taken from the patched database, which is also compared cell by cell and net by net.
set patched_database [odb::dbDatabase_create]
odb::read_db $patched_database [file join $build_dir eco_patch.odb]
set patched_block [[$patched_database getChip] getBlock]
if {[llength [$patched_block getInsts]] != [llength [$block getInsts]] ||
    [llength [$patched_block getNets]] != [llength [$block getNets]]} {
    error "eco_route: the spliced DEF does not hold the patched database's cells and nets"
}
foreach original [$patched_block getInsts] {
    set inst [$block findInst [$original getName]]
    if {$inst eq "NULL" || [$inst getLocation] ne [$original getLocation] || [$inst getOrient] ne [$original getOrient] ||
        [[$inst getMaster] getName] ne [[$original getMaster] getName]} {
        error "eco_route: [$original getName] differs between the patched database and the spliced DEF"
    }
    $inst setPlacementStatus [$original getPlacementStatus]
    if {[$original isDoNotTouch]} {
        $inst setDoNotTouch 1
    }
}
foreach original [$patched_block getNets] {
    set net [$block findNet [$original getName]]
    if {$net eq "NULL"} {
        error "eco_route: net [$original getName] is missing from the spliced DEF"
    }
    if {[$original isDoNotTouch]} {
        $net setDoNotTouch 1
    }
}
odb::dbDatabase_destroy $patched_database
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground

# fill
set fill_cells {}
foreach flavour $flavours {
    foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${size}_ASAP7_75t_$flavour
    }
}
set before [dict create]
foreach inst [$block getInsts] {
    dict set before $inst 1
}
filler_placement -prefix eco_fill_ $fill_cells
check_placement -verbose
global_connect

set added {}
foreach inst [$block getInsts] {
    if {![dict exists $before $inst]} {
        lappend added $inst
    }
}

# check on regular wires
# The router sees the held nets as special wires, against which it checks neither corner spacing nor
# end of line, and it takes a special wire across a cell's M2 pin for a supply rail. The assembled
# design is therefore checked again with every wire regular. A marker that involves a routed net, a new
# cell, a spare or new fill releases the held nets in it to the next round. Clock nets are never
# released, so a marker on one stops the stage.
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
set lists [list [file join $build_dir eco_patch_nets.txt] [file join $report_dir eco_spares.nets]]
set released_file [file join $build_dir eco_route_released.txt]
if {[file exists $released_file]} {
    lappend lists $released_file
}
foreach path $lists {
    foreach name [read_names $path] {
        dict set routed $name 1
    }
}

# The whole-die check also reports markers on the edges of its tiles of seven gcells, which are no
# violations. A marker of ours on a tile edge is checked again in a small box around it, where it lies
# inside a tile, and kept only if it appears there too.
proc read_markers {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    set markers [regexp -all -inline {violation type: ([^\n]*)\n\s*srcs:([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $text]
    if {[llength $markers] / 8 != [regexp -all {violation type:} $text]} {
        error "eco_route: unread lines in $path"
    }
    return $markers
}
set grid_x [[$block getGCellGrid] getGridX]
set tile [expr {7.0 * ([lindex $grid_x 1] - [lindex $grid_x 0]) / $dbu}]
proc on_tile_edge {x1 y1 x2 y2} {
    global tile
    foreach {low high} [list $x1 $x2 $y1 $y2] {
        set line [expr {round(($low + $high) / 2.0 / $tile) * $tile}]
        if {$line >= $low - 0.06 && $line <= $high + 0.06} {
            return 1
        }
    }
    return 0
}

# The check covers the routed nets' wires and the new fill, each 1 um wider, in merged boxes: a check of
# the whole die took 28 GB and was stopped for memory beside another run.
set boxes {}
set path_iterator [odb::dbWirePathItr]
set wire_path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach name [dict keys $routed] {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL"} continue
    $path_iterator begin $wire
    while {[$path_iterator getNextPath $wire_path]} {
        while {[$path_iterator getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            lappend boxes [list [expr {[$shape xMin] - $dbu}] [expr {[$shape yMin] - $dbu}] \
                [expr {[$shape xMax] + $dbu}] [expr {[$shape yMax] + $dbu}]]
        }
    }
}
foreach inst $added {
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $dbu}] [expr {[$box yMin] - $dbu}] \
        [expr {[$box xMax] + $dbu}] [expr {[$box yMax] + $dbu}]]
}
# merge overlapping boxes until none overlap
set merged 1
while {$merged} {
    set merged 0
    set result {}
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        set kept {}
        foreach other $result {
            lassign $other u1 v1 u2 v2
            if {$u1 <= $x2 && $u2 >= $x1 && $v1 <= $y2 && $v2 >= $y1} {
                set x1 [expr {min($x1, $u1)}]
                set y1 [expr {min($y1, $v1)}]
                set x2 [expr {max($x2, $u2)}]
                set y2 [expr {max($y2, $v2)}]
                set merged 1
            } else {
                lappend kept $other
            }
        }
        set result [concat $kept [list [list $x1 $y1 $x2 $y2]]]
    }
    set boxes $result
}
puts "eco_route: round $round, checking [llength $boxes] boxes on regular wires"
set check_report [file join $report_dir eco_route_check.rpt]
set channel [open $check_report w]
set part [file join $scratch_dir eco_route_check_part.rpt]
foreach box $boxes {
    file delete $part
    drt::check_drc -box $box -output_file $part
    if {![file exists $part]} {
        error "eco_route: the check of box $box wrote no report"
    }
    set part_channel [open $part]
    puts -nonewline $channel [read $part_channel]
    close $part_channel
}
close $channel
set markers {}
foreach {match type sources x1 y1 x2 y2 layer} [read_markers $check_report] {
    set ours 0
    foreach {item name} [regexp -all -inline {net:(\S+)} $sources] {
        if {[dict exists $routed $name]} {
            set ours 1
        }
    }
    foreach {item name} [regexp -all -inline {inst:(\S+)} $sources] {
        if {[regexp {^(eco_|spare_)} $name]} {
            set ours 1
        }
    }
    if {!$ours} continue
    if {[on_tile_edge $x1 $y1 $x2 $y2]} {
        set box [lmap value [list [expr {$x1 - 1.0}] [expr {$y1 - 1.0}] [expr {$x2 + 1.0}] [expr {$y2 + 1.0}]] {expr {round($value * $dbu)}}]
        set again [file join $scratch_dir eco_route_check_box.rpt]
        drt::check_drc -box $box -output_file $again
        set found 0
        foreach {match2 type2 sources2 u1 v1 u2 v2 layer2} [read_markers $again] {
            if {$type2 eq $type && $layer2 eq $layer && $u1 <= $x2 && $u2 >= $x1 && $v1 <= $y2 && $v2 >= $y1} {
                set found 1
            }
        }
        if {!$found} continue
    }
    lappend markers $match $type $sources $x1 $y1 $x2 $y2 $layer
}

# actions
# A spacing marker first becomes a keepout on its layer for the next round (the marker's box, 0.05 um
# wider), so that the routed net moves away and the held net keeps its wires. Where the routed net cannot
# avoid the keepout (its only way to a pin, in one trial), the scratch session drops the keepout and
# releases the held net instead; a held net that a keepout already spares and that meets a marker again is
# released too. A short releases the held nets in it. Clock nets are never released, so a marker with one
# stays a keepout, and a short with a clock net or a new cell cannot be routed away and stops the stage.
set release [dict create]
set keepouts {}
set blocked {}
# held nets that a keepout of an earlier round already spares (a held net in several markers of this
# round gets a keepout for each)
set tried [dict create]
set keepout_file [file join $build_dir eco_route_keepouts.txt]
if {[file exists $keepout_file]} {
    set channel [open $keepout_file]
    foreach line [split [read $channel] \n] {
        if {[llength $line] >= 7} {
            foreach name [lindex $line 6] {
                dict set tried $name 1
            }
        }
    }
    close $channel
}
foreach {match type sources x1 y1 x2 y2 layer} $markers {
    set nets [lmap {item name} [regexp -all -inline {net:(\S+)} $sources] {set name}]
    set insts [lmap {item name} [regexp -all -inline {inst:(\S+)} $sources] {set name}]
    set place [format "%s on %s at (%.3f, %.3f)" $type $layer $x1 $y1]
    set held {}
    set clock {}
    foreach name $nets {
        set net [$block findNet $name]
        if {[dict exists $routed $name] || [$net getSigType] in {POWER GROUND}} continue
        if {[$net getSigType] eq "CLOCK"} {
            lappend clock $name
        } else {
            lappend held $name
        }
    }
    if {$type ne "Short" && ([llength $clock] || ![llength $held])} {
        lappend keepouts [list $layer [expr {$x1 - 0.05}] [expr {$y1 - 0.05}] [expr {$x2 + 0.05}] [expr {$y2 + 0.05}] $place {}]
        continue
    }
    set fresh 1
    foreach name $held {
        if {[dict exists $tried $name]} {
            set fresh 0
        }
    }
    if {$type ne "Short" && $fresh} {
        lappend keepouts [list $layer [expr {$x1 - 0.05}] [expr {$y1 - 0.05}] [expr {$x2 + 0.05}] [expr {$y2 + 0.05}] $place $held]
        continue
    }
    foreach name $held {
        if {![dict exists $release $name]} {
            dict set release $name "round $round: $place on regular wires, against [join [concat [lsearch -all -inline -not $nets $name] $insts] {, }]"
        }
    }
    if {[llength $held] && ![llength $clock]} continue
    if {[llength $clock] || [llength $insts]} {
        lappend blocked "$place between [join [concat $nets $insts] {, }]"
    } else {
        lappend keepouts [list $layer [expr {$x1 - 0.05}] [expr {$y1 - 0.05}] [expr {$x2 + 0.05}] [expr {$y2 + 0.05}] $place]
    }
}
puts "eco_route: round $round, [expr {[llength $markers] / 8}] markers on the assembled design involve the patch, the spares or the new fill"

set status [open [file join $scratch_dir eco_route_status.txt] w]
if {[llength $blocked]} {
    puts $status "blocked"
    puts "eco_route: markers that no round can clear:\n  [join $blocked "\n  "]"
} elseif {[dict size $release] || [llength $keepouts]} {
    set channel [open $released_file a]
    dict for {name reason} $release {
        puts $channel "$name  $reason"
    }
    close $channel
    set channel [open [file join $build_dir eco_route_keepouts.txt] a]
    foreach keepout $keepouts {
        puts $channel $keepout
    }
    close $channel
    puts $status "released [dict size $release] [llength $keepouts]"
} else {
    puts $status "clean"
}
close $status
if {[llength $blocked] || [dict size $release] || [llength $keepouts]} {
    exit
}

set report [open [file join $report_dir eco_fill.txt] w]
puts $report "Fill cells added after the route ([llength $added])\n"
puts $report [format "%-44s %-24s %9s %9s" cell master x_um y_um]
foreach inst $added {
    lassign [$inst getLocation] x y
    puts $report [format "%-44s %-24s %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
close $report
puts "eco_route: [llength $added] fill cells added"

save_checkpoint eco_route.odb
