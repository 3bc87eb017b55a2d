source [file join [file dirname [info script]] settings.tcl]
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
    $bterm disconnect
    set output_net [add_buffer BUFx4_ASAP7_75t_R ${name}_buffer $x $y $net]
    $bterm connect $output_net
}

# late port registers
# Two port registers behind the egress gate arrive 54 ps after the mean against 50 allowed, behind a
# chain of branch delays sized on placement estimates. Each leaf that drives a register more than 40 ps
# after the mean at SS loses the branch delay right ahead of it.
set arrivals [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
set values [lmap corners [dict values $arrivals] {dict get $corners slow}]
set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
set removed {}
dict for {pin corners} $arrivals {
    if {[dict get $corners slow] < $mean + 40e-12} continue
    set leaf_net [[sta::sta_to_db_pin $pin] getNet]
    set leaf ""
    foreach iterm [$leaf_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set leaf [$iterm getInst]
        }
    }
    if {$leaf eq "" || ![string match BUF* [[$leaf getMaster] getName]]} continue
    set delay ""
    foreach iterm [[[$leaf findITerm A] getNet] getITerms] {
        if {[$iterm isOutputSignal] && [string match branch_delay_* [[$iterm getInst] getName]]} {
            set delay [$iterm getInst]
        }
    }
    if {$delay eq "" || [lsearch -exact $removed [$delay getName]] >= 0} continue
    lappend removed [$delay getName]
    set input_net [[$delay findITerm A] getNet]
    set output_net [[$delay findITerm Y] getNet]
    foreach iterm [$output_net getITerms] {
        if {[$iterm getInst] ne $delay} {
            $iterm disconnect
            $iterm connect $input_net
        }
    }
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $output_net
}
puts "15_fixes: [llength $removed] branch delays removed ahead of late leaves"

# clock pin slew
# A few leaves reach some of their registers over long wires, with up to 260 ps of slew at the clock
# pin against 60 allowed. The far registers of such a leaf move to a buffer of their own at their centre.
set far [dict create]
foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] > 50.0} {
        set db_pin [sta::sta_to_db_pin $pin]
        dict lappend far [[$db_pin getNet] getName] $db_pin
    }
}
set split 0
dict for {net_name sinks} $far {
    set net [$block findNet $net_name]
    set xs [lmap iterm $sinks {lindex [[$iterm getInst] getLocation] 0}]
    set ys [lmap iterm $sinks {lindex [[$iterm getInst] getLocation] 1}]
    set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) / $dbu}]
    set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys]) / $dbu}]
    foreach iterm $sinks {
        $iterm disconnect
    }
    set output_net [add_buffer BUFx8_ASAP7_75t_SL clock_split_$split $x $y $net]
    $output_net setSigType CLOCK
    foreach iterm $sinks {
        $iterm connect $output_net
    }
    incr split
}
puts "15_fixes: $split clock nets split for slew"

# slew, capacitance and hold on the extracted wires
repair_design
repair_timing -hold -hold_margin 10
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

detailed_route -output_drc [file join $report_dir 15_fixes_drc.rpt] -verbose 1
save_checkpoint 15_fixes.odb
