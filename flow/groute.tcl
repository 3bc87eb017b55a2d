source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] repair_hold.tcl]
set ::clock_tree_built 1
open_checkpoint 11_stitch.odb

# layers
# M2 is given a larger adjustment than the others to leave room for pin access on the dense rows.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3-M7 0.25

tee -file [file join $report_dir 12_groute_congestion.txt] [list global_route -verbose \
    -congestion_report_file [file join $report_dir 12_groute_overflow.rpt]]

# clock arrivals on global-route parasitics
# The tree was balanced on placement estimates. The branches are measured again on the global routes;
# run 12 found 32.5 ps of spread here, so no correction follows.
set report [open [file join $report_dir 12_groute_clock.txt] w]
estimate_parasitics -global_routing
::clock_branch::report $report 12_groute "on global-route parasitics"
close $report

# repair on global-route parasitics
# Clock-gate enables lose about 20 ps against the placement estimate. Hold is repaired without a margin,
# since the routed stages repair it again on extracted wires (see the stitching stage). Cells that repair
# adds or resizes are legalized and their nets routed again.
estimate_parasitics -global_routing
repair_design
repair_timing -setup -repair_tns 100
set cells_before [llength [[ord::get_db_block] getInsts]]
repair_hold 0
puts "12_groute: [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}] cells added by hold repair"

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file [file join $report_dir 12_groute_overflow_repair.rpt]
check_placement -verbose
global_connect

write_guides [file join $build_dir 12_groute.guide]

# antennas
# The ASAP7 technology LEF carries no antenna rules, so this check finds nothing to measure.
check_antennas -report_file [file join $report_dir 12_groute_antenna.txt]

estimate_parasitics -global_routing
report_stage_timing 12_groute

save_checkpoint 12_groute.odb
