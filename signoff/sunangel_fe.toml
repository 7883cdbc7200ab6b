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

# IR feed points: one on each of the seven M9 bars of the 20.75 um pad under each bump, at the bump map
# of the specification, 18 bumps a rail
[power]
sources.VDD = [
    ["M9", 15.625, 25.0], ["M9", 18.750, 25.0], ["M9", 21.875, 25.0], ["M9", 25.000, 25.0], ["M9", 28.125, 25.0], ["M9", 31.250, 25.0], ["M9", 34.375, 25.0],
    ["M9", 15.625, 125.0], ["M9", 18.750, 125.0], ["M9", 21.875, 125.0], ["M9", 25.000, 125.0], ["M9", 28.125, 125.0], ["M9", 31.250, 125.0], ["M9", 34.375, 125.0],
    ["M9", 65.625, 75.0], ["M9", 68.750, 75.0], ["M9", 71.875, 75.0], ["M9", 75.000, 75.0], ["M9", 78.125, 75.0], ["M9", 81.250, 75.0], ["M9", 84.375, 75.0],
    ["M9", 65.625, 175.0], ["M9", 68.750, 175.0], ["M9", 71.875, 175.0], ["M9", 75.000, 175.0], ["M9", 78.125, 175.0], ["M9", 81.250, 175.0], ["M9", 84.375, 175.0],
    ["M9", 115.625, 25.0], ["M9", 118.750, 25.0], ["M9", 121.875, 25.0], ["M9", 125.000, 25.0], ["M9", 128.125, 25.0], ["M9", 131.250, 25.0], ["M9", 134.375, 25.0],
    ["M9", 115.625, 125.0], ["M9", 118.750, 125.0], ["M9", 121.875, 125.0], ["M9", 125.000, 125.0], ["M9", 128.125, 125.0], ["M9", 131.250, 125.0], ["M9", 134.375, 125.0],
    ["M9", 165.625, 75.0], ["M9", 168.750, 75.0], ["M9", 171.875, 75.0], ["M9", 175.000, 75.0], ["M9", 178.125, 75.0], ["M9", 181.250, 75.0], ["M9", 184.375, 75.0],
    ["M9", 165.625, 175.0], ["M9", 168.750, 175.0], ["M9", 171.875, 175.0], ["M9", 175.000, 175.0], ["M9", 178.125, 175.0], ["M9", 181.250, 175.0], ["M9", 184.375, 175.0],
    ["M9", 215.625, 25.0], ["M9", 218.750, 25.0], ["M9", 221.875, 25.0], ["M9", 225.000, 25.0], ["M9", 228.125, 25.0], ["M9", 231.250, 25.0], ["M9", 234.375, 25.0],
    ["M9", 215.625, 125.0], ["M9", 218.750, 125.0], ["M9", 221.875, 125.0], ["M9", 225.000, 125.0], ["M9", 228.125, 125.0], ["M9", 231.250, 125.0], ["M9", 234.375, 125.0],
    ["M9", 265.625, 75.0], ["M9", 268.750, 75.0], ["M9", 271.875, 75.0], ["M9", 275.000, 75.0], ["M9", 278.125, 75.0], ["M9", 281.250, 75.0], ["M9", 284.375, 75.0],
    ["M9", 265.625, 175.0], ["M9", 268.750, 175.0], ["M9", 271.875, 175.0], ["M9", 275.000, 175.0], ["M9", 278.125, 175.0], ["M9", 281.250, 175.0], ["M9", 284.375, 175.0],
    ["M9", 315.625, 25.0], ["M9", 318.750, 25.0], ["M9", 321.875, 25.0], ["M9", 325.000, 25.0], ["M9", 328.125, 25.0], ["M9", 331.250, 25.0], ["M9", 334.375, 25.0],
    ["M9", 315.625, 125.0], ["M9", 318.750, 125.0], ["M9", 321.875, 125.0], ["M9", 325.000, 125.0], ["M9", 328.125, 125.0], ["M9", 331.250, 125.0], ["M9", 334.375, 125.0],
    ["M9", 365.625, 75.0], ["M9", 368.750, 75.0], ["M9", 371.875, 75.0], ["M9", 375.000, 75.0], ["M9", 378.125, 75.0], ["M9", 381.250, 75.0], ["M9", 384.375, 75.0],
    ["M9", 365.625, 175.0], ["M9", 368.750, 175.0], ["M9", 371.875, 175.0], ["M9", 375.000, 175.0], ["M9", 378.125, 175.0], ["M9", 381.250, 175.0], ["M9", 384.375, 175.0],
    ["M9", 415.625, 25.0], ["M9", 418.750, 25.0], ["M9", 421.875, 25.0], ["M9", 425.000, 25.0], ["M9", 428.125, 25.0], ["M9", 431.250, 25.0], ["M9", 434.375, 25.0],
    ["M9", 415.625, 125.0], ["M9", 418.750, 125.0], ["M9", 421.875, 125.0], ["M9", 425.000, 125.0], ["M9", 428.125, 125.0], ["M9", 431.250, 125.0], ["M9", 434.375, 125.0]
]
sources.VSS = [
    ["M9", 15.625, 75.0], ["M9", 18.750, 75.0], ["M9", 21.875, 75.0], ["M9", 25.000, 75.0], ["M9", 28.125, 75.0], ["M9", 31.250, 75.0], ["M9", 34.375, 75.0],
    ["M9", 15.625, 175.0], ["M9", 18.750, 175.0], ["M9", 21.875, 175.0], ["M9", 25.000, 175.0], ["M9", 28.125, 175.0], ["M9", 31.250, 175.0], ["M9", 34.375, 175.0],
    ["M9", 65.625, 25.0], ["M9", 68.750, 25.0], ["M9", 71.875, 25.0], ["M9", 75.000, 25.0], ["M9", 78.125, 25.0], ["M9", 81.250, 25.0], ["M9", 84.375, 25.0],
    ["M9", 65.625, 125.0], ["M9", 68.750, 125.0], ["M9", 71.875, 125.0], ["M9", 75.000, 125.0], ["M9", 78.125, 125.0], ["M9", 81.250, 125.0], ["M9", 84.375, 125.0],
    ["M9", 115.625, 75.0], ["M9", 118.750, 75.0], ["M9", 121.875, 75.0], ["M9", 125.000, 75.0], ["M9", 128.125, 75.0], ["M9", 131.250, 75.0], ["M9", 134.375, 75.0],
    ["M9", 115.625, 175.0], ["M9", 118.750, 175.0], ["M9", 121.875, 175.0], ["M9", 125.000, 175.0], ["M9", 128.125, 175.0], ["M9", 131.250, 175.0], ["M9", 134.375, 175.0],
    ["M9", 165.625, 25.0], ["M9", 168.750, 25.0], ["M9", 171.875, 25.0], ["M9", 175.000, 25.0], ["M9", 178.125, 25.0], ["M9", 181.250, 25.0], ["M9", 184.375, 25.0],
    ["M9", 165.625, 125.0], ["M9", 168.750, 125.0], ["M9", 171.875, 125.0], ["M9", 175.000, 125.0], ["M9", 178.125, 125.0], ["M9", 181.250, 125.0], ["M9", 184.375, 125.0],
    ["M9", 215.625, 75.0], ["M9", 218.750, 75.0], ["M9", 221.875, 75.0], ["M9", 225.000, 75.0], ["M9", 228.125, 75.0], ["M9", 231.250, 75.0], ["M9", 234.375, 75.0],
    ["M9", 215.625, 175.0], ["M9", 218.750, 175.0], ["M9", 221.875, 175.0], ["M9", 225.000, 175.0], ["M9", 228.125, 175.0], ["M9", 231.250, 175.0], ["M9", 234.375, 175.0],
    ["M9", 265.625, 25.0], ["M9", 268.750, 25.0], ["M9", 271.875, 25.0], ["M9", 275.000, 25.0], ["M9", 278.125, 25.0], ["M9", 281.250, 25.0], ["M9", 284.375, 25.0],
    ["M9", 265.625, 125.0], ["M9", 268.750, 125.0], ["M9", 271.875, 125.0], ["M9", 275.000, 125.0], ["M9", 278.125, 125.0], ["M9", 281.250, 125.0], ["M9", 284.375, 125.0],
    ["M9", 315.625, 75.0], ["M9", 318.750, 75.0], ["M9", 321.875, 75.0], ["M9", 325.000, 75.0], ["M9", 328.125, 75.0], ["M9", 331.250, 75.0], ["M9", 334.375, 75.0],
    ["M9", 315.625, 175.0], ["M9", 318.750, 175.0], ["M9", 321.875, 175.0], ["M9", 325.000, 175.0], ["M9", 328.125, 175.0], ["M9", 331.250, 175.0], ["M9", 334.375, 175.0],
    ["M9", 365.625, 25.0], ["M9", 368.750, 25.0], ["M9", 371.875, 25.0], ["M9", 375.000, 25.0], ["M9", 378.125, 25.0], ["M9", 381.250, 25.0], ["M9", 384.375, 25.0],
    ["M9", 365.625, 125.0], ["M9", 368.750, 125.0], ["M9", 371.875, 125.0], ["M9", 375.000, 125.0], ["M9", 378.125, 125.0], ["M9", 381.250, 125.0], ["M9", 384.375, 125.0],
    ["M9", 415.625, 75.0], ["M9", 418.750, 75.0], ["M9", 421.875, 75.0], ["M9", 425.000, 75.0], ["M9", 428.125, 75.0], ["M9", 431.250, 75.0], ["M9", 434.375, 75.0],
    ["M9", 415.625, 175.0], ["M9", 418.750, 175.0], ["M9", 421.875, 175.0], ["M9", 425.000, 175.0], ["M9", 428.125, 175.0], ["M9", 431.250, 175.0], ["M9", 434.375, 175.0]
]

# Planted in the summary decode: a SYNC summary bit stuck at 1
[[fault]]
patch = "tests/cases/faults/sync_bit_stuck.patch"
fails = "bench"

# Planted in the summary decode: two groups' summary bits exchanged
[[fault]]
patch = "tests/cases/faults/groups_exchanged.patch"
fails = "bench"

# Planted in the summary decode: the last group's loss count ORed into the summary
[[fault]]
patch = "tests/cases/faults/loss_count_ored.patch"
fails = "bench"

# Planted in the summary decode: a write to a summary register answered without error
[[fault]]
patch = "tests/cases/faults/write_accepted.patch"
fails = "bench"

# SKEW taken at a release during the partition's BIST
[[fault]]
patch = "tests/cases/faults/skew_during_bist.patch"
fails = "bench"

# Servo candidate cleared at every evaluation without a marker
[[fault]]
patch = "tests/cases/faults/candidate_dropped.patch"
fails = "bench"

# Servo integrator taking the error while the output is saturated
[[fault]]
patch = "tests/cases/faults/integrate_ored.patch"
fails = "bench"

# Servo integrator taking the error where the output is above the window
[[fault]]
patch = "tests/cases/faults/integrate_upper_dropped.patch"
fails = "bench"
