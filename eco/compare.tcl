yosys -import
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
