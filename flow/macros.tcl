source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] pin_order.tcl]
open_checkpoint 3_floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# macros of one kind, in the order of their instance names
proc macros_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found [$inst getName]
        }
    }
    if {![llength $found]} {
        error "macros: no instance of $master"
    }
    return [lsort -dictionary $found]
}

proc macro_size {master} {
    set cell [[ord::get_db] findMaster $master]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {double([$cell getWidth]) / $dbu}] [expr {double([$cell getHeight]) / $dbu}]]
}

# x on the site grid, counted from the core's west edge
proc snap {x} {
    global core_left site_width
    return [expr {$core_left + round(($x - $core_left) / $site_width) * $site_width}]
}

# y on the M4 tracks
# Every macro pin sits on an M4 track of the macro's own LEF, so the macro's y must be a whole number of
# M4 pitches from the die's origin. Off the tracks, the router found no way into some pins (DRT-0255).
set m4_pitch 0.048
proc on_track {y direction} {
    global m4_pitch
    set steps [expr {$y / $m4_pitch}]
    set steps [expr {$direction eq "up" ? ceil($steps - 1e-6) : $direction eq "down" ? floor($steps + 1e-6) : round($steps)}]
    return [format %.3f [expr {$steps * $m4_pitch}]]
}

# Every macro has its pins on the west edge of its LEF outline. Mirrored about the y axis (FN, MY in
# odb) they face east.
set transmit [macros_of fakeram_256x128]
set residual [macros_of fakeregfile_128x64]
set channel [macros_of fakeram_256x64]
if {[llength $transmit] != 2 || [llength $residual] != 3 || [llength $channel] != 3} {
    error "macros: expected 2 transmit, 3 residual and 3 channel macros"
}
lassign [macro_size fakeram_256x128] transmit_width transmit_height
lassign [macro_size fakeregfile_128x64] residual_width residual_height
lassign [macro_size fakeram_256x64] channel_width channel_height

# zones, west to east
# A transmit column is its macro and the room for the macro's pins on the side that faces the logic.
set port_band 8.0
set pin_room 3.28
set column [expr {$transmit_width + $pin_room}]
set west_zone 40.0
set west_column_start [expr {$core_left + $port_band}]
set west_zone_start [expr {$west_column_start + $column}]
set lane_start [expr {$west_zone_start + $west_zone}]
set east_column_start [expr {$core_right - $port_band - $column}]
set lane_end $east_column_start

# transmit columns, pins facing the logic
set transmit_bottom [on_track [expr {$core_bottom + ($core_top - $core_bottom - $transmit_height) / 2}] nearest]
place_macro -macro_name [lindex $transmit 0] -orientation MY -exact \
    -location [list [snap $west_column_start] $transmit_bottom]
place_macro -macro_name [lindex $transmit 1] -orientation R0 -exact \
    -location [list [snap [expr {$core_right - $port_band - $transmit_width}]] $transmit_bottom]

# west macro zone, residual buffer against the north edge and two channel macros against the south edge
set pitch [expr {$west_zone / 3}]
foreach name $residual index {0 1 2} {
    place_macro -macro_name $name -orientation MY -exact \
        -location [list [snap [expr {$west_zone_start + $index * $pitch}]] [on_track [expr {$core_top - $residual_height}] down]]
}
set pitch [expr {$west_zone / 2}]
foreach name [lrange $channel 0 1] index {0 1} {
    place_macro -macro_name $name -orientation MY -exact \
        -location [list [snap [expr {$west_zone_start + $index * $pitch}]] [on_track $core_bottom up]]
}

# third channel macro at the east end of the lane zone, against the north edge, pins west
place_macro -macro_name [lindex $channel 2] -orientation R0 -exact \
    -location [list [snap [expr {$lane_end - $channel_width}]] [on_track [expr {$core_top - $channel_height}] down]]

foreach name [concat $transmit $residual $channel] {
    [$block findInst $name] setPlacementStatus FIRM
}

# keep-out channel between the west macro rows
# The gap between the residual buffer and the channel macros (8.6 um at 312 rows, more in a taller core)
# carries the routes from the west port band to the lanes, so it holds no cells at all.
set keep_out [list [snap $west_zone_start] [expr {$core_bottom + $channel_height}] \
    [snap $lane_start] [expr {$core_top - $residual_height}]]
create_blockage -region $keep_out

# rows clear of the macros and of the keep-out channel
# Row pieces narrower than 3 um between macros are dropped, so that the macro pins have the gaps to
# themselves. cut_rows leaves blockages alone, so the channel is cut out of its rows here.
cut_rows -halo_width_x [lindex $macro_halo 0] -halo_width_y [lindex $macro_halo 1] -row_min_width $row_min_width
lassign [lmap value $keep_out {expr {round($value * $dbu)}}] keep_left keep_bottom keep_right keep_top
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $keep_bottom || [$box yMin] >= $keep_top} continue
    if {[$box xMax] <= $keep_left || [$box xMin] >= $keep_right} continue
    set site [$row getSite]
    set step [$site getWidth]
    set name [$row getName]
    set east_start [expr {[$box xMin] + (($keep_right - [$box xMin] + $step - 1) / $step) * $step}]
    set pieces [list [$box xMin] $keep_left $east_start [$box xMax]]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    foreach {start end} $pieces suffix {west east} {
        set sites [expr {($end - $start) / $step}]
        if {$sites * $step >= $row_min_width * $dbu} {
            odb::dbRow_create $block ${name}_$suffix $site $start [$box yMin] $orient HORIZONTAL $sites $step
        }
    }
}

# pins
# Pins alternate between M4 and M6 in the order of pin_order.tcl, and a pin that would lie on an M6 supply
# strap goes on M4. clk stands at mid-height of the west edge.
set die [$block getDieArea]
set die_right [expr {double([$die xMax]) / $dbu}]
set middle [expr {($core_bottom + $core_top) / 2}]
set tracks {M4 {0.012 0.048 0.024} M6 {0.016 0.064 0.032}}
set strap_low [expr {[dict get $m6_strap offset] - [dict get $m6_strap width] / 2 - 0.1}]
set strap_high [expr {$strap_low + 2 * [dict get $m6_strap width] + [dict get $m6_strap spacing] + 0.2}]

proc place_edge_pin {name x y layer} {
    global tracks core_bottom m6_strap strap_low strap_high
    set phase [expr {fmod($y - $core_bottom, [dict get $m6_strap pitch])}]
    if {$layer eq "M6" && $phase > $strap_low && $phase < $strap_high} {
        set layer M4
    }
    lassign [dict get $tracks $layer] offset pitch width
    set y [expr {$offset + round(($y - $offset) / $pitch) * $pitch}]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list 0.4 $width] -force_to_die_boundary
}

foreach edge {west east} {
    set pins [expand_pins $pin_order($edge)]
    set x [expr {$edge eq "west" ? 0.0 : $die_right}]
    if {$edge eq "west"} {
        set split [lsearch -exact $pins clk]
        set north [lrange $pins 0 $split-1]
        set south [lrange $pins $split+1 end]
        place_edge_pin clk $x $middle M4
    } else {
        set split [expr {[llength $pins] / 2}]
        set north [lrange $pins 0 $split-1]
        set south [lrange $pins $split end]
    }
    set pitch [expr {($core_top - 0.5 - $middle) / [llength $north]}]
    foreach name $north index [lsearch -all $north *] {
        place_edge_pin $name $x [expr {$core_top - 0.5 - $index * $pitch}] [lindex {M4 M6} [expr {$index % 2}]]
    }
    set pitch [expr {($middle - $core_bottom - 0.5) / [llength $south]}]
    foreach name $south index [lsearch -all $south *] {
        place_edge_pin $name $x [expr {$middle - ($index + 1) * $pitch}] [lindex {M4 M6} [expr {$index % 2}]]
    }
}

# every port has its pin
foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} continue
    if {[[lindex [$port getBPins] 0] getPlacementStatus] eq "NONE"} {
        error "pins: [$port getName] is missing from pin_order.tcl"
    }
}

save_checkpoint 4_macros.odb
