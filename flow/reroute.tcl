# detailed route of a repaired, routed block
# The router reroutes the nets whose wires the stage removed. It can stop with DRT-1231 on a pin that has
# no access point, on a net that the stage did not touch (run 26, ECO stage: ports.sample_copy[145]_reg/SE
# on the scan enable's tree). The router's messages are copied as it runs; on DRT-1231 the wires of each
# named pin's net are removed as well and the route is run again, at most five times. Any other error,
# or a sixth DRT-1231, stops the stage.
proc detailed_route_eco {stage drc_report} {
    set block [ord::get_db_block]
    for {set round 1} {$round <= 6} {incr round} {
        utl::teeStringBegin
        set failed [catch {detailed_route -output_drc $drc_report -verbose 1} message]
        set text [utl::teeStringEnd]
        if {!$failed} {
            return
        }
        set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
        if {![llength $pins] || $round == 6} {
            error "$stage: detailed route failed in round $round: $message"
        }
        foreach {match name} $pins {
            # the router prints the name as the database holds it, brackets escaped
            set split [string last / $name]
            set inst [$block findInst [string range $name 0 $split-1]]
            if {$inst eq "NULL"} {
                set inst [$block findInst [string map {\\ {}} [string range $name 0 $split-1]]]
            }
            if {$inst eq "NULL"} {
                error "$stage: DRT-1231 names $name, whose cell is not found"
            }
            set iterm [$inst findITerm [string range $name $split+1 end]]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                error "$stage: DRT-1231 names $name, whose net is not found"
            }
            set net [$iterm getNet]
            puts "$stage: round $round: no access point at $name; the wires of [$net getName] are removed and the route runs again"
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
}
