# Written by flow/summary/signoff_configs.py from signoff/link_group_1500.toml; edit that script, not this file.
# Release 1.3, the link summary registers: the same limits as release 1.2, the ECO's sources and
# layout, and the frozen check against release 1.2's start as this checkout rebuilds it.
include = "signoff/link_group_1500.limits.toml"
design = "build/summary/src/designs/link_group_1500.json"

[files]
synth = "build/1500/link_group/synth/link_group.v"
def = "build/1500/link_group/final.def"
gds = "build/1500/link_group/results/asap7/link_group/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/link_group.func.sdc"]
vars = { GRADE = "1500" }

[[mode]]
name = "shift"
sdc = ["constraints/link_group.shift.sdc"]
vars = { GRADE = "1500" }

# Deskew FIFO, with our own model: the kit's has other ports
[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]
lib = { slow = "build/1500/macro_views/fakeregfile_128x64.lib", typical = "build/1500/macro_views/fakeregfile_128x64.lib", fast = "build/1500/macro_views/fakeregfile_128x64.lib" }

# Slot table
[[macro]]
name = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.v"]
lib = { slow = "build/1500/macro_views/fakeram7_256x32.lib", typical = "build/1500/macro_views/fakeram7_256x32.lib", fast = "build/1500/macro_views/fakeram7_256x32.lib" }

# Scan flops are swapped in after the floorplan and stitched after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the layout scripts; the RTL ties scan_out low"

# Drivers and loads at the partition pins: the top's buffers and wires, every mode
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# Receive links: the top's 280 ps and about 60 ps for its port buffer and the strip to the pin
[[timing.port]]
name = ["rx_*"]
modes = ["func"]
input_ns = [0.0, 0.34]

# Transmit links: the top's 320 ps and about 50 ps from the pin to its port buffer
[[timing.port]]
name = ["tx_*"]
modes = ["func"]
output_ns = [0.0, 0.37]

# Aligned port: the top's spine register sits in the central channel beside the pins
[[timing.port]]
name = ["align_*"]
modes = ["func"]
output_ns = [0.0, 0.41]

# Broadcast: the spine register and up to 425 um of repeated wire across the die
[[timing.port]]
name = ["bcast_*"]
modes = ["func"]
input_ns = [0.0, 0.47]

# Sequencer strobes: the last pipeline stage beside the partition
[[timing.port]]
name = ["seq_*"]
modes = ["func"]
input_ns = [0.0, 0.42]

# Monitor bits to the monitor logic beside the partition
[[timing.port]]
name = ["mon_*"]
modes = ["func"]
output_ns = [0.0, 0.41]

# Register ring: one column pitch of wire to the next stop. The stop decodes a flit ahead of its register
# and sends from flops, so its input takes 50 ps of its output's share. The top keeps 184 ps for the hop.
[[timing.port]]
name = ["reg_in_*"]
modes = ["func"]
input_ns = [0.0, 0.38]

[[timing.port]]
name = ["reg_out_*"]
modes = ["func"]
output_ns = [0.0, 0.47]

# Synchronous reset from the top's pipeline, which fans out to every register here
[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 0.30]

# Scan and test ports, taken like the links beside them
[[timing.port]]
name = ["test_mode", "scan_en", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.34]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.37]

# Every port during scan shift: half the shift period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# The partition is release 1.2's layout, unchanged: its netlist, cells, wires and fill.
[frozen]
start = "build/1500/summary/start/link_group.def"
keep = ["ports", "netlist", "logic", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
