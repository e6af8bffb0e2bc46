# =====================================================================
# check_placed.tcl : placed-design checks on a given database
# =====================================================================

source flow/platform.tcl
source flow/checks.tcl
read_db $::env(INPUT)
read_timing ss
check_placed_design $::env(SDC) $::env(REPORT)
