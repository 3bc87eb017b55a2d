yosys -import
source [file join [file dirname [info script]] settings.tcl]
package require json

set slow_libs [cell_libs SS]
set liberty_args {}
foreach lib $slow_libs {
    lappend liberty_args -liberty $lib
}
foreach lib [concat $slow_libs $macro_libs] {
    read_liberty -lib -overwrite $lib
}
set dont_use_args {}
foreach pattern $dont_use {
    lappend dont_use_args -dont_use $pattern
}

read_slang -D SYNTHESIS --keep-hierarchy --ignore-assertions --top $design \
    -G LANES=$::env(LANES) {*}$::env(RTL_FILES)
hierarchy -check -top $design

# one module for each unit
# A unit is an instance of the top level. It keeps a module of its own until mapping is done, so that it
# can be counted, and the flat netlist then carries the unit's name in front of each of its cells.
setattr -mod -set keep_hierarchy 1 $design/c:* %M A:blackbox %d
flatten

# ready and freeze copies, one for each section
# The copies share their inputs, so synthesis would fold each set into one register. They are split into
# single-bit registers here and kept.
set copies "$design/w:ring_ready_copy $design/w:tx_ready_copy %u $design/w:freeze_copy %u %ci1:+\[Q\]"
techmap {*}$copies $design/t:*dff* %i
setattr -set keep 1 {*}$copies

# generic synthesis without the stock adder map or the generic abc pass
synth -top $design -run :fine
synth -top $design -run fine:check -noabc \
    -extra-map [file join $::env(FLOW_HOME) platforms common lcu_kogge_stone.v]
chformal -remove
opt -purge

# registers take the names of the nets they drive
yosys rename -wire -suffix _reg

dfflibmap -liberty [file join $lib_dir asap7sc7p5t_SEQ_${primary}VT_SS_nldm_220123.lib] {*}$dont_use_args
opt

# logic mapped for delay at the clock period
setundef -zero
set constraints [file join $build_dir abc.constr]
set channel [open $constraints w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_$primary"
puts $channel "set_load 3.898"
close $channel
abc -script [file join $::env(FLOW_HOME) scripts abc_speed.script] -D 1000 -constr $constraints \
    {*}$liberty_args {*}$dont_use_args
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low

# count and area by unit, macros left out
setattr -mod -unset area {*}[lmap macro $macros {string cat = $macro}]
tee -q -o [file join $report_dir synth_stat.json] stat -json {*}$liberty_args
set channel [open [file join $report_dir synth_stat.json]]
set text [read $channel]
set statistics [json::json2dict [string range $text [string first "\n\{" $text] end]]
close $channel
set rows {}
set units {}
set unit_area 0.0
set total_cells 0
set flavour_count [dict create L 0 R 0 SL 0]
dict for {module entry} [dict get $statistics modules] {
    set module [string trimleft $module \\]
    set cells 0
    dict for {cell count} [dict get $entry num_cells_by_type] {
        if {[regexp {_ASAP7_75t_(L|R|SL)$} $cell -> flavour]} {
            incr cells $count
            dict incr flavour_count $flavour $count
        }
    }
    incr total_cells $cells
    set at [string first "\$$design." $module]
    if {$at > 0} {
        set unit [string range $module [expr {$at + [string length $design] + 2}] end]
        lappend units $unit
        lappend rows [list $unit [string range $module 0 $at-1] $cells [dict get $entry area]]
        set unit_area [expr {$unit_area + [dict get $entry area]}]
    } else {
        set top_cells $cells
        set total_area [dict get $entry area]
    }
}

# the top module's area includes its units
lappend rows [list "(top level)" $design $top_cells [expr {$total_area - $unit_area}]]
set table [open [file join $report_dir synth_units.txt] w]
puts $table "LANES = $::env(LANES)\n"
puts $table [format "%-32s %-24s %8s %10s" unit module cells area_um2]
foreach row [lsort -index 0 -dictionary $rows] {
    puts $table [format "%-32s %-24s %8d %10.1f" {*}$row]
}
puts $table [format "%-32s %-24s %8d %10.1f" total "" $total_cells $total_area]
puts $table [format "\nflavours: %d LVT, %d RVT, %d SLVT (%.1f%% SLVT)" [dict get $flavour_count L] \
    [dict get $flavour_count R] [dict get $flavour_count SL] [expr {100.0 * [dict get $flavour_count SL] / $total_cells}]]
close $table
set channel [open [file join $build_dir units.txt] w]
puts $channel [join $units \n]
close $channel

# flat netlist
setattr -mod -unset keep_hierarchy A:keep_hierarchy
flatten
opt_clean -purge
yosys cd $design
set number 0
foreach cell [split [string trim [tee -q -s result.string select -list c:\$flatten*]] \n] {
    set name [string range $cell [string first / $cell]+1 end]
    if {[regexp {^\$flatten\\([^$]+)\.} $name -> unit]} {
        yosys rename $name "$unit._[incr number]_"
    }
}
yosys cd

tee -o [file join $report_dir synth_check.txt] check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec [file join $build_dir 1_synth.v]
