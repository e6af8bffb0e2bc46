# =====================================================================
# vsr_top_eco.toml : sign-off of the top's ECO revision (ECO 2)
# =====================================================================
include = ["signoff/vsr_top.limits.toml", "signoff/vsr_top_bumps.toml"]
design  = "designs/vsr_top_eco.json"

[files]
synth = "build/eco/vsr_top/synth/vsr_top.v"
def   = "build/eco/vsr_top/final/vsr_top.def"
gds   = "build/eco/vsr_top/final/vsr_top.gds"

# ---------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/vsr_top.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/vsr_top_shift.sdc"]

# ---------------------------------------------------------------------
# Scan ports in mode func
# ---------------------------------------------------------------------
# The specification budgets scan ports only in mode shift. In mode func
# they are timed like the other clk_core ports at 0.5 ns, and the
# clk_reg chain at 40% of the clk_reg period.
[[timing.port]]
name      = ["scan_in[33]", "scan_out[33]"]
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name      = ["scan_*"]
modes     = ["func"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]

# ---------------------------------------------------------------------
# Generated views that must match their build
# ---------------------------------------------------------------------
[[rebuilt]]
committed = "signoff/vsr_top_bumps.toml"
built     = "build/vsr_top/pdn/bumps.toml"

# ---------------------------------------------------------------------
# Memories
# ---------------------------------------------------------------------
[[macro]]
name  = "vsr_slice"
lef   = "build/eco/vsr_slice/final/vsr_slice.lef"
gds   = "build/eco/vsr_slice/final/vsr_slice.gds"
lib   = { slow = "build/eco/vsr_slice/final/vsr_slice_ss.lib", typical = "build/eco/vsr_slice/final/vsr_slice_tt.lib", fast = "build/eco/vsr_slice/final/vsr_slice_ff.lib" }

[[macro]]
name  = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

# ---------------------------------------------------------------------
# Scan and crossings
# ---------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
to     = ["u_slice*"]
modes  = ["func"]
reason = "each slice synchronizes rst_n in its own reset synchronizer, which the slice's sign-off checks"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "asynchronous reset input, synchronized for each clock domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.req_cross", "u_regs.ack_cross"]
reason = "request and acknowledge of the register port, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.addr_cross", "u_regs.wdata_cross", "u_regs.we_cross"]
reason = "address, write data and write enable are held stable while the synchronized request qualifies them"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.rdata_hold"]
reason = "read data are held stable while the synchronized acknowledge qualifies them"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "scan mode bypasses the reset synchronizer so that the tester drives reset directly"

# ---------------------------------------------------------------------
# Structure
# ---------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["reg_addr[0]", "reg_addr[1]", "reg_wdata[5]", "reg_wdata[6]", "reg_wdata[7]", "reg_wdata[8]",
          "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]",
          "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]",
          "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]",
          "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the register block decodes word addresses, reg_addr[11:2], and its writable fields take reg_wdata[4:0] alone"

# ---------------------------------------------------------------------
# ECO: frozen base database and size of the change
# ---------------------------------------------------------------------
# The ECO stage changes the routed base database in place, on the ECO
# slice's views; everything but its own cells stays where the base put
# it (plan, section 17.4).
[frozen]
start  = "build/vsr_top/final/vsr_top.def"
keep   = ["pins", "pin_order", "outline", "clock_tree", "placement"]
# Generated by flow/eco/frozen_except.py from the ECO stage's
# eco_cells.rpt of the routed base: the spare cells, the new registers,
# then the base cells that the change removed or that its repair
# resized and moved.
except = ["spare_*", "u_mrg.rob_total*", "u_regs.rob_high*", "_28148_", "_28152_", "_28156_",
          "_28157_", "_28160_", "_28162_", "_28164_", "_28166_", "_28167_", "_28168_"]
reason = "ECO 2 adds its gates as eco2_* cells (no start cell, so not listed), gives spare_* gates new logic and takes the four spare flops as u_mrg.rob_total[3:0], under those names; rob_total[7:4] and u_regs.rob_high are new scan flops on existing clock leaves and chains; the listed base cells are those of the old read multiplexer cone that the change left dead and removed, and the drivers that its repair resized and moved"

# At most 2% of the base top's cells added and 2% moved: 25,935 cells
# without fill, decaps, taps, memories and the slices in the routed base
# of release 1.3 (sign-off's placed_cells; release 1.1: 23,724 cells,
# 474).
[[goal]]
figure = "cells_added"
max = 518

[[goal]]
figure = "cells_moved"
max = 518

# ---------------------------------------------------------------------
# Goals of release 1.1, with release 1.0's figure beside each
# ---------------------------------------------------------------------
# Power of the sign-off workload at least 40% below release 1.0's.
[[goal]]
figure = "power_mw"                 # release 1.0: 149.61 mW (top-eco-release-1)
max    = 89.7

# Setup at SS at least +25 ps in both modes, room for later ECOs.
[[goal]]
figure = "setup_slack_func_SS_ns"   # release 1.0: +0.1548 ns
min    = 0.025

[[goal]]
figure = "setup_slack_shift_SS_ns"  # release 1.0: +0.1904 ns
min    = 0.025

# Hold at FF at or above 0 in both modes.
[[goal]]
figure = "hold_slack_func_FF_ns"    # release 1.0: +0.0081 ns
min    = 0.0

[[goal]]
figure = "hold_slack_shift_FF_ns"   # release 1.0: +0.0081 ns
min    = 0.0

# Die area below release 1.0's, from the smaller logic at 46%.
[[goal]]
figure = "die_area_um2"             # release 1.0: 129,805.0 um2 (box)
max    = 129805.0
