# =====================================================================
# vsr_slice_1ghz.toml : sign-off of the slice, 1 GHz grade
# =====================================================================
include = "signoff/vsr_slice_1ghz.limits.toml"
design  = "designs/vsr_slice_1ghz.json"

[files]
# The grade is built in a patched copy of the sources under build/1ghz/src.
synth = "build/1ghz/vsr_slice/synth/vsr_slice.v"
def   = "build/1ghz/vsr_slice/final/vsr_slice.def"
gds   = "build/1ghz/vsr_slice/final/vsr_slice.gds"

# ---------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["build/1ghz/src/constraints/vsr_slice.sdc"]

[[mode]]
name = "shift"
sdc  = ["build/1ghz/src/constraints/vsr_slice_shift.sdc"]

# ---------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------
# Derived from the top's routes: every slice port is registered, and the
# top's longest route to a slice pin takes about 0.34 ns at either grade,
# so the outside is given 0.7 ns of the 1.0 ns period and the slice keeps
# 0.26 ns after the uncertainty. The earliest data input comes 20 ps
# after the mean clock arrival, in both modes: at release 1.0 the top's
# earliest data reached a slice input at FF 35.1 ps after the slice
# registers' mean early clock arrival (run record 'Hold repair at its
# cause'). The reset, test controls and scan inputs keep 0 in the SDC.
[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.020, 0.7]
output_ns = [0.0, 0.7]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.020, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# ---------------------------------------------------------------------
# Memories
# ---------------------------------------------------------------------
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

# The top's draw table, which the bench builds around the slice.
[[macro]]
name  = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

# ---------------------------------------------------------------------
# Scan and crossings
# ---------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "asynchronous reset input, synchronized in the slice"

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
names  = ["drw_index_base[0]"]
reason = "index bases are aligned to the index size of 2 or 4 bytes (plan, section 2.2), so bit 0 of the byte address carries nothing; the port keeps the whole address, whose bits [3:0] the bitstream base also ignores"

# ---------------------------------------------------------------------
# Goals of the 1 GHz grade beyond its limits
# ---------------------------------------------------------------------
# Hold at FF at or above 0 in both modes, as in release 1.1.
[[goal]]
figure = "hold_slack_func_FF_ns"
min    = 0.0

[[goal]]
figure = "hold_slack_shift_FF_ns"
min    = 0.0
