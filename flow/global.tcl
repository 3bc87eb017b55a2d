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
save_checkpoint 7_global.odb
report_stage_timing 7_global
