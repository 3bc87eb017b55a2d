source [file join [file dirname [info script]] settings.tcl]
read_db [file join $build_dir $::env(EXTRACT_ODB)]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef [file join $build_dir $::env(EXTRACT_SPEF)]
