source [file join [file dirname [info script]] settings.tcl]
open_checkpoint 2_scan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# outline
set core_height [expr {$core_rows * $row_height}]
set core_width [expr {$core_columns * $site_width}]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
initialize_floorplan -site $site \
    -die_area [list 0 0 [expr {$core_width + 2 * $core_margin}] [expr {$core_height + 2 * $core_margin}]] \
    -core_area [list $core_margin $core_margin [expr {$core_width + $core_margin}] [expr {$core_height + $core_margin}]]
source [file join $platform_dir openRoad make_tracks.tcl]

set summary [format "cells %.1f um2, macros %.1f um2, core %.2f x %.2f um (%d rows), utilization %.1f%%" \
    $cell_area $macro_area $core_width $core_height $core_rows [expr {100 * $utilization}]]
puts "floorplan: $summary"
set report [open [file join $report_dir floorplan.txt] w]
puts $report $summary
close $report

# areas at the floorplan, for the checker
odb::dbDoubleProperty_create $block floorplan_cell_area $cell_area
odb::dbDoubleProperty_create $block floorplan_macro_area $macro_area

save_checkpoint 3_floorplan.odb
