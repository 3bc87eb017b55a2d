source [file join [file dirname [info script]] settings.tcl]
set ::clock_tree_built 1
open_checkpoint 13_droute.odb
set block [ord::get_db_block]

# routed timing
define_process_corner -ext_model_index 0 X
# The kit has one set of extraction rules, which both corners read back.
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef [file join $build_dir 14_eco_before.spef]
foreach corner [dict keys $corners] {
    read_spef -corner $corner [file join $build_dir 14_eco_before.spef]
}
report_stage_timing 14_eco_before

# where every cell stands and what every net joins, to find what the repair touches
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] {
        string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }]
}
set locations [dict create]
foreach inst [$block getInsts] {
    dict set locations [$inst getName] [$inst getLocation]
}
set pins [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set pins [$net getName] [net_pins $net]
    }
}

# repair
# Hold buffers added at global route were legalized up to 36 um away, and the hold checks are settled
# here on the extracted wires. The fillers make room first and are put back after legalization.
global_route -start_incremental
remove_fillers
set cells_before [llength [$block getInsts]]
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 5
puts "14_eco: [expr {[llength [$block getInsts]] - $cells_before}] cells added"
detailed_placement
check_placement -verbose

# reroute what moved or changed
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $locations $name] && [dict get $locations $name] eq [$inst getLocation]} continue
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
puts "14_eco: [llength $touched] nets routed again"

foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file [file join $report_dir 14_eco_overflow.rpt]

set fill_cells {}
foreach flavour $flavours {
    foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${size}_ASAP7_75t_$flavour
    }
}
filler_placement $fill_cells
check_placement -verbose
global_connect

detailed_route -output_drc [file join $report_dir 14_eco_drc.rpt] -verbose 1
save_checkpoint 14_eco.odb
