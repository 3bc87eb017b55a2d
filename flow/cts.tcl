source [file join [file dirname [info script]] settings.tcl]
open_checkpoint 10_stitch.odb
estimate_parasitics -placement

# clock tree
# Clock wires are estimated on M5, whose resistance is well below the platform's default for clocks.
# The tree is built without a non-default rule, because timing repair can stop on one (ODB-0445), and
# without dummy loads, because the kit's dummy cell has no layout view (CTS-0118).
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_SL \
    -buf_list [list BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL] \
    -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 40 \
    -repair_clock_nets -apply_ndr none -dont_use_dummy_load

set ::clock_tree_built 1
read_sdc [file join $root constraints flow.sdc]
estimate_parasitics -placement

# branch balance
# The tree builder leaves the branches behind small clock gates up to 130 ps earlier than the large
# ones at SS, and within a branch the leaves at the ends of long wires up to 90 ps later than the rest.
# Each early gate, and then each early leaf buffer, gets a chain of buffers ahead of its clock input,
# sized from the mean arrival of its registers, in two passes because the delay of a buffer depends on
# its load. Buffer and net names are given, because insert_buffer crashes while making its own.
set block [ord::get_db_block]
set macro_names [::clock_arrival::macros]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc clock_gate_of {net} {
    for {set step 0} {$step < 64} {incr step} {
        if {[llength [$net getBTerms]]} {
            return ""
        }
        set driver [driver_of $net]
        if {$driver eq "" || [string match ICG* [[$driver getMaster] getName]]} {
            return $driver
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

proc branch_arrivals {level} {
    global macro_names
    set arrivals [dict create]
    dict for {pin corners} [dict get [::clock_arrival::latencies $macro_names] clk] {
        set net [[sta::sta_to_db_pin $pin] getNet]
        if {$level eq "gate"} {
            set driver [clock_gate_of $net]
        } elseif {[llength [$net getBTerms]]} {
            set driver ""
        } else {
            set driver [driver_of $net]
        }
        dict lappend arrivals $driver [expr {1e12 * [dict get $corners slow]}]
    }
    set means [dict create]
    dict for {driver values} $arrivals {
        dict set means $driver [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
    return $means
}

set delay_cell BUFx2_ASAP7_75t_$primary
set delay_step 25.0
set delay_count 0
foreach level {gate leaf} {
    foreach pass {1 2} {
        set means [branch_arrivals $level]
        set target [tcl::mathfunc::max {*}[dict values $means]]
        dict for {driver mean} $means {
            if {$driver eq ""} continue
            set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
            set count [expr {int(($target - $mean) / $delay_step)}]
            for {set index 0} {$index < $count} {incr index} {
                insert_buffer -buffer_cell $delay_cell -load_pins [get_pins [$driver getName]/$input] \
                    -buffer_name branch_delay_$delay_count -net_name branch_delay_net_$delay_count
                incr delay_count
            }
        }
        estimate_parasitics -placement
    }
}
puts "11_cts: $delay_count buffers ahead of clock gates and leaves"

set values [lsort -real [lmap corners [dict values [dict get [::clock_arrival::latencies $macro_names] clk]] {
    expr {1e12 * [dict get $corners slow]}
}]]
puts [format "11_cts: clk register arrival before repair %.1f to %.1f ps" [lindex $values 0] [lindex $values end]]

# port budgets against the built tree
read_sdc [file join $root constraints flow.sdc]
estimate_parasitics -placement

# repair at both corners
repair_design
repair_timing -setup -repair_tns 100

detailed_placement
optimize_mirroring
estimate_parasitics -placement

# hold on the final placement
set cells_before [llength [$block getInsts]]
repair_timing -hold -hold_margin 10
puts "11_cts: [expr {[llength [$block getInsts]] - $cells_before}] cells added by hold repair"

detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_stage_timing 11_cts

# skew and insertion delay
set skew_report [file join $report_dir 11_cts_skew.txt]
report_clock_skew -setup > $skew_report
report_clock_skew -hold >> $skew_report

set report [open $skew_report a]
puts $report [format "\n%-5s %-5s %-10s %7s %12s %12s %12s %10s" clock corner sinks count min_ps mean_ps max_ps spread_ps]
set latencies [::clock_arrival::latencies]
foreach clock {clk pclk} {
    foreach corner {slow fast} {
        foreach kind {registers macros} {
            set values {}
            dict for {pin corners} [dict get $latencies $clock] {
                set is_macro [expr {[[[$pin instance] cell] name] in $macro_names}]
                if {($kind eq "macros") != $is_macro || ![dict exists $corners $corner]} continue
                lappend values [expr {1e12 * [dict get $corners $corner]}]
            }
            if {![llength $values]} continue
            set values [lsort -real $values]
            set line [format "%-5s %-5s %-10s %7d %12.1f %12.1f %12.1f %10.1f" $clock $corner $kind [llength $values] \
                [lindex $values 0] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $values end] \
                [expr {[lindex $values end] - [lindex $values 0]}]]
            puts $report $line
            puts "11_cts arrival: $line"
        }
    }
}
close $report

save_checkpoint 11_cts.odb
