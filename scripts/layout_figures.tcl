set report_name layout_figures
source [file join [file dirname [info script]] open_layout.tcl]

set skew_limit [setting SKEW_LIMIT 80]
set slvt_limit [setting SLVT_LIMIT 35]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# clock arrival at every sink
# A sink is the clock pin of a flip-flop or a macro. Clock gates drive the tree and are not sinks. The
# arrival is the latency of the active edge, midway between early and late, as the port budgets use it.
set macro_names [::clock_arrival::macros]
set latencies [::clock_arrival::latencies]
set sinks 0
set unclocked {}
set unmeasured {}
set spares {}
foreach pin [all_registers -clock_pins] {
    if {[string match ICG* [get_name [[$pin instance] cell]]]} continue
    # An ECO's spare flip-flop takes its clock from a tie-low cell and is no sink of either tree.
    set tied 0
    foreach net [get_nets -quiet -of_objects $pin] {
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            if {[string match TIELO* [get_name [[$driver instance] cell]]]} {
                set tied 1
            }
        }
    }
    if {$tied} {
        lappend spares [get_full_name $pin]
        continue
    }
    incr sinks
    if {![llength [get_property $pin clocks]]} {
        lappend unclocked [get_full_name $pin]
    } elseif {![dict exists $latencies clk $pin] && ![dict exists $latencies pclk $pin]} {
        lappend unmeasured [get_full_name $pin]
    }
}
if {[llength $spares]} {
    put "[llength $spares] spare flip-flops with their clock pin tied low are left out of the sinks"
}
if {[llength $unclocked]} {
    miss "[llength $unclocked] of $sinks sinks receive no clock: [join [lrange [lsort $unclocked] 0 9] {, }]"
}
if {[llength $unmeasured]} {
    miss "[llength $unmeasured] of $sinks sinks have a clock but no arrival of their active edge: [join [lrange [lsort $unmeasured] 0 9] {, }]"
}

set spreads {}
put "Clock arrival at the sinks (insertion delay, ps), $sinks sinks\n"
put [format "%-5s %-6s %-10s %6s %8s %8s %8s %8s  %s" clock corner kind count min mean max spread "earliest and latest sink"]
foreach clock {clk pclk} {
    if {![dict exists $latencies $clock]} {
        miss "$clock reaches no sink"
        continue
    }
    foreach corner {slow fast} {
        foreach kind {registers macros} {
            set values {}
            dict for {pin corners} [dict get $latencies $clock] {
                set is_macro [expr {[get_name [[$pin instance] cell]] in $macro_names}]
                if {($kind eq "macros") != $is_macro} continue
                if {![dict exists $corners $corner]} {
                    miss "[get_full_name $pin] has no $clock arrival at $corner"
                    continue
                }
                lappend values [list [expr {1e12 * [dict get $corners $corner]}] [get_full_name $pin]]
            }
            if {![llength $values]} continue
            set values [lsort -real -index 0 $values]
            set times [lmap value $values {lindex $value 0}]
            set earliest [lindex $values 0]
            set latest [lindex $values end]
            set spread [expr {[lindex $latest 0] - [lindex $earliest 0]}]
            put [format "%-5s %-6s %-10s %6d %8.1f %8.1f %8.1f %8.1f  %s, %s" $clock $corner $kind [llength $values] \
                [lindex $earliest 0] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [lindex $latest 0] $spread \
                [lindex $earliest 1] [lindex $latest 1]]
            dict set spreads $clock $corner $kind $spread
        }
    }
}

# skew within clk
# The limit applies to the flip-flops of clk at each corner. The macros and pclk are reported only.
put ""
foreach corner {slow fast} {
    if {![dict exists $spreads clk $corner registers]} {
        miss "no clk register arrival at $corner"
        continue
    }
    set spread [dict get $spreads clk $corner registers]
    if {$spread > $skew_limit} {
        miss [format "skew within clk at %s is %.1f ps, above %s ps" $corner $spread $skew_limit]
    }
    put [format "skew within clk at %s: %.1f ps over the flip-flops (limit %s ps)" $corner $spread $skew_limit]
}
put "The spread over the macros and over pclk is reported only."

# path-based skew, for comparison
# report_clock_skew takes the launch and capture pair of the worst path, with uncertainty and
# reconvergence credit included, so it differs from the spread above. It is run for every clock and
# the clk section is taken from its text, because its -clocks option fails in this OpenSTA.
foreach check {setup hold} {
    foreach corner {slow fast} {
        sta::redirect_string_begin
        report_clock_skew -$check -scenes $corner -digits 1
        set text [sta::redirect_string_end]
        if {![regexp "Clock clk\n((?:\[^\n\]+\n)*? *(-?\[0-9.\]+) $check skew)" $text -> section skew]} {
            miss "report_clock_skew -$check at $corner gave no skew for clk"
            continue
        }
        put "\nreport_clock_skew -$check, clk at $corner:\n$section"
    }
}

# cell kinds
# Fill, decap and tap cells carry no logic and are left out of the SLVT share and the utilization.
set kinds {logic fill decap tap macro}
foreach kind $kinds {
    dict set kind_counts $kind 0
    dict set kind_areas $kind 0.0
    foreach flavour {L R SL} {
        dict set flavour_counts $kind $flavour 0
    }
}
set uncounted {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set kind macro
    } elseif {[string match FILLER* $name]} {
        set kind fill
    } elseif {[string match DECAP* $name]} {
        set kind decap
    } elseif {[string match TAPCELL* $name] || [$master getType] eq "CORE_WELLTAP"} {
        set kind tap
    } elseif {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW}} {
        set kind logic
    } else {
        dict lappend uncounted $name [$inst getName]
        continue
    }
    dict incr kind_counts $kind
    dict set kind_areas $kind [expr {[dict get $kind_areas $kind] + $area}]
    if {$kind eq "macro"} continue
    if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
        miss "$name has no threshold flavour in its name"
        continue
    }
    dict set flavour_counts $kind $flavour [expr {[dict get $flavour_counts $kind $flavour] + 1}]
}
dict for {name instances} $uncounted {
    miss "[llength $instances] cells of $name, of class [[[ord::get_db] findMaster $name] getType], are not counted ([lindex $instances 0] and others)"
}

put "\nCells\n"
put [format "%-6s %8s %8s %8s %8s %12s" kind count LVT RVT SLVT area_um2]
foreach kind $kinds {
    put [format "%-6s %8d %8d %8d %8d %12.1f" $kind [dict get $kind_counts $kind] [dict get $flavour_counts $kind L] \
        [dict get $flavour_counts $kind R] [dict get $flavour_counts $kind SL] [dict get $kind_areas $kind]]
}

# SLVT share
set logic_count [dict get $kind_counts logic]
if {$logic_count == 0} {
    miss "the database has no logic cells"
} else {
    set slvt [expr {100.0 * [dict get $flavour_counts logic SL] / $logic_count}]
    set all_count [tcl::mathop::+ {*}[dict values $kind_counts]]
    set all_slvt [tcl::mathop::+ {*}[lmap kind $kinds {dict get $flavour_counts $kind SL}]]
    put [format "\nSLVT share: %.1f%% of %d logic cells (limit %s%%)" $slvt $logic_count $slvt_limit]
    put [format "SLVT share with fill, decap, tap cells and macros: %.1f%% of %d" [expr {100.0 * $all_slvt / $all_count}] $all_count]
    if {$slvt > $slvt_limit} {
        miss [format "SLVT share is %.1f%%, above %s%%" $slvt $slvt_limit]
    }
}

# utilization
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set used [expr {[dict get $kind_areas logic] + [dict get $kind_areas macro]}]
put [format "\nCore area: %.1f um2 (%.2f x %.2f um)" $core_area [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
put [format "Utilization: %.1f%% (logic and macros)" [expr {100 * $used / $core_area}]]
put [format "Utilization with tap cells: %.1f%%" [expr {100 * ($used + [dict get $kind_areas tap]) / $core_area}]]
put [format "Utilization with tap, fill and decap cells: %.1f%%" \
    [expr {100 * [tcl::mathop::+ {*}[dict values $kind_areas]] / $core_area}]]
put "The utilization is reported only. The floorplan's 52% applies to the cell area after scan insertion."

finish_report
