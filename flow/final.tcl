source [file join [file dirname [info script]] settings.tcl]
set ::clock_tree_built 1
open_checkpoint 16_hold.odb

# outputs
# The database and DEF are written ahead of extraction, which drops the router's patches.
save_checkpoint final.odb
write_def [file join $build_dir final.def]
write_verilog -remove_cells [list *FILLER* *DECAP* TAPCELL*] [file join $build_dir final.v]

# routed timing
define_process_corner -ext_model_index 0 X
# The kit has one set of extraction rules, which both corners read back.
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef [file join $build_dir final.spef]
foreach corner [dict keys $corners] {
    read_spef -corner $corner [file join $build_dir final.spef]
}
report_stage_timing 17_final

set report [open [file join $report_dir 17_final_area.txt] w]
puts $report "[llength [[ord::get_db_block] getInsts]] instances"
close $report
report_design_area >> [file join $report_dir 17_final_area.txt]
