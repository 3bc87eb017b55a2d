source [file join [file dirname [info script]] settings.tcl]
open_checkpoint 9_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set edges [section_edges]
set report [open [file join $report_dir 10_cts_structure.txt] w]

proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

proc centre_of {inst} {
    set box [$inst getBBox]
    return [list [expr {0.5 * ([$box xMin] + [$box xMax])}] [expr {0.5 * ([$box yMin] + [$box yMax])}]]
}


# macro clock drivers
# A macro clock pin loads 25 fF, and two of them on one leaf buffer behind a long wire gave 245 ps of
# slew at TT. Each macro gets a BUFx16f of its own beside its clock pins, which the tree then takes as
# one small sink; a BUFx12f left 60.3 ps at TT on a register file's two pins.
set macro_drivers 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pins {}
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {clk rclk wclk} || [$iterm getNet] eq "NULL"} continue
        lappend pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        set box [$iterm getBBox]
        set sum_x [expr {$sum_x + 0.5 * ([$box xMin] + [$box xMax])}]
        set sum_y [expr {$sum_y + 0.5 * ([$box yMin] + [$box yMax])}]
    }
    if {![llength $pins]} continue
    # the pins face the logic, east for a mirrored macro and west otherwise
    set step [expr {[$inst getOrient] eq "MY" ? 2.0 : -2.0}]
    set x [expr {[microns $sum_x] / [llength $pins] + $step}]
    set y [expr {[microns $sum_y] / [llength $pins]}]
    insert_buffer -buffer_cell BUFx16f_ASAP7_75t_SL -load_pins $pins -location [list $x $y] \
        -buffer_name macro_clock_$macro_drivers -net_name macro_clock_net_$macro_drivers
    incr macro_drivers
}
puts $report "macro clock drivers: $macro_drivers\n"

# clock-gate split
# A gate whose registers lie in more than one section would make a branch that spans the strip. It is
# cloned, one clone per section on the same clock, enable and test enable, and each section's registers
# move to their clone. Fewer than 20 registers in a section join a neighbouring section's group rather
# than get a clone, since a tiny branch only adds delay cells. Every gate then starts at the centroid of its registers, because a gate far
# from them puts a long wire at the top of its branch.
proc move_to_centroid {inst sinks} {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $sinks {
        lassign [centre_of [$iterm getInst]] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $sinks]
    set master [$inst getMaster]
    $inst setLocation [expr {round($sum_x / $count - [$master getWidth] / 2)}] \
        [expr {round($sum_y / $count - [$master getHeight] / 2)}]
    $inst setPlacementStatus PLACED
}

set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}
set gate_nets {}
set clones 0
set split_gates 0
foreach gate $gates {
    set output [[$gate findITerm GCLK] getNet]
    set by_section [dict create]
    foreach iterm [$output getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [centre_of [$iterm getInst]] x y
        dict lappend by_section [section_of [microns $x] $edges] $iterm
    }
    lappend gate_nets [$output getName]

    # fewer than 20 registers in a section join the group of a neighbouring section
    foreach section [lsort -integer [dict keys $by_section]] {
        set sinks [dict get $by_section $section]
        if {[llength $sinks] >= 20 || [dict size $by_section] < 2} continue
        set neighbour ""
        foreach other [list [expr {$section - 1}] [expr {$section + 1}]] {
            if {[dict exists $by_section $other] && ($neighbour eq ""
                || [llength [dict get $by_section $other]] > [llength [dict get $by_section $neighbour]])} {
                set neighbour $other
            }
        }
        if {$neighbour ne ""} {
            dict lappend by_section $neighbour {*}$sinks
            dict unset by_section $section
        }
    }
    set largest ""
    dict for {section sinks} $by_section {
        if {$largest eq "" || [llength $sinks] > [llength [dict get $by_section $largest]]} {
            set largest $section
        }
    }
    if {[dict size $by_section] == 1} {
        move_to_centroid $gate [lindex [dict values $by_section] 0]
    }
    if {[dict size $by_section] < 2} continue
    incr split_gates

    set counts {}
    dict for {section sinks} $by_section {
        lappend counts "S$section [llength $sinks]"
        if {$section == $largest} {
            move_to_centroid $gate $sinks
            continue
        }
        set name "[$gate getName]_section$section"
        set clone [odb::dbInst_create $block [$gate getMaster] $name]
        foreach pin {CLK ENA SE} {
            [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block "[$output getName]_section$section"]
        $net setSigType CLOCK
        [$clone findITerm GCLK] connect $net
        foreach iterm $sinks {
            $iterm disconnect
            $iterm connect $net
        }
        move_to_centroid $clone $sinks
        lappend gate_nets [$net getName]
        incr clones
    }
    puts $report [format "split %-48s %s" [$gate getName] [join $counts {, }]]
}
puts $report "clock gates: [llength $gates], split [expr {$split_gates}], clones added $clones\n"
puts "10_cts: [llength $gates] clock gates, $split_gates split into $clones clones"

# trunk
# clk enters at mid-height on the west edge. The root buffer drives a wire to the centre buffer on the
# boundary of lanes 0 and 1, which drives the two quarter buffers on the lane zone's outer boundaries, and
# each of those drives two taps at the centres of its sections. Every lane tap is 247 um of wire from the
# root. The west section has no rows between its macros, so its tap stands in the port band, 27 um further
# out, and the branch balance below takes up the difference. Each tap drives the clock gates, registers
# and macros of its section.
set core [$block getCoreArea]
set middle [expr {0.5 * ([$core yMin] + [$core yMax])}]
set clk_net [[$block findBTerm clk] getNet]
set trunk_cell [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
set centre_x [lindex $edges 2]
set half [expr {$centre_x - [lindex $edges 1]}]
set quarter [expr {$half / 2.0}]
set trunk [list \
    root [expr {[microns [$core xMin]] + 1.0}] clk \
    centre $centre_x root \
    west [expr {$centre_x - $half}] centre \
    east [expr {$centre_x + $half}] centre \
    tap0 [expr {[microns [$core xMin]] + 4.0}] west \
    tap1 [expr {$centre_x - $half + $quarter}] west \
    tap2 [expr {$centre_x + $half - $quarter}] east \
    tap3 [expr {$centre_x + $half + $quarter}] east]

# clk sinks by section, before the trunk takes the port's net
set sinks_by_section [dict create]
foreach iterm [$clk_net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [centre_of [$iterm getInst]] x y
    dict lappend sinks_by_section [section_of [microns $x] $edges] $iterm
}

set trunk_insts {}
set trunk_nets {}
foreach {name x input} $trunk {
    set inst [odb::dbInst_create $block $trunk_cell clk_trunk_$name]
    set width [[$inst getMaster] getWidth]
    $inst setLocation [expr {round($x * $dbu) - $width / 2}] [expr {round($middle) - [[$inst getMaster] getHeight] / 2}]
    $inst setPlacementStatus PLACED
    if {$input eq "clk"} {
        [$inst findITerm A] connect $clk_net
    } else {
        [$inst findITerm A] connect [$block findNet clk_trunk_net_$input]
    }
    # A net named as its driver would clash in a Verilog netlist, where instances and nets share one name space.
    set net [odb::dbNet_create $block clk_trunk_net_$name]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    lappend trunk_insts $inst
    lappend trunk_nets $net
}
set tap_nets {}
for {set section 0} {$section < 4} {incr section} {
    set net [$block findNet clk_trunk_net_tap$section]
    lappend tap_nets [$net getName]
    set count 0
    if {[dict exists $sinks_by_section $section]} {
        foreach iterm [dict get $sinks_by_section $section] {
            $iterm disconnect
            $iterm connect $net
            incr count
        }
    }
    puts $report [format "tap %d at x %.1f um: %d sinks" $section [microns [lindex [centre_of [$block findInst clk_trunk_tap$section]] 0]] $count]
}

# trunk buffers legal and fixed, trunk nets at double spacing and out of repair
detailed_placement
foreach inst $trunk_insts {
    lassign [centre_of $inst] x y
    puts $report [format "trunk %-16s at %6.1f %5.1f um" [$inst getName] [microns $x] [microns $y]]
    $inst setPlacementStatus FIRM
}
# Twice the width left 18 Rect Only violations on M5 that the router could not mend, so the rule only
# doubles the spacing.
create_ndr -name clock_trunk -spacing *2
foreach net $trunk_nets {
    if {[string match clk_trunk_net_tap* [$net getName]]} continue
    assign_ndr -ndr clock_trunk -net [$net getName]
    $net setDoNotTouch true
}
estimate_parasitics -placement

# trees below the taps and the clock gates
# Clock wires are estimated on M5, whose resistance is well below the platform's default for clocks.
# Clusters of at most 20 um keep a leaf from reaching two groups of registers far apart (45 um with 40).
# Without a non-default rule, because timing repair can stop on one (ODB-0445), and without dummy loads,
# because the kit's dummy cell has no layout view (CTS-0118).
# Buffer sizes: release 1.0 built its trees of 931 BUFx12 and 389 BUFx8, 6.9 mW at TT on the workload
# (more than half of it the buffers' own internal power), for a worst clock pin slew of 46.1 ps at TT
# against 60 and 44 ps of skew against 80. A leaf drives at most 20 registers within 20 um, which a BUFx4f
# drives well within the slew limit, so the leaves are BUFx4f, the levels above BUFx6f and each branch's
# root a BUFx8. They stay SLVT: at TT the LVT buffers draw about 18% less internal power (BUFx4f at 40 ps
# and 5.8 fF: 0.68 against 0.82 for a falling input), and on run 25's final database the tree in LVT saved
# 0.55 mW at TT on the workload; but built in LVT (run 26) the tree reached the registers at 450.3 ps on
# average at SS after balancing (388.5 ps in run 23, SLVT), and stitching then repaired 650 hold endpoints
# with 769 cells, against 512 cells with the SLVT tree of run 24.
set_wire_rc -clock -layer M5
clock_tree_synthesis -clk_nets [join [concat $tap_nets $gate_nets pclk] " "] -root_buf BUFx8_ASAP7_75t_SL \
    -tree_buf BUFx6f_ASAP7_75t_SL -sink_clustering_buffer BUFx4f_ASAP7_75t_SL \
    -buf_list [list BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL] \
    -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 20 \
    -repair_clock_nets -apply_ndr none -dont_use_dummy_load

set ::clock_tree_built 1
read_sdc [file join $root constraints flow.sdc]
estimate_parasitics -placement

::clock_branch::report $report 10_cts "after the tree"
flush $report

# branch balance
# Branches differ by the depth of their trees: a clock gate with 2 registers against one with 1,000, and
# registers on a tap's own tree without a gate at all. The target is the latest branch after the tree.
# The delays of the graded cells start from a first trial at SS and are measured again on the branches
# that got one cell in the first pass.
set means [::clock_branch::means]
set target [tcl::mathfunc::max {*}[dict values $means]]
foreach pass {1 2 3} {
    set before $means
    lassign [::clock_branch::balance $means $target] inserted swapped
    estimate_parasitics -placement
    set means [::clock_branch::means]
    if {$pass == 1} {
        set measured [dict create]
        dict for {root mean} $means {
            set split [string last / $root]
            set cells [::clock_branch::cells_ahead [string range $root 0 $split-1] [string range $root $split+1 end]]
            if {[llength $cells] != 1 || ![dict exists $before $root]} continue
            set master [[[$block findInst [lindex $cells 0]] getMaster] getName]
            dict lappend measured $master [expr {$mean - [dict get $before $root]}]
        }
        dict for {master values} $measured {
            dict set ::clock_branch::delay_cells $master [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        }
        puts $report "delay cells as measured in the first pass (ps): $::clock_branch::delay_cells"
    }
    puts "10_cts: pass $pass, target [format %.1f $target] ps, $inserted delay cells added, $swapped swapped"
}

# early leaves
# Within a branch, a leaf buffer with few registers close to it arrives early. A leaf more than 8 ps
# before the register mean gets a delay cell too, while late leaves are left to the shorter clusters.
set means [::clock_branch::means leaf]
set values [lsort -real [dict values $means]]
set middle [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
lassign [::clock_branch::balance $means $middle 0] inserted swapped
estimate_parasitics -placement
puts "10_cts: $inserted delay cells ahead of early leaves"
puts $report "\ndelay cells ahead of early branches and leaves: $::clock_branch::inserted_count"
::clock_branch::report $report 10_cts "after balancing"
flush $report

# register threshold voltage
# Synthesis maps every register to the first flavour, LVT. An RVT SDFHx1 draws less internal power at its
# clock pin (TT, 40 ps of clock slew: 0.497 against 0.534 for a falling clock, and flat where the LVT cell's
# rises with slew) and leaks less, but at SS its clock-to-output is 27 ps longer at 2.9 fF, more at higher
# loads, and its setup 10 ps longer. On run 25's final database, registers in RVT saved 0.64 mW at TT on the
# workload and took setup WNS at SS from -11.6 to -31.4 ps; at FF they took hold WNS from +7.4 to +14.0 ps,
# since the longer clock-to-output delays every path they launch. Every register whose worst setup slack at
# its data input and at its output are both above 80 ps here, on the balanced tree and placement estimates,
# goes to RVT; then every one of those whose slack has fallen to 60 ps or less goes back. Placement
# estimates understate the wires: in run 27, ports.tx_first_reg kept 48.1 ps here after its change, with
# 6.5 fF on its output, and at global route drove 17.3 fF in 209.7 ps at SS, leaving its output port 8.5 ps.
# The registers are SDF* cells, which the resizer may not use, so nothing below changes them again. The tree
# was built for the LVT cells, whose clock pins load 3% more.
proc register_slack {inst} {
    set slacks {}
    foreach pin [get_pins -of_objects [sta::find_instance [$inst getName]]] {
        if {[get_property $pin lib_pin_name] ni {D Q QN}} continue
        set slack [get_property $pin slack_max]
        if {![string is double -strict $slack]} {
            error "10_cts: setup slack at [get_full_name $pin] not read: $slack"
        }
        lappend slacks $slack
    }
    if {[llength $slacks] < 2} {
        error "10_cts: [$inst getName] has no data input or output pin"
    }
    return [tcl::mathfunc::min {*}$slacks]
}
proc swap_register {inst flavour} {
    set master [[$inst getMaster] getName]
    set cell [get_lib_cells */[string range $master 0 [string last _ $master]]$flavour]
    if {![llength $cell]} {
        error "10_cts: no $flavour cell for $master"
    }
    replace_cell [sta::find_instance [$inst getName]] [lindex $cell 0]
}
set registers {}
foreach inst [$block getInsts] {
    if {[regexp {^(DFF|SDF)\w+_ASAP7_75t_L$} [[$inst getMaster] getName]]} {
        lappend registers $inst
    }
}
set to_rvt [lmap inst $registers {expr {[register_slack $inst] > 80.0 ? $inst : [continue]}}]
foreach inst $to_rvt {
    swap_register $inst R
}
set back 0
foreach inst $to_rvt {
    if {[register_slack $inst] <= 60.0} {
        swap_register $inst L
        incr back
    }
}
set line "registers: [llength $registers], to RVT [expr {[llength $to_rvt] - $back}] ([llength $to_rvt] with 80 ps of setup slack or more, $back back to LVT at 60 ps or less)"
puts "10_cts: $line"
puts $report "$line\n"
estimate_parasitics -placement

# clock nets kept out of repair
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        $net setDoNotTouch true
    }
}

# repair at both corners
repair_design
repair_timing -setup -repair_tns 100

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_stage_timing 10_cts
close $report

save_checkpoint 10_cts.odb
