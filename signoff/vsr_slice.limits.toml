# Fukuoka-VSR slice partition (vsr_slice): the specification's limits.
# The slice's port budgets follow from the top's routes and are kept in the
# slice's own configuration; utilization is measured by the project's scripts.
kind = "block"
kit = "asap7"
cells = 56000                  # ceiling: twice the 28,000-cell estimate

[limits]
ir_drop_pct = 1                # static drop per rail inside the slice (its share of the 3% budget)

[timing]
max_delay_ns = 1.25            # longest bound on a crossing or an asynchronous input

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 1.25               # 800 MHz at SS
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = ["clk_core"]
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.010, 0.040]

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw = { fakeram_256x128 = 1.5, fakeram7_128x64 = 0.8, fakeregfile_64x64 = 0.8, fakeregfile_128x64 = 0.8 }

[[goal]]
figure = "die_area_um2"        # outline frozen at RTL freeze: 179.118 x 94.230 um at 46% utilization
max = 16879
