# =====================================================================
# vsr_top.toml : sign-off configuration of the top level
# =====================================================================
include = ["signoff/vsr_top.limits.toml", "signoff/vsr_top_bumps.toml"]
design  = "designs/vsr_top.json"

[files]
synth = "build/vsr_top/synth/vsr_top.v"
def   = "build/vsr_top/final/vsr_top.def"
gds   = "build/vsr_top/final/vsr_top.gds"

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
lef   = "build/vsr_slice/final/vsr_slice.lef"
gds   = "build/vsr_slice/final/vsr_slice.gds"
lib   = { slow = "build/vsr_slice/final/vsr_slice_ss.lib", typical = "build/vsr_slice/final/vsr_slice_tt.lib", fast = "build/vsr_slice/final/vsr_slice_ff.lib" }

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
# Goals of release 1.1, with release 1.0's figure beside each
# ---------------------------------------------------------------------
# Power of the sign-off workload at least 40% below release 1.0's.
[[goal]]
figure = "power_mw"                 # release 1.0: 149.56 mW (top-release-2)
max    = 89.7

# Setup at SS at least +25 ps in both modes, room for later ECOs.
[[goal]]
figure = "setup_slack_func_SS_ns"   # release 1.0: +0.1570 ns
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
