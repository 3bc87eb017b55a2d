source [file join [file dirname [info script]] settings.tcl]
open_checkpoint 5_grid.odb

# The kit allows 30 um from a cell to its tap, so a tap every 25 um of row keeps every cell within reach.
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x [lindex $macro_halo 0] -halo_width_y [lindex $macro_halo 1] -row_min_width $row_min_width

global_connect
check_power_grid -net VDD
check_power_grid -net VSS

save_checkpoint 6_taps.odb
