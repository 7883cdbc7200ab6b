# Sunangel-FE top level, 1.5 GHz speed grade: the specification's limits.
kind = "block"
kit = "asap7"
cells = 52000                        # ceiling: twice the planned 26,000 placed cells of the top's own logic

[limits]
ir_drop_pct = 1.8                    # top share of 3.0% at 1.25x peak power: 2.25% there, 1.8% at the workload's peak

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Core clock, functional: 1.5 GHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.666
uncertainty_ns = [0.008, 0.021]

# Register-ring clock, asynchronous to the core clock
[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

# Scan shift at 100 MHz on every clock
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

# Receive links
[[timing.port]]
name = ["rx_*"]
modes = ["func"]
input_ns = [0.0, 0.28]

# Transmit links
[[timing.port]]
name = ["tx_*"]
modes = ["func"]
output_ns = [0.0, 0.32]

# Frame pulse to the neighboring cores
[[timing.port]]
name = ["frame_pulse"]
modes = ["func"]
output_ns = [0.0, 0.39]

# Register-ring host port
[[timing.port]]
name = ["ring_req_*", "ring_rsp_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Every port during scan shift: half the shift period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Drivers and loads outside the block, every mode
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# Sustained workload: every link at full rate, 1.44 Tb/s at 1.41 GHz scaled to the clock
[[goal]]
figure = "bench_throughput_gbps"
min = 1533.0

# Deskew FIFO read to transmit word
[[goal]]
figure = "bench_read_to_transmit_cycles"
max = 12

# Block outline of release 1.0: 457.144 x 193.080 um
[[goal]]
figure = "die_area_um2"
max = 88300
