# clock arrival at the sinks
# A sink is the clock pin of a flip-flop or a macro. Clock gates drive the tree and are not sinks. The
# arrival of a sink is the latency of the rising edge at its pin, midway between the early and the late
# arrival, in seconds for each loaded corner. Timing must be propagated before these are read.
namespace eval clock_arrival {
    proc macros {} {
        set names {}
        foreach inst [[ord::get_db_block] getInsts] {
            set master [$inst getMaster]
            if {[$master isBlock] && [$master getName] ni $names} {
                lappend names [$master getName]
            }
        }
        return $names
    }

    # clock -> pin -> corner -> arrival; cells named in skip_cells are left out
    proc latencies {{skip_cells {}}} {
        sta::find_timing_paths -path_delay min_max -group_path_count 1
        set result [dict create]
        foreach pin [all_registers -clock_pins] {
            set cell [get_name [[$pin instance] cell]]
            if {[string match ICG* $cell] || $cell in $skip_cells} continue
            set sums [dict create]
            foreach vertex [$pin vertices] {
                foreach min_max {min max} {
                    set iterator [$vertex path_iterator rise $min_max]
                    while {[$iterator has_next]} {
                        set path [$iterator next]
                        lassign [$path tag] index corner kind clock edge
                        if {$edge ne "^"} continue
                        dict set sums $clock $corner $min_max [$path arrival]
                    }
                    $iterator finish
                }
            }
            dict for {clock corners} $sums {
                dict for {corner values} $corners {
                    if {[dict exists $values min] && [dict exists $values max]} {
                        dict set result $clock $pin $corner \
                            [expr {0.5 * ([dict get $values min] + [dict get $values max])}]
                    }
                }
            }
        }
        return $result
    }
}

# clock branches
# A branch is the tree below one clock gate, or below a trunk tap for registers without a gate. Its root
# is the gate's CLK pin, or the input of the tap tree's leaf buffer, or the register itself where it hangs
# on a tap.
namespace eval clock_branch {
    proc driver_of {net} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                return $iterm
            }
        }
        return ""
    }

    proc name_of {pin} {
        set net [[sta::sta_to_db_pin $pin] getNet]
        for {set step 0} {$step < 64} {incr step} {
            set driver [driver_of $net]
            if {$driver eq ""} {
                return ""
            }
            set inst [$driver getInst]
            if {[string match ICG* [[$inst getMaster] getName]] || [string match clk_trunk_tap* [$inst getName]]} {
                return [$inst getName]
            }
            set input [$inst findITerm A]
            if {$input eq "NULL"} {
                return ""
            }
            set net [$input getNet]
        }
        return ""
    }

    proc is_register {inst} {
        return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
    }

    # the registers' group on their own clock net
    # A group is the register clock pins on one net. Where the net's driver feeds registers only, the group's
    # root is the driver's input, or the input of the first delay cell ahead of it. Where it also feeds
    # other buffers or gates, the root is the group itself, and a delay cell goes between the driver and
    # the registers alone.
    proc group_of {pin} {
        set net [[sta::sta_to_db_pin $pin] getNet]
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set mixed 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && ![is_register [$iterm getInst]]} {
                set mixed 1
            }
        }
        if {$mixed || [string match ICG* [[$inst getMaster] getName]] || [string match clk_trunk_* [$inst getName]]} {
            return "[$net getName]|registers"
        }
        for {set step 0} {$step < 8} {incr step} {
            set upstream [driver_of [[$inst findITerm A] getNet]]
            if {$upstream eq "" || ![string match clock_balance_* [[$upstream getInst] getName]]} break
            set inst [$upstream getInst]
        }
        return "[$inst getName]/A"
    }

    proc root_of {pin} {
        set net [[sta::sta_to_db_pin $pin] getNet]
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        for {set step 0} {$step < 64} {incr step} {
            if {[string match ICG* [[$inst getMaster] getName]]} {
                return "[$inst getName]/CLK"
            }
            if {[string match clk_trunk_* [$inst getName]] || [$inst findITerm A] eq "NULL"} break
            set upstream [driver_of [[$inst findITerm A] getNet]]
            if {$upstream eq ""} break
            set inst [$upstream getInst]
        }
        return [group_of $pin]
    }

    # mean SS arrival of the registers of each root, in ps, by branch or by leaf buffer
    proc means {{level branch}} {
        set values [dict create]
        dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
            if {$level eq "leaf"} {
                set root [group_of $pin]
            } else {
                set root [root_of $pin]
            }
            if {$root ne ""} {
                dict lappend values $root [expr {1e12 * [dict get $corners slow]}]
            }
        }
        set result [dict create]
        dict for {root list} $values {
            dict set result $root [expr {[tcl::mathop::+ {*}$list] / [llength $list]}]
        }
        return $result
    }

    # arrivals by branch at SS, registers and macros apart; returns the register spread
    proc report {channel stage title} {
        set macro_names [::clock_arrival::macros]
        set branches [dict create]
        set registers {}
        set macros {}
        dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
            set value [expr {1e12 * [dict get $corners slow]}]
            if {[get_name [[$pin instance] cell]] in $macro_names} {
                lappend macros [list $value [get_full_name $pin]]
                continue
            }
            dict lappend branches [name_of $pin] $value
            lappend registers $value
        }
        set registers [lsort -real $registers]
        set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
        set spread [expr {[lindex $registers end] - [lindex $registers 0]}]
        set line [format "%s: %d clk registers, SS arrival %.1f to %.1f ps, mean %.1f, spread %.1f" $title \
            [llength $registers] [lindex $registers 0] [lindex $registers end] $mean $spread]
        puts "$stage $line"
        puts $channel "\n$line"
        foreach macro [lsort -real -index 0 $macros] {
            puts $channel [format "macro %-50s %8.1f ps, %+.1f ps from the register mean" [lindex $macro 1] \
                [lindex $macro 0] [expr {[lindex $macro 0] - $mean}]]
        }
        set rows {}
        dict for {branch values} $branches {
            set values [lsort -real $values]
            lappend rows [list $branch [llength $values] [lindex $values 0] \
                [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $values end]]
        }
        puts $channel [format "%-56s %6s %8s %8s %8s" branch sinks min_ps mean_ps max_ps]
        foreach row [lsort -real -index 3 $rows] {
            puts $channel [format "%-56s %6d %8.1f %8.1f %8.1f" {*}$row]
        }
        return $spread
    }
}

# branch balance
# Each branch whose registers arrive more than 8 ps before the target gets graded delay cells ahead of its
# root, at most four, and a branch more than 8 ps after it has its delay cell nearest the root swapped for
# a faster one. One call is one pass; the caller updates the parasitics between passes.
namespace eval clock_branch {
    variable delay_cells {
        HB4xp67_ASAP7_75t_R 90.0
        HB3xp67_ASAP7_75t_R 72.0
        HB2xp67_ASAP7_75t_R 60.0
        HB1xp67_ASAP7_75t_R 42.0
        HB1xp67_ASAP7_75t_SL 28.0
        BUFx2_ASAP7_75t_SL 12.0
    }
    variable inserted_count 0

    proc fastest_below {delay} {
        variable delay_cells
        foreach {master table} $delay_cells {
            if {$table <= $delay} {
                return $master
            }
        }
        return ""
    }

    # delay cells ahead of a root pin, nearest first
    proc cells_ahead {name pin} {
        set block [ord::get_db_block]
        set cells {}
        set inst [$block findInst $name]
        for {set step 0} {$step < 8} {incr step} {
            set driver [driver_of [[$inst findITerm $pin] getNet]]
            if {$driver eq "" || ![string match clock_balance_* [[$driver getInst] getName]]} break
            set inst [$driver getInst]
            set pin A
            lappend cells [$inst getName]
        }
        return $cells
    }

    proc balance {means target {swap 1}} {
        variable delay_cells
        variable inserted_count
        set block [ord::get_db_block]
        set inserted 0
        set swapped 0
        dict for {root mean} $means {
            set error [expr {$mean - $target}]
            if {[string match *|registers $root]} {
                # a group behind a shared driver: a first cell between the driver and the registers
                if {$error >= -8.0} continue
                set net [$block findNet [string range $root 0 end-10]]
                set loads {}
                foreach iterm [$net getITerms] {
                    if {[$iterm isInputSignal] && [is_register [$iterm getInst]]} {
                        lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
                    }
                }
                set master [fastest_below [expr {-$error + 8.0}]]
                if {$master eq "" || ![llength $loads]} continue
                set held [$net isDoNotTouch]
                $net setDoNotTouch false
                insert_buffer -buffer_cell $master -load_pins $loads \
                    -buffer_name clock_balance_$inserted_count -net_name clock_balance_net_$inserted_count
                $net setDoNotTouch $held
                [[sta::sta_to_db_pin [lindex $loads 0]] getNet] setDoNotTouch $held
                incr inserted_count
                incr inserted
                continue
            }
            set split [string last / $root]
            set name [string range $root 0 $split-1]
            set pin [string range $root $split+1 end]
            set cells [cells_ahead $name $pin]
            if {$error > 8.0 && (!$swap || ![llength $cells])} continue
            if {$error > 8.0} {
                set nearest [$block findInst [lindex $cells 0]]
                set now [[$nearest getMaster] getName]
                set master [fastest_below [expr {[dict get $delay_cells $now] - $error + 4.0}]]
                if {$master eq ""} {
                    set master BUFx2_ASAP7_75t_SL
                }
                if {$master ne $now} {
                    replace_cell [get_cells [$nearest getName]] [lindex [get_lib_cells */$master] 0]
                    incr swapped
                }
                continue
            }
            set deficit [expr {-$error}]
            if {[llength $cells]} {
                set name [lindex $cells end]
                set pin A
            }
            while {$deficit > 8.0 && [llength $cells] < 4} {
                set master [fastest_below [expr {$deficit + 8.0}]]
                if {$master eq ""} break
                # clock nets are kept from repair, so the hold is lifted for the edit
                set inst [$block findInst $name]
                set net [[$inst findITerm $pin] getNet]
                set held [$net isDoNotTouch]
                $net setDoNotTouch false
                insert_buffer -buffer_cell $master -load_pins [get_pins $name/$pin] \
                    -buffer_name clock_balance_$inserted_count -net_name clock_balance_net_$inserted_count
                $net setDoNotTouch $held
                [[$inst findITerm $pin] getNet] setDoNotTouch $held
                set name [[[driver_of [[$inst findITerm $pin] getNet]] getInst] getName]
                set pin A
                lappend cells $name
                set deficit [expr {$deficit - [dict get $delay_cells $master]}]
                incr inserted_count
                incr inserted
            }
        }
        return [list $inserted $swapped]
    }
}
