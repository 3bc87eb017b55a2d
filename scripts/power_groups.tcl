# Power of the final design at TT on the workload, by group of cells.
#
# Reads the final database, the TT views, the sign-off constraints of the func mode, the extracted
# parasitics and the workload's activity, as scripts/current_map.tcl does, and sums OpenSTA's power of
# every instance into one group. A net's switching power counts to the cell that drives it, so a clock
# buffer carries the wire and pin load of its net. Groups:
#   clock_trunk      trunk buffers (clk_trunk_*)
#   macro_clock      the macros' clock drivers (macro_clock_*)
#   clock_tree       other buffers and inverters that drive a clock net (the tool's trees)
#   clock_balance    delay cells of the branch balance (clock_balance_*)
#   clock_gates      ICG cells and their clones
#   registers        flip-flops
#   hold_cells       cells added by hold repair (the resizer names them hold<N>)
#   slew_buffers     the hold stage's slew buffers (slew_buffer_*)
#   other_logic      the rest, tap, tie and filler cells included
#   macros           the macros as their Liberty views give them, and beside them the specification's
#                    estimate of each macro, which sign-off's power figure uses (marked as an estimate)
# The groups must add up to OpenSTA's design total within 0.01%, or the script stops. A second table splits
# each group by the cells' threshold-voltage flavour (SLVT, LVT, RVT).
#
# Environment: POWER_ODB, POWER_SPEF, POWER_SAIF (default: the build's final database, the hand-off's SS
# SPEF and the workload SAIF of make handoff; POWER_SPEF=placement takes placement estimates, for a
# checkpoint before routing, whose SAIF then comes from its own netlist), POWER_REPORT (default
# reports/power_groups.txt).
source [file join [file dirname [info script]] .. flow settings.tcl]
set ::clock_tree_built 1

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}
set handoff_dir [file join $build_dir handoff]
set source_db [setting POWER_ODB [file join $build_dir final.odb]]
set spef [setting POWER_SPEF [file join $handoff_dir ${design}_SS.spef]]
set saif [setting POWER_SAIF [file join $handoff_dir work workload.saif]]
set report_path [setting POWER_REPORT [file join $report_dir power_groups.txt]]
set limits_file [file join $root signoff $design.limits.toml]
foreach path [concat [list $source_db $saif $limits_file] [expr {$spef eq "placement" ? {} : [list $spef]}]] {
    if {![file exists $path]} {
        error "power_groups: no $path"
    }
}

# the specification's macro power, in mW for each instance
set channel [open $limits_file]
set limits [read $channel]
close $channel
if {![regexp -line {^macro_mw\s*=\s*\{(.*)\}} $limits -> entries]} {
    error "power_groups: $limits_file has no macro_mw"
}
set macro_mw [dict create]
foreach entry [split $entries ,] {
    if {![regexp {^\s*(\w+)\s*=\s*([\d.]+)\s*$} $entry -> master value]} {
        error "power_groups: macro_mw entry '$entry' is not read"
    }
    dict set macro_mw $master $value
}

read_db $source_db
define_corners typical
foreach lib [concat [cell_libs TT] $macro_libs] {
    read_liberty -corner typical $lib
}
read_sdc [file join $root constraints func.sdc]
if {$spef eq "placement"} {
    # a checkpoint before routing, on placement estimates
    source [file join $platform_dir setRC.tcl]
    estimate_parasitics -placement
} else {
    read_spef $spef
}
read_saif -scope workload_trace/bench/dut $saif

sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
if {![regexp {unannotated\s+(\d+)} $annotation -> unannotated] || ![regexp {saif\s+(\d+)} $annotation -> annotated]} {
    error "power_groups: report_activity_annotation gave no counts:\n$annotation"
}
if {$unannotated > 0} {
    error "power_groups: $unannotated of [expr {$annotated + $unannotated}] pins have no activity from $saif"
}

set scene [sta::cmd_scene]
set design_total [lindex [sta::design_power $scene] 3]

proc drives_clock {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

proc group_of {inst} {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
        return macros
    } elseif {[string match clk_trunk_* $name]} {
        return clock_trunk
    } elseif {[string match macro_clock_* $name]} {
        return macro_clock
    } elseif {[string match clock_balance_* $name]} {
        return clock_balance
    } elseif {[string match ICG* $master]} {
        return clock_gates
    } elseif {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $master]} {
        return registers
    } elseif {[regexp {^hold\d+$} $name]} {
        return hold_cells
    } elseif {[string match slew_buffer_* $name]} {
        return slew_buffers
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master] && [drives_clock $inst]} {
        return clock_tree
    }
    return other_logic
}

set names {clock_trunk macro_clock clock_tree clock_balance clock_gates registers hold_cells slew_buffers other_logic macros}
set sums [dict create]
foreach name $names {
    dict set sums $name [list 0 0.0 0.0 0.0 0.0]
}
set flavour_sums [dict create]
set macro_estimate 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set group [group_of $inst]
    set sta_inst [sta::find_instance [$inst getName]]
    if {$sta_inst eq "NULL" || $sta_inst eq ""} {
        error "power_groups: no timing instance for [$inst getName]"
    }
    set values [sta::instance_power $sta_inst $scene]
    if {[llength $values] != 4} {
        error "power_groups: instance_power gave '$values' for [$inst getName]"
    }
    lassign [dict get $sums $group] count internal switching leakage total
    lassign $values a b c d
    dict set sums $group [list [incr count] [expr {$internal + $a}] [expr {$switching + $b}] \
        [expr {$leakage + $c}] [expr {$total + $d}]]
    set flavour -
    regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavour
    set key "$group $flavour"
    if {![dict exists $flavour_sums $key]} {
        dict set flavour_sums $key [list 0 0.0 0.0 0.0 0.0]
    }
    lassign [dict get $flavour_sums $key] count internal switching leakage total
    dict set flavour_sums $key [list [incr count] [expr {$internal + $a}] [expr {$switching + $b}] \
        [expr {$leakage + $c}] [expr {$total + $d}]]
    if {$group eq "macros"} {
        set master [[$inst getMaster] getName]
        if {![dict exists $macro_mw $master]} {
            error "power_groups: no specification power for $master"
        }
        set macro_estimate [expr {$macro_estimate + [dict get $macro_mw $master]}]
    }
}

set summed 0.0
dict for {name values} $sums {
    set summed [expr {$summed + [lindex $values 4]}]
}
if {abs($summed - $design_total) > 1e-4 * abs($design_total)} {
    error "power_groups: the groups add up to [expr {1e3 * $summed}] mW, the design to [expr {1e3 * $design_total}] mW"
}

set lines [list "power at TT on the workload by group, from [file tail $source_db] ([file tail $spef], [file tail $saif])" ""]
lappend lines [format "%-16s %7s %11s %11s %11s %11s" group cells internal_mw switching_mw leakage_mw total_mw]
set logic 0.0
foreach name $names {
    lassign [dict get $sums $name] count internal switching leakage total
    lappend lines [format "%-16s %7d %11.3f %11.3f %11.3f %11.3f" $name $count [expr {1e3 * $internal}] \
        [expr {1e3 * $switching}] [expr {1e3 * $leakage}] [expr {1e3 * $total}]]
    if {$name ne "macros"} {
        set logic [expr {$logic + $total}]
    }
}
set clock 0.0
foreach name {clock_trunk macro_clock clock_tree clock_balance clock_gates} {
    set clock [expr {$clock + [lindex [dict get $sums $name] 4]}]
}
lappend lines "" [format "clock network (trunk, macro drivers, trees, balance cells, gates): %.3f mW" [expr {1e3 * $clock}]]
lappend lines [format "all cells but the macros: %.3f mW" [expr {1e3 * $logic}]]
lappend lines [format "macros, the specification's estimate: %.3f mW (Liberty views: %.3f mW)" $macro_estimate \
    [expr {1e3 * [lindex [dict get $sums macros] 4]}]]
lappend lines [format "design with the macros' estimate: %.3f mW" [expr {1e3 * $logic + $macro_estimate}]]
lappend lines "" "by group and threshold-voltage flavour (- for the macros)" \
    [format "%-19s %7s %11s %11s %11s %11s" group/flavour cells internal_mw switching_mw leakage_mw total_mw]
foreach key [lsort [dict keys $flavour_sums]] {
    lassign [dict get $flavour_sums $key] count internal switching leakage total
    lappend lines [format "%-19s %7d %11.3f %11.3f %11.3f %11.3f" [string map {" " /} $key] $count \
        [expr {1e3 * $internal}] [expr {1e3 * $switching}] [expr {1e3 * $leakage}] [expr {1e3 * $total}]]
}
set channel [open $report_path w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
