set design precoder_node
set threads 8

set root [file normalize [file join [file dirname [info script]] ..]]
if {[info exists ::env(BUILD_DIR)]} {
    set build_dir [file normalize $::env(BUILD_DIR)]
} else {
    set build_dir [file join $root build flow]
}
set report_dir [file join $build_dir reports]
file mkdir $report_dir

# kit views
set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
set lib_dir [file join $platform_dir lib NLDM]
set lef_dir [file join $platform_dir lef]

# the first flavour gives the flip-flops, taps and tie cells
set flavours {L R SL}
set primary [lindex $flavours 0]
set macros {fakeram_256x64 fakeram_256x128 fakeregfile_128x64}

proc cell_libs {corner} {
    global lib_dir flavours
    set files {}
    foreach flavour $flavours {
        foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
            lappend files [file join $lib_dir asap7sc7p5t_${group}_${flavour}VT_${corner}_nldm_$release]
        }
    }
    return $files
}

# the macros have a typical view only, which serves every corner
set macro_libs {}
set macro_lefs {}
foreach macro $macros {
    lappend macro_libs [file join $lib_dir $macro.lib]
    lappend macro_lefs [file join $lef_dir $macro.lef]
}

set corners {slow SS fast FF}
set tech_lef [file join $lef_dir asap7_tech_1x_201209.lef]
set cell_lefs {}
foreach flavour $flavours {
    lappend cell_lefs [file join $lef_dir asap7sc7p5t_28_${flavour}_1x_220121a.lef]
}

# cells kept out of mapping and repair
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

set site asap7sc7p5t
set row_height 0.270
set site_width 0.054
set tap_cell TAPCELL_ASAP7_75t_$primary
set tie_high [list TIEHIx1_ASAP7_75t_$primary H]
set tie_low [list TIELOx1_ASAP7_75t_$primary L]

# outline fixed at RTL freeze
# The specification derives it once from the cell area after scan insertion and the macro area at 52%
# utilization, 1:3.5, so that later changes in cell count cannot move it.
set core_rows 330
set core_columns [expr {$core_rows * 35 / 2}]
set core_margin 1.080

# sections of the strip, west to east
# The lane zone starts 64.7 um into the core, at the east edge of the west macros (port band, west
# transmit column, west macro zone), and ends 28 um before the core's east edge (east transmit column and
# port band). Each lane takes a third of it. The west section holds everything west of the lane zone, and
# lane 2's section runs on to the east edge.
set lane_zone_start 64.7
set lane_zone_end_margin 28.0
proc section_edges {} {
    global lane_zone_start lane_zone_end_margin
    set core [[ord::get_db_block] getCoreArea]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set left [expr {double([$core xMin]) / $dbu}]
    set right [expr {double([$core xMax]) / $dbu}]
    set start [expr {$left + $lane_zone_start}]
    set third [expr {($right - $lane_zone_end_margin - $start) / 3.0}]
    return [list $left $start [expr {$start + $third}] [expr {$start + 2 * $third}] $right]
}
proc section_of {x edges} {
    for {set index 1} {$index < [llength $edges] - 1} {incr index} {
        if {$x < [lindex $edges $index]} {
            return [expr {$index - 1}]
        }
    }
    return [expr {[llength $edges] - 2}]
}

# rows stop this far from a macro, and shorter row pieces are dropped
set macro_halo {1.08 0.54}
set row_min_width 3.0

# M6 supply straps, also cleared by the pins on M6
set m6_strap {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}

# openroad sessions
if {[info commands set_thread_count] ne ""} {
    set_thread_count $threads
}

proc read_timing_views {} {
    global corners macro_libs
    define_corners {*}[dict keys $corners]
    dict for {corner tag} $corners {
        foreach lib [concat [cell_libs $tag] $macro_libs] {
            read_liberty -corner $corner $lib
        }
    }
}

proc open_checkpoint {name} {
    global build_dir root platform_dir dont_use
    read_db [file join $build_dir $name]
    read_timing_views
    read_sdc [file join $root constraints flow.sdc]
    source [file join $platform_dir setRC.tcl]
    set_dont_use $dont_use
}

# A checkpoint appears only once it is complete, so that an interrupted stage is never taken for done.
proc save_checkpoint {name} {
    global build_dir
    set path [file join $build_dir $name]
    write_db $path.partial
    file rename -force $path.partial $path
}

# timing summary and worst paths of a stage
# The flow keeps scan_enable free, and its fanout tree then leads the reports. The summary and paths are
# given again with scan_enable held low, as in the func mode of sign-off.
proc report_stage_timing {stage} {
    global report_dir
    set path [file join $report_dir ${stage}_timing.txt]
    set report [open $path w]
    close $report
    foreach view {flow func} {
        if {$view eq "func"} {
            set_case_analysis 0 [get_ports scan_enable]
        }
        set lines {}
        foreach name [sta::scenes] {
            set scene [sta::find_scene $name]
            lappend lines [format "%-4s %-5s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps" $view $name \
                [expr {1e12 * [sta::worst_slack_scene $scene max]}] \
                [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
                [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
        }
        puts "$stage timing:\n[join $lines \n]"
        set report [open $path a]
        puts $report "[join $lines \n]\n"
        close $report
        report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 >> $path
        report_checks -path_delay min -group_path_count 20 -digits 1 >> $path
    }
    unset_case_analysis [get_ports scan_enable]
}

source [file join [file dirname [info script]] clock_arrival.tcl]
