source [file join [file dirname [info script]] .. flow settings.tcl]
read_db [file join $build_dir eco_route.odb]
check_placement -verbose

# names
# A netlist cannot hold an instance and a net of one name, and the patch names each far-leaf buffer after
# its output net. Such an instance takes a suffix here, on the routed database, since the name of a patch
# cell changes no wire.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$block findNet $name] eq "NULL"} continue
    if {[$block findInst ${name}_cell] ne "NULL" || ![$inst rename ${name}_cell]} {
        error "eco_final: instance $name, named like a net, cannot be renamed"
    }
    puts "eco_final: instance $name renamed ${name}_cell, the name of a net"
}

# layer and via resistance and capacitance
# The route builds the design from DEF and LEF, whose technology carries none; release 1.1's database has
# the platform's values, which the hand-off's power grid analysis reads (PSM-0021 without them). They are
# copied from the start database, layer by layer.
set start_database [odb::dbDatabase_create]
odb::read_db $start_database [file join $root build flow final.odb]
set tech [ord::get_db_tech]
foreach start_layer [[$start_database getTech] getLayers] {
    set layer [$tech findLayer [$start_layer getName]]
    if {$layer eq "NULL"} {
        error "eco_final: layer [$start_layer getName] of the start database is not in the ECO's technology"
    }
    $layer setResistance [$start_layer getResistance]
    $layer setCapacitance [$start_layer getCapacitance]
    $layer setEdgeCapacitance [$start_layer getEdgeCapacitance]
}

# block properties
# The floorplan's cell and macro areas, which the project's check of the routed outline reads, are kept on
# the block and are lost in DEF as well.
set start_block [[$start_database getChip] getBlock]
foreach name {floorplan_cell_area floorplan_macro_area} {
    set property [odb::dbDoubleProperty_find $start_block $name]
    if {$property eq "NULL"} {
        error "eco_final: the start database carries no $name"
    }
    odb::dbDoubleProperty_create [ord::get_db_block] $name [$property getValue]
}
odb::dbDatabase_destroy $start_database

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
