# =====================================================================
# route.tcl : slice global routing, repair and detailed routing
# =====================================================================

source flow/platform.tcl
source flow/session.tcl
source flow/spares.tcl
read_db $::env(INPUT)
read_corners {ss ff}
read_tree_constraints constraints/vsr_slice.sdc

# Layers and cells
# Signals and clocks stay on M2 to M5; M6 and up belong to the top.
set_routing_layers -signal M2-M5 -clock M2-M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFF* DHL* DLL*}
set_global_routing_layer_adjustment M2-M5 0.25

# Global routing
set block [ord::get_db_block]
global_route -congestion_report_file $::env(REPORTS)/congestion.rpt
estimate_parasitics -global_routing
set setup_global [worst_slack -max -corner ss]
set hold_global  [worst_slack -min -corner ff]

# Repair on global routes
set cells_before [llength [$block getInsts]]
repair_design
repair_timing -setup -setup_margin 10
# The hold margin covers the measured step to sign-off (cts.tcl).
repair_timing -hold -hold_margin 3 -hold_missed_only
set repair_cells [expr {[llength [$block getInsts]] - $cells_before}]

# Legalization of the repairs, and their routes
global_route -start_incremental
# The spare cells keep their free sites beside them.
spare_padding
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS)/congestion_repair.rpt
estimate_parasitics -global_routing
set setup_repaired [worst_slack -max -corner ss]
set hold_repaired  [worst_slack -min -corner ff]

# Detailed routing
detailed_route \
    -output_drc           $::env(REPORTS)/route_drc.rpt \
    -bottom_routing_layer M2 \
    -top_routing_layer    M5 \
    -verbose              1

# Checkpoint
# Written before extraction, which drops the router's patches.
write_db $::env(CHECKPOINT)

# Figures
set violations 0
if {[file exists $::env(REPORTS)/route_drc.rpt]} {
    set source [open $::env(REPORTS)/route_drc.rpt]
    set violations [regexp -all -line {^\s*violation type} [read $source]]
    close $source
}
set wire_length 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set wire_length [expr {$wire_length + [$wire getLength]}]
    }
}

# Extraction
# The timer takes the extracted values from a SPEF, once for each corner.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(REPORTS)/vsr_slice.spef
foreach corner {ss ff} {
    read_spef -corner $corner $::env(REPORTS)/vsr_slice.spef
}

# Reports
lassign [cell_figures] cells cell_area utilization
set report [open $::env(REPORTS)/route.rpt w]
puts $report [format "%-32s %10d" "placed cells" $cells]
puts $report [format "%-32s %10.1f um2" "cell area" $cell_area]
puts $report [format "%-32s %10.1f %%" "utilization" $utilization]
puts $report [format "%-32s %10d" "repair cells at global route" $repair_cells]
puts $report [format "%-32s %10.1f ps" "setup slack at global route, ss" $setup_global]
puts $report [format "%-32s %10.1f ps" "hold slack at global route, ff" $hold_global]
puts $report [format "%-32s %10.1f ps" "setup slack repaired, ss" $setup_repaired]
puts $report [format "%-32s %10.1f ps" "hold slack repaired, ff" $hold_repaired]
puts $report [format "%-32s %10d" "router violations" $violations]
puts $report [format "%-32s %10.0f um" "signal wire length" [microns $wire_length]]
puts $report [format "%-32s %10.1f ps" "worst setup slack, ss" [worst_slack -max -corner ss]]
puts $report [format "%-32s %10.1f ps" "total negative slack, ss" [total_negative_slack -max -corner ss]]
puts $report [format "%-32s %10.1f ps" "worst hold slack, ff" [worst_slack -min -corner ff]]
puts $report [format "%-32s %10.1f ps" "worst hold slack, ss" [worst_slack -min -corner ss]]
close $report
file delete -force $::env(REPORTS)/route_clock.rpt
foreach corner {ss ff} {
    report_clock_skew -corner $corner -digits 1 >> $::env(REPORTS)/route_clock.rpt
    report_clock_latency -corner $corner -digits 1 >> $::env(REPORTS)/route_clock.rpt
}
report_checks -path_delay max -corner ss -group_path_count 10 -sort_by_slack -format full -fields {slew cap fanout} -digits 1 > $::env(REPORTS)/route_paths.rpt
report_checks -path_delay min -corner ff -group_path_count 10 -sort_by_slack -format full -fields {slew cap fanout} -digits 1 > $::env(REPORTS)/route_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $::env(REPORTS)/route_electrical.rpt
