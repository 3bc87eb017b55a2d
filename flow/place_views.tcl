source [file join [file dirname [info script]] settings.tcl]
read_db [file join $build_dir 9_place.odb]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# congestion from a global route that is not kept
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M4-M7
tee -file [file join $report_dir 9_place_congestion.txt] [list global_route -allow_congestion -verbose \
    -congestion_report_file [file join $report_dir 9_place_overflow.rpt]]

# picture of the placed cells and macros, without the supply grid
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
set die [$block getDieArea]
file delete [file join $report_dir placed.png]
save_image -width 1200 -area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]] \
    [file join $report_dir placed.png]
if {![file exists [file join $report_dir placed.png]]} {
    error "place_views: the picture was not written"
}
