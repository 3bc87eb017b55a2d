# Pin order of precoder_node, north to south along each edge. Buses run from the most significant bit
# at the north end. clk stands at mid-height of the west edge, with the pins before it above and the
# pins after it below.

set pin_order(west) {
    ring_in_ready
    ring_in_valid
    ring_in_first
    ring_in_sweep
    ring_in_group[4:0]
    ring_in_index[7:0]
    ring_in_data[127:0]
    rst_n
    clk
    pclk
    presetn
    psel
    penable
    pwrite
    paddr[11:0]
    pwdata[31:0]
    prdata[31:0]
    pready
    pslverr
    scan_enable
    scan_in[16:0]
    scan_out[16:0]
    channel_ready
    channel_valid
    channel_data[63:0]
}

set pin_order(east) {
    ring_out_ready
    ring_out_valid
    ring_out_first
    ring_out_sweep
    ring_out_group[4:0]
    ring_out_index[7:0]
    ring_out_data[127:0]
    tx_ready
    tx_valid
    tx_first
    tx_index[7:0]
    tx_data[127:0]
}

# one pin name for each bit, in order
proc expand_pins {entries} {
    set pins {}
    foreach entry $entries {
        if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $entry -> name high low]} {
            for {set bit $high} {$bit >= $low} {incr bit -1} {
                lappend pins "$name\[$bit\]"
            }
        } else {
            lappend pins $entry
        }
    }
    return $pins
}
