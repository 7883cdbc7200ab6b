# Link-group partition of Sunangel-FE, 1.5 GHz speed grade: the specification's limits.
# Port budgets of the partition follow the top's budget split and stand in the project's own configuration.
kind = "block"
kit = "asap7"
cells = 66000                        # ceiling: twice the planned 33,000 placed cells

[limits]
ir_drop_pct = 0.6                    # partition share of 3.0% at 1.25x peak power: 0.75% there, 0.6% at the workload's peak

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_128x64 = 2.13   # deskew FIFO: 2.0 mW at 1.41 GHz, scaled to the clock
macro_mw.fakeram7_256x32 = 0.32      # slot table: 0.3 mW at 1.41 GHz, scaled to the clock

# Core clock, functional: 1.5 GHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.666
uncertainty_ns = [0.008, 0.021]

# Scan shift at 100 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

# Partition outline of release 1.0: 105.786 x 81.540 um
[[goal]]
figure = "die_area_um2"
max = 8630
