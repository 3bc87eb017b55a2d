source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] reroute.tcl]
set ::clock_tree_built 1
open_checkpoint 13_droute.odb
set block [ord::get_db_block]

# routed timing
# Extraction drops the router's patches from the database it runs on, and the routes kept here must stay
# whole, so it runs in a session of its own. The kit has one set of rules, which both corners read back.
set ::env(EXTRACT_ODB) 13_droute.odb
set ::env(EXTRACT_SPEF) 14_eco_before.spef
exec openroad -exit -no_splash -no_init -threads $threads [file join [file dirname [info script]] extract.tcl] >@ stdout 2>@ stderr
foreach corner [dict keys $corners] {
    read_spef -corner $corner [file join $build_dir 14_eco_before.spef]
}
report_stage_timing 14_eco_before
set report [open [file join $report_dir 14_eco_clock.txt] w]
::clock_branch::report $report 14_eco "on the extracted routed design"
close $report

global_route -start_incremental
remove_fillers

# repair
# Hold is settled on the extracted wires, with a margin for the wires that change with the new cells.
# The margin is that of the fixes and hold stages, where routing the touched nets again moved the worst
# hold slack at FF by at most 4.7 ps (release 1.0, run 20: fixes stage +10.0 to +7.5 ps, hold stage +7.5
# to +2.8 ps; run 25: +10.0 to +7.4 ps). The route below follows the kept global routes; what it moves
# further, the fixes stage repairs with the same margin on its own extraction. Release 1.0 made a new
# global route here, which moved hold by up to 17.8 ps, with a margin of 10 ps.
# BUFx2, not the HB cells of the stages before routing: no setup repair follows this one, and in run 25 an
# HB4xp67 that the ECO stage put behind channel_valid took 159 ps at SS and left -14.3 ps of setup.
set cells_before [llength [$block getInsts]]
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 5
puts "14_eco: [expr {[llength [$block getInsts]] - $cells_before}] cells added"
detailed_placement
check_placement -verbose

# route again
# Every signal wire is removed, clock nets included, and routed again along the global routes, which are
# kept except for the nets that the repair changed. Routing only the touched nets (run 26, on run 25's
# detailed route) stopped on a pin without an access point (DRT-1231) in each of three rounds, on scan pins of
# registers whose nets the stage had not touched. Release 1.0 removed every wire and made a new global route,
# which moved the worst hold slack at FF by 17.8 ps; with the global routes kept the new wires follow the
# old ones. Whatever the routes move below the margin, the fixes stage repairs.
set removed 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr removed
    }
}
puts "14_eco: wires of $removed nets removed"
global_route -end_incremental -congestion_report_file [file join $report_dir 14_eco_overflow.rpt]

set fill_cells {}
foreach flavour $flavours {
    foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${size}_ASAP7_75t_$flavour
    }
}
filler_placement $fill_cells
check_placement -verbose
global_connect

detailed_route_eco 14_eco [file join $report_dir 14_eco_drc.rpt]
save_checkpoint 14_eco.odb
