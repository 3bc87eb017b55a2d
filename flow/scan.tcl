source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_timing_views
read_verilog [file join $build_dir 1_synth.v]
link_design $design
set block [ord::get_db_block]
set database [ord::get_db]

# swap every flip-flop for its mux-D scan twin
# SDFH stores the inverse of D on QN exactly as DFFHQN does, so only SE and SI are new. The instance is
# made again under its own name, because odb swaps only masters with the same pins. SI stays open until
# the chains are stitched after placement.
set scan_enable [$block findNet scan_enable]
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master -> size flavour]} continue
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$database findMaster SDFHx${size}_ASAP7_75t_$flavour] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$twin findITerm $pin] connect $net
        }
    }
    [$twin findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan: $swapped flip-flops swapped"

# no other register may remain
set left {}
foreach register [all_registers -cells] {
    set master [get_property $register ref_name]
    if {![regexp {^(SDFH|ICG)} $master] && $master ni $macros} {
        lappend left "[get_full_name $register] ($master)"
    }
}
if {[llength $left]} {
    error "scan: flip-flops without a scan twin: [join $left {, }]"
}

# SLVT is held to at most 35% of the cells
# Cells beyond the share go back to LVT, those with the most slack first.
read_sdc [file join $root constraints flow.sdc]
set fast_cells {}
set cell_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    incr cell_count
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        lappend fast_cells $inst
    }
}
set excess [expr {[llength $fast_cells] - int(0.35 * $cell_count)}]
if {$excess > 0} {
    set ranked {}
    foreach inst $fast_cells {
        set slack 1e30
        foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
            set slack [expr {min($slack, [get_property $pin slack_max])}]
        }
        lappend ranked [list $slack $inst]
    }
    foreach entry [lrange [lsort -real -decreasing -index 0 $ranked] 0 $excess-1] {
        set inst [lindex $entry 1]
        set name [regsub {_SL$} [[$inst getMaster] getName] _L]
        $inst swapMaster [$database findMaster $name]
    }
    puts "scan: $excess SLVT cells returned to LVT"
}

# count and area by unit
set channel [open [file join $build_dir units.txt]]
set units [split [string trim [read $channel]] \n]
close $channel
set dbu [$block getDbUnitsPerMicron]
set unit_cells [dict create]
set unit_area [dict create]
foreach unit [concat $units [list "(top level)"]] {
    dict set unit_cells $unit 0
    dict set unit_area $unit 0.0
}
set flavour_count [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set unit "(top level)"
    foreach candidate $units {
        if {[string first "[string map {\[ \\\[ \] \\\]} $candidate]." [$inst getName]] == 0} {
            set unit $candidate
        }
    }
    dict incr unit_cells $unit
    dict set unit_area $unit [expr {[dict get $unit_area $unit] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour
    dict incr flavour_count $flavour
}
set report [open [file join $report_dir scan_units.txt] w]
puts $report [format "%-40s %8s %10s" unit cells area_um2]
set total_cells 0
set total_area 0.0
foreach unit [dict keys $unit_cells] {
    puts $report [format "%-40s %8d %10.1f" $unit [dict get $unit_cells $unit] [dict get $unit_area $unit]]
    incr total_cells [dict get $unit_cells $unit]
    set total_area [expr {$total_area + [dict get $unit_area $unit]}]
}
puts $report [format "%-40s %8d %10.1f" total $total_cells $total_area]
puts $report [format "\nflavours: %d LVT, %d RVT, %d SLVT (%.1f%% SLVT)" [dict get $flavour_count L] \
    [dict get $flavour_count R] [dict get $flavour_count SL] [expr {100.0 * [dict get $flavour_count SL] / $total_cells}]]
close $report

save_checkpoint 2_scan.odb
write_verilog [file join $build_dir 2_scan.v]
