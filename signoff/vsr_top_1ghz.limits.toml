# Fukuoka-VSR top level, 1 GHz speed grade (vsr_top_1ghz): the specification's limits.
# Base and ECO configurations of the grade include this file.
kind = "block"
kit = "asap7"
cells = 36000                  # ceiling: twice the top's own 18,000-cell estimate

[limits]
ir_drop_pct = 2                # static drop per rail, bumps to the slices' pins (its share of the 3% budget)

[timing]
max_delay_ns = 1.0             # longest bound on a crossing or an asynchronous input: one clk_core period

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 1.0                # 1 GHz at SS
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = ["clk_core", "clk_reg"]
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = ["clk_reg"]
modes = ["func"]
period_ns = 10.0               # 100 MHz, asynchronous to clk_core
uncertainty_ns = [0.010, 0.040]

# The neighbours keep the times that the hand-off sheet gives them at either grade.
[[timing.port]]
name = ["l2_*"]                # L2 read request and tagged return
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]

[[timing.port]]
name = ["draw_*"]              # draw stream
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = ["prim_*"]              # visible-primitive output to the abutting neighbor
modes = ["func"]
input_ns = [0.0, 0.44]
output_ns = [0.0, 0.44]

[[timing.port]]
name = ["reg_*"]               # register port, on clk_reg
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]                   # every port timed in scan shift: 40% of the 10 ns shift period
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
# memory power for the static drop analysis, 0.8 mW at 800 MHz scaled to 1 GHz
macro_mw = { fakeram_256x64 = 1.0, fakeregfile_128x64 = 1.0 }

[[goal]]
figure = "bench_visible_per_kcycle"   # FIGURE visible_per_kcycle, printed by the workload run
min = 1000                            # one visible primitive per cycle

[[goal]]
figure = "workload_energy_nj"         # at most 10% above the 800 MHz grade's 2,594.7 nJ (release 1.1)
max = 2854

[[goal]]
figure = "die_area_um2"               # no larger than the 800 MHz grade's first frozen L box (129,806 um2)
max = 129806
