source [file join [file dirname [info script]] settings.tcl]
open_checkpoint 9_place.odb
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
        [expr {0.5 * ([$box xMin] + [$box xMax]) / $dbu}] [expr {0.5 * ([$box yMin] + [$box yMax]) / $dbu}]]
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

# serpentine order
# The cells are cut into an even number of lanes by height, run west to east and back, so that a chain
# starts and ends at the west edge where the scan pins are. The lane height balances the lane length
# against the zigzag inside a lane, for which a third of the lane height is taken per link.
proc serpentine {cells} {
    set xs [lsort -real [lmap cell $cells {lindex $cell 1}]]
    set ys [lsort -real [lmap cell $cells {lindex $cell 2}]]
    set width [expr {max([lindex $xs end] - [lindex $xs 0], 1.0)}]
    set height [expr {max([lindex $ys end] - [lindex $ys 0], 1.0)}]
    set lane_height [expr {sqrt(3.0 * $width * $height / [llength $cells])}]
    set lanes [expr {max(2, 2 * int(round($height / $lane_height / 2.0)))}]
    set ordered {}
    set sorted [lsort -real -index 2 $cells]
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

# A synchronizer's first stage may sit inside a chain but must not end one, because its output would
# then reach a port. The last other cell takes its place.
proc move_off_end {chain} {
    for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
        if {![string match *first_stage* [[lindex $chain $index 0] getName]]} break
    }
    if {$index < 0} {
        error "stitch: a chain holds first stages only"
    }
    set cell [lindex $chain $index]
    return [concat [lreplace $chain $index $index] [list $cell]]
}

# chains
# The clk cells are cut into 16 bands of equal count by height, the lowest band for the southmost
# scan_in pin. pclk has one chain of its own.
set clk_cells [lsort -real -index 2 [dict get $domains clk]]
set clk_count [llength $clk_cells]
set pin_heights {}
for {set chain 0} {$chain < 16} {incr chain} {
    set box [[$block findBTerm "scan_in\[$chain\]"] getBBox]
    lappend pin_heights [list $chain [$box yMin]]
}
set chains [dict create]
set band 0
foreach entry [lsort -integer -index 1 $pin_heights] {
    set cells [lrange $clk_cells [expr {$band * $clk_count / 16}] [expr {($band + 1) * $clk_count / 16 - 1}]]
    dict set chains [lindex $entry 0] [list clk [move_off_end [serpentine $cells]]]
    incr band
}
dict set chains 16 [list pclk [move_off_end [serpentine [dict get $domains pclk]]]]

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

# stitching
# scan_out is tied low until now. The last QN takes over the port buffer's input, or the port itself
# where no buffer stands, and the tie cell left without a load is removed.
set removed_ties 0
dict for {chain entry} $chains {
    lassign $entry clock cells
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set previous [port_side $in_port]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
        $in_port connect $previous
    }
    foreach cell $cells {
        set inst [lindex $cell 0]
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL"} {
            $si disconnect
        }
        $si connect $previous
        set previous [output_net [$inst findITerm QN] "[$inst getName]_scan_out"]
    }

    set out_side [port_side $out_port]
    if {[llength $out_side] == 2} {
        set load [lindex $out_side 1]
    } else {
        set load $out_port
    }
    set old [$load getNet]
    if {$old ne "NULL"} {
        $load disconnect
    }
    $load connect $previous
    if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
        set drivers {}
        set loads 0
        foreach iterm [$old getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend drivers [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads == 0} {
            foreach driver $drivers {
                if {![string match TIELO* [[$driver getMaster] getName]]} {
                    error "stitch: scan_out\[$chain\] was driven by [$driver getName], not by a tie cell"
                }
                odb::dbInst_destroy $driver
                incr removed_ties
            }
            odb::dbNet_destroy $old
        }
    }
}
puts "stitch: $removed_ties tie cells on scan_out removed"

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

# wire length of each chain, by half perimeter of each link
set report [open [file join $report_dir 10_stitch_chains.txt] w]
puts $report [format "%-6s %-5s %7s %12s" chain clock cells length_um]
dict for {chain entry} $chains {
    lassign $entry clock cells
    set length 0.0
    for {set index 1} {$index < [llength $cells]} {incr index} {
        lassign [lindex $cells $index-1] from x0 y0
        lassign [lindex $cells $index] to x1 y1
        set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    puts $report [format "%-6d %-5s %7d %12.1f" $chain $clock [llength $cells] $length]
    puts "stitch: chain $chain ($clock) [llength $cells] cells, [format %.0f $length] um"
}
close $report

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

detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_stage_timing 10_stitch

save_checkpoint 10_stitch.odb
