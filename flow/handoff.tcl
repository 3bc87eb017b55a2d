source [file join [file dirname [info script]] settings.tcl]
set ::clock_tree_built 1

set handoff_dir [file join $build_dir handoff]
file delete -force $handoff_dir
file mkdir $handoff_dir

if {[info exists ::env(HANDOFF_ODB)]} {
    set source_db [file normalize $::env(HANDOFF_ODB)]
} else {
    set source_db [file join $build_dir final.odb]
}
read_db $source_db
read_timing_views
source [file join $platform_dir setRC.tcl]

# abstract
# Every layer that the block uses (M1 to M7) is obstructed over the whole core. The top routes nothing
# there, and a solid obstruction keeps its router off the block's wires, whose spacing context an
# abstract of the shapes would not carry.
write_abstract_lef -bloat_occupied_layers [file join $handoff_dir $design.lef]

# netlist for timing, without physical cells
write_verilog -remove_cells {TAPCELL* DECAP* FILLER*} [file join $handoff_dir $design.v]

# parasitics
# The kit has one set of extraction rules, so the SS and FF files hold the same parasitics. Only a
# routed database is extracted, and the timing models then read these files.
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
    dict for {corner tag} $corners {
        set spef [file join $handoff_dir ${design}_$tag.spef]
        write_spef $spef
        read_spef -corner $corner $spef
    }
} else {
    puts "handoff: $source_db has no detailed routing, so no SPEF is written"
    estimate_parasitics -global_routing
}

# func constraints as signed off
read_sdc [file join $root constraints func.sdc]
write_sdc -no_timestamp [file join $handoff_dir $design.sdc]

set gds [file join $build_dir final.gds]
if {[file exists $gds]} {
    file copy $gds [file join $handoff_dir $design.gds]
} else {
    puts "handoff: no $gds"
}
