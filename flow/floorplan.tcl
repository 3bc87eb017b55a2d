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
# The core is the cell and macro area over 0.52, 3.5 times as wide as high. It is never lower than 312
# rows, so that the 84 um transmit macros fit, and an even row count keeps the width on the site grid.
set margin 1.080
set rows [expr {int(ceil(sqrt(($cell_area + $macro_area) / 0.52 / 3.5) / $row_height))}]
set rows [expr {max(312, $rows + $rows % 2)}]
set core_height [expr {$rows * $row_height}]
set core_width [expr {$rows * 35 / 2 * $site_width}]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
initialize_floorplan -site $site \
    -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
    -core_area [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]]
source [file join $platform_dir openRoad make_tracks.tcl]

set summary [format "cells %.1f um2, macros %.1f um2, core %.2f x %.2f um (%d rows), utilization %.1f%%" \
    $cell_area $macro_area $core_width $core_height $rows [expr {100 * $utilization}]]
if {$utilization < 0.515} {
    append summary "\nutilization below the 52% target, because the core is held at 312 rows"
}
puts "floorplan: $summary"
set report [open [file join $report_dir floorplan.txt] w]
puts $report $summary
close $report

# the checker derives the outline again from these
odb::dbDoubleProperty_create $block floorplan_cell_area $cell_area
odb::dbDoubleProperty_create $block floorplan_macro_area $macro_area

save_checkpoint 3_floorplan.odb
