# hold repair with the kit's hold buffers
# The resizer takes BUFx2 for hold when it may, and a hold miss then costs 1.8 cells on average (run 21:
# 887 cells for 501 endpoints after stitching). The HB cells are the kit's delay cells, kept out of mapping
# and repair by the *xp* pattern of dont_use as weak cells. For this repair alone every other buffer is set
# aside and the LVT HB cells, which leak least, are allowed: on run 21's stitched database the resizer then
# mended 533 endpoints with 528 HB4xp67 cells (0.102 um2 each, against 0.073 for a BUFx2). The dont_use
# list of the flow is set again afterwards.
proc repair_hold {margin} {
    global primary dont_use
    set buffers [get_lib_cells {*/BUF* */HB*}]
    set hold_cells [get_lib_cells [lmap size {1 2 3 4} {string cat */HB${size}xp67_ASAP7_75t_$primary}]]
    set_dont_use $buffers
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin $margin
    unset_dont_use $buffers
    set_dont_use $dont_use
}
