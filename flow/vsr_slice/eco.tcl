# =====================================================================
# eco.tcl : ECO 1 on the routed base slice
# =====================================================================

source flow/platform.tcl
source flow/session.tcl
source flow/eco/eco.tcl
read_db $::env(INPUT)
read_corners {ss ff}
read_tree_constraints constraints/vsr_slice.sdc

# Layers as in the base's routing stage
set_routing_layers -signal M2-M5 -clock M2-M5
set_global_routing_layer_adjustment M2-M5 0.25

set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]

# Fill goes, so that new cells find free sites; the finish stage puts
# it back. The decoupling cells stay where the base has them.
lassign [eco_remove_fill] fill_removed decaps_before
set base_cells [eco_cell_count]

# The change, inside one session of incremental global routing
global_route -start_incremental
set change [eco_apply eco1 $::env(CHANGE) clk_core]
set new_cells [dict get $change new_cells]
eco_seed_places $new_cells
eco_legalize $new_cells
global_route -end_incremental -congestion_report_file $::env(REPORTS)/congestion.rpt

# Repair of the new logic on its global routes, base cells kept
estimate_parasitics -global_routing
set setup_global [worst_slack -max -corner ss]
set hold_global  [worst_slack -min -corner ff]
global_route -start_incremental
# Pins keep their logic and gates are not copied, so that the repair
# adds few cells; hold is repaired only where it fails. The copied
# cones hold a ripple carry chain of full adders, on which buffering
# and sizing alone stopped 17 ps short at their default price of area:
# the new cells' logic may be rebuilt (-remap; the base's cells stay
# under dont_touch), and slack is bought at a higher price of area.
set ::eco_hold_corner    {-corner ff}
set ::eco_repair_options {-skip_pin_swap -skip_gate_cloning -remap}
set_opt_config -area_per_period 20
set repair [eco_repair $new_cells 0 -0.1]
set new_cells    [dict get $repair new_cells]
set repair_cells [dict get $repair added]
set resized      [dict get $repair resized]
set removed_names [concat [dict get $change removed] [dict get $repair removed]]
# Resized base cells may move where their new size needs room.
eco_legalize [concat $new_cells $resized]
set moved [eco_moved [dict get $change places]]
set cleared [eco_clear_wires]
set touched [dict size $::eco_touched]
global_route -end_incremental -congestion_report_file $::env(REPORTS)/congestion_repair.rpt
estimate_parasitics -global_routing
set setup_repaired [worst_slack -max -corner ss]
set hold_repaired  [worst_slack -min -corner ff]

# Detailed routing as in the base's routing stage; it goes on from the
# wires that the change left.
detailed_route \
    -output_drc           $::env(REPORTS)/route_drc.rpt \
    -bottom_routing_layer M2 \
    -top_routing_layer    M5 \
    -verbose              1

# The base's decoupling cells are all kept.
if {[eco_decap_count] != $decaps_before} {
    error "eco: [eco_decap_count] decap cells left of the base's $decaps_before"
}

# Checkpoint
# Written before extraction, which drops the router's patches.
write_db $::env(CHECKPOINT)

set violations 0
if {[file exists $::env(REPORTS)/route_drc.rpt]} {
    set source [open $::env(REPORTS)/route_drc.rpt]
    set violations [regexp -all -line {^\s*violation type} [read $source]]
    close $source
}

# Extraction and timing
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(REPORTS)/vsr_slice.spef
foreach corner {ss ff} {
    read_spef -corner $corner $::env(REPORTS)/vsr_slice.spef
}

# Reports
# Cells added are the new cells; spares that take new logic were in
# the base and count as neither added nor moved.
set added [llength $new_cells]
set removed [llength $removed_names]
set report [open $::env(REPORTS)/eco.rpt w]
puts $report [format "%-32s %10d" "base cells" $base_cells]
puts $report [format "%-32s %10d" "cells added" $added]
puts $report [format "%-32s %10.2f %%" "cells added, share" [expr {100.0 * $added / $base_cells}]]
puts $report [format "%-32s %10d" "cells moved" [llength $moved]]
puts $report [format "%-32s %10.2f %%" "cells moved, share" [expr {100.0 * [llength $moved] / $base_cells}]]
puts $report [format "%-32s %10d" "cells added by repair" [llength $repair_cells]]
puts $report [format "%-32s %10d" "base cells resized" [llength $resized]]
puts $report [format "%-32s %10d" "cells removed" $removed]
puts $report [format "%-32s %10d" "spares used" [llength [dict get $change used_spares]]]
puts $report [format "%-32s %10d" "decap cells in the base" $decaps_before]
puts $report [format "%-32s %10d" "decap cells kept" [eco_decap_count]]
puts $report [format "%-32s %10d" "cells" [eco_cell_count]]
puts $report [format "%-32s %10d" "nets touched" $touched]
puts $report [format "%-32s %10d" "wires cleared" $cleared]
puts $report [format "%-32s %10.1f ps" "setup slack at global route, ss" $setup_global]
puts $report [format "%-32s %10.1f ps" "hold slack at global route, ff" $hold_global]
puts $report [format "%-32s %10.1f ps" "setup slack repaired, ss" $setup_repaired]
puts $report [format "%-32s %10.1f ps" "hold slack repaired, ff" $hold_repaired]
puts $report [format "%-32s %10d" "router violations" $violations]
puts $report [format "%-32s %10.1f ps" "worst setup slack, ss" [worst_slack -max -corner ss]]
puts $report [format "%-32s %10.1f ps" "total negative slack, ss" [total_negative_slack -max -corner ss]]
puts $report [format "%-32s %10.1f ps" "worst hold slack, ff" [worst_slack -min -corner ff]]
puts $report [format "%-32s %10.1f ps" "worst hold slack, ss" [worst_slack -min -corner ss]]
close $report
set listing [open $::env(REPORTS)/eco_cells.rpt w]
foreach inst $new_cells {
    puts $listing "added [$inst getName] [[$inst getMaster] getName]"
}
foreach line [dict get $change used_spares] {
    puts $listing "spare $line"
}
foreach name $removed_names {
    puts $listing "removed $name"
}
foreach inst $resized {
    puts $listing "resized [$inst getName] [[$inst getMaster] getName]"
}
foreach name $moved {
    puts $listing "moved $name"
}
close $listing
report_checks -path_delay max -corner ss -group_path_count 10 -sort_by_slack -format full -fields {slew cap fanout} -digits 1 > $::env(REPORTS)/eco_paths.rpt
report_checks -path_delay min -corner ff -group_path_count 10 -sort_by_slack -format full -fields {slew cap fanout} -digits 1 > $::env(REPORTS)/eco_hold_paths.rpt
