source [file join [file dirname [info script]] .. flow settings.tcl]
read_db [file join $build_dir eco_route.odb]
check_placement -verbose

# outputs
# The database and DEF are written ahead of extraction, which drops the router's patches.
save_checkpoint final.odb
write_def [file join $build_dir final.def]
write_verilog -remove_cells [list *FILLER* *DECAP* TAPCELL*] [file join $build_dir final.v]

# extraction
# The kit has one set of extraction rules, which both corners read back.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef [file join $build_dir final.spef]

set report [open [file join $report_dir eco_final_area.txt] w]
puts $report "[llength [[ord::get_db_block] getInsts]] instances"
close $report
report_design_area >> [file join $report_dir eco_final_area.txt]
