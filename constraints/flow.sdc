# functional constraints with scan_enable left free, so that repair also sees the scan paths
set ::scan_enable_free 1
source [file join [file dirname [info script]] func.sdc]

# scan_enable changes only between shift and capture, at the 10 ns shift clock, so its paths get ten clk
# periods for setup and keep their hold check at the launching edge
set_multicycle_path 10 -setup -from [get_ports scan_enable]
set_multicycle_path 9 -hold -from [get_ports scan_enable]

# the crossing bound does not apply to scan_enable, which is steady in both modes
set_false_path -from [get_ports scan_enable] -to [get_clocks pclk]
