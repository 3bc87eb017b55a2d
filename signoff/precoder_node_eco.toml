include = ["signoff/precoder_node_eco.limits.toml", "signoff/power_sources.toml"]
name = "precoder_node_eco"
design = "eco/design.json"
patience = 4

[files]
synth = "build/eco/synth/1_synth.v"
odb = "build/eco/flow/final.odb"
gds = "build/eco/flow/final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched by the flow after synthesis"

# unused apb bits
[[allow]]
what = "unread_input"
names = [
    "paddr[0]", "paddr[1]",
    "pwdata[5]", "pwdata[6]", "pwdata[7]",
    "pwdata[13]", "pwdata[14]", "pwdata[15]", "pwdata[16]", "pwdata[17]", "pwdata[18]", "pwdata[19]",
    "pwdata[20]", "pwdata[21]", "pwdata[22]", "pwdata[23]", "pwdata[24]", "pwdata[25]", "pwdata[26]",
    "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]",
]
reason = "the APB registers are word addressed, and LOAD_CONFIG is the only register that stores write data, in bits 4 to 0 and 12 to 8"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["clk_reset.first_stage_reg"]
modes = ["func"]
reason = "rst_n is asynchronous at its pin and is sampled as data by a two-flop synchronizer in clk, because no ASAP7 scan flip-flop has an asynchronous reset"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["pclk_reset.first_stage_reg"]
modes = ["func"]
reason = "presetn is asynchronous at its pin and is sampled as data by a two-flop synchronizer in pclk, because no ASAP7 scan flip-flop has an asynchronous reset"

# clk to pclk
[[crossing]]
scheme = "synchroniser"
from = ["compute_reset_reg"]
reason = "the clk domain's reset state is a level of at least 64 clk cycles, which the pclk side sees through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["counters.counter_request_reg", "channels.load_acknowledge_reg"]
reason = "the counter request and the load acknowledge are four-phase handshake levels, each held until the pclk side answers"

[[crossing]]
scheme = "qualified"
from = ["counters.held_*"]
to = ["registers.*_copy*"]
reason = "the counter copy is held while the counter request is up, and pclk takes it once its synchronized request has risen"

# pclk to clk
[[crossing]]
scheme = "synchroniser"
from = ["registers.load_request_reg", "registers.counter_acknowledge_reg"]
reason = "the load request and the counter acknowledge are four-phase handshake levels, each held until the clk side answers"

[[crossing]]
scheme = "qualified"
from = ["registers.load_first*", "registers.load_count*"]
to = ["channels.first_group*", "channels.group_count*"]
reason = "the group fields are held while the load request is up, and clk takes them in the idle state once its synchronized request has risen"

# the ECO on release 1.1's routed database
[frozen]
start = "build/flow/final.odb"
keep = ["placement", "pins", "pin_order", "outline", "ports", "clock_tree"]
except = [
    # start cells removed by the patch: the five registers of the drain count, which the patched RTL no longer
    # has, and logic cells in the next-state logic of a register whose cone the patch replaced or removed, which
    # drive nothing after it (as the patch stage's report of removed cells lists them; the register that each
    # one fed is named beside it)
    "control.idle_cycles[0]_reg",  # register that the patched RTL no longer has
    "control.idle_cycles[1]_reg",  # register that the patched RTL no longer has
    "control.idle_cycles[2]_reg",  # register that the patched RTL no longer has
    "control.idle_cycles[3]_reg",  # register that the patched RTL no longer has
    "control.idle_cycles[4]_reg",  # register that the patched RTL no longer has
    "channels._35628_",  # channels.accepted[0]_reg
    "channels._35634_",  # channels.accepted[1]_reg
    "channels._35636_",  # channels.accepted[2]_reg
    "channels._35639_",  # channels.accepted[3]_reg
    "channels._35641_",  # channels.accepted[4]_reg
    "channels._35644_",  # channels.accepted[5]_reg
    "channels._35647_",  # channels.accepted[6]_reg
    "channels._35650_",  # channels.accepted[7]_reg
    "channels._35653_",  # channels.accepted[8]_reg
    "channels._34982_",  # channels.accepted[9]_reg
    "channels._34962_",  # channels.channel_ready_reg
    "channels._34975_",  # channels.freeze_reg
    "channels._35034_",  # channels.state[2]_reg
    "channels._35125_",  # channels.state[3]_reg
    "registers._11_",  # registers.compute_reset_sync_reg
    "registers._1_",  # registers.compute_reset_synchronizer.first_stage_reg
    "registers._36_",  # registers.load_acknowledge_sync_reg
    "registers._2_",  # registers.load_acknowledge_synchronizer.first_stage_reg
    "registers._298_",  # registers.load_count[0]_reg
    "registers._301_",  # registers.load_count[1]_reg
    "registers._304_",  # registers.load_count[2]_reg
    "registers._308_",  # registers.load_count[3]_reg
    "registers._28_",  # registers.load_count[4]_reg
    "registers._312_",  # registers.load_first[0]_reg
    "registers._316_",  # registers.load_first[1]_reg
    "registers._320_",  # registers.load_first[2]_reg
    "registers._324_",  # registers.load_first[3]_reg
    "registers._24_",  # registers.load_first[4]_reg
    "registers._22_",  # registers.load_request_reg
    "control._36831_",  # control.idle_cycles[0]_reg, removed
    "control._36834_",  # control.idle_cycles[1]_reg, removed
    "control._36836_",  # control.idle_cycles[2]_reg, removed
    "control._36838_",  # control.idle_cycles[3]_reg, removed
    "control._36376_",  # control.idle_cycles[4]_reg, removed
    "channels._35632_",  # channels.accepted[0]_reg
    "channels._35631_",  # channels.accepted[0]_reg
    "channels._35667_",  # channels.accepted[1]_reg
    "channels._35635_",  # channels.accepted[1]_reg
    "channels._35637_",  # channels.accepted[2]_reg
    "channels._35640_",  # channels.accepted[3]_reg
    "channels._35642_",  # channels.accepted[4]_reg
    "channels._35645_",  # channels.accepted[5]_reg
    "channels._35648_",  # channels.accepted[6]_reg
    "channels._35651_",  # channels.accepted[7]_reg
    "channels._35654_",  # channels.accepted[8]_reg
    "channels._34983_",  # channels.accepted[9]_reg
    "channels._34964_",  # channels.channel_ready_reg
    "channels._34963_",  # channels.channel_ready_reg
    "channels._34977_",  # channels.freeze_reg
    "channels._34976_",  # channels.freeze_reg
    "channels._35035_",  # channels.state[2]_reg
    "wire36447",  # registers.compute_reset_synchronizer.first_stage_reg
    "channels._36369_",  # registers.load_acknowledge_synchronizer.first_stage_reg
    "registers._331_",  # registers.load_count[0]_reg
    "registers._300_",  # registers.load_count[0]_reg
    "registers._299_",  # registers.load_count[0]_reg
    "registers._303_",  # registers.load_count[1]_reg
    "registers._302_",  # registers.load_count[1]_reg
    "registers._307_",  # registers.load_count[2]_reg
    "registers._305_",  # registers.load_count[2]_reg
    "registers._311_",  # registers.load_count[3]_reg
    "registers._309_",  # registers.load_count[3]_reg
    "registers._31_",  # registers.load_count[4]_reg
    "registers._29_",  # registers.load_count[4]_reg
    "registers._315_",  # registers.load_first[0]_reg
    "registers._313_",  # registers.load_first[0]_reg
    "registers._319_",  # registers.load_first[1]_reg
    "registers._317_",  # registers.load_first[1]_reg
    "registers._323_",  # registers.load_first[2]_reg
    "registers._321_",  # registers.load_first[2]_reg
    "registers._349_",  # registers.load_first[3]_reg
    "registers._325_",  # registers.load_first[3]_reg
    "registers._27_",  # registers.load_first[4]_reg
    "registers._25_",  # registers.load_first[4]_reg
    "registers._23_",  # registers.load_request_reg
    "control._36832_",  # control.idle_cycles[0]_reg, removed
    "control._36842_",  # control.idle_cycles[0]_reg, removed
    "control._36835_",  # control.idle_cycles[1]_reg, removed
    "control._36837_",  # control.idle_cycles[2]_reg, removed
    "control._36840_",  # control.idle_cycles[3]_reg, removed
    "control._36377_",  # control.idle_cycles[4]_reg, removed
    "channels._35633_",  # channels.accepted[0]_reg
    "channels._35669_",  # channels.accepted[1]_reg
    "channels._35638_",  # channels.accepted[2]_reg
    "channels._35643_",  # channels.accepted[3]_reg
    "channels._35646_",  # channels.accepted[5]_reg
    "channels._35652_",  # channels.accepted[6]_reg
    "channels._35655_",  # channels.accepted[8]_reg
    "channels._35656_",  # channels.accepted[9]_reg
    "wire36448",  # registers.compute_reset_synchronizer.first_stage_reg
    "registers._348_",  # registers.load_count[0]_reg
    "registers._351_",  # registers.load_count[0]_reg
    "registers._306_",  # registers.load_count[2]_reg
    "registers._310_",  # registers.load_count[3]_reg
    "registers._30_",  # registers.load_count[4]_reg
    "registers._314_",  # registers.load_first[0]_reg
    "registers._318_",  # registers.load_first[1]_reg
    "registers._322_",  # registers.load_first[2]_reg
    "registers._329_",  # registers.load_first[3]_reg
    "registers._26_",  # registers.load_first[4]_reg
    "control._36839_",  # control.idle_cycles[4]_reg, removed
    "channels._35661_",  # channels.accepted[2]_reg
    "channels._35657_",  # channels.accepted[6]_reg
    "_43716_",  # registers.compute_reset_synchronizer.first_stage_reg
    "control._36841_",  # control.idle_cycles[4]_reg, removed
    "channels._35666_",  # channels.accepted[2]_reg
    "channels._35664_",  # channels.accepted[2]_reg
    "channels._35662_",  # channels.accepted[2]_reg
    "channels._35663_",  # channels.accepted[2]_reg
    "control._36385_",  # channels.accepted[2]_reg
    "buffer._37127_",  # channels.accepted[2]_reg
    "control._36386_",  # channels.accepted[2]_reg
    "control._36833_",  # channels.accepted[2]_reg
    # spare scan flip-flops of the spare-cell set, clock tied low: not on either clock tree, but new
    # sinks of no tree; listed because the tree check counts every added flip-flop
    "spare_*_sdfh",
]
reason = "release 1.2 changes the APB block's crossings and the channel load's drain by a functional ECO on release 1.1's routed database"

# committed hand-off views, against those that make eco_handoff has just built
[[rebuilt]]
committed = "handoff/eco/precoder_node.lef"
built = "build/eco/flow/handoff/precoder_node.lef"

[[rebuilt]]
committed = "handoff/eco/precoder_node_SS.lib"
built = "build/eco/flow/handoff/precoder_node_SS.lib"

[[rebuilt]]
committed = "handoff/eco/precoder_node_FF.lib"
built = "build/eco/flow/handoff/precoder_node_FF.lib"

[[rebuilt]]
committed = "handoff/eco/precoder_node_pins.txt"
built = "build/eco/flow/handoff/precoder_node_pins.txt"

# the ECO's own targets on the frozen figures
# No start cell moves: every one is LOCKED around the patch's legalization and the spares' placement.
[[goal]]
figure = "cells_moved"
max = 0

# At most the patch's nets, the spares' and the held nets that the route releases get new wires. Sign-off
# counts a net whose wiring differs from the start's, a new net and a net removed: the patch's 296 routed
# nets (172 new, and 124 routed again, among them the two clock leaf nets that lost the drain count's
# registers), the 118 that it removes with their drivers, the 34 spares' tie nets, and the one held net that
# the route released and routed again (named with its reason in the stage's report of changed wires), 449
# in all.
[[goal]]
figure = "nets_rerouted"
max = 449
