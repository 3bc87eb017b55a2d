source [file join [file dirname [info script]] settings.tcl]
set ::clock_tree_built 1
open_checkpoint 11_cts.odb

# layers
# M2 is given a larger adjustment than the others to leave room for pin access on the dense rows.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3-M7 0.25

tee -file [file join $report_dir 12_groute_congestion.txt] [list global_route -verbose \
    -congestion_report_file [file join $report_dir 12_groute_overflow.rpt]]

write_guides [file join $build_dir 12_groute.guide]

# antennas
# The ASAP7 technology LEF carries no antenna rules, so this check finds nothing to measure.
check_antennas -report_file [file join $report_dir 12_groute_antenna.txt]

estimate_parasitics -global_routing
report_stage_timing 12_groute

save_checkpoint 12_groute.odb
