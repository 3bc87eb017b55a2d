# func.sdc, with scan_enable free and no driving cells
# write_timing_model counts an input's driving cell into every arc from that input, clock arcs included,
# and OpenSTA has no command to remove one. set_driving_cell is therefore a no-op while func.sdc is read.
set ::scan_enable_free 1
rename set_driving_cell func_set_driving_cell
proc set_driving_cell {args} {}
source [file join [file dirname [info script]] func.sdc]
rename set_driving_cell {}
rename func_set_driving_cell set_driving_cell

# the top adds its own uncertainty
set_clock_uncertainty 0 [all_clocks]
