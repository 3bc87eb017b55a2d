source [file join [file dirname [info script]] settings.tcl]
set ::clock_tree_built 1
set input 15_fixes
set output 16_hold
open_checkpoint $input.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# routed timing
# Extraction drops the router's patches from the database it runs on, and the routes kept here must stay
# whole, so it runs in a session of its own. The kit has one set of rules, which both corners read back.
set ::env(EXTRACT_ODB) $input.odb
set ::env(EXTRACT_SPEF) ${output}_before.spef
exec openroad -exit -no_splash -no_init -threads $threads [file join [file dirname [info script]] extract.tcl] >@ stdout 2>@ stderr
foreach corner [dict keys $corners] {
    read_spef -corner $corner [file join $build_dir ${output}_before.spef]
}
report_stage_timing ${output}_before

# what every cell and net looks like before the repair, to find what it touches
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] {
        string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }]
}
proc cell_state {inst} {
    list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]
}
set state [dict create]
foreach inst [$block getInsts] {
    dict set state [$inst getName] [cell_state $inst]
}
set pins [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set pins [$net getName] [net_pins $net]
    }
}

global_route -start_incremental
remove_fillers

# slew, capacitance and hold on the extracted wires
# A second round after the fixes stage, where hold moved again when the touched nets were routed. A margin
# of 20 ps asked for 8,691 buffers and overflowed the incremental global route (GRT-0232), so it is 5 ps.
repair_design
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose

# reroute what moved or changed
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $state $name] && [dict get $state $name] eq [cell_state $inst]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend touched $net
        }
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $pins $name] || [dict get $pins $name] ne [net_pins $net]} {
        lappend touched $net
    }
}
set touched [lsort -unique $touched]
puts "$output: [llength $touched] nets routed again"
foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -congestion_report_file [file join $report_dir ${output}_overflow.rpt]

set fill_cells {}
foreach flavour $flavours {
    foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${size}_ASAP7_75t_$flavour
    }
}
filler_placement $fill_cells
check_placement -verbose
global_connect

detailed_route -output_drc [file join $report_dir ${output}_drc.rpt] -verbose 1
save_checkpoint $output.odb
