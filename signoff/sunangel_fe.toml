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

# Ring FIFO pointers and the clearing handshake, each bit through a two-flop synchronizer
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.u_request_fifo.write_gray*", "u_bridge.u_request_fifo.read_gray*", "u_bridge.u_response_fifo.write_gray*", "u_bridge.u_response_fifo.read_gray*", "u_reset.ring_cleared*", "u_reset.core_cleared*"]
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
