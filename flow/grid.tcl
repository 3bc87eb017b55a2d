source [file join [file dirname [info script]] settings.tcl]
open_checkpoint 4_macros.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# M8 and M9 belong to the chip grid, which feeds the M7 straps where its M8 straps cross them.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width [dict get $m6_strap width] -spacing [dict get $m6_strap spacing] \
    -pitch [dict get $m6_strap pitch] -offset [dict get $m6_strap offset]
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.32 -pitch 10.8 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen would set the V6 cuts 34 nm apart, and the rules want 45 nm
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# macros, joined to the M5 straps that cross their M4 supply pins
define_pdn_grid -name macros -macro -cells {fakeram_256x64 fakeram_256x128 fakeregfile_128x64} \
    -voltage_domains CORE -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# pin channels
# Several macros face the back of a neighbour across a channel of 3.3 to 5 um with no rows, and an M5
# strap there stands 0.3 to 3 um from their pins. The router then finds no way out of some M4 pins
# (DRT-0255). The M5 straps, and their vias, are cut out of each such channel over the length that the
# two macros share, and stay whole elsewhere.
set block [ord::get_db_block]
set m5 [[[ord::get_db] getTech] findLayer M5]
set channels {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set pins_east [expr {[$inst getOrient] eq "MY"}]
    set edge [expr {$pins_east ? [$box xMax] : [$box xMin]}]
    foreach other [$block getInsts] {
        if {$other eq $inst || ![[$other getMaster] isBlock]} continue
        set other_box [$other getBBox]
        if {[$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} continue
        set far [expr {$pins_east ? [$other_box xMin] : [$other_box xMax]}]
        set gap [expr {$pins_east ? $far - $edge : $edge - $far}]
        if {$gap <= 0 || $gap > 6000} continue
        lappend channels [list [expr {min($edge, $far)}] [expr {max($edge, $far)}] \
            [expr {max([$box yMin], [$other_box yMin])}] [expr {min([$box yMax], [$other_box yMax])}]]
    }
}

proc via_touches {sbox layer} {
    set via [$sbox getTechVia]
    if {$via eq "NULL"} {
        set via [$sbox getBlockVia]
    }
    return [expr {[$via getBottomLayer] eq $layer || [$via getTopLayer] eq $layer}]
}

# A strap beside two channels is cut once for each, so the search repeats on the new pieces.
set cut 0
while 1 {
    set doomed {}
    foreach net [list [$block findNet VDD] [$block findNet VSS]] {
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                foreach channel $channels {
                    lassign $channel left right bottom top
                    if {[$sbox xMin] < $left || [$sbox xMax] > $right || [$sbox yMax] <= $bottom || [$sbox yMin] >= $top} continue
                    if {[$sbox isVia] ? [via_touches $sbox $m5] : [$sbox getTechLayer] eq $m5} {
                        lappend doomed [list $swire $sbox $bottom $top]
                    }
                    break
                }
            }
        }
    }
    foreach entry $doomed {
        lassign $entry swire sbox bottom top
        if {[$sbox isVia]} {
            odb::dbSBox_destroy $sbox
            continue
        }
        set pieces {}
        if {[$sbox yMin] < $bottom} {
            lappend pieces [list [$sbox yMin] $bottom]
        }
        if {[$sbox yMax] > $top} {
            lappend pieces [list $top [$sbox yMax]]
        }
        set x0 [$sbox xMin]
        set x1 [$sbox xMax]
        set shape [$sbox getWireShapeType]
        odb::dbSBox_destroy $sbox
        foreach piece $pieces {
            odb::dbSBox_create $swire $m5 $x0 [lindex $piece 0] $x1 [lindex $piece 1] $shape
        }
        incr cut
    }
    if {![llength $doomed]} break
}
puts "grid: M5 straps cut in $cut places across [llength $channels] pin channels"

check_power_grid -net VDD
check_power_grid -net VSS

save_checkpoint 5_grid.odb
