# Puts the timing() groups of every pin of a Liberty model in one fixed order.
#
# write_timing_model does not keep the timing() groups of a pin in an order that the design and the
# constraints fix. An input checked against two clocks (scan_enable against clk and pclk) got its groups
# for pclk first in one build of release 1.0 and for clk first in a clean rebuild of the same commit,
# with every value equal, so the committed model no longer matched the rebuilt one (release 1.0.1, run
# 19). The groups are therefore sorted here, within each group that holds them, by
#   related_pin, then timing_type, then timing_sense, then when (dictionary order, so paddr[2] comes
#   before paddr[10]), and last by the group's whole text,
# and each sorted group is put back into one of the places that the timing() groups held, so every
# other line keeps its place. Nothing but the order changes: the lines of the model are the same
# multiset before and after, which order_liberty checks before it returns.
#
# Sourced by flow/handoff_model.tcl; also runs on its own: tclsh flow/liberty_order.tcl IN OUT

namespace eval liberty_order {}

# Reads lines from index $start, which opens a group, to the line that closes it. Returns the group as
# a list {header children footer next}, where a child is {line TEXT} or {group NODE}.
proc liberty_order::read_group {lines start} {
    set header [lindex $lines $start]
    set children {}
    set index [expr {$start + 1}]
    set count [llength $lines]
    while {$index < $count} {
        set line [lindex $lines $index]
        set opens [regexp -all {\{} $line]
        set closes [regexp -all {\}} $line]
        if {$opens == 1 && $closes == 0} {
            lassign [read_group $lines $index] node next
            lappend children [list group $node]
            set index $next
        } elseif {$closes == 1 && $opens == 0} {
            return [list [list $header $children $line] [expr {$index + 1}]]
        } elseif {$opens != $closes} {
            error "liberty_order: cannot read line [expr {$index + 1}]: $line"
        } else {
            lappend children [list line $line]
            incr index
        }
    }
    error "liberty_order: the group opened on line [expr {$start + 1}] is not closed: $header"
}

proc liberty_order::text {node} {
    lassign $node header children footer
    set out [list $header]
    foreach child $children {
        lassign $child kind value
        if {$kind eq "line"} {
            lappend out $value
        } else {
            lappend out [text $value]
        }
    }
    lappend out $footer
    return [join $out "\n"]
}

proc liberty_order::attribute {node name} {
    foreach child [lindex $node 1] {
        lassign $child kind value
        if {$kind eq "line" && [regexp "^\\s*$name\\s*:\\s*\"?(\[^\";\]*)\"?\\s*;" $value -> found]} {
            return $found
        }
    }
    return ""
}

proc liberty_order::sort_node {node} {
    lassign $node header children footer
    set slots {}
    set timing {}
    set sorted_children {}
    foreach child $children {
        lassign $child kind value
        if {$kind eq "group"} {
            set value [sort_node $value]
            set child [list group $value]
            if {[regexp {^\s*timing\s*\(\s*\)\s*\{} [lindex $value 0]]} {
                lappend slots [llength $sorted_children]
                set key [list [attribute $value related_pin] [attribute $value timing_type] \
                             [attribute $value timing_sense] [attribute $value when] [text $value]]
                lappend timing [list $key $child]
            }
        }
        lappend sorted_children $child
    }
    if {[llength $timing] > 1} {
        # lsort is a merge sort and keeps the order of equal keys, so sorting by the whole text and then
        # by each field from the last to the first gives dictionary order field by field
        set timing [lsort -dictionary -index {0 4} $timing]
        foreach field {3 2 1 0} {
            set timing [lsort -dictionary -index [list 0 $field] $timing]
        }
        foreach slot $slots entry $timing {
            lset sorted_children $slot [lindex $entry 1]
        }
    }
    return [list $header $sorted_children $footer]
}

# Returns the Liberty text with the timing() groups of each group in the fixed order.
proc liberty_order::order_liberty {text} {
    set trailing [expr {[string index $text end] eq "\n"}]
    set lines [split [string trimright $text "\n"] "\n"]
    set out {}
    set index 0
    set count [llength $lines]
    while {$index < $count} {
        set line [lindex $lines $index]
        set opens [regexp -all {\{} $line]
        set closes [regexp -all {\}} $line]
        if {$opens == 1 && $closes == 0} {
            lassign [read_group $lines $index] node index
            lappend out [text [sort_node $node]]
        } elseif {$opens != $closes} {
            error "liberty_order: cannot read line [expr {$index + 1}]: $line"
        } else {
            lappend out $line
            incr index
        }
    }
    set result [join $out "\n"]
    if {$trailing} {
        append result "\n"
    }
    if {[lsort [split $result "\n"]] ne [lsort [split $text "\n"]]} {
        error "liberty_order: the ordered model does not hold the same lines as the written one"
    }
    return $result
}

if {[info exists argv0] && [file normalize $argv0] eq [file normalize [info script]]} {
    if {[llength $argv] != 2} {
        puts stderr "usage: tclsh flow/liberty_order.tcl IN OUT"
        exit 2
    }
    lassign $argv in out
    set channel [open $in]
    set text [read $channel]
    close $channel
    set ordered [liberty_order::order_liberty $text]
    set channel [open $out w]
    puts -nonewline $channel $ordered
    close $channel
}
