source [file join [file dirname [info script]] settings.tcl]
set ::clock_tree_built 1
open_checkpoint 13_droute.odb
set block [ord::get_db_block]

# routed timing
define_process_corner -ext_model_index 0 X
# The kit has one set of extraction rules, which both corners read back.
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef [file join $build_dir 14_eco_before.spef]
foreach corner [dict keys $corners] {
    read_spef -corner $corner [file join $build_dir 14_eco_before.spef]
}
report_stage_timing 14_eco_before
set report [open [file join $report_dir 14_eco_clock.txt] w]
::clock_branch::report $report 14_eco "on the extracted routed design"
close $report

# repair
# Hold is settled on the extracted wires, with a margin for the routes that change with the new cells.
# Every signal net is routed again below, and in release 1.0 (run 20) that took the worst hold slack at FF
# from the 10 ps of this repair to -7.8 ps, a gap of 17.8 ps, which the fixes stage then repaired; so the
# margin stays at 10 ps.
# The fillers make room first and are put back after legalization.
remove_fillers
set cells_before [llength [$block getInsts]]
repair_timing -setup -repair_tns 100
# BUFx2, not the HB cells of the stages before routing: no setup repair follows this one, and in run 25 an
# HB4xp67 that the ECO stage put behind channel_valid took 159 ps at SS and left -14.3 ps of setup.
repair_timing -hold -hold_margin 10
puts "14_eco: [expr {[llength [$block getInsts]] - $cells_before}] cells added"
detailed_placement
check_placement -verbose

set fill_cells {}
foreach flavour $flavours {
    foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${size}_ASAP7_75t_$flavour
    }
}
filler_placement $fill_cells
check_placement -verbose
global_connect

# route again
# Rerouting only the touched nets left 195 nets broken in the router's connectivity check, so every
# signal wire is removed and the block is routed again from a fresh global route.
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3-M7 0.25
global_route -congestion_report_file [file join $report_dir 14_eco_overflow.rpt]
detailed_route -output_drc [file join $report_dir 14_eco_drc.rpt] -verbose 1
save_checkpoint 14_eco.odb
