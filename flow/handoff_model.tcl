source [file join [file dirname [info script]] settings.tcl]
set ::clock_tree_built 1

# one corner a session
# With both corners loaded, the fast model takes the slow corner's clock-to-output, which hides hold
# misses at the top.
set corner $::env(HANDOFF_CORNER)
set tag [dict get $corners $corner]
set corners [dict create $corner $tag]

set handoff_dir [file join $build_dir handoff]
if {[info exists ::env(HANDOFF_ODB)]} {
    set source_db [file normalize $::env(HANDOFF_ODB)]
} else {
    set source_db [file join $build_dir final.odb]
}
read_db $source_db
read_timing_views
read_sdc [file join $root constraints handoff.sdc]

# handoff.tcl writes the SPEF only for a routed database
set spef [file join $handoff_dir ${design}_$tag.spef]
if {[file exists $spef]} {
    read_spef $spef
} else {
    puts "handoff: no $spef, so the $tag model rests on global-route estimates"
    source [file join $platform_dir setRC.tcl]
    estimate_parasitics -global_routing
}

write_timing_model -scene $corner -library_name ${design}_$tag [file join $handoff_dir ${design}_$tag.lib]
write_sdc -no_timestamp [file join $handoff_dir ${design}_$tag.model.sdc]
