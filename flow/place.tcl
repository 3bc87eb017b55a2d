source [file join [file dirname [info script]] settings.tcl]
open_checkpoint 8_repair.odb

detailed_placement
optimize_mirroring
check_placement -verbose

# supplies of the cells added since the grid
global_connect

estimate_parasitics -placement
report_stage_timing 9_place

save_checkpoint 9_place.odb

# where each unit landed, to compare with the zones
set channel [open [file join $build_dir units.txt]]
set units [split [string trim [read $channel]] \n]
close $channel
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open [file join $report_dir 9_place_units.txt] w]
puts $report [format "%-32s %8s %10s %10s %10s %10s" unit cells x_min_um x_mean_um x_max_um y_mean_um]
foreach unit $units {
    set prefix "[string map {\[ \\\[ \] \\\]} $unit]."
    set xs {}
    set ys {}
    foreach inst [$block getInsts] {
        if {[string first $prefix [$inst getName]] == 0 && ![[$inst getMaster] isBlock]} {
            lassign [$inst getLocation] x y
            lappend xs [expr {double($x) / $dbu}]
            lappend ys [expr {double($y) / $dbu}]
        }
    }
    if {![llength $xs]} continue
    set xs [lsort -real $xs]
    puts $report [format "%-32s %8d %10.1f %10.1f %10.1f %10.1f" $unit [llength $xs] [lindex $xs 0] \
        [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [lindex $xs end] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
close $report
