source [file join [file dirname [info script]] settings.tcl]
open_checkpoint 6_taps.odb

# one tie cell for each load
foreach {cell pin} [concat $tie_high $tie_low] {
    repair_tie_fanout -separation 1.0 [get_lib_pins */$cell/$pin]
}

# a buffer at every port
buffer_ports -inputs -outputs

# placement seeded by section
# The lanes go west to east, each in its third of the lane zone, with the scheduler and the step scaler
# in lane 1's section and the APB registers in the west port band. Their cells start spread over their
# section, and the placer continues from there with a raised initial density penalty, so that density
# rather than wire length moves them first and the seed is kept.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set edges [section_edges]
set core [$block getCoreArea]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set lane_zone_end [expr {[lindex $edges end] - $lane_zone_end_margin}]
set guides [list \
    {registers.*} [lindex $edges 0] [expr {[lindex $edges 0] + 8.0}] \
    {pclk_reset.*} [lindex $edges 0] [expr {[lindex $edges 0] + 8.0}] \
    {lanes\[0\].*} [lindex $edges 1] [lindex $edges 2] \
    {lanes\[1\].*} [lindex $edges 2] [lindex $edges 3] \
    {scaler.*} [lindex $edges 2] [lindex $edges 3] \
    {control.*} [lindex $edges 2] [lindex $edges 3] \
    {lanes\[2\].*} [lindex $edges 3] $lane_zone_end]

proc unit_spans {guides} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set lines {}
    foreach {pattern west east} $guides {
        set xs {}
        foreach inst [[ord::get_db_block] getInsts] {
            if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
                lappend xs [expr {double([lindex [$inst getLocation] 0]) / $dbu}]
            }
        }
        set xs [lsort -real $xs]
        set count [llength $xs]
        lappend lines [format "%-14s %6d cells  guide %6.1f to %6.1f  placed %6.1f to %6.1f, 90%% within %6.1f to %6.1f" \
            $pattern $count $west $east [lindex $xs 0] [lindex $xs end] \
            [lindex $xs [expr {$count / 20}]] [lindex $xs [expr {$count - 1 - $count / 20}]]]
    }
    return $lines
}

global_placement -skip_nesterov_place
set spans [concat {"before seeding"} [unit_spans $guides]]
expr {srand(7)}
foreach {pattern west east} $guides {
    foreach inst [$block getInsts] {
        if {![string match $pattern [string map {\\ {}} [$inst getName]]] || [$inst isFixed]} continue
        set x [expr {$west + 1.0 + rand() * ($east - $west - 2.0)}]
        set y [expr {$core_bottom + rand() * ($core_top - $core_bottom - 0.3)}]
        $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    }
}
global_placement -skip_initial_place -init_density_penalty 0.01 -timing_driven -routability_driven \
    -density 0.60 -pad_left 1 -pad_right 1
lappend spans "after placement" {*}[unit_spans $guides]

# APB registers back into the west port band
# The counter copies pull them towards the counters, and the pclk tree would then span the strip. Their
# paths have 10 ns, and the copies' crossing from clk is bounded at 1 ns, which a 250 um wire meets.
set band_west [expr {[lindex $edges 0] + 0.5}]
set band_east [expr {[lindex $edges 0] + 7.5}]
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![string match registers.* $name] && ![string match pclk_reset.* $name]} continue
    lassign [$inst getLocation] x y
    if {$x < $band_west * $dbu || $x > $band_east * $dbu} {
        $inst setLocation [expr {round(($band_west + rand() * ($band_east - $band_west)) * $dbu)}] $y
    }
}
lappend spans "after the move into the port band" {*}[unit_spans [lrange $guides 0 5]]

# ready and freeze copies into their sections
# Each copy's loads are the clock-gate enables and macro enables of its section, through a few gates of
# logic. The placer leaves the copies side by side in the middle, so each goes to the centroid of the
# clock gates and macros that its output reaches.
proc reached_ends {net depth} {
    set ends {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[string match ICG* [$master getName]] || [$master isBlock]} {
            lappend ends $inst
        } elseif {$depth > 0 && ![$master isSequential]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend ends {*}[reached_ends [$output getNet] [expr {$depth - 1}]]
                }
            }
        }
    }
    return [lsort -unique $ends]
}
set copy_lines {}
foreach inst [$block getInsts] {
    if {![regexp {^(ring_ready|tx_ready|freeze)_copy\\?\[(\d)\\?\]_reg$} [$inst getName]]} continue
    set ends {}
    foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend ends {*}[reached_ends [$output getNet] 4]
        }
    }
    if {![llength $ends]} continue
    set sum_x 0.0
    set sum_y 0.0
    foreach end $ends {
        lassign [$end getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    $inst setLocation [expr {round($sum_x / [llength $ends])}] [expr {round($sum_y / [llength $ends])}]
    lappend copy_lines [format "%-28s %3d enables reached, placed at %6.1f um" [$inst getName] [llength $ends] \
        [expr {$sum_x / [llength $ends] / $dbu}]]
}
lappend spans "ready and freeze copies" {*}$copy_lines
set report [open [file join $report_dir 7_global_sections.txt] w]
puts $report [join $spans \n]
close $report
puts [join $spans \n]
estimate_parasitics -placement

# every supply pin on its net
global_connect
set unpowered {}
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend unpowered [$inst getName]/[[$iterm getMTerm] getName]
        }
    }
}
if {[llength $unpowered] > 0} {
    error "global: [llength $unpowered] supply pins unconnected, first [lindex $unpowered 0]"
}

# no unconstrained endpoint or unclocked register in func
set setup_report [file join $report_dir 7_global_check_setup.txt]
set_case_analysis 0 [get_ports scan_enable]
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $setup_report
unset_case_analysis [get_ports scan_enable]
# Scan inputs stay open until the chains are stitched, so their SI pins are let through. So are the first
# stages of the reset synchronizers: rst_n and presetn carry no input delay, which marks them asynchronous,
# and their set_max_delay bound is judged by sign-off.
set problems {}
set channel [open $setup_report]
foreach line [split [read $channel] \n] {
    if {$line eq "" || [string match {Warning: There are * unconstrained endpoints.} $line] || [string match {*/SI} $line]
        || [string match {  clk_reset.first_stage_reg/D} $line] || [string match {  pclk_reset.first_stage_reg/D} $line]} {
        continue
    }
    lappend problems $line
}
close $channel
if {[llength $problems] > 0} {
    error "global: check_setup reports [llength $problems] problems, first '[lindex $problems 0]', see $setup_report"
}

save_checkpoint 7_global.odb
report_stage_timing 7_global
