# Fukuoka-VSR slice partition, 1 GHz speed grade (vsr_slice_1ghz): the specification's limits.
# Base and ECO configurations of the grade include this file. The slice's port budgets
# follow from the top's routes and are kept in the slice's own configurations; utilization
# is measured by the project's scripts.
kind = "block"
kit = "asap7"
cells = 56000                  # ceiling: twice the 28,000-cell estimate

[limits]
ir_drop_pct = 1                # static drop per rail inside the slice (its share of the 3% budget)

[timing]
max_delay_ns = 1.0             # longest bound on a crossing or an asynchronous input: one clk_core period

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 1.0                # 1 GHz at SS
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
# memory power for the static drop analysis, 1.5 and 0.8 mW at 800 MHz scaled to 1 GHz
macro_mw = { fakeram_256x128 = 1.875, fakeram7_128x64 = 1.0, fakeregfile_64x64 = 1.0, fakeregfile_128x64 = 1.0 }

[[goal]]
figure = "workload_energy_nj"  # at most 10% above the 800 MHz grade's 486.3 nJ (release 1.1)
max = 535

[[goal]]
figure = "die_area_um2"        # no larger than the 800 MHz grade's first frozen outline (16,879 um2)
max = 16879
