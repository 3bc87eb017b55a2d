source [file join [file dirname [info script]] settings.tcl]
open_checkpoint 7_global.odb
estimate_parasitics -placement

# slew, capacitance and fanout at both corners
repair_design

# setup at both corners
# Hold is not repaired here. With ideal clocks the repair saw the macros' hold time against registers
# clocked at the same time and put 689 of its 848 cells on macro inputs, which the tree then clocks 100 to
# 135 ps early (release 1.0). Hold is a property of the built tree and is first repaired after stitching.
repair_timing -setup -repair_tns 100

save_checkpoint 8_repair.odb
