source [file join [file dirname [info script]] settings.tcl]
read_db [file join $build_dir final.odb]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# picture of the routed block, without the supply grid and the fill
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
set die [$block getDieArea]
set picture [file join $report_dir routed.png]
file delete $picture
save_image -width 1600 -area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]] $picture
if {![file exists $picture]} {
    error "final_views: the picture was not written"
}
