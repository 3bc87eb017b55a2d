source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] reroute.tcl]
set ::clock_tree_built 1
open_checkpoint 14_eco.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# routed timing
# Extraction drops the router's patches from the database it runs on, and the routes kept here must stay
# whole, so it runs in a session of its own. The kit has one set of rules, which both corners read back.
set ::env(EXTRACT_ODB) 14_eco.odb
set ::env(EXTRACT_SPEF) 15_fixes_before.spef
exec openroad -exit -no_splash -no_init -threads $threads [file join [file dirname [info script]] extract.tcl] >@ stdout 2>@ stderr
foreach corner [dict keys $corners] {
    read_spef -corner $corner [file join $build_dir 15_fixes_before.spef]
}
report_stage_timing 15_fixes_before

# what every cell and net looks like before the fixes, to find what they touch
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] {
        string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }]
}
proc cell_state {inst} {
    list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]
}
set state [dict create]
foreach inst [$block getInsts] {
    dict set state [$inst getName] [cell_state $inst]
}
set pins [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set pins [$net getName] [net_pins $net]
    }
}

global_route -start_incremental
remove_fillers

proc add_buffer {master name x y input_net} {
    global block dbu
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input_net
    set output_net [odb::dbNet_create $block ${name}_net]
    [$inst findITerm Y] connect $output_net
    return $output_net
}

# scan out buffers
# The scan chains end on their ports straight from a flip-flop, and every switching port needs a buffer.
set core [$block getCoreArea]
foreach bterm [$block getBTerms] {
    if {![string match scan_out* [$bterm getName]]} continue
    set net [$bterm getNet]
    set box [$bterm getBBox]
    set x [expr {max([$box xMin], [$core xMin]) / double($dbu)}]
    set x [expr {min($x * $dbu, [$core xMax] - 2000) / double($dbu)}]
    set y [expr {[$box yMin] / double($dbu)}]
    set name [string map {[ _ ] {}} [$bterm getName]]
    # the inner net keeps the port's name otherwise, which aliases it to the port in the netlist
    if {[$net getName] eq [$bterm getName]} {
        $net rename ${name}_inner
    }
    $bterm disconnect
    set output_net [add_buffer BUFx4_ASAP7_75t_R ${name}_buffer $x $y $net]
    $bterm connect $output_net
}

# slew, capacitance and hold on the extracted wires
# The margin is the one of the ECO stage: rerouting the nets of the cells that a stage adds or moves took
# the worst hold slack at FF down by at most 4.7 ps in release 1.0 and run 25.
repair_design
# BUFx2, not the HB cells of the stages before routing: no setup repair follows this one, and in run 25 an
# HB4xp67 that the ECO stage put behind channel_valid took 159 ps at SS and left -14.3 ps of setup.
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose

# reroute what moved or changed
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $state $name] && [dict get $state $name] eq [cell_state $inst]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend touched $net
        }
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $pins $name] || [dict get $pins $name] ne [net_pins $net]} {
        lappend touched $net
    }
}
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
        lappend touched [$bterm getNet]
    }
}
set touched [lsort -unique $touched]
puts "15_fixes: [llength $touched] nets routed again"
foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -congestion_report_file [file join $report_dir 15_fixes_overflow.rpt]

set fill_cells {}
foreach flavour $flavours {
    foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${size}_ASAP7_75t_$flavour
    }
}
filler_placement $fill_cells
check_placement -verbose
global_connect

detailed_route_eco 15_fixes [file join $report_dir 15_fixes_drc.rpt]
save_checkpoint 15_fixes.odb
