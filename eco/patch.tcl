source [file join [file dirname [info script]] .. flow settings.tcl]
read_db [file join $root build flow final.odb]
set block [ord::get_db_block]
set database [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
source [file join $build_dir eco_cone.tcl]

set added {}
set removed {}
set changed_nets {}

foreach entry $eco_cells {
    if {[$block findInst [lindex $entry 0]] ne "NULL"} {
        error "eco_patch: a cell named [lindex $entry 0] exists already"
    }
}

# leaves
# Synthesis and the routed design both take a register's QN. Where the routed register lacks the pin that
# synthesis read, the other one is taken through a new inverter. An input port is taken after its input
# buffer, since the port net itself runs only from the pin to that buffer.
set opposite {QN Q Q QN}
set nets [dict create]
foreach leaf $eco_leaves {
    lassign $leaf key kind object pin
    if {$kind eq "port"} {
        set bterm [$block findBTerm $object]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            error "eco_patch: input port $object is not found"
        }
        set net [$bterm getNet]
        set loads [$net getITerms]
        set buffer [[lindex $loads 0] getInst]
        if {[llength $loads] == 1 && [string match BUF* [[$buffer getMaster] getName]]} {
            set net [[$buffer findITerm Y] getNet]
        }
        dict set nets $key $net
        continue
    }
    set inst [$block findInst $object]
    if {$inst eq "NULL"} {
        error "eco_patch: leaf $object is not in the routed design"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        dict set nets $key [$iterm getNet]
        continue
    }
    set iterm [$inst findITerm [dict get $opposite $pin]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco_patch: $object has neither $pin nor its inverse connected"
    }
    set inverter [odb::dbInst_create $block [$database findMaster INVx1_ASAP7_75t_R] ${key}_inverse]
    set net [odb::dbNet_create $block $key]
    [$inverter findITerm A] connect [$iterm getNet]
    [$inverter findITerm Y] connect $net
    lappend added $inverter
    dict set nets $key $net
    puts "eco_patch: $object/$pin taken as the inverse of [dict get $opposite $pin]"
}
foreach net [dict values $nets] {
    dict set changed_nets [$net getName] 1
}

# cone gates
foreach entry $eco_cells {
    lassign $entry name master pins
    set inst [odb::dbInst_create $block [$database findMaster $master] $name]
    foreach {pin key} $pins {
        if {![dict exists $nets $key]} {
            if {[$block findNet $key] ne "NULL"} {
                error "eco_patch: a net named $key exists already"
            }
            dict set nets $key [odb::dbNet_create $block $key]
            dict set changed_nets $key 1
        }
        [$inst findITerm $pin] connect [dict get $nets $key]
    }
    lappend added $inst
}

# roots
# The new next-state function takes the place of the old one at the head of any buffer or hold cell
# chain in front of D, so that the hold cells stay.
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

set old_drivers {}
foreach root $eco_roots {
    lassign $root register key
    set inst [$block findInst $register]
    if {$inst eq "NULL"} {
        error "eco_patch: register $register is not in the routed design"
    }
    set head [$inst findITerm D]
    while {1} {
        set driver [net_driver [$head getNet]]
        if {$driver eq "NULL"} {
            error "eco_patch: the D input of $register has no driver"
        }
        set cell [$driver getInst]
        if {![regexp {^(BUF|HB)} [[$cell getMaster] getName]] || [llength [[$head getNet] getITerms]] != 2} {
            break
        }
        set head [$cell findITerm A]
    }
    set old_net [$head getNet]
    $head disconnect
    $head connect [dict get $nets $key]
    dict set changed_nets [$old_net getName] 1
    lappend old_drivers [list $cell $register]
    puts "eco_patch: $register takes its next state from [[dict get $nets $key] getName] at [[$head getInst] getName]/[[$head getMTerm] getName], in place of [$cell getName]"
}

# registers that the patched RTL no longer has
# Each leaves its scan chain: the link after it, a scan input or a buffer chain that ends at scan inputs or
# a scan output port, takes the scan input that the register took. Its clock and scan enable nets are
# routed again without it, and its next-state logic joins the dead gates below.
proc scan_only {iterm} {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^SDF} $master]} {
        return [expr {[[$iterm getMTerm] getName] eq "SI"}]
    }
    if {![regexp {^(BUF|HB)} $master]} {
        return 0
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    set loads 0
    foreach other [$net getITerms] {
        if {![$other isInputSignal]} continue
        if {![scan_only $other]} {
            return 0
        }
        incr loads
    }
    return [expr {$loads + [llength [$net getBTerms]] > 0}]
}

set removed_registers {}
set channel [open [file join $report_dir eco_removed_registers.txt]]
foreach line [split [read $channel] \n] {
    if {[string trim $line] ne ""} {
        lappend removed_registers [string map {[ \\[ ] \\]} [string trim $line]]
    }
}
close $channel
set register_outputs {}
foreach register $removed_registers {
    set inst [$block findInst $register]
    if {$inst eq "NULL"} {
        error "eco_patch: removed register $register is not in the routed design"
    }
    set scan_in [[$inst findITerm SI] getNet]
    set output [[$inst findITerm QN] getNet]
    if {$scan_in eq "NULL" || $output eq "NULL"} {
        error "eco_patch: removed register $register is not on a scan chain"
    }
    set links 0
    foreach iterm [$output getITerms] {
        if {![$iterm isInputSignal] || ![scan_only $iterm]} continue
        $iterm disconnect
        $iterm connect $scan_in
        incr links
        puts "eco_patch: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] takes the scan input [$scan_in getName] of $register"
    }
    if {$links != 1 && [llength [$output getBTerms]] == 0} {
        error "eco_patch: $register has $links scan links after it"
    }
    foreach pin {D CLK SE SI} {
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL"} continue
        dict set changed_nets [$net getName] 1
        set driver [net_driver $net]
        if {$pin eq "D" && $driver ne "NULL"} {
            lappend old_drivers [list [$driver getInst] $register]
        }
    }
    set location [$inst getLocation]
    lappend removed [list $register [[$inst getMaster] getName] \
        [expr {double([lindex $location 0]) / $dbu}] [expr {double([lindex $location 1]) / $dbu}] \
        "register that the patched RTL no longer has"]
    lappend register_outputs [$output getName]

    # the clock nets are dont_touch, which blocks the removal of their sinks
    set held {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net isDoNotTouch]} {
            lappend held $net
            $net setDoNotTouch 0
        }
    }
    odb::dbInst_destroy $inst
    foreach net $held {
        $net setDoNotTouch 1
    }
}

# dead gates
# A gate whose outputs no longer reach any pin is removed, and so on back through its inputs. Only gates
# reached from the replaced drivers are looked at, and never a register, clock gate, macro or clock cell.
proc is_dead {inst} {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [regexp {^(DFF|SDF|ICG|DLL|DHL)} [$master getName]]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[$net getSigType] eq "CLOCK" || [llength [$net getBTerms]]} {
            return 0
        }
        foreach other [$net getITerms] {
            if {[$other isInputSignal]} {
                return 0
            }
        }
    }
    return 1
}

set queue $old_drivers
set destroyed [dict create]
set removed_nets {}
while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item inst register
    if {[dict exists $destroyed $inst] || ![is_dead $inst]} continue
    set name [$inst getName]
    set inputs {}
    set gone NULL
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        if {[$iterm isOutputSignal]} {
            set gone $net
        } else {
            lappend inputs $net
        }
    }
    set location [$inst getLocation]
    lappend removed [list $name [[$inst getMaster] getName] \
        [expr {double([lindex $location 0]) / $dbu}] [expr {double([lindex $location 1]) / $dbu}] \
        "old next-state logic of $register, no load after the patch"]
    dict set destroyed $inst 1
    odb::dbInst_destroy $inst
    if {$gone ne "NULL" && [llength [$gone getITerms]] == 0} {
        dict unset changed_nets [$gone getName]
        lappend removed_nets [$gone getName]
        odb::dbNet_destroy $gone
    }
    foreach net $inputs {
        dict set changed_nets [$net getName] 1
        set driver [net_driver $net]
        if {$driver ne "NULL"} {
            lappend queue [list [$driver getInst] $register]
        }
    }
}
foreach name $register_outputs {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    if {[llength [$net getITerms]] || [llength [$net getBTerms]]} {
        error "eco_patch: $name of a removed register still has loads after the dead gates are gone"
    }
    dict unset changed_nets $name
    lappend removed_nets $name
    odb::dbNet_destroy $net
}
foreach name [dict keys $changed_nets] {
    if {[$block findNet $name] eq "NULL"} {
        dict unset changed_nets $name
    }
}

# targets
# Each new cell aims at the mean of its neighbours: the pins of the routed design that it connects to,
# and the other new cells, which settle over a few rounds.
proc pin_point {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set is_added [dict create]
foreach inst $added {
    dict set is_added $inst 1
}
set targets [dict create]
set fixed_points [dict create]
set sum_x 0
set sum_y 0
set count 0
foreach inst $added {
    set points {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {[dict exists $is_added $neighbour]} continue
            lappend points [pin_point $other]
        }
    }
    dict set fixed_points [$inst getName] $points
    foreach point $points {
        incr sum_x [lindex $point 0]
        incr sum_y [lindex $point 1]
        incr count
    }
}
foreach inst $added {
    dict set targets [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
for {set round 0} {$round < 30} {incr round} {
    foreach inst $added {
        set points [dict get $fixed_points [$inst getName]]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour ne $inst && [dict exists $is_added $neighbour]} {
                    lappend points [dict get $targets [$neighbour getName]]
                }
            }
        }
        set x 0
        set y 0
        foreach point $points {
            incr x [lindex $point 0]
            incr y [lindex $point 1]
        }
        dict set targets [$inst getName] [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
    }
}

# far leaves
# A register output that feeds a new cell more than 20 um away reaches it through a buffer beside the
# register. In run 37's first patch the drain's AND tree pulled 96 um of wire onto the QN of
# ports.transmit_valid_register_reg, whose slew of 327 ps cost 63 ps on tx_valid and 50 ps on the drain.
set far_limit [expr {20 * $dbu}]
set leaf_buffers {}
foreach leaf $eco_leaves {
    lassign $leaf key kind object pin
    if {$kind eq "port"} continue
    set net [dict get $nets $key]
    set driver [net_driver $net]
    if {$driver eq "NULL" || [dict exists $is_added [$driver getInst]]} continue
    lassign [pin_point $driver] source_x source_y
    set far {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![dict exists $is_added $inst]} continue
        lassign [dict get $targets [$inst getName]] x y
        if {abs($x - $source_x) + abs($y - $source_y) > $far_limit} {
            lappend far $iterm
        }
    }
    if {![llength $far]} continue
    set buffer [odb::dbInst_create $block [$database findMaster BUFx4f_ASAP7_75t_SL] ${key}_far]
    set buffered [odb::dbNet_create $block ${key}_far]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered
    foreach iterm $far {
        $iterm disconnect
        $iterm connect $buffered
    }
    lappend added $buffer
    lappend leaf_buffers $buffer
    dict set is_added $buffer 1
    dict set targets [$buffer getName] [list $source_x $source_y]
    dict set changed_nets [$buffered getName] 1
}
puts "eco_patch: [llength $leaf_buffers] buffers for leaves more than 20 um from their new loads"

# long nets
# A new cell whose output reaches more than 20 um takes the SLVT flavour at twice the drive, where the kit
# has it. The drain's AND tree crosses the strip from the egress registers to the channel load's state, and
# with the synthesis sizes (AND5x1, AND4x1 in LVT) it missed setup by 60 ps at SS in the placement estimate.
set resized 0
foreach inst $added {
    if {[lsearch -exact $leaf_buffers $inst] >= 0} continue
    lassign [dict get $targets [$inst getName]] cell_x cell_y
    set reach 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach other [[$iterm getNet] getITerms] {
            if {$other eq $iterm} continue
            set load [$other getInst]
            if {[dict exists $is_added $load]} {
                lassign [dict get $targets [$load getName]] x y
            } else {
                lassign [pin_point $other] x y
            }
            set reach [expr {max($reach, abs($x - $cell_x) + abs($y - $cell_y))}]
        }
    }
    if {$reach <= $far_limit} continue
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*)x(\d+)(f?)_ASAP7_75t_[LRS]+$} $name -> function drive suffix]} continue
    set master NULL
    foreach candidate [list ${function}x[expr {2 * $drive}]${suffix}_ASAP7_75t_SL ${function}x${drive}${suffix}_ASAP7_75t_SL] {
        set master [$database findMaster $candidate]
        if {$master ne "NULL"} break
    }
    if {$master eq "NULL" || [$master getName] eq $name} continue
    $inst swapMaster $master
    incr resized
}
puts "eco_patch: $resized new cells on nets longer than 20 um resized"

# free sites
# Every cell but filler and decap is an obstacle, and so is the placement blockage. A new cell takes the
# free run of sites nearest its target in its own or a nearby row, and the fill under it is removed.
# The held wires of the route stage cross the fill on M2, and a new cell under them may find no access
# to its pins, so each M2 wire across a spot costs 0.5 um of distance, each V1 via 1 um, and an M2 wire
# over one of the cell's pins 4 um more.
set row_height [expr {round($row_height * $dbu)}]
set site [expr {round($site_width * $dbu)}]
set rows [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set taken [dict create]
set fill [dict create]
proc occupy {dict_name box item} {
    upvar $dict_name table
    global row_height rows
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
        if {[dict exists $rows $y]} {
            dict lappend table $y [list [$box xMin] [$box xMax] $item]
        }
    }
}
foreach inst [$block getInsts] {
    if {[dict exists $is_added $inst]} continue
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        occupy fill [$inst getBBox] $inst
    } else {
        occupy taken [$inst getBBox] {}
    }
}
foreach blockage [$block getBlockages] {
    occupy taken [$blockage getBBox] {}
}

set wires [dict create]
set path_iterator [odb::dbWirePathItr]
set wire_path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [dict exists $changed_nets [$net getName]]} continue
    $path_iterator begin $wire
    while {[$path_iterator getNextPath $wire_path]} {
        while {[$path_iterator getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M1"} continue
                set weight 1000
            } elseif {[[$shape getTechLayer] getName] eq "M2"} {
                set weight 500
            } else {
                continue
            }
            set row [expr {([$shape yMin] + [$shape yMax]) / 2 / $row_height}]
            for {set bin [expr {[$shape xMin] / 1000}]} {$bin <= [$shape xMax] / 1000} {incr bin} {
                dict lappend wires $row,$bin [list [$shape xMin] [$shape xMax] $weight [$shape yMin] [$shape yMax]]
            }
        }
    }
}

# A held M2 wire over one of the cell's pins costs 4 um more: in run 33 a patch cell's input pin lay under
# a held M2 wire that left it no access, and the route released that net.
proc pin_boxes {master orient} {
    set boxes {}
    set height [$master getHeight]
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] ne "M1"} continue
                if {$orient eq "MX"} {
                    lappend boxes [list [$box xMin] [expr {$height - [$box yMax]}] [$box xMax] [expr {$height - [$box yMin]}]]
                } else {
                    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }
    return $boxes
}
proc wire_cost {x y width pins} {
    global wires row_height
    set row [expr {($y + $row_height / 2) / $row_height}]
    set cost 0
    set seen [dict create]
    for {set bin [expr {$x / 1000}]} {$bin <= ($x + $width) / 1000} {incr bin} {
        if {![dict exists $wires $row,$bin]} continue
        foreach entry [dict get $wires $row,$bin] {
            lassign $entry low high weight bottom top
            if {$high <= $x || $low >= $x + $width || [dict exists $seen $entry]} continue
            dict set seen $entry 1
            incr cost $weight
            if {$weight != 500} continue
            foreach pin $pins {
                lassign $pin x1 y1 x2 y2
                if {$high > $x + $x1 && $low < $x + $x2 && $top > $y + $y1 && $bottom < $y + $y2} {
                    incr cost 4000
                    break
                }
            }
        }
    }
    return $cost
}

proc free_runs {y width} {
    global rows taken
    set obstacles [expr {[dict exists $taken $y] ? [lsort -integer -index 0 [dict get $taken $y]] : {}}]
    set runs {}
    foreach row [dict get $rows $y] {
        lassign $row start end orient
        set x $start
        foreach obstacle $obstacles {
            lassign $obstacle low high
            if {$high <= $x || $low >= $end} continue
            if {$low - $x >= $width} {
                lappend runs [list $x $low $orient]
            }
            set x [expr {max($x, $high)}]
        }
        if {$end - $x >= $width} {
            lappend runs [list $x $end $orient]
        }
    }
    return $runs
}

foreach inst $added {
    set width [[$inst getMaster] getWidth]
    lassign [dict get $targets [$inst getName]] target_x target_y
    set best {}
    foreach y [dict keys $rows] {
        set distance_y [expr {abs($y + $row_height / 2 - $target_y)}]
        if {$distance_y > 20 * $row_height} continue
        foreach run [free_runs $y $width] {
            lassign $run low high orient
            set nearest [expr {min(max($target_x - $width / 2, $low), $high - $width)}]
            set nearest [expr {$low + (($nearest - $low) / $site) * $site}]
            for {set step -8} {$step <= 8} {incr step} {
                set x [expr {$nearest + $step * 4 * $site}]
                if {$x < $low || $x > $high - $width} continue
                set cost [expr {abs($x + $width / 2 - $target_x) + $distance_y}]
                if {[llength $best] && $cost >= [lindex $best 0]} continue
                set cost [expr {$cost + [wire_cost $x $y $width [pin_boxes [$inst getMaster] $orient]]}]
                if {![llength $best] || $cost < [lindex $best 0]} {
                    set best [list $cost $x $y $orient]
                }
            }
        }
    }
    if {![llength $best]} {
        error "eco_patch: no free run of sites near [$inst getName]"
    }
    lassign $best cost x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    occupy taken [$inst getBBox] {}
}

set removed_fill {}
foreach inst $added {
    set box [$inst getBBox]
    foreach entry [expr {[dict exists $fill [$box yMin]] ? [dict get $fill [$box yMin]] : {}}] {
        lassign $entry low high spacer
        if {$high <= [$box xMin] || $low >= [$box xMax] || $spacer in $removed_fill} continue
        lappend removed_fill $spacer
    }
}
foreach spacer $removed_fill {
    set location [$spacer getLocation]
    lappend removed [list [$spacer getName] [[$spacer getMaster] getName] \
        [expr {double([lindex $location 0]) / $dbu}] [expr {double([lindex $location 1]) / $dbu}] \
        "fill in the way of a new cell"]
    odb::dbInst_destroy $spacer
}

# legalization
# Every cell of the start is locked, so that only the new cells can move, and gets its own status back.
set status [dict create]
foreach inst [$block getInsts] {
    if {[dict exists $is_added $inst]} continue
    dict set status $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
}
set before [dict create]
foreach inst $added {
    dict set before $inst [$inst getLocation]
}
detailed_placement
dict for {inst value} $status {
    $inst setPlacementStatus $value
}
check_placement -verbose
set moved 0
foreach inst $added {
    if {[$inst getLocation] ne [dict get $before $inst]} {
        incr moved
    }
}

# reports
set report [open [file join $report_dir eco_cells.txt] w]
puts $report "Cells added and removed by the patch\n"
puts $report "Added ([llength $added]), $moved moved by legalization\n"
puts $report [format "%-44s %-24s %9s %9s" cell master x_um y_um]
foreach inst $added {
    lassign [$inst getLocation] x y
    puts $report [format "%-44s %-24s %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
puts $report "\nRemoved ([llength $removed])\n"
puts $report [format "%-44s %-24s %9s %9s  %s" cell master x_um y_um reason]
foreach entry $removed {
    puts $report [format "%-44s %-24s %9.3f %9.3f  %s" {*}$entry]
}
puts $report "\nNets removed with their drivers ([llength $removed_nets])\n"
puts $report [join $removed_nets \n]
close $report

set channel [open [file join $build_dir eco_patch_nets.txt] w]
puts $channel [join [lsort [dict keys $changed_nets]] \n]
close $channel
puts "eco_patch: [llength $added] cells added, [llength $removed] removed ([llength $removed_fill] fill), [dict size $changed_nets] nets to route"

save_checkpoint eco_patch_cells.odb
