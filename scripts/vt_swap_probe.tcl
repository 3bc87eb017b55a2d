# Probe: threshold-voltage swap of the other logic on a routed database, for power.
#
# Reads a routed database (SWAP_ODB) and its extraction (SWAP_SPEF) at SS and FF with the flow's
# constraints and scan_enable held low (the func mode), and moves every cell of the other logic (not a
# register, clock gate, clock buffer, balance cell, tap, tie, filler or decap) from SLVT or LVT to RVT whose
# worst setup slack is above SWAP_HI ps. Every moved cell whose slack has then fallen to SWAP_LO ps or less
# goes back, all at once (going back only speeds paths up). Then, in up to five rounds, the driver of every
# pin over its slew or capacitance limit goes back if it was moved, or else the moved cells up to four
# levels into its fan-in. The flavours share each cell's layout and pins (only the threshold-voltage layers
# differ), so the routing stays as it is. Writes SWAP_OUT; scripts/power_groups.tcl then gives its power.
# A probe: the flow does not run it.
source [file join [file dirname [info script]] .. flow settings.tcl]
set ::clock_tree_built 1
foreach name {SWAP_ODB SWAP_SPEF SWAP_HI SWAP_LO SWAP_OUT} {
    if {![info exists ::env($name)]} {
        error "vt_swap_probe: $name is not set"
    }
}
set hi $::env(SWAP_HI)
set lo $::env(SWAP_LO)
read_db $::env(SWAP_ODB)
read_timing_views
read_sdc [file join $root constraints flow.sdc]
foreach corner [dict keys $corners] {
    read_spef -corner $corner $::env(SWAP_SPEF)
}
set_case_analysis 0 [get_ports scan_enable]
set block [ord::get_db_block]

proc summary {tag} {
    set lines {}
    foreach name [sta::scenes] {
        set scene [sta::find_scene $name]
        lappend lines [format "%s setup WNS %.1f ps, hold WNS %.1f ps" $name \
            [expr {1e12 * [sta::worst_slack_scene $scene max]}] [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
    }
    puts "vt_swap_probe $tag: [join $lines {; }]"
}
proc drives_clock {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}
# worst setup slack over the cell's pins, in ps
proc cell_slack {inst} {
    set worst 1e9
    foreach pin [get_pins -of_objects [sta::find_instance [$inst getName]]] {
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}
proc swap {inst flavour} {
    set master [[$inst getMaster] getName]
    set cell [get_lib_cells [string range $master 0 [string last _ $master]]$flavour]
    if {![llength $cell]} {
        error "vt_swap_probe: no $flavour cell for $master"
    }
    replace_cell [sta::find_instance [$inst getName]] [lindex $cell 0]
}
# pins over a slew or capacitance limit, from the violator report
proc limit_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+\(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        }
    }
    return [list $pins $text]
}

summary before
set candidates {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {_ASAP7_75t_(SL|L)$} $master -> flavour]} continue
    if {[regexp {^(DFF|SDF|ICG|TAP|FILL|DECAP|TIE)} $master]} continue
    set name [$inst getName]
    if {[regexp {^(clk_trunk_|macro_clock_|clock_balance_)} $name]} continue
    if {[regexp {^(BUF|INV|CKINV|HB)} $master] && [drives_clock $inst]} continue
    lappend candidates [list $inst $flavour]
}
lassign [limit_violators] pins text
puts "vt_swap_probe: [llength $candidates] candidates, [llength $pins] pins over a slew or capacitance limit before"
set moved [dict create]
foreach candidate $candidates {
    lassign $candidate inst flavour
    if {[cell_slack $inst] > $hi} {
        dict set moved [$inst getName] $candidate
    }
}
dict for {name candidate} $moved {
    swap [lindex $candidate 0] R
}
puts "vt_swap_probe: [dict size $moved] cells to RVT above $hi ps"
summary after_swap
set back {}
dict for {name candidate} $moved {
    if {[cell_slack [lindex $candidate 0]] <= $lo} {
        lappend back $name
    }
}
foreach name $back {
    lassign [dict get $moved $name] inst flavour
    swap $inst $flavour
    dict unset moved $name
}
puts "vt_swap_probe: [llength $back] back at $lo ps or less"
summary after_slack
for {set round 1} {$round <= 5} {incr round} {
    lassign [limit_violators] pins text
    set back 0
    foreach pin $pins {
        # the report gives timing names, whose brackets the database keeps escaped
        set sta_pin [sta::find_pin $pin]
        if {$sta_pin eq "NULL" || $sta_pin eq ""} {
            error "vt_swap_probe: pin $pin of the violator report not found"
        }
        set iterm [sta::sta_to_db_pin $sta_pin]
        if {$iterm eq "NULL" || $iterm eq "" || [$iterm getNet] eq "NULL"} {
            error "vt_swap_probe: pin $pin has no net in the database"
        }
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL"} continue
        # the driver, or where it was not moved, the moved cells up to four levels into its fan-in (a
        # slower edge passes through the cells between)
        set names [list [[$driver getInst] getName]]
        set level [list [$driver getInst]]
        for {set depth 0} {$depth < 4 && ![dict exists $moved [lindex $names 0]]} {incr depth} {
            set next {}
            foreach cell $level {
                foreach input [$cell getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getFirstOutput] ne "NULL"} {
                        set up [[[$input getNet] getFirstOutput] getInst]
                        lappend next $up
                        lappend names [$up getName]
                    }
                }
            }
            set level $next
        }
        foreach name [lsort -unique $names] {
            if {[dict exists $moved $name]} {
                lassign [dict get $moved $name] inst flavour
                swap $inst $flavour
                dict unset moved $name
                incr back
            }
        }
    }
    puts "vt_swap_probe: limit round $round, [llength $pins] pins over a limit, $back drivers back"
    if {$back == 0} break
}
puts "vt_swap_probe: [dict size $moved] cells left in RVT"
summary final
puts $text
write_db $::env(SWAP_OUT)
