# =====================================================================
# finish.tcl : slice fill, final database, DEF and netlist
# =====================================================================

source flow/platform.tcl
source flow/session.tcl
read_db $::env(INPUT)
read_corners {ss ff tt}
read_tree_constraints constraints/vsr_slice.sdc

# Fill
# Plain filler cells only: decaps placed after routing can break spacing
# to the wires above them.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement -verbose

# Final views
# The database and the DEF are written before extraction, which drops
# the router's patches.
set base [file rootname $::env(CHECKPOINT)]
write_db      $::env(CHECKPOINT)
write_def     $base.def
write_verilog $base.v

# Extraction
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $base.spef
foreach corner {ss ff tt} {
    read_spef -corner $corner $base.spef
}

# Reports
lassign [cell_figures] cells cell_area utilization
set fillers 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} {
        incr fillers
    }
}
set report [open $::env(REPORTS)/finish.rpt w]
puts $report [format "%-28s %10d" "placed cells" $cells]
puts $report [format "%-28s %10.1f um2" "cell area" $cell_area]
puts $report [format "%-28s %10.1f %%" "utilization" $utilization]
puts $report [format "%-28s %10d" "filler cells" $fillers]
foreach corner {ss tt ff} {
    puts $report [format "%-28s %10.1f ps" "worst setup slack, $corner" [worst_slack -max -corner $corner]]
}
puts $report [format "%-28s %10.1f ps" "total negative slack, ss" [total_negative_slack -max -corner ss]]
foreach corner {ss tt ff} {
    puts $report [format "%-28s %10.1f ps" "worst hold slack, $corner" [worst_slack -min -corner $corner]]
}
close $report
file delete -force $::env(REPORTS)/finish_clock.rpt
foreach corner {ss tt ff} {
    report_clock_skew -corner $corner -digits 1 >> $::env(REPORTS)/finish_clock.rpt
    report_clock_latency -corner $corner -digits 1 >> $::env(REPORTS)/finish_clock.rpt
}
report_checks -path_delay max -corner ss -group_path_count 10 -sort_by_slack -format full -fields {slew cap fanout} -digits 1 > $::env(REPORTS)/finish_paths.rpt
report_checks -path_delay min -corner ff -group_path_count 10 -sort_by_slack -format full -fields {slew cap fanout} -digits 1 > $::env(REPORTS)/finish_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $::env(REPORTS)/finish_electrical.rpt
