# =====================================================================
# vsr_slice_eco.toml : sign-off of the slice's ECO revision (ECO 1)
# =====================================================================
include = "signoff/vsr_slice.limits.toml"
design  = "designs/vsr_slice_eco.json"

[files]
synth = "build/eco/vsr_slice/synth/vsr_slice.v"
def   = "build/eco/vsr_slice/final/vsr_slice.def"
gds   = "build/eco/vsr_slice/final/vsr_slice.gds"

# ---------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/vsr_slice.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/vsr_slice_shift.sdc"]

# ---------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------
# Derived from the top's routes: every slice port is registered, and the
# top's longest route to a slice pin takes about 0.34 ns, so the outside
# is given 0.7 ns of the period.
[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 0.7]
output_ns = [0.0, 0.7]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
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
# ECO: frozen base database and size of the change
# ---------------------------------------------------------------------
# The ECO stage changes the routed base database in place; everything
# but its own cells stays where the base put it (plan, section 17.4).
[frozen]
start  = "build/vsr_slice/final/vsr_slice.def"
keep   = ["pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["eco1_*", "spare_*"]
reason = "ECO 1 adds its gates as eco1_* cells and rewires spare_* gates and flops beside the run-length decoder; the cells of the old cones that the change leaves dead are removed"

# At most 2% of the base slice's cells added and 2% moved: 88,646 cells
# without fill and taps in slice-route-3.
[[goal]]
figure = "cells_added"
max = 1772

[[goal]]
figure = "cells_moved"
max = 1772
