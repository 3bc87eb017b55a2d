source [file join [file dirname [info script]] settings.tcl]
set ::clock_tree_built 1
open_checkpoint 12_groute.odb

# fill
# Filler and decap cells go in ahead of the router, so that it sees their rails and nothing is added
# next to finished wires. The placer fills beside each cell with its own flavour, so every flavour
# needs its fillers.
set fill_cells {}
foreach flavour $flavours {
    foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${size}_ASAP7_75t_$flavour
    }
}
filler_placement $fill_cells
check_placement -verbose
global_connect

# detailed route
detailed_route \
    -output_drc [file join $report_dir 13_droute_drc.rpt] \
    -drc_report_iter_step 5 -verbose 1

check_antennas -report_file [file join $report_dir 13_droute_antenna.txt]
save_checkpoint 13_droute.odb
