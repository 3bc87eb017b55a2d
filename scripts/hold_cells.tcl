# Hold cells of the final design by the stage that added them and by the class of the endpoint they delay.
#
# A hold cell is an instance that the resizer's hold repair named hold<N>. Its stage is the first of the
# stage checkpoints that holds its name. Its endpoints are the register and macro inputs reached from its
# output through further hold cells; an endpoint is a macro input, a scan input (SI of a scan flip-flop,
# a path of the shift mode), a functional D pin, or other (clock-gate enables, other register inputs,
# output ports). A cell that reaches several classes counts to the first of that list.
#
# For each endpoint the worst hold path over both corners is read on the final database with the
# extracted parasitics and the flow's constraints (scan_enable free, so that scan and functional paths are
# both seen): its slack, the delay of the hold cells on it, and so the slack that the path would have
# without them, and the clock arrival of the capture register less that of the launch register at the
# path's corner (macro endpoints: the macro's clock pin). These are the skew and margin that each class
# rests on. get_property gives times in the constraints' unit, ps; the arrivals of clock_arrival are in seconds.
#
# Environment: HOLD_ODB, HOLD_SPEF (default the build's final database and final SPEF; "placement" takes
# placement estimates, for a checkpoint before routing), HOLD_REPORT
# (default reports/hold_cells.txt), HOLD_STAGES (checkpoints in order).
source [file join [file dirname [info script]] .. flow settings.tcl]
set ::clock_tree_built 1

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}
set source_db [setting HOLD_ODB [file join $build_dir final.odb]]
set spef [setting HOLD_SPEF [file join $build_dir final.spef]]
set report_path [setting HOLD_REPORT [file join $report_dir hold_cells.txt]]
set stages [setting HOLD_STAGES {8_repair 11_stitch 12_groute 14_eco 15_fixes 16_hold}]
foreach path [concat [list $source_db] [expr {$spef eq "placement" ? {} : [list $spef]}] [lmap stage $stages {file join $build_dir $stage.odb}]] {
    if {![file exists $path]} {
        error "hold_cells: no $path"
    }
}

# stage of each hold cell
set stage_of [dict create]
foreach stage $stages {
    set db [odb::dbDatabase_create]
    odb::read_db $db [file join $build_dir $stage.odb]
    foreach inst [[[$db getChip] getBlock] getInsts] {
        set name [$inst getName]
        if {[regexp {^hold\d+$} $name] && ![dict exists $stage_of $name]} {
            dict set stage_of $name $stage
        }
    }
    odb::dbDatabase_destroy $db
}

read_db $source_db
read_timing_views
read_sdc [file join $root constraints flow.sdc]
if {$spef eq "placement"} {
    # a checkpoint before routing, on placement estimates
    source [file join $platform_dir setRC.tcl]
    estimate_parasitics -placement
} else {
    foreach corner [dict keys $corners] {
        read_spef -corner $corner $spef
    }
}
set block [ord::get_db_block]

# clock arrival of every register and macro clock pin, by instance and corner
set arrival [dict create]
dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin by_corner} $pins {
        dict set arrival [[[sta::sta_to_db_pin $pin] getInst] getName] $by_corner
    }
}

proc is_hold {inst} {
    return [regexp {^hold\d+$} [$inst getName]]
}

# class of a path's endpoint, a timing pin
proc class_of {pin} {
    set db_pin [sta::sta_to_db_pin $pin]
    if {$db_pin eq "NULL" || $db_pin eq ""} {
        return other
    }
    set master [[$db_pin getInst] getMaster]
    set port [[$db_pin getMTerm] getName]
    if {[$master isBlock]} {
        return macro_input
    } elseif {[string match SDFH* [$master getName]] && $port eq "SI"} {
        return scan_input
    } elseif {[regexp {^(SDFH|DFF)} [$master getName]] && $port eq "D"} {
        return functional_d
    }
    return other
}

proc sta_pin {iterm} {
    set inst_name [[$iterm getInst] getName]
    set port [[$iterm getMTerm] getName]
    set inst [sta::find_instance $inst_name]
    if {$inst eq "NULL" || $inst eq ""} {
        error "hold_cells: no timing instance $inst_name"
    }
    foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin lib_pin_name] eq $port} {
            return $pin
        }
    }
    error "hold_cells: no timing pin $inst_name/$port"
}

# worst hold path to an endpoint: slack, delay of the hold cells on it, capture less launch clock arrival
# The path ends of one find_timing_paths call are freed by the next, so each is read at once.
proc inst_of {pin} {
    set db_pin [sta::sta_to_db_pin $pin]
    if {$db_pin eq "NULL" || $db_pin eq ""} {
        return NULL
    }
    return [$db_pin getInst]
}

proc path_figures {end corner} {
    global arrival
    set slack [get_property $end slack]
    set held 0.0
    set previous ""
    foreach point [get_property $end points] {
        set inst [inst_of [get_property $point pin]]
        set time [get_property $point arrival]
        if {$previous ne "" && $inst ne "NULL" && [is_hold $inst] && [lindex $previous 0] eq [$inst getName]} {
            set held [expr {$held + $time - [lindex $previous 1]}]
        }
        set previous [list [expr {$inst eq "NULL" ? "" : [$inst getName]}] $time]
    }
    set skew ""
    set start_inst [inst_of [get_property $end startpoint]]
    set end_inst [inst_of [get_property $end endpoint]]
    set capture [expr {$end_inst eq "NULL" ? "" : [$end_inst getName]}]
    if {$start_inst ne "NULL" && [dict exists $arrival [$start_inst getName] $corner] && [dict exists $arrival $capture $corner]} {
        set skew [expr {1e12 * ([dict get $arrival $capture $corner] - [dict get $arrival [$start_inst getName] $corner])}]
    }
    return [list $slack $held $skew $corner [class_of [get_property $end endpoint]] [get_full_name [get_property $end endpoint]]]
}

# the worst hold path through a pin over both corners
proc through_figures {pin} {
    global corners
    set worst {}
    foreach corner [dict keys $corners] {
        foreach end [find_timing_paths -through $pin -path_delay min -scenes $corner -group_path_count 1 -endpoint_path_count 1] {
            set figures [path_figures $end $corner]
            if {![llength $worst] || [lindex $figures 0] < [lindex $worst 0]} {
                set worst $figures
            }
        }
    }
    return $worst
}

set classes {macro_input scan_input functional_d other}
set by_class [dict create]
set by_stage [dict create]
set figures_of [dict create]
set cell_count 0
foreach inst [$block getInsts] {
    if {![is_hold $inst]} continue
    incr cell_count
    set name [$inst getName]
    if {![dict exists $stage_of $name]} {
        error "hold_cells: $name is in no stage checkpoint"
    }
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set output [sta_pin $iterm]
        }
    }
    if {$output eq ""} {
        error "hold_cells: $name has no output pin"
    }
    set figures [through_figures $output]
    if {![llength $figures]} {
        error "hold_cells: no hold path through $name"
    }
    set class [lindex $figures 4]
    dict lappend by_class $class $name
    dict incr by_stage "[dict get $stage_of $name] $class"
    dict set figures_of $name $figures
}

set lines [list "hold cells of [file tail $source_db] by stage and class of endpoint ([file tail $spef], flow constraints)" ""]
lappend lines [format "%-10s %12s %11s %13s %6s %6s" stage macro_input scan_input functional_d other total]
foreach stage $stages {
    set values [lmap class $classes {expr {[dict exists $by_stage "$stage $class"] ? [dict get $by_stage "$stage $class"] : 0}}]
    lappend lines [format "%-10s %12d %11d %13d %6d %6d" $stage {*}$values [tcl::mathop::+ {*}$values]]
}
set totals [lmap class $classes {expr {[dict exists $by_class $class] ? [llength [dict get $by_class $class]] : 0}}]
lappend lines [format "%-10s %12d %11d %13d %6d %6d" all {*}$totals $cell_count]

lappend lines "" "worst hold path through each hold cell, over both corners (ps):"
lappend lines [format "%-13s %6s %10s %10s %16s %10s %16s" class cells slack_min held_mean slack_without_mean skew_mean skew_range]
set detail {}
foreach class $classes {
    set slacks {}
    set helds {}
    set withouts {}
    set skews {}
    dict for {name figures} $figures_of {
        lassign $figures slack held skew corner figure_class endpoint
        if {$figure_class ne $class} continue
        lappend slacks $slack
        lappend helds $held
        lappend withouts [expr {$slack - $held}]
        if {$skew ne ""} {
            lappend skews $skew
        }
        lappend detail [format "%-10s %-13s %-9s %-5s %8.1f %8.1f %8s %s" [dict get $stage_of $name] $class $name $corner \
            $slack $held [expr {$skew eq "" ? "-" : [format %.1f $skew]}] $endpoint]
    }
    if {![llength $slacks]} {
        lappend lines [format "%-13s %6d" $class 0]
        continue
    }
    set count [llength $slacks]
    set skew_text [expr {[llength $skews] ? [format "%.1f" [expr {[tcl::mathop::+ {*}$skews] / [llength $skews]}]] : "-"}]
    set range_text [expr {[llength $skews] ? [format "%.1f..%.1f" [tcl::mathfunc::min {*}$skews] [tcl::mathfunc::max {*}$skews]] : "-"}]
    lappend lines [format "%-13s %6d %10.1f %10.1f %16.1f %10s %16s" $class $count [tcl::mathfunc::min {*}$slacks] \
        [expr {[tcl::mathop::+ {*}$helds] / $count}] [expr {[tcl::mathop::+ {*}$withouts] / $count}] $skew_text $range_text]
}
lappend lines "" "skew: clock arrival of the capture register (or macro clock pin) less that of the launch register"
lappend lines "held: delay of all hold cells on that path; slack_without = slack - held, the path's slack without them"
set channel [open $report_path w]
puts $channel [join $lines \n]
puts $channel "\nhold cell detail: stage, class, cell, corner, slack, held, skew (ps), endpoint"
puts $channel [join $detail \n]
close $channel
puts [join $lines \n]
