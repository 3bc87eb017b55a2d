source [file join [file dirname [info script]] settings.tcl]
open_checkpoint 7_global.odb
estimate_parasitics -placement

# slew, capacitance and fanout at both corners
repair_design

# setup and hold at both corners
# Hold is repaired with 10 ps to spare, because the clock tree is still to come.
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 10

save_checkpoint 8_repair.odb
