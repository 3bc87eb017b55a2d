source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] reroute.tcl]
set ::clock_tree_built 1
set input 15_fixes
set output 16_hold
open_checkpoint $input.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# routed timing
# Extraction drops the router's patches from the database it runs on, and the routes kept here must stay
# whole, so it runs in a session of its own. The kit has one set of rules, which both corners read back.
set ::env(EXTRACT_ODB) $input.odb
set ::env(EXTRACT_SPEF) ${output}_before.spef
exec openroad -exit -no_splash -no_init -threads $threads [file join [file dirname [info script]] extract.tcl] >@ stdout 2>@ stderr
foreach corner [dict keys $corners] {
    read_spef -corner $corner [file join $build_dir ${output}_before.spef]
}
report_stage_timing ${output}_before

# what every cell and net looks like before the repair, to find what it touches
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

# slew, capacitance and hold on the extracted wires
# A second round after the fixes stage, where hold moved again when the touched nets were routed. Sign-off
# reads the SPEF of the final stage's extraction, which gave the same worst hold slack as sign-off in
# release 1.0 (+2.8 ps at FF, run 20), so the margin only covers this stage's own reroute: at most 4.7 ps
# (run 20's hold stage, +7.5 to +2.8 ps). A margin of 20 ps asked for 8,691 buffers and overflowed the
# incremental global route (GRT-0232).
repair_design
# BUFx2, not the HB cells of the stages before routing: no setup repair follows this one, and in run 25 an
# HB4xp67 that the ECO stage put behind channel_valid took 159 ps at SS and left -14.3 ps of setup.
repair_timing -hold -hold_margin 5

# slew on the extracted wires
# On a routed database repair_design finds slew misses but sees no wire parasitics (EST-0027) and cannot
# mend them: in the release run it left channels.staged_data[17]_reg/QN driving 23 fF over 48 um, 335 ps at
# SS against 320 ps. Every pin above 95% of the limit at either corner, so that rerouting stays within it,
# puts its net on a buffer beside the net's driver, which takes the loads more than 10 um from the driver
# (every load where none is that far). The buffer is a BUFx4f, or the driver's own cell where that is a
# buffer of x4 or more, so that the split never weakens a net. The reroute below routes both halves. The tighter
# limit holds in this session only, and a report line that does not parse stops the stage. The limit is the
# kit's Liberty default, 320 ps, which sign-off applies.
set_max_transition [expr {0.95 * 320.0}] [current_design]
set slew_nets [dict create]
foreach corner [dict keys $corners] {
    sta::redirect_string_begin
    report_check_types -max_slew -corner $corner -violators
    set text [sta::redirect_string_end]
    foreach line [split $text \n] {
        set line [string trim $line]
        if {$line eq "" || $line eq "max slew" || [regexp {^Pin\s+Limit\s+Slew\s+Slack$|^-+$} $line]} continue
        if {![regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)$} $line -> name]} {
            error "16_hold: slew report line not understood: $line"
        }
        set pin [get_pins [string map {\[ \\\[ \] \\\]} $name]]
        set net [[sta::sta_to_db_pin $pin] getNet]
        if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [$net isDoNotTouch]} {
            puts "16_hold: slew at $name left to sign-off: its net is a clock net, fixed or missing"
            continue
        }
        dict set slew_nets [$net getName] $net
    }
}
proc pin_centre {iterm} {
    set box [$iterm getBBox]
    list [expr {0.5 * ([$box xMin] + [$box xMax])}] [expr {0.5 * ([$box yMin] + [$box yMax])}]
}
set slew_buffers 0
dict for {name net} $slew_nets {
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {set driver $iterm} elseif {[$iterm isInputSignal]} {lappend loads $iterm}
    }
    if {$driver eq "" || ![llength $loads]} {
        puts "16_hold: slew on net $name left to sign-off: no cell drives it or nothing loads it"
        continue
    }
    lassign [pin_centre $driver] dx dy
    set far {}
    set by_distance {}
    foreach iterm $loads {
        lassign [pin_centre $iterm] x y
        set distance [expr {abs($x - $dx) + abs($y - $dy)}]
        if {$distance > 10.0 * $dbu} {lappend far $iterm}
        lappend by_distance [list $distance $iterm]
    }
    if {![llength $far]} {set far $loads}
    set cell BUFx4f_ASAP7_75t_R
    set master [[[$driver getInst] getMaster] getName]
    if {[regexp {^BUFx(\d+)} $master -> size] && $size >= 4} {
        # A buffer as strong as the driver that took every load would only add a stage: it takes the
        # farther half of the loads instead.
        set cell $master
        if {[llength $far] == [llength $loads]} {
            set sorted [lsort -real -index 0 $by_distance]
            set far [lmap pair [lrange $sorted [expr {[llength $sorted] / 2}] end] {lindex $pair 1}]
        }
    }
    set load_pins [lmap iterm $far {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
    insert_buffer -buffer_cell $cell -load_pins $load_pins \
        -location [list [expr {double($dx) / $dbu}] [expr {double($dy) / $dbu}]] \
        -buffer_name slew_buffer_$slew_buffers -net_name slew_net_$slew_buffers
    puts "16_hold: net $name from $master, [llength $far] of [llength $loads] loads on slew_buffer_$slew_buffers ($cell)"
    incr slew_buffers
}
puts "16_hold: $slew_buffers slew buffers"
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
set touched [lsort -unique $touched]
puts "$output: [llength $touched] nets routed again"
foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -congestion_report_file [file join $report_dir ${output}_overflow.rpt]

set fill_cells {}
foreach flavour $flavours {
    foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${size}_ASAP7_75t_$flavour
    }
}
filler_placement $fill_cells
check_placement -verbose
global_connect

detailed_route_eco $output [file join $report_dir ${output}_drc.rpt]
save_checkpoint $output.odb
