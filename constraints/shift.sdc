# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# scan shift
# scan_enable holds every clock gate open and every macro enable off while the chains shift.
set_case_analysis 1 [get_ports scan_enable]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# the macros have a typical view only
set memories [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $memories
set_timing_derate -late -cell_delay 1.10 $memories

source /opt/signoff/sdc.tcl
set clk_reference [at_mean_arrival clk]
set pclk_reference [at_mean_arrival pclk]

# every port has 40% of the 10 ns period
set clk_inputs {scan_enable ring_in_valid ring_in_first ring_in_sweep ring_in_group[*] ring_in_index[*] ring_in_data[*]
    ring_out_ready tx_ready channel_valid channel_data[*]}
set clk_outputs {ring_out_valid ring_out_first ring_out_sweep ring_out_group[*] ring_out_index[*] ring_out_data[*]
    tx_valid tx_first tx_index[*] tx_data[*] ring_in_ready channel_ready}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend clk_inputs "scan_in\[$chain\]"
    lappend clk_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$clk_reference -max 4000 [get_ports $clk_inputs]
set_input_delay {*}$clk_reference -min 0 [get_ports $clk_inputs]
set_output_delay {*}$clk_reference -max 4000 [get_ports $clk_outputs]
set_output_delay {*}$clk_reference -min 0 [get_ports $clk_outputs]
set pclk_inputs [get_ports {psel penable pwrite paddr[*] pwdata[*] scan_in[16]}]
set_input_delay {*}$pclk_reference -max 4000 $pclk_inputs
set_input_delay {*}$pclk_reference -min 0 $pclk_inputs
set pclk_outputs [get_ports {prdata[*] pready pslverr scan_out[16]}]
set_output_delay {*}$pclk_reference -max 4000 $pclk_outputs
set_output_delay {*}$pclk_reference -min 0 $pclk_outputs

# asynchronous resets
# rst_n and presetn are sampled by the first stage of a two-flop synchronizer. Their path is bounded
# to one functional clk period, and the hold check is dropped because the pin has no clock.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# clk and pclk crossings
# The two clocks are asynchronous. Every crossing is a handshake through a two-flop synchronizer, with
# its data held while the request is up, so the paths are bounded to one functional clk period and have
# no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
