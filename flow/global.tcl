source [file join [file dirname [info script]] settings.tcl]
open_checkpoint 6_taps.odb

# one tie cell for each load
foreach {cell pin} [concat $tie_high $tie_low] {
    repair_tie_fanout -separation 1.0 [get_lib_pins */$cell/$pin]
}

# a buffer at every port
buffer_ports -inputs -outputs

global_placement -timing_driven -routability_driven -density 0.60 -pad_left 1 -pad_right 1
estimate_parasitics -placement

# every supply pin on its net
global_connect
set unpowered {}
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend unpowered [$inst getName]/[[$iterm getMTerm] getName]
        }
    }
}
if {[llength $unpowered] > 0} {
    error "global: [llength $unpowered] supply pins unconnected, first [lindex $unpowered 0]"
}

# no unconstrained endpoint or unclocked register in func
set setup_report [file join $report_dir 7_global_check_setup.txt]
set_case_analysis 0 [get_ports scan_enable]
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $setup_report
unset_case_analysis [get_ports scan_enable]
# Scan inputs stay open until the chains are stitched, so their SI pins are let through. So are the first
# stages of the reset synchronizers: rst_n and presetn carry no input delay, which marks them asynchronous,
# and their set_max_delay bound is judged by sign-off.
set problems {}
set channel [open $setup_report]
foreach line [split [read $channel] \n] {
    if {$line eq "" || [string match {Warning: There are * unconstrained endpoints.} $line] || [string match {*/SI} $line]
        || [string match {  clk_reset.first_stage_reg/D} $line] || [string match {  pclk_reset.first_stage_reg/D} $line]} {
        continue
    }
    lappend problems $line
}
close $channel
if {[llength $problems] > 0} {
    error "global: check_setup reports [llength $problems] problems, first '[lindex $problems 0]', see $setup_report"
}

save_checkpoint 7_global.odb
report_stage_timing 7_global
