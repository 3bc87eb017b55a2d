namespace eval spares {
    # cluster mix
    # ASAP7 has no 2-input multiplexer, so an AO22 stands in, with one of the two inverters on the select.
    # Fractional drives stay out, as they do in the block's own netlist. The tie cells take the block's
    # flavour, which is LVT.
    variable mix {
        nand2 NAND2x1_ASAP7_75t_R
        nor2 NOR2x1_ASAP7_75t_R
        inv_0 INVx1_ASAP7_75t_R
        inv_1 INVx1_ASAP7_75t_R
        buf BUFx2_ASAP7_75t_R
        aoi21 AOI21x1_ASAP7_75t_R
        oai21 OAI21x1_ASAP7_75t_R
        ao22 AO22x1_ASAP7_75t_R
        sdfh SDFHx1_ASAP7_75t_R
        tie_lo TIELOx1_ASAP7_75t_L
        tie_hi TIEHIx1_ASAP7_75t_L
    }
    variable free
    variable site
    variable row_height

    # greedy cover of points by candidate centres within radius
    # The points are binned at 2 um, and a bin counts as covered once its points' bounding box is in
    # reach. Every bin weighs the same, since only the farthest register matters, not how many there are.
    proc cover {points candidates radius} {
        set size 2.0
        set bins [dict create]
        foreach point $points {
            lassign $point x y
            set key "[expr {int(floor($x / $size))}],[expr {int(floor($y / $size))}]"
            if {[dict exists $bins $key]} {
                lassign [dict get $bins $key] x0 y0 x1 y1
                dict set bins $key [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] \
                    [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
            } else {
                dict set bins $key [list $x $y $x $y]
            }
        }

        # bins wholly within reach of each candidate
        set span [expr {int(ceil($radius / $size)) + 1}]
        set limit [expr {$radius * $radius}]
        set reaches {}
        set queue {}
        set index 0
        foreach candidate $candidates {
            lassign $candidate cx cy
            set column [expr {int(floor($cx / $size))}]
            set row [expr {int(floor($cy / $size))}]
            set keys {}
            set gain 0
            for {set ix [expr {$column - $span}]} {$ix <= $column + $span} {incr ix} {
                for {set iy [expr {$row - $span}]} {$iy <= $row + $span} {incr iy} {
                    if {![dict exists $bins $ix,$iy]} continue
                    lassign [dict get $bins $ix,$iy] x0 y0 x1 y1
                    set dx [expr {max(abs($cx - $x0), abs($cx - $x1))}]
                    set dy [expr {max(abs($cy - $y0), abs($cy - $y1))}]
                    if {$dx * $dx + $dy * $dy <= $limit} {
                        lappend keys $ix,$iy
                        incr gain
                    }
                }
            }
            lappend reaches $keys
            if {$gain > 0} {
                lappend queue [list $gain $index]
            }
            incr index
        }

        # lazy greedy, the gains only fall
        set open [dict create]
        foreach key [dict keys $bins] {
            dict set open $key 1
        }
        set chosen {}
        set queue [lsort -integer -decreasing -index 0 $queue]
        while {[dict size $open] > 0} {
            if {![llength $queue]} {
                error "place_spares: [dict size $open] register bins lie beyond $radius um of any free space"
            }
            set index [lindex $queue 0 1]
            set queue [lrange $queue 1 end]
            set gain 0
            foreach key [lindex $reaches $index] {
                if {[dict exists $open $key]} {
                    incr gain
                }
            }
            if {$gain == 0} continue
            if {[llength $queue] && $gain < [lindex $queue 0 0]} {
                lappend queue [list $gain $index]
                set queue [lsort -integer -decreasing -index 0 $queue]
                continue
            }
            lappend chosen $index
            foreach key [lindex $reaches $index] {
                dict unset open $key
            }
        }

        # drop centres that others cover
        set hits [dict create]
        foreach index $chosen {
            foreach key [lindex $reaches $index] {
                dict incr hits $key
            }
        }
        set kept {}
        foreach index [lreverse $chosen] {
            set needed 0
            foreach key [lindex $reaches $index] {
                if {[dict get $hits $key] < 2} {
                    set needed 1
                    break
                }
            }
            if {$needed} {
                lappend kept $index
            } else {
                foreach key [lindex $reaches $index] {
                    dict incr hits $key -1
                }
            }
        }
        set centres {}
        foreach index [lsort -integer $kept] {
            lappend centres [lindex $candidates $index]
        }
        return $centres
    }

    # nearest free, site-aligned spot to a target, in dbu
    proc take_spot {tx ty width} {
        variable free
        variable row_height
        foreach window {4000 8000 16000 32000} {
            set best {}
            dict for {y intervals} $free {
                set dy [expr {$y + $row_height / 2.0 - $ty}]
                if {abs($dy) > $window} continue
                set index 0
                foreach interval $intervals {
                    lassign $interval x0 x1 orient origin step
                    if {$x1 - $x0 >= $width && $x1 > $tx - $window && $x0 < $tx + $window} {
                        set x [expr {$origin + round(($tx - $width / 2.0 - $origin) / double($step)) * $step}]
                        set x [expr {min(max($x, $x0), $x1 - $width)}]
                        set dx [expr {$x + $width / 2.0 - $tx}]
                        set distance [expr {$dx * $dx + $dy * $dy}]
                        if {![llength $best] || $distance < [lindex $best 0]} {
                            set best [list $distance $x $y $orient $index]
                        }
                    }
                    incr index
                }
            }
            if {[llength $best]} break
        }
        if {![llength $best]} {
            error "place_spares: no free spot of [expr {$width / 1000.0}] um near ([expr {$tx / 1000.0}], [expr {$ty / 1000.0}])"
        }
        lassign $best distance x y orient index
        set intervals [dict get $free $y]
        lassign [lindex $intervals $index] x0 x1 orient origin step
        set pieces {}
        if {$x > $x0} {
            lappend pieces [list $x0 $x $orient $origin $step]
        }
        if {$x1 > $x + $width} {
            lappend pieces [list [expr {$x + $width}] $x1 $orient $origin $step]
        }
        dict set free $y [lreplace $intervals $index $index {*}$pieces]
        return [list $x $y $orient]
    }

    # worst distance from a register to its nearest spare
    proc reach {registers cells} {
        set worst [list 0.0 "" "" 0.0]
        foreach register $registers {
            lassign $register name rx ry
            set best 1e30
            set nearest ""
            foreach cell $cells {
                lassign $cell cluster x y
                set distance [expr {hypot($x - $rx, $y - $ry)}]
                if {$distance < $best} {
                    set best $distance
                    set nearest $cluster
                    set manhattan [expr {abs($x - $rx) + abs($y - $ry)}]
                }
            }
            if {$best > [lindex $worst 0]} {
                set worst [list $best $name $nearest $manhattan]
            }
        }
        return $worst
    }

    # leakage from the TT views, in nW
    # The Liberty gives leakage for each input state and, without a state, an average over them. The
    # average is summed, so the figure does not assume the tied state.
    proc leakage {masters} {
        set lib_dir [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]
        set values [dict create]
        set flavours [dict create R RVT L LVT SL SLVT]
        foreach master [lsort -unique $masters] {
            regexp {_ASAP7_75t_([A-Z]+)$} $master -> flavour
            set files [lsort [glob -nocomplain [file join $lib_dir asap7sc7p5t_*_[dict get $flavours $flavour]_TT_nldm_*.lib*]]]
            foreach path $files {
                set channel [open $path rb]
                if {[string match *.gz $path]} {
                    zlib push gunzip $channel
                }
                set text [read $channel]
                close $channel
                set start [string first "cell ($master)" $text]
                if {$start < 0} continue
                set end [string first "\n  cell (" $text [expr {$start + 1}]]
                if {$end < 0} {
                    set end [string length $text]
                }
                if {![regexp {leakage_power_unit : "1([pn])W"} $text -> unit]} {
                    error "place_spares: no leakage unit in $path"
                }
                set scale [expr {$unit eq "p" ? 1e-3 : 1.0}]
                set body [string range $text $start $end]
                set total 0.0
                set found 0
                foreach {group value} [regexp -all -inline {leakage_power \(\) \{\s*value : ([-0-9.eE+]+);\s*related_pg_pin} $body] {
                    set total [expr {$total + $value * $scale}]
                    incr found
                }
                if {!$found} {
                    error "place_spares: no average leakage for $master in $path"
                }
                dict set values $master $total
                break
            }
            if {![dict exists $values $master]} {
                error "place_spares: $master is in no TT Liberty file"
            }
        }
        return $values
    }
}

proc place_spares {report_file {limit 25.0}} {
    set block [ord::get_db_block]
    set database [ord::get_db]
    set dbu [$block getDbUnitsPerMicron]
    set mix $spares::mix

    set masters [dict create]
    dict for {kind name} $mix {
        set master [$database findMaster $name]
        if {$master eq "NULL"} {
            error "place_spares: master $name not loaded"
        }
        dict set masters $kind $master
    }

    # state before
    set before [dict create]
    set unplaced 0
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]]} {
            error "place_spares: the block has spare cells already"
        }
        if {![$inst isPlaced]} {
            incr unplaced
            continue
        }
        lassign [$inst getLocation] x y
        dict set before [$inst getName] [list [$inst getPlacementStatus] $x $y [$inst getOrient]]
    }
    if {$unplaced} {
        error "place_spares: $unplaced cells are not placed"
    }

    # rows
    set spares::free [dict create]
    set pieces [dict create]
    foreach row [$block getRows] {
        set spares::site [[$row getSite] getWidth]
        set spares::row_height [[$row getSite] getHeight]
        lassign [$row getOrigin] x y
        set step [$row getSpacing]
        dict lappend pieces $y [list $x [expr {$x + [$row getSiteCount] * $step}] [$row getOrient] $x $step]
    }
    set row_height $spares::row_height
    set bottom [tcl::mathfunc::min {*}[dict keys $pieces]]

    # taken space
    set taken [dict create]
    set fillers [dict create]
    set boxes {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
            dict lappend fillers [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
        } else {
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    # routed wires over the fillers
    # A spare must not stand under a kept wire on M1 or M2, or under a V1 cut: the router holds those
    # wires and cannot mend a short with the spare's pins. The margin is M2's spacing.
    set margin 18
    set path_iterator [odb::dbWirePathItr]
    set wire_path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        $path_iterator begin $wire
        while {[$path_iterator getNextPath $wire_path]} {
            while {[$path_iterator getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    set layer [[$via getBottomLayer] getName]
                } else {
                    set layer [[$shape getTechLayer] getName]
                }
                if {$layer ni {M1 M2}} continue
                lappend boxes [list [expr {[$shape xMin] - $margin}] [expr {[$shape yMin] - $margin}] \
                    [expr {[$shape xMax] + $margin}] [expr {[$shape yMax] + $margin}]]
            }
        }
    }

    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        set y [expr {$bottom + max(0, ($y0 - $bottom) / $row_height) * $row_height}]
        for {} {$y < $y1} {incr y $row_height} {
            if {$y + $row_height > $y0} {
                dict lappend taken $y [list $x0 $x1]
            }
        }
    }

    # free intervals, fillers counted as free
    dict for {y list} $pieces {
        set blocked {}
        if {[dict exists $taken $y]} {
            set blocked [lsort -integer -index 0 [dict get $taken $y]]
        }
        set intervals {}
        foreach piece $list {
            lassign $piece start end orient origin step
            set cursor $start
            foreach span $blocked {
                lassign $span x0 x1
                if {$x1 <= $cursor || $x0 >= $end} continue
                set left [expr {$origin + (($x0 - $origin) / $step) * $step}]
                if {$left - $cursor >= $step} {
                    lappend intervals [list $cursor $left $orient $origin $step]
                }
                set cursor [expr {max($cursor, $origin + (($x1 - $origin + $step - 1) / $step) * $step)}]
            }
            if {$end - $cursor >= $step} {
                lappend intervals [list $cursor $end $orient $origin $step]
            }
        }
        dict set spares::free $y $intervals
    }

    # registers
    set registers {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![regexp {^(SDF[HL]|DFF)} [$master getName]]} continue
        set box [$inst getBBox]
        lappend registers [list [$inst getName] \
            [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
    if {![llength $registers]} {
        error "place_spares: no registers found"
    }

    # candidate centres, one per 3 um bin where the flip-flop fits
    set flop_width [[dict get $masters sdfh] getWidth]
    set candidates {}
    set seen [dict create]
    dict for {y intervals} $spares::free {
        foreach interval $intervals {
            lassign $interval x0 x1
            if {$x1 - $x0 < $flop_width} continue
            set cx [expr {($x0 + $x1) / 2.0 / $dbu}]
            set cy [expr {($y + $row_height / 2.0) / $dbu}]
            set key "[expr {int($cx / 3.0)}],[expr {int($cy / 3.0)}]"
            if {[dict exists $seen $key]} continue
            dict set seen $key 1
            lappend candidates [list $cx $cy]
        }
    }

    # clusters
    # Centres are chosen 1.5 um inside the limit, about the spread of a cluster's cells. Registers still
    # beyond the limit once the cells have their spots get clusters of their own.
    set order {}
    dict for {kind master} $masters {
        lappend order [list [$master getWidth] $kind]
    }
    set order [lsort -integer -decreasing -index 0 $order]
    set plan {}
    set cells {}
    set targets $registers
    for {set round 0} {$round < 4 && [llength $targets]} {incr round} {
        set points {}
        foreach register $targets {
            lappend points [lrange $register 1 2]
        }
        foreach centre [spares::cover $points $candidates [expr {$limit - 1.5}]] {
            set cluster [format %02d [llength $plan]]
            lassign $centre cx cy
            set spots [dict create]
            foreach entry $order {
                lassign $entry width kind
                set spot [spares::take_spot [expr {$cx * $dbu}] [expr {$cy * $dbu}] $width]
                dict set spots $kind $spot
                if {![string match tie* $kind]} {
                    lassign $spot x y
                    lappend cells [list $cluster [expr {($x + $width / 2.0) / $dbu}] \
                        [expr {($y + $row_height / 2.0) / $dbu}]]
                }
            }
            lappend plan [list $cluster $spots]
        }
        set targets {}
        foreach register $registers {
            if {[lindex [spares::reach [list $register] $cells] 0] > $limit} {
                lappend targets $register
            }
        }
    }
    if {[llength $targets]} {
        error "place_spares: [llength $targets] registers still beyond $limit um"
    }

    # fillers in the way
    set removed [dict create]
    set opened 0
    foreach entry $plan {
        lassign $entry cluster spots
        dict for {kind spot} $spots {
            lassign $spot x y
            set right [expr {$x + [[dict get $masters $kind] getWidth]}]
            if {![dict exists $fillers $y]} continue
            foreach filler [dict get $fillers $y] {
                lassign $filler x0 x1 name
                if {$x0 >= $right || $x1 <= $x} continue
                incr opened [expr {max($x, $x0) - min($right, $x1)}]
                if {![dict exists $removed $name]} {
                    set inst [$block findInst $name]
                    dict set removed $name [[$inst getMaster] getName]
                    odb::dbInst_destroy $inst
                    incr opened [expr {$x1 - $x0}]
                }
            }
        }
    }

    # cells and tie nets
    # A tie net is named apart from its tie cell (spare_NN_low beside spare_NN_tie_lo): with one name for
    # both, the written Verilog netlist declares a wire and a cell of the same name, which equiv and
    # structure reject.
    set spare_insts {}
    set nets {}
    foreach entry $plan {
        lassign $entry cluster spots
        set net [odb::dbNet_create $block spare_${cluster}_low]
        lappend nets $net
        dict for {kind spot} $spots {
            lassign $spot x y orient
            set inst [odb::dbInst_create $block [dict get $masters $kind] spare_${cluster}_$kind]
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            lappend spare_insts $inst
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
                if {[$mterm getIoType] eq "INPUT" || ($kind eq "tie_lo" && [$mterm getIoType] eq "OUTPUT")} {
                    $iterm connect $net
                }
            }
        }
    }
    global_connect
    foreach inst $spare_insts {
        foreach pin {VDD VSS} {
            if {[[$inst findITerm $pin] getNet] eq "NULL"} {
                error "place_spares: [$inst getName] $pin is not connected"
            }
        }
    }

    # legalize with every other cell locked
    foreach inst [$block getInsts] {
        if {[dict exists $before [$inst getName]]} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name]} {
            $inst setPlacementStatus [lindex [dict get $before $name] 0]
        }
    }

    # nothing else moved
    set moved {}
    set present 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name]} continue
        incr present
        lassign [dict get $before $name] status x y orient
        if {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
            lappend moved $name
        }
    }
    if {[llength $moved]} {
        error "place_spares: [llength $moved] cells moved, first [lrange $moved 0 9]"
    }
    if {$present + [dict size $removed] != [dict size $before]} {
        error "place_spares: [expr {[dict size $before] - $present - [dict size $removed]}] cells vanished"
    }
    foreach inst $spare_insts {
        $inst setPlacementStatus LOCKED
        $inst setDoNotTouch 1
    }
    foreach net $nets {
        $net setDoNotTouch 1
    }
    check_placement -verbose

    # reach as placed
    set cells {}
    set centres [dict create]
    foreach inst $spare_insts {
        regexp {^spare_(\d+)_(.*)$} [$inst getName] -> cluster kind
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        dict lappend centres $cluster [list $x $y]
        if {![string match tie* $kind]} {
            lappend cells [list $cluster $x $y]
        }
    }
    lassign [spares::reach $registers $cells] worst worst_register worst_cluster worst_manhattan
    if {$worst > $limit} {
        error "place_spares: $worst_register lies [format %.2f $worst] um from the nearest spare"
    }

    # leakage
    set leakage [spares::leakage [dict values $mix]]
    set cluster_leakage 0.0
    dict for {kind name} $mix {
        set cluster_leakage [expr {$cluster_leakage + [dict get $leakage $name]}]
    }
    set clusters [llength $plan]

    # report
    set lines {}
    lappend lines "Spare cells of [$block getName]" ""
    lappend lines "Cluster mix" ""
    lappend lines [format "  %-8s %-22s %14s" kind master "leakage (nW)"]
    dict for {kind name} $mix {
        lappend lines [format "  %-8s %-22s %14.3f" $kind $name [dict get $leakage $name]]
    }
    lappend lines ""
    lappend lines "ASAP7 has no 2-input multiplexer cell, so ao22 stands in, with inv_0 or inv_1 driving its"
    lappend lines "second select. Every input is tied to the cluster's TIELOx1 (the flip-flop's CLK, D, SE and SI"
    lappend lines "included), every output is open, and tie_hi is there for fixes that need a constant one."
    lappend lines "Spare and tie cells are LOCKED and dont_touch, and the tie nets are dont_touch." ""
    lappend lines "Clusters: $clusters"
    lappend lines "Cells: [llength $spare_insts] ([dict size $mix] a cluster)"
    lappend lines "Registers: [llength $registers] flip-flops, clock gates excluded"
    lappend lines [format "Farthest register: %s, %.2f um from the nearest logic spare (cluster %s, %.2f um Manhattan), limit %.1f um" \
        $worst_register $worst $worst_cluster $worst_manhattan $limit]
    lappend lines "Distances run from the register's centre to the centre of the nearest spare cell other than the ties." ""
    lappend lines [format "Leakage at TT (0.7 V, 25 C): %.3f nW a cluster, %.1f nW in all" $cluster_leakage [expr {$cluster_leakage * $clusters}]]
    lappend lines "These are sums of each cell's average leakage over its input states in the TT NLDM Liberty views."
    lappend lines ""
    lappend lines "Cluster centres (mean of the cell centres, um)" ""
    lappend lines [format "  %-8s %9s %9s %11s" cluster x y spread]
    dict for {cluster points} $centres {
        set sx 0.0
        set sy 0.0
        foreach point $points {
            set sx [expr {$sx + [lindex $point 0]}]
            set sy [expr {$sy + [lindex $point 1]}]
        }
        set cx [expr {$sx / [llength $points]}]
        set cy [expr {$sy / [llength $points]}]
        set spread 0.0
        foreach point $points {
            set spread [expr {max($spread, hypot([lindex $point 0] - $cx, [lindex $point 1] - $cy))}]
        }
        lappend lines [format "  %-8s %9.3f %9.3f %11.3f" $cluster $cx $cy $spread]
    }
    lappend lines "" "Fillers removed: [dict size $removed], leaving [expr {$opened / $spares::site}] sites empty beside the spares for the next filler placement" ""
    set by_master [dict create]
    dict for {name master} $removed {
        dict incr by_master $master
    }
    foreach master [lsort [dict keys $by_master]] {
        lappend lines [format "  %-22s %5d" $master [dict get $by_master $master]]
    }
    lappend lines ""
    foreach name [lsort -dictionary [dict keys $removed]] {
        lappend lines "  $name"
    }
    set net_file [file rootname $report_file].nets
    lappend lines "" "New nets: [llength $nets] (also in [file tail $net_file])" ""
    set names {}
    foreach net $nets {
        lappend names [$net getName]
        lappend lines "  [$net getName]"
    }

    set channel [open $report_file w]
    puts $channel [join $lines \n]
    close $channel
    set channel [open $net_file w]
    puts $channel [join $names \n]
    close $channel
    puts [format "place_spares: %d clusters, %d cells, %d fillers removed, farthest register %.2f um" \
        $clusters [llength $spare_insts] [dict size $removed] $worst]
}
