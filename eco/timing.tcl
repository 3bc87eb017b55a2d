source [file join [file dirname [info script]] .. flow settings.tcl]
set ::clock_tree_built 1
set mode $::env(ECO_MODE)
read_db [file join $build_dir final.odb]
read_timing_views
read_sdc [file join $root constraints $mode.sdc]
source [file join $platform_dir setRC.tcl]
foreach corner [dict keys $corners] {
    read_spef -corner $corner [file join $build_dir final.spef]
}

# summary and worst paths of the mode, one line a corner
set path [file join $report_dir eco_final_timing_$mode.txt]
set lines {}
foreach name [sta::scenes] {
    set scene [sta::find_scene $name]
    lappend lines [format "%-5s %-2s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps" $mode [dict get $corners $name] \
        [expr {1e12 * [sta::worst_slack_scene $scene max]}] \
        [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
        [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
}
puts "eco_final timing:\n[join $lines \n]"
set report [open $path w]
puts $report "[join $lines \n]\n"
close $report
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 >> $path
report_checks -path_delay min -group_path_count 20 -digits 1 >> $path
report_check_types -max_slew -max_capacitance -violators >> $path

# paths through the patch
set patch_pins [get_pins -quiet eco_*/*]
if {[llength $patch_pins]} {
    set report [open $path a]
    puts $report "\nPaths through the new cells\n"
    close $report
    report_checks -path_delay max -through $patch_pins -digits 1 >> $path
    report_checks -path_delay min -through $patch_pins -digits 1 >> $path
}
