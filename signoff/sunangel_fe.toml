# Sunangel-FE top level: implementation files, the hardened partition, crossings and scan
include = "signoff/sunangel_fe.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/sunangel_fe/synth/sunangel_fe.v"
def = "build/sunangel_fe/final.def"
gds = "build/sunangel_fe/results/asap7/sunangel_fe/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sunangel_fe.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sunangel_fe.shift.sdc"]

# The partition, hardened and placed eight times
[[macro]]
name = "link_group"
lef = "build/link_group/views/link_group.lef"
gds = "build/link_group/results/asap7/link_group/base/6_final.gds"
lib = { slow = "build/link_group/views/link_group_slow.lib", typical = "build/link_group/views/link_group_typical.lib", fast = "build/link_group/views/link_group_fast.lib" }

# Memories inside the partition
[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.v"]

# Resets: each pin reaches only its two reset synchronizers, one in each clock domain
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asserted asynchronously, released through reset_sync in both domains"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "both resets stay released during shift"

# Ring FIFO pointers and the clearing handshake, each bit through a two-flop synchronizer. A side's cleared
# level is its cleared flag ANDed with its own domain's synchronized resets, all flops of that one domain.
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.u_request_fifo.write_gray*", "u_bridge.u_request_fifo.read_gray*", "u_bridge.u_response_fifo.write_gray*", "u_bridge.u_response_fifo.read_gray*", "u_reset.ring_cleared*", "u_reset.core_cleared*", "u_reset.u_core_sync.sync_rst_n", "u_reset.u_ring_in_core_sync.sync_rst_n", "u_reset.u_ring_sync.sync_rst_n", "u_reset.u_core_in_ring_sync.sync_rst_n"]
gated_by = ["u_reset.u_core_sync.sync_rst_n*", "u_reset.u_ring_in_core_sync.sync_rst_n*", "u_reset.u_ring_sync.sync_rst_n*", "u_reset.u_core_in_ring_sync.sync_rst_n*"]
reason = "Gray pointers change one bit a write; the cleared flags are levels that the resets drop at once"

# Ring FIFO entries, read only once their pointer has passed the synchronizer
[[crossing]]
scheme = "qualified"
from = ["u_bridge.u_request_fifo.storage*", "u_bridge.u_response_fifo.storage*"]
reason = "an entry is written two read clocks before its pointer arrives"

# Scan ports of the core-clock chains in use, taken like the links beside them
[[timing.port]]
name = ["scan_in*", "scan_out*", "test_mode", "scan_en"]
modes = ["func"]
input_ns = [0.0, 0.28]
output_ns = [0.0, 0.32]

# Scan flops and chains are added by the layout scripts
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the layout scripts; the RTL ties the top's own scan_out low"

# IR feed points: 3 x 3 points 5 um apart on the 16 um M9 pad of each bump, at the bump map of the
# specification, 18 bumps a rail
[power]
sources.VDD = [
    ["M9", 20.0, 20.0], ["M9", 25.0, 20.0], ["M9", 30.0, 20.0], ["M9", 20.0, 25.0], ["M9", 25.0, 25.0], ["M9", 30.0, 25.0], ["M9", 20.0, 30.0], ["M9", 25.0, 30.0], ["M9", 30.0, 30.0],
    ["M9", 20.0, 120.0], ["M9", 25.0, 120.0], ["M9", 30.0, 120.0], ["M9", 20.0, 125.0], ["M9", 25.0, 125.0], ["M9", 30.0, 125.0], ["M9", 20.0, 130.0], ["M9", 25.0, 130.0], ["M9", 30.0, 130.0],
    ["M9", 70.0, 70.0], ["M9", 75.0, 70.0], ["M9", 80.0, 70.0], ["M9", 70.0, 75.0], ["M9", 75.0, 75.0], ["M9", 80.0, 75.0], ["M9", 70.0, 80.0], ["M9", 75.0, 80.0], ["M9", 80.0, 80.0],
    ["M9", 70.0, 170.0], ["M9", 75.0, 170.0], ["M9", 80.0, 170.0], ["M9", 70.0, 175.0], ["M9", 75.0, 175.0], ["M9", 80.0, 175.0], ["M9", 70.0, 180.0], ["M9", 75.0, 180.0], ["M9", 80.0, 180.0],
    ["M9", 120.0, 20.0], ["M9", 125.0, 20.0], ["M9", 130.0, 20.0], ["M9", 120.0, 25.0], ["M9", 125.0, 25.0], ["M9", 130.0, 25.0], ["M9", 120.0, 30.0], ["M9", 125.0, 30.0], ["M9", 130.0, 30.0],
    ["M9", 120.0, 120.0], ["M9", 125.0, 120.0], ["M9", 130.0, 120.0], ["M9", 120.0, 125.0], ["M9", 125.0, 125.0], ["M9", 130.0, 125.0], ["M9", 120.0, 130.0], ["M9", 125.0, 130.0], ["M9", 130.0, 130.0],
    ["M9", 170.0, 70.0], ["M9", 175.0, 70.0], ["M9", 180.0, 70.0], ["M9", 170.0, 75.0], ["M9", 175.0, 75.0], ["M9", 180.0, 75.0], ["M9", 170.0, 80.0], ["M9", 175.0, 80.0], ["M9", 180.0, 80.0],
    ["M9", 170.0, 170.0], ["M9", 175.0, 170.0], ["M9", 180.0, 170.0], ["M9", 170.0, 175.0], ["M9", 175.0, 175.0], ["M9", 180.0, 175.0], ["M9", 170.0, 180.0], ["M9", 175.0, 180.0], ["M9", 180.0, 180.0],
    ["M9", 220.0, 20.0], ["M9", 225.0, 20.0], ["M9", 230.0, 20.0], ["M9", 220.0, 25.0], ["M9", 225.0, 25.0], ["M9", 230.0, 25.0], ["M9", 220.0, 30.0], ["M9", 225.0, 30.0], ["M9", 230.0, 30.0],
    ["M9", 220.0, 120.0], ["M9", 225.0, 120.0], ["M9", 230.0, 120.0], ["M9", 220.0, 125.0], ["M9", 225.0, 125.0], ["M9", 230.0, 125.0], ["M9", 220.0, 130.0], ["M9", 225.0, 130.0], ["M9", 230.0, 130.0],
    ["M9", 270.0, 70.0], ["M9", 275.0, 70.0], ["M9", 280.0, 70.0], ["M9", 270.0, 75.0], ["M9", 275.0, 75.0], ["M9", 280.0, 75.0], ["M9", 270.0, 80.0], ["M9", 275.0, 80.0], ["M9", 280.0, 80.0],
    ["M9", 270.0, 170.0], ["M9", 275.0, 170.0], ["M9", 280.0, 170.0], ["M9", 270.0, 175.0], ["M9", 275.0, 175.0], ["M9", 280.0, 175.0], ["M9", 270.0, 180.0], ["M9", 275.0, 180.0], ["M9", 280.0, 180.0],
    ["M9", 320.0, 20.0], ["M9", 325.0, 20.0], ["M9", 330.0, 20.0], ["M9", 320.0, 25.0], ["M9", 325.0, 25.0], ["M9", 330.0, 25.0], ["M9", 320.0, 30.0], ["M9", 325.0, 30.0], ["M9", 330.0, 30.0],
    ["M9", 320.0, 120.0], ["M9", 325.0, 120.0], ["M9", 330.0, 120.0], ["M9", 320.0, 125.0], ["M9", 325.0, 125.0], ["M9", 330.0, 125.0], ["M9", 320.0, 130.0], ["M9", 325.0, 130.0], ["M9", 330.0, 130.0],
    ["M9", 370.0, 70.0], ["M9", 375.0, 70.0], ["M9", 380.0, 70.0], ["M9", 370.0, 75.0], ["M9", 375.0, 75.0], ["M9", 380.0, 75.0], ["M9", 370.0, 80.0], ["M9", 375.0, 80.0], ["M9", 380.0, 80.0],
    ["M9", 370.0, 170.0], ["M9", 375.0, 170.0], ["M9", 380.0, 170.0], ["M9", 370.0, 175.0], ["M9", 375.0, 175.0], ["M9", 380.0, 175.0], ["M9", 370.0, 180.0], ["M9", 375.0, 180.0], ["M9", 380.0, 180.0],
    ["M9", 420.0, 20.0], ["M9", 425.0, 20.0], ["M9", 430.0, 20.0], ["M9", 420.0, 25.0], ["M9", 425.0, 25.0], ["M9", 430.0, 25.0], ["M9", 420.0, 30.0], ["M9", 425.0, 30.0], ["M9", 430.0, 30.0],
    ["M9", 420.0, 120.0], ["M9", 425.0, 120.0], ["M9", 430.0, 120.0], ["M9", 420.0, 125.0], ["M9", 425.0, 125.0], ["M9", 430.0, 125.0], ["M9", 420.0, 130.0], ["M9", 425.0, 130.0], ["M9", 430.0, 130.0]
]
sources.VSS = [
    ["M9", 20.0, 70.0], ["M9", 25.0, 70.0], ["M9", 30.0, 70.0], ["M9", 20.0, 75.0], ["M9", 25.0, 75.0], ["M9", 30.0, 75.0], ["M9", 20.0, 80.0], ["M9", 25.0, 80.0], ["M9", 30.0, 80.0],
    ["M9", 20.0, 170.0], ["M9", 25.0, 170.0], ["M9", 30.0, 170.0], ["M9", 20.0, 175.0], ["M9", 25.0, 175.0], ["M9", 30.0, 175.0], ["M9", 20.0, 180.0], ["M9", 25.0, 180.0], ["M9", 30.0, 180.0],
    ["M9", 70.0, 20.0], ["M9", 75.0, 20.0], ["M9", 80.0, 20.0], ["M9", 70.0, 25.0], ["M9", 75.0, 25.0], ["M9", 80.0, 25.0], ["M9", 70.0, 30.0], ["M9", 75.0, 30.0], ["M9", 80.0, 30.0],
    ["M9", 70.0, 120.0], ["M9", 75.0, 120.0], ["M9", 80.0, 120.0], ["M9", 70.0, 125.0], ["M9", 75.0, 125.0], ["M9", 80.0, 125.0], ["M9", 70.0, 130.0], ["M9", 75.0, 130.0], ["M9", 80.0, 130.0],
    ["M9", 120.0, 70.0], ["M9", 125.0, 70.0], ["M9", 130.0, 70.0], ["M9", 120.0, 75.0], ["M9", 125.0, 75.0], ["M9", 130.0, 75.0], ["M9", 120.0, 80.0], ["M9", 125.0, 80.0], ["M9", 130.0, 80.0],
    ["M9", 120.0, 170.0], ["M9", 125.0, 170.0], ["M9", 130.0, 170.0], ["M9", 120.0, 175.0], ["M9", 125.0, 175.0], ["M9", 130.0, 175.0], ["M9", 120.0, 180.0], ["M9", 125.0, 180.0], ["M9", 130.0, 180.0],
    ["M9", 170.0, 20.0], ["M9", 175.0, 20.0], ["M9", 180.0, 20.0], ["M9", 170.0, 25.0], ["M9", 175.0, 25.0], ["M9", 180.0, 25.0], ["M9", 170.0, 30.0], ["M9", 175.0, 30.0], ["M9", 180.0, 30.0],
    ["M9", 170.0, 120.0], ["M9", 175.0, 120.0], ["M9", 180.0, 120.0], ["M9", 170.0, 125.0], ["M9", 175.0, 125.0], ["M9", 180.0, 125.0], ["M9", 170.0, 130.0], ["M9", 175.0, 130.0], ["M9", 180.0, 130.0],
    ["M9", 220.0, 70.0], ["M9", 225.0, 70.0], ["M9", 230.0, 70.0], ["M9", 220.0, 75.0], ["M9", 225.0, 75.0], ["M9", 230.0, 75.0], ["M9", 220.0, 80.0], ["M9", 225.0, 80.0], ["M9", 230.0, 80.0],
    ["M9", 220.0, 170.0], ["M9", 225.0, 170.0], ["M9", 230.0, 170.0], ["M9", 220.0, 175.0], ["M9", 225.0, 175.0], ["M9", 230.0, 175.0], ["M9", 220.0, 180.0], ["M9", 225.0, 180.0], ["M9", 230.0, 180.0],
    ["M9", 270.0, 20.0], ["M9", 275.0, 20.0], ["M9", 280.0, 20.0], ["M9", 270.0, 25.0], ["M9", 275.0, 25.0], ["M9", 280.0, 25.0], ["M9", 270.0, 30.0], ["M9", 275.0, 30.0], ["M9", 280.0, 30.0],
    ["M9", 270.0, 120.0], ["M9", 275.0, 120.0], ["M9", 280.0, 120.0], ["M9", 270.0, 125.0], ["M9", 275.0, 125.0], ["M9", 280.0, 125.0], ["M9", 270.0, 130.0], ["M9", 275.0, 130.0], ["M9", 280.0, 130.0],
    ["M9", 320.0, 70.0], ["M9", 325.0, 70.0], ["M9", 330.0, 70.0], ["M9", 320.0, 75.0], ["M9", 325.0, 75.0], ["M9", 330.0, 75.0], ["M9", 320.0, 80.0], ["M9", 325.0, 80.0], ["M9", 330.0, 80.0],
    ["M9", 320.0, 170.0], ["M9", 325.0, 170.0], ["M9", 330.0, 170.0], ["M9", 320.0, 175.0], ["M9", 325.0, 175.0], ["M9", 330.0, 175.0], ["M9", 320.0, 180.0], ["M9", 325.0, 180.0], ["M9", 330.0, 180.0],
    ["M9", 370.0, 20.0], ["M9", 375.0, 20.0], ["M9", 380.0, 20.0], ["M9", 370.0, 25.0], ["M9", 375.0, 25.0], ["M9", 380.0, 25.0], ["M9", 370.0, 30.0], ["M9", 375.0, 30.0], ["M9", 380.0, 30.0],
    ["M9", 370.0, 120.0], ["M9", 375.0, 120.0], ["M9", 380.0, 120.0], ["M9", 370.0, 125.0], ["M9", 375.0, 125.0], ["M9", 380.0, 125.0], ["M9", 370.0, 130.0], ["M9", 375.0, 130.0], ["M9", 380.0, 130.0],
    ["M9", 420.0, 70.0], ["M9", 425.0, 70.0], ["M9", 430.0, 70.0], ["M9", 420.0, 75.0], ["M9", 425.0, 75.0], ["M9", 430.0, 75.0], ["M9", 420.0, 80.0], ["M9", 425.0, 80.0], ["M9", 430.0, 80.0],
    ["M9", 420.0, 170.0], ["M9", 425.0, 170.0], ["M9", 430.0, 170.0], ["M9", 420.0, 175.0], ["M9", 425.0, 175.0], ["M9", 430.0, 175.0], ["M9", 420.0, 180.0], ["M9", 425.0, 180.0], ["M9", 430.0, 180.0]
]
