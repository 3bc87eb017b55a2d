source [file join [file dirname [info script]] .. flow settings.tcl]
set scratch_dir [file join $root build eco scratch]
file mkdir $scratch_dir
set released_file [file join $build_dir eco_route_released.txt]
set status_file [file join $scratch_dir eco_route_status.txt]
set routed_def [file join $scratch_dir eco_routed.def]
file delete $released_file $status_file $routed_def [file join $build_dir eco_route.odb] \
    [file join $build_dir eco_route_keepouts.txt]

proc round_status {} {
    global status_file
    set channel [open $status_file]
    set status [lindex [read $channel] 0]
    close $channel
    file delete $status_file
    return $status
}

# rounds
# A round routes the patch's and the spares' nets in a scratch session with every other net held, splices
# the wires into the patched DEF and builds the design from it, with fill, in a second session, which
# checks it on regular wires. Either session releases the held nets in what it finds to the next round.
set limit 8
for {set round 1} {$round <= $limit} {incr round} {
    set ::env(ECO_ROUTE_ROUND) $round
    exec openroad -exit -no_splash -no_init -threads $threads [file join $root eco route_scratch.tcl] >@ stdout 2>@ stderr
    set status [round_status]
    if {$status eq "released"} continue
    if {$status ne "clean"} {
        error "eco_route: round $round left router violations that no release clears, see [file join $report_dir eco_route_drc.rpt]"
    }

    set lists [list [file join $build_dir eco_patch_nets.txt] [file join $report_dir eco_spares.nets]]
    if {[file exists $released_file]} {
        lappend lists $released_file
    }
    exec python3 [file join $root eco splice.py] --patched [file join $build_dir eco_patch.def] \
        --routed $routed_def --nets {*}$lists --output [file join $build_dir eco_route.def] >@ stdout 2>@ stderr
    exec openroad -exit -no_splash -no_init -threads $threads [file join $root eco route_assemble.tcl] >@ stdout 2>@ stderr
    set status [round_status]
    if {$status eq "clean"} break
    if {$status ne "released"} {
        error "eco_route: round $round left markers on the assembled design that no release clears, see [file join $report_dir eco_route_check.rpt]"
    }
}
if {$round > $limit || ![file exists [file join $build_dir eco_route.odb]]} {
    error "eco_route: not clean after $limit rounds"
}
puts "eco_route: clean after round $round"
