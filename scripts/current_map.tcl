source [file join [file dirname [info script]] .. flow settings.tcl]
set ::clock_tree_built 1

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set handoff_dir [file join $build_dir handoff]
set work_dir [file join $handoff_dir work]
file mkdir $work_dir
set source_db [setting HANDOFF_ODB [file join $build_dir final.odb]]
set spef [setting CURRENT_SPEF [file join $handoff_dir ${design}_SS.spef]]
set saif [setting CURRENT_SAIF [file join $work_dir workload.saif]]
set sources_file [file join $root signoff power_sources.toml]
set limits_file [file join $root signoff $design.limits.toml]
set map_path [file join $handoff_dir ${design}_current.csv]
set power_path [file join $handoff_dir ${design}_power.txt]
foreach path [list $source_db $spef $saif $sources_file $limits_file] {
    if {![file exists $path]} {
        error "current_map: no $path"
    }
}
file delete -force $map_path $power_path

proc read_text {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

# feed points of each net
set sources [dict create]
set net ""
foreach line [split [read_text $sources_file] \n] {
    if {[regexp {^sources\.(\w+)\s*=\s*\[} $line -> net]} {
        dict set sources $net {}
    } elseif {$net ne "" && [regexp {^\s*\[\s*"(\w+)"\s*,\s*([-\d.]+)\s*,\s*([-\d.]+)\s*\]} $line -> layer x y]} {
        dict lappend sources $net [list $layer $x $y]
    } elseif {[regexp {^\s*\]} $line]} {
        set net ""
    }
}
foreach net {VDD VSS} {
    if {![dict exists $sources $net] || ![llength [dict get $sources $net]]} {
        error "current_map: $sources_file gives no feed points for $net"
    }
}

# macro power of the specification, in mW for each instance
set limits [read_text $limits_file]
if {![regexp -line {^macro_mw\s*=\s*\{(.*)\}} $limits -> entries]} {
    error "current_map: $limits_file has no macro_mw"
}
set macro_mw [dict create]
foreach entry [split $entries ,] {
    if {![regexp {^\s*(\w+)\s*=\s*([\d.]+)\s*$} $entry -> master value]} {
        error "current_map: macro_mw entry '$entry' is not read"
    }
    dict set macro_mw $master $value
}

# typical corner alone, with the sign-off constraints, the extracted parasitics and the workload's activity
read_db $source_db
define_corners typical
foreach lib [concat [cell_libs TT] $macro_libs] {
    read_liberty -corner typical $lib
}
read_spef $spef
read_sdc [file join $root constraints func.sdc]
read_saif -scope workload_trace/bench/dut $saif

# every pin must take its activity from the run, clock pins included
sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
if {![regexp {unannotated\s+(\d+)} $annotation -> unannotated] || ![regexp {saif\s+(\d+)} $annotation -> annotated]} {
    error "current_map: report_activity_annotation gave no counts:\n$annotation"
}
if {$unannotated > 0} {
    error "current_map: $unannotated of [expr {$annotated + $unannotated}] pins have no activity from $saif"
}

set scene [sta::cmd_scene]
set groups [sta::design_power $scene]
set names {total sequential combinational clock macro pad}
if {[llength $groups] != 4 * [llength $names]} {
    error "current_map: design_power gave [llength $groups] values"
}
foreach name $names {
    dict set group_mw $name [lmap value [lrange $groups 0 3] {expr {1e3 * $value}}]
    set groups [lrange $groups 4 end]
}

# macro power of the specification on top of Liberty's
# In the solver's currents set_pdnsim_inst_power adds to the power that STA gives the instance, although
# the solver's report counts it in place of that power. The macros are therefore given the specification's
# power alone, and the totals are checked against the map at the end.
set block [ord::get_db_block]
set macro_count [dict create]
set added_mw 0.0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $macro_mw $master]} continue
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {1e-3 * [dict get $macro_mw $master]}] -corner typical
    dict incr macro_count $master
    set added_mw [expr {$added_mw + [dict get $macro_mw $master]}]
}
foreach master [dict keys $macro_mw] {
    if {![dict exists $macro_count $master]} {
        error "current_map: no instance of $master, which has a macro power"
    }
}
set total_mw [expr {[lindex [dict get $group_mw total] 3] + $added_mw}]

# supply of the typical corner
set first_lib [lindex [cell_libs TT] 0]
set channel [open $first_lib rb]
set text [read $channel]
close $channel
if {[string match *.gz $first_lib]} {
    set text [zlib gunzip $text]
}
if {![regexp {nom_voltage\s*:\s*([\d.]+)} $text -> supply]} {
    error "current_map: no nom_voltage in $first_lib"
}

# solver run with the given sources, which writes the current of every grid segment
proc solve {net points size volts vsrc segments} {
    set channel [open $vsrc w]
    foreach point $points {
        puts $channel [join [list {*}[lrange $point 1 2] $size $volts] ,]
    }
    close $channel
    sta::redirect_string_begin
    analyze_power_grid -net $net -corner typical -vsrc $vsrc -enable_em -em_outfile $segments
    set text [sta::redirect_string_end]
    puts $text
    return $text
}

# segments of the solver's report that touch a layer, each {layer0 x0 y0 layer1 x1 y1 current}
proc segments_on {path layer} {
    set channel [open $path]
    gets $channel header
    if {![string match "Node0 Layer,*,Current" $header]} {
        error "current_map: $path begins with '$header'"
    }
    set found {}
    while {[gets $channel line] >= 0} {
        set fields [split $line ,]
        if {[llength $fields] != 7} {
            error "current_map: unread line in $path: $line"
        }
        if {[lindex $fields 0] eq $layer || [lindex $fields 3] eq $layer} {
            lappend found $fields
        }
    }
    close $channel
    return $found
}

# current at each feed point
# The solver keeps a source only where its square holds a node of the strap, and the nodes along a strap
# lie 0.6 to 0.9 um apart, off the crossings. A first solve with 1 um squares gives the nodes, each feed
# point then moves to the nearest node of its strap, and the second solve feeds that node alone. The
# current that a source delivers is the sum over the segments that leave its node.
set reach [setting CURRENT_FEED_REACH 1.0]
set map_lines [list "net,layer,x_um,y_um,current_ma"]
set drops {}
set net_ma [dict create]
set moves {}
foreach net {VDD VSS} {
    set points [dict get $sources $net]
    set layers [lsort -unique [lmap point $points {lindex $point 0}]]
    if {[llength $layers] != 1} {
        error "current_map: the $net feed points lie on [join $layers {, }], not on one layer"
    }
    set feed_layer [lindex $layers 0]
    set volts [expr {$net eq "VDD" ? $supply : 0}]
    set vsrc [file join $work_dir $net.vsrc]
    set segments [file join $work_dir $net.segments.csv]

    # nodes of the feed layer
    solve $net $points [expr {2 * $reach}] $volts $vsrc $segments
    set nodes [dict create]
    foreach fields [segments_on $segments $feed_layer] {
        foreach {layer x y} [lrange $fields 0 5] {
            if {$layer eq $feed_layer} {
                dict set nodes "$x,$y" [list $x $y]
            }
        }
    }

    # the nearest node of each feed point
    set snapped {}
    set feed_of [dict create]
    set number 0
    foreach point $points {
        lassign $point layer x y
        set best ""
        dict for {key node} $nodes {
            lassign $node node_x node_y
            if {abs($node_x - $x) > $reach || abs($node_y - $y) > $reach} continue
            set distance [expr {hypot($node_x - $x, $node_y - $y)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $key $node_x $node_y]
            }
        }
        if {$best eq ""} {
            error "current_map: no $feed_layer node of $net within $reach um of ($x, $y)"
        }
        lassign $best distance key node_x node_y
        if {[dict exists $feed_of $key]} {
            error "current_map: the $net feed points $number and [dict get $feed_of $key] share the node at ($key)"
        }
        dict set feed_of $key $number
        lappend snapped [list $layer $node_x $node_y]
        lappend moves $distance
        incr number
    }

    set solver_log [solve $net $snapped 0.002 $volts $vsrc $segments]
    if {![regexp {Worstcase IR drop\s*:\s*(\S+)} $solver_log -> drop]} {
        error "current_map: no drop in the solver's report for $net"
    }
    lappend drops $net [expr {1e3 * $drop}] [expr {100.0 * $drop / $supply}]

    set currents [lrepeat [llength $points] 0.0]
    foreach fields [segments_on $segments $feed_layer] {
        lassign $fields layer0 x0 y0 layer1 x1 y1 current
        set feed0 [expr {$layer0 eq $feed_layer && [dict exists $feed_of "$x0,$y0"] ? [dict get $feed_of "$x0,$y0"] : -1}]
        set feed1 [expr {$layer1 eq $feed_layer && [dict exists $feed_of "$x1,$y1"] ? [dict get $feed_of "$x1,$y1"] : -1}]
        if {$feed0 == $feed1} continue
        foreach feed [list $feed0 $feed1] {
            if {$feed >= 0} {
                lset currents $feed [expr {[lindex $currents $feed] + abs($current)}]
            }
        }
    }

    set sum 0.0
    foreach point $points current $currents {
        lassign $point layer x y
        if {$current <= 0.0} {
            error "current_map: no current at the $net feed point on $layer at ($x, $y)"
        }
        lappend map_lines [format "%s,%s,%.3f,%.3f,%.4f" $net $layer $x $y [expr {1e3 * $current}]]
        set sum [expr {$sum + $current}]
    }
    dict set net_ma $net [expr {1e3 * $sum}]
}

# the map must carry the whole power
foreach net {VDD VSS} {
    set carried [expr {[dict get $net_ma $net] * $supply}]
    if {abs($carried - $total_mw) > 0.005 * $total_mw} {
        error [format "current_map: the %s feed points carry %.3f mW against %.3f mW of power" $net $carried $total_mw]
    }
}

set channel [open $map_path w]
puts $channel [join $map_lines \n]
close $channel

# power summary
set run_file [file rootname $saif].run
if {![file exists $run_file]} {
    error "current_map: no $run_file, which names the run of the SAIF"
}
set run [string trim [read_text $run_file]]
set lines [list "Power at TT on the bench's workload run ($run), from the SAIF of that run" ""]
lappend lines [format "%-28s %12s %12s %12s %12s" group "internal mW" "switching mW" "leakage mW" "total mW"]
foreach name {sequential combinational clock macro} {
    set label [expr {$name eq "macro" ? "macro, Liberty" : $name}]
    lappend lines [format "%-28s %12.3f %12.3f %12.3f %12.3f" $label {*}[dict get $group_mw $name]]
}
lappend lines [format "%-28s %12s %12s %12s %12.3f" "macro, specification" "" "" "" $added_mw]
lappend lines [format "%-28s %12s %12s %12s %12.3f" total "" "" "" $total_mw]
lappend lines "" [format "Macros: %.3f mW of %.3f mW, an estimate (typical Liberty view and the specification's macro power)" \
    [expr {[lindex [dict get $group_mw macro] 3] + $added_mw}] $total_mw]
lappend lines [format "Pins with activity from the run: %d of %d" $annotated [expr {$annotated + $unannotated}]]
lappend lines [format "Feed points moved to the nearest node of their strap by %.3f um at most" [tcl::mathfunc::max {*}$moves]]
lappend lines ""
foreach {net drop_mv drop_pct} $drops {
    lappend lines [format "%s: %d feed points, %.3f mA in all (%.3f mW at %.2f V), worst static drop %.1f mV (%.2f%%)" \
        $net [llength [dict get $sources $net]] [dict get $net_ma $net] [expr {[dict get $net_ma $net] * $supply}] \
        $supply $drop_mv $drop_pct]
}
set channel [open $power_path w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
