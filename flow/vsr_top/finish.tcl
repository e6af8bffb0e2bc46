# =====================================================================
# finish.tcl : top fill, final database, parasitics and timing
# =====================================================================

source [file dirname [info script]]/corners.tcl

read_top_design $::env(INPUT)
read_top_corners $report_corners

set block [ord::get_db_block]
set final [file rootname $::env(CHECKPOINT)]

# Fill
# Filler cells carry only the rails, so they go in after routing.
filler_placement $filler_cells
global_connect
check_placement -verbose

# Checkpoint
# The database and the DEF are written before extraction, which drops
# the router's patches.
write_db      $::env(CHECKPOINT)
write_def     $final.def
write_verilog $final.v

# Parasitics
# ASAP7 has one set of extraction rules, read at every corner.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $final.spef
foreach corner $report_corners {
    read_spef -corner $corner $final.spef
}

# Timing of each mode
set report [open $::env(REPORTS)/final.rpt w]
foreach {mode sdc} [list func $func_sdc shift $shift_sdc] {
    read_top_constraints $sdc
    puts $report "mode $mode"
    report_stage_figures $report
    if {$mode eq "func"} {
        report_clock_figures $report $report_corners
    }
    report_checks -path_delay max -scenes ss -group_path_count 10 -sort_by_slack -format full -fields {slew cap fanout} -digits 1 > $::env(REPORTS)/final_${mode}_setup.rpt
    report_checks -path_delay min -scenes ff -group_path_count 10 -sort_by_slack -format full -fields {slew cap fanout} -digits 1 > $::env(REPORTS)/final_${mode}_hold.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $::env(REPORTS)/final_electrical.rpt
close $report
