foreach name {SPARES_ODB SPARES_PICTURE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "spares_map: $name is not set"
    }
}
read_db $::env(SPARES_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# placement only, without grid, fill and wires
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false

# spare clusters
set centres [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_} [$inst getName] -> cluster]} continue
    gui::highlight_inst [$inst getName] 0
    set box [$inst getBBox]
    dict lappend centres $cluster [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
if {![dict size $centres]} {
    error "spares_map: no spare cells in $::env(SPARES_ODB)"
}
dict for {cluster points} $centres {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0] / [llength $points]}]
        set y [expr {$y + [lindex $point 1] / [llength $points]}]
    }
    add_label -position [list $x [expr {$y + 1.5}]] -anchor "bottom center" -color white -size 14 $cluster
}

# patch cells, one name a line
set patched 0
if {[info exists ::env(PATCH_CELLS)] && $::env(PATCH_CELLS) ne ""} {
    set channel [open $::env(PATCH_CELLS)]
    foreach name [split [read $channel] \n] {
        set name [string trim $name]
        if {$name eq ""} continue
        if {[$block findInst $name] eq "NULL"} {
            error "spares_map: patch cell $name is not in the block"
        }
        gui::highlight_inst $name 4
        incr patched
    }
    close $channel
}

set die [$block getDieArea]
file delete $::env(SPARES_PICTURE)
save_image -width 2400 -area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]] \
    $::env(SPARES_PICTURE)
if {![file exists $::env(SPARES_PICTURE)]} {
    error "spares_map: the picture was not written"
}
puts "spares_map: [dict size $centres] clusters and $patched patch cells in $::env(SPARES_PICTURE)"
