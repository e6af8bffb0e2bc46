# =====================================================================
# scan.tcl : scan-flop substitution in the slice
# =====================================================================

source flow/platform.tcl
source flow/scan.tcl
read_db $::env(INPUT)

lassign [scan_substitute_flops scan_en] substituted kept
lassign [scan_gate_test_enables scan_en] gates_moved gates_kept

set report [open $::env(REPORTS)/scan.rpt w]
puts $report [format "%-28s %6d" "scan flops" $substituted]
puts $report [format "%-28s %6d" "synchronizer flops kept" $kept]
puts $report [format "%-28s %6d" "inferred gates on scan_en" $gates_moved]
puts $report [format "%-28s %6d" "wrapper gates as in RTL" $gates_kept]
close $report

write_db $::env(CHECKPOINT)
