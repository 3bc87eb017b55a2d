source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count 2

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set layout_odb [setting LAYOUT_ODB [file join $build_dir final.odb]]
set layout_sdc [setting LAYOUT_SDC [file join $root constraints func.sdc]]
set parasitics [setting LAYOUT_PARASITICS spef]
set report_dir [setting REPORT_DIR $report_dir]
file mkdir $report_dir
set report_path [file join $report_dir $report_name.txt]
file delete -force $report_path $report_path.partial

# report lines and misses
set lines {}
set misses {}
proc put {text} {
    lappend ::lines $text
    puts $text
}
proc miss {text} {
    lappend ::misses $text
    puts "MISS $text"
}

# The report is written only once the run is complete, so that a crash leaves no report behind.
proc finish_report {} {
    global lines misses report_name report_path
    set report [open $report_path.partial w]
    puts $report [join $lines \n]
    if {[llength $misses]} {
        puts $report "\nMisses:"
        foreach text $misses {
            puts $report "  $text"
        }
        set verdict "FAIL, [llength $misses] [expr {[llength $misses] == 1 ? "miss" : "misses"}]"
    } else {
        set verdict PASS
    }
    puts $report "\n$report_name: $verdict"
    close $report
    file rename -force $report_path.partial $report_path
    puts "$report_name: $verdict, report in $report_path"
    if {[llength $misses]} {
        exit 1
    }
}

if {$parasitics ni {spef global_route}} {
    error "LAYOUT_PARASITICS is $parasitics, not spef or global_route"
}
foreach path [list $layout_odb $layout_sdc] {
    if {![file exists $path]} {
        error "$path does not exist"
    }
}

set ::clock_tree_built 1
read_db $layout_odb
read_timing_views

# parasitics
# The port budgets follow the mean clock arrival, so the constraints are read once the wires are known.
# The estimate needs the clocks, so for it they are read before as well.
if {$parasitics eq "spef"} {
    set spef_files {}
    foreach corner {slow fast} {
        set path [setting LAYOUT_SPEF_[string toupper $corner] [file join $build_dir final_$corner.spef]]
        if {![file exists $path]} {
            error "$path does not exist"
        }
        read_spef -corner $corner $path
        lappend spef_files $path
    }
    read_sdc $layout_sdc

    # drivers without parasitics
    # An input port or a cell output without loads has no wire to extract, so each is counted apart. The
    # kept freeze copies leave six such cells: an inverter that rebuilds a copy's Q from the scan flop's QN,
    # whose output nobody reads (run 13).
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set text [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.} $text -> count names partial]} {
        error "report_parasitic_annotation gave no count of unannotated drivers"
    }
    set block [ord::get_db_block]
    set unused 0
    set loadless {}
    set unannotated {}
    foreach name [split [string trim $names] \n] {
        set name [string trim $name]
        set port [$block findBTerm $name]
        if {$port ne "NULL"} {
            set net [$port getNet]
        } elseif {[llength [set pin [get_pins -quiet $name]]]} {
            set net [[sta::sta_to_db_pin $pin] getNet]
        } else {
            error "report_parasitic_annotation names $name, which is neither a port nor a pin"
        }
        if {$port ne "NULL" && ($net eq "NULL" || ![llength [$net getITerms]])} {
            incr unused
        } elseif {$port eq "NULL" && ($net eq "NULL" || ([llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]))} {
            lappend loadless $name
        } else {
            lappend unannotated $name
        }
    }
    if {[llength $unannotated] + [llength $loadless] + $unused != $count} {
        error "report_parasitic_annotation counts $count unannotated drivers but names [expr {[llength $unannotated] + [llength $loadless] + $unused}]"
    }
    if {[llength $unannotated]} {
        miss "[llength $unannotated] drivers have no parasitics: [join [lrange $unannotated 0 9] {, }]"
    }
    if {$partial > 0} {
        miss "$partial drivers have parasitics on part of their net only"
    }
    set parasitics_text "extracted, [join $spef_files {, }] ($unused input ports and [llength $loadless] cell outputs without loads have none"
    if {[llength $loadless]} {
        append parasitics_text ": [join [lrange $loadless 0 9] {, }]"
    }
    append parasitics_text ")"
} else {
    read_sdc $layout_sdc
    source [file join $platform_dir setRC.tcl]
    estimate_parasitics -global_routing
    read_sdc $layout_sdc
    set parasitics_text "estimated from the global route, not extracted"
}

foreach clock [all_clocks] {
    if {![get_property $clock is_propagated]} {
        error "[get_name $clock] is not a propagated clock"
    }
}

put "database     $layout_odb"
put "constraints  $layout_sdc"
put "parasitics   $parasitics_text"
put "corners      [join [sta::scenes] {, }]\n"
