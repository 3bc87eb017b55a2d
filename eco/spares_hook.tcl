source [file join [file dirname [info script]] .. flow settings.tcl]
read_db [file join $build_dir eco_patch_cells.odb]
read_timing_views

# spare cells
# The clusters come from the spare cell script, which must exist: a missing file stops the stage.
source [file join $root eco spares.tcl]
place_spares [file join $report_dir eco_spares.txt]
check_placement -verbose

save_checkpoint eco_patch.odb
write_def [file join $build_dir eco_patch.def]
