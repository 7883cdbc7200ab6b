# Link-group partition of Sunangel-FE: the specification's limits.
# Port budgets of the partition follow the top's budget split and stand in the project's own configuration.
kind = "block"
kit = "asap7"
cells = 66000                        # ceiling: twice the planned 33,000 placed cells

[limits]
ir_drop_pct = 0.8                    # partition share of 3.0% at 1.25x peak power: 1.0% there, 0.8% at the workload's peak

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_128x64 = 2.0    # deskew FIFO
macro_mw.fakeram7_256x32 = 0.3       # slot table

# Core clock, functional
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.709
uncertainty_ns = [0.008, 0.021]

# Scan shift at 100 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

# Partition outline at RTL freeze: 105.786 x 81.540 um, 58% utilization
[[goal]]
figure = "die_area_um2"
max = 8630
