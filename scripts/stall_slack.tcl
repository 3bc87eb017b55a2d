set report_name stall_slack
source [file join [file dirname [info script]] open_layout.tcl]

proc pins_named {cells names} {
    set pins {}
    foreach pin [get_pins -quiet -of_objects $cells] {
        if {[get_property $pin lib_pin_name] in $names} {
            lappend pins $pin
        }
    }
    return $pins
}

proc data_pins {patterns} {
    return [pins_named [get_cells -quiet $patterns] D]
}

# groups, each a name, its source registers and its endpoints
# The pipeline's clock gates are held open while the synchronized reset is asserted, so the output
# register of the reset synchronizer starts enable paths just as the ready and freeze copies do.
set copies [get_cells -quiet {ring_ready_copy*_reg tx_ready_copy*_reg freeze_copy*_reg}]
set resets [get_cells -quiet clk_reset.second_stage*_reg]
set gates [get_cells -quiet -filter "ref_name =~ ICG*" *]
set memories [get_cells -quiet -filter "ref_name =~ fake*" *]
set gate_enables [pins_named $gates ENA]
set macro_enables [pins_named $memories {ce_in we_in ren_in wen_in}]
set groups [list \
    ready_to_clock_gates $copies $gate_enables \
    ready_to_memories $copies $macro_enables \
    ready_to_valids $copies [get_ports -quiet {ring_out_valid tx_valid}] \
    ready_to_registers $copies [pins_named [all_registers -cells] D] \
    reset_to_clock_gates $resets $gate_enables \
    reset_to_memories $resets $macro_enables \
    residual_chunk_stage [get_cells -quiet {buffer.chunk*_reg}] \
        [data_pins {lanes*.updates.load*.value*_reg lanes*.updates.tag_first_reg lanes*.updates.tag_second_reg}] \
    lane_sum_stage [get_cells -quiet {lanes*.products.lane_sum*_reg}] [data_pins {scaler.real_terms*_reg scaler.imaginary_terms*_reg}] \
    step_stage [get_cells -quiet {scaler.step*_reg}] [data_pins {lanes*.updates.*_rows.*.extended*_reg}] \
    channel_word_stage [get_cells -quiet {channels.lane_fields*_reg channels.lane_hits*_reg channels.norm_parts*_reg}] \
        [data_pins {lanes*.products.field_copy*_reg lanes*.products.hit_copy*_reg scaler.part_copy*_reg}] \
    lane_residual_stage [get_cells -quiet {lanes*.updates.residual_out*_reg}] [data_pins {ports.residual_copy*_reg}]]

# classes of the summary table, each a name, its endpoints' kind, its source registers and its endpoints
set classes {}
foreach stem {ring_ready_copy tx_ready_copy freeze_copy} {
    set registers [get_cells -quiet ${stem}*_reg]
    lappend classes $stem "clock-gate enables" $registers $gate_enables
    lappend classes $stem "macro enables" $registers $macro_enables
}
lappend classes reset "clock-gate enables" $resets $gate_enables
lappend classes reset "macro enables" $resets $macro_enables
foreach {name sources endpoints} $groups {
    if {[regexp {^(residual_chunk|lane_sum|step|channel_word)_stage$} $name -> stem]} {
        lappend classes $stem "wire stage" $sources $endpoints
    }
}

# ready and freeze copies
# The RTL keeps a copy for every section of the strip, which synthesis may merge into one.
set found {}
foreach stem {ring_ready_copy tx_ready_copy freeze_copy} {
    lappend found "[llength [get_cells -quiet ${stem}*_reg]] $stem"
}
put "Ready and freeze copies in the netlist: [join $found {, }]"

# reset synchronizer output
if {[llength $resets]} {
    put "Reset synchronizer output registers in the netlist: [llength $resets] ([join [lsort [lmap cell $resets {get_full_name $cell}]] {, }])\n"
} else {
    miss "no reset synchronizer output register (clk_reset.second_stage*_reg) is in the netlist"
    put ""
}

# exceptions in the loaded constraints
# The constraints are written out with every object resolved, and each exception is read back from there.
proc constraint_lines {pattern} {
    close [file tempfile written .sdc]
    write_sdc -no_timestamp $written
    set channel [open $written]
    set text [string map [list "\\\n" " "] [read $channel]]
    close $channel
    file delete $written
    return [lsearch -all -inline -regexp [split $text \n] "^($pattern)\\M"]
}
set exception_commands {set_false_path|set_multicycle_path|set_max_delay|set_min_delay}

namespace eval exception_scan {
    variable found {}
    proc record {command args} {
        variable found
        set entry [dict create command $command from {} through {} to {} words {}]
        while {[llength $args]} {
            set args [lassign $args word]
            if {[regexp {^-(rise_|fall_)?(from|through|to)$} $word -> edge key]} {
                set args [lassign $args objects]
                set objects [concat {*}$objects]
                if {$key eq "through"} {
                    dict lappend entry through $objects
                } else {
                    dict set entry $key [concat [dict get $entry $key] $objects]
                }
            } else {
                dict lappend entry words $word
            }
        }
        lappend found $entry
    }
    foreach command {set_false_path set_multicycle_path set_max_delay set_min_delay} {
        proc $command {args} "record $command {*}\$args"
    }
}
set lines_found [constraint_lines $exception_commands]
foreach line $lines_found {
    namespace eval exception_scan $line
}
if {[llength $exception_scan::found] != [llength $lines_found]} {
    error "read back [llength $exception_scan::found] of [llength $lines_found] exceptions"
}

proc object_names {objects} {
    set names [lsort [lmap object $objects {get_full_name $object}]]
    if {[llength $names] > 3} {
        return "[join [lrange $names 0 2]] and [expr {[llength $names] - 3}] more"
    }
    return [join $names]
}

proc exception_text {entry} {
    set words [dict get $entry words]
    foreach key {from to} {
        if {[llength [dict get $entry $key]]} {
            lappend words -$key [object_names [dict get $entry $key]]
        }
    }
    foreach objects [dict get $entry through] {
        lappend words -through [object_names $objects]
    }
    return "[dict get $entry command] [join $words]"
}

# other commands that hide paths
# Disabled arcs and clock groups are not analyzed, so any of them is a miss.
foreach line [constraint_lines {set_disable_timing|set_clock_groups}] {
    miss "the constraints contain '[string range $line 0 99]', whose effect on the groups is not checked"
}

put "Exceptions in the loaded constraints: [llength $exception_scan::found]"
foreach entry $exception_scan::found {
    put "  [exception_text $entry]"
}
put ""

# the part of a group that an exception names
# A clock names every source and endpoint of the group, since all of them are in clk. A source is
# named by its instance or any pin of it, an endpoint by its own pin or its instance.
proc named_part {objects members role} {
    if {![llength $objects]} {
        return $members
    }
    set names {}
    foreach object $objects {
        switch [sta::object_type $object] {
            Clock {
                if {[get_name $object] eq "clk"} {
                    return $members
                }
            }
            Pin {
                dict set names [get_full_name [expr {$role eq "source" ? [$object instance] : $object}]] 1
            }
            default {
                dict set names [get_full_name $object] 1
            }
        }
    }
    set part {}
    foreach member $members {
        set keys [list [get_full_name $member]]
        if {[sta::object_type $member] eq "Pin"} {
            lappend keys [get_full_name [$member instance]]
        }
        foreach key $keys {
            if {[dict exists $names $key]} {
                lappend part $member
                break
            }
        }
    }
    return $part
}

proc worst_end {ends} {
    set worst ""
    foreach end $ends {
        if {$worst eq "" || [$end slack] < [$worst slack]} {
            set worst $end
        }
    }
    return $worst
}

# buffers and inverters only, from a stage's destination back to its source
proc stage_driver {pin} {
    set iterm [sta::sta_to_db_pin $pin]
    for {set step 0} {$step < 64} {incr step} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|INV|HB[0-9])} $master]} {
            return [expr {[regexp {^(SDF|DFF)} $master] ? [$inst getName] : "[$inst getName] ($master)"}]
        }
        set iterm [$inst findITerm A]
        if {$iterm eq "NULL"} {
            return ""
        }
    }
    return ""
}

# worst setup at SS and hold at FF, one path per endpoint
# A path end lasts only until the next search, so its figures and report are taken at once. Returns the
# endpoints reached, both slacks and both worst endpoints; with a details variable, also the paths.
proc worst_slack {name sources endpoints {details_name ""}} {
    if {$details_name ne ""} {
        upvar $details_name details
    }
    set reached {}
    set cells {}
    set worst_points {}
    foreach {check corner} {max slow min fast} {
        set ends [find_timing_paths -from $sources -to $endpoints -path_delay $check -scenes $corner \
            -unconstrained -group_path_count 1000000 -endpoint_path_count 1]
        set timed {}
        set untimed {}
        foreach end $ends {
            set endpoint [get_full_name [$end pin]]
            dict set reached $endpoint 1
            if {[$end is_unconstrained]} {
                dict lappend untimed "not timed" $endpoint
            } elseif {[$end is_path_delay]} {
                dict lappend untimed "timed by a path delay" $endpoint
            } elseif {[get_name [$end target_clk]] ne "clk"} {
                dict lappend untimed "captured by [get_name [$end target_clk]]" $endpoint
            } else {
                lappend timed $end
            }
        }
        dict for {reason points} $untimed {
            miss "$name: [llength $points] endpoints are $reason at $corner ([lindex $points 0] and others)"
        }
        if {![llength $timed]} {
            miss "$name has no timed path at $corner"
            lappend cells none
            lappend worst_points none
            continue
        }
        set end [worst_end $timed]
        set slack [expr {1e12 * [$end slack]}]
        set start [get_full_name [get_property $end startpoint]]
        set endpoint [get_full_name [$end pin]]
        set kind [expr {$check eq "max" ? "setup" : "hold"}]
        if {$slack < 0} {
            miss [format "%s: %s slack %.1f ps at %s, %s to %s" $name $kind $slack $corner $start $endpoint]
        }
        lappend cells [format "%.1f" $slack]
        lappend worst_points $endpoint
        if {$details_name ne ""} {
            sta::redirect_string_begin
            sta::report_path_end $end
            lappend details "$name, worst $kind at $corner\n[string trimright [sta::redirect_string_end]]"
        }
    }
    return [dict create reached $reached cells $cells points $worst_points]
}

put "Worst slack (ps) of each group, setup at SS and hold at FF\n"
put [format "%-22s %7s %9s %8s %10s %10s  %s" group sources endpoints reached "setup SS" "hold FF" "worst setup endpoint, worst hold endpoint"]
set details {}
set logic_notes {}
foreach {name sources endpoints} $groups {
    if {![llength $sources] || ![llength $endpoints]} {
        miss "$name matches [llength $sources] sources and [llength $endpoints] endpoints"
        continue
    }
    set result [worst_slack $name $sources $endpoints details]
    set reached [dict get $result reached]
    put [format "%-22s %7d %9d %8d %10s %10s  %s" $name [llength $sources] [llength $endpoints] [dict size $reached] \
        {*}[dict get $result cells] [join [dict get $result points] {, }]]

    # every stage endpoint reached from a source register, and any logic on the way
    if {[string match *_stage $name]} {
        if {[dict size $reached] != [llength $endpoints]} {
            miss "$name: [expr {[llength $endpoints] - [dict size $reached]}] of [llength $endpoints] endpoints have no path from the sources"
        }
        set source_names {}
        foreach source $sources {
            dict set source_names [[sta::sta_to_db_inst $source] getName] 1
        }
        foreach pin $endpoints {
            set driver [stage_driver $pin]
            if {![dict exists $source_names $driver]} {
                lappend logic_notes "$name: [get_full_name $pin] is driven through [string map {\\ {}} $driver]"
            }
        }
    }
}

# exceptions on the groups
# The slack above is taken with the exceptions in place. They are then removed, so that the search
# also finds a path that an exception hides. An exception applies to a group when a path joins the
# sources and endpoints of the group that it names.
namespace eval exception_reset {
    proc unset_like {args} {
        set kept {}
        while {[llength $args]} {
            set args [lassign $args word]
            if {[regexp {^-(rise_|fall_)?(from|through|to)$} $word]} {
                set args [lassign $args objects]
                lappend kept $word $objects
            } elseif {$word in {-setup -hold -rise -fall}} {
                lappend kept $word
            }
        }
        unset_path_exceptions {*}$kept
    }
    foreach command {set_false_path set_multicycle_path set_max_delay set_min_delay} {
        proc $command {args} {unset_like {*}$args}
    }
}
foreach line $lines_found {
    namespace eval exception_reset $line
}
set left [constraint_lines $exception_commands]
if {[llength $left]} {
    error "[llength $left] exceptions are left after their removal, the first: [lindex $left 0]"
}

# exceptions that join the named part of the sources to that of the endpoints
proc applied_exceptions {sources endpoints} {
    set applied {}
    foreach entry $exception_scan::found {
        set from [named_part [dict get $entry from] $sources source]
        set to [named_part [dict get $entry to] $endpoints endpoint]
        if {![llength $from] || ![llength $to]} continue
        set through {}
        foreach objects [dict get $entry through] {
            lappend through -through $objects
        }
        if {[llength [find_timing_paths -from $from {*}$through -to $to -unconstrained -path_delay min_max -group_path_count 1]]} {
            lappend applied $entry
        }
    }
    return $applied
}

set touched 0
foreach {name sources endpoints} $groups {
    if {![llength $sources] || ![llength $endpoints]} continue
    foreach entry [applied_exceptions $sources $endpoints] {
        miss "$name: [exception_text $entry] applies to its paths"
        incr touched
    }
}
if {!$touched} {
    put "\nNo exception applies to a path of these groups."
}

# summary by class, with every exception removed
put "\nWorst slack (ps) of each class with every exception removed, setup at SS and hold at FF\n"
put [format "%-16s %-19s %9s %8s %10s %10s %11s" class endpoints count reached "setup SS" "hold FF" exceptions]
foreach {name kind sources endpoints} $classes {
    if {![llength $sources] || ![llength $endpoints]} {
        miss "$name to $kind matches [llength $sources] sources and [llength $endpoints] endpoints"
        put [format "%-16s %-19s %9d %8s %10s %10s %11s" $name $kind [llength $endpoints] none none none none]
        continue
    }
    set applied [applied_exceptions $sources $endpoints]
    foreach entry $applied {
        miss "$name to $kind: [exception_text $entry] applies to its paths"
    }
    set result [worst_slack "$name to $kind" $sources $endpoints]
    if {![dict size [dict get $result reached]]} {
        miss "$name reaches none of its $kind"
    }
    put [format "%-16s %-19s %9d %8d %10s %10s %11d" $name $kind [llength $endpoints] \
        [dict size [dict get $result reached]] {*}[dict get $result cells] [llength $applied]]
}

# logic in the wire stages
# The stage is meant to be a bare wire, so any other cell is listed, but not counted as a miss.
if {[llength $logic_notes]} {
    put "\nStage endpoints with logic after the source register:"
    foreach text $logic_notes {
        put "  $text"
    }
} else {
    put "\nEvery stage endpoint is driven from its source register through buffers and inverters only."
}

# worst paths in full
foreach text $details {
    put "\n$text"
}

finish_report
