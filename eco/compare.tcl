yosys -import
package require struct::set
source [file join [file dirname [info script]] .. flow settings.tcl]

# cell views
# Logic cells are read with their functions, so that they flatten into gates. Flip-flops, clock gates and
# macros stay black boxes, which are cut into ports below.
foreach flavour $flavours {
    foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz} {
        read_liberty -overwrite [file join $lib_dir asap7sc7p5t_${group}_${flavour}VT_SS_nldm_$release]
    }
    read_liberty -lib -overwrite [file join $lib_dir asap7sc7p5t_SEQ_${flavour}VT_SS_nldm_220123.lib]
}
foreach lib $macro_libs {
    read_liberty -lib -overwrite $lib
}

# both syntheses
read_verilog [file join $root build flow 1_synth.v]
yosys rename $design start
read_verilog [file join $root build eco synth 1_synth.v]
yosys rename $design patched
hierarchy -check
flatten -noscopeinfo start patched

# registers that the patched RTL no longer has
# They leave the comparison here, and the patch stage takes them out of the routed design.
set listing [file join $report_dir eco_register_lists.txt]
tee -q -o $listing select -list start/t:DFF* patched/t:DFF*
set registers {start {} patched {}}
set channel [open $listing]
foreach line [split [read $channel] \n] {
    if {[regexp {^(start|patched)/(\S+)$} [string trim $line] -> side name]} {
        dict lappend registers $side $name
    }
}
close $channel
set removed_registers [lsort [struct::set difference [dict get $registers start] [dict get $registers patched]]]
set added_registers [struct::set difference [dict get $registers patched] [dict get $registers start]]
if {[llength $added_registers]} {
    error "eco compare: the patched design has registers that the start lacks: $added_registers"
}
set channel [open [file join $report_dir eco_removed_registers.txt] w]
puts -nonewline $channel [join $removed_registers \n]
close $channel
foreach name $removed_registers {
    delete start/[string map {[ \\[ ] \\] . \\.} $name]
}

# compare points
# Every register, clock gate and macro is cut by its instance name: its inputs (D, CLK, ENA, the macro's
# address and data) become outputs and its outputs become inputs shared by both designs. Gate and net names
# differ between the syntheses, so they are made private and only the ports are matched.
yosys rename -hide start/w:* start/x:* %d patched/w:* patched/x:* %d
expose -evert start/t:DFF* start/t:ICG* start/t:fake* patched/t:DFF* patched/t:ICG* patched/t:fake*
tee -q -o [file join $report_dir eco_compare_ports.txt] portlist start

equiv_make start patched compare
hierarchy -top compare
equiv_simple
tee -q -o [file join $report_dir eco_compare_status.txt] equiv_status
