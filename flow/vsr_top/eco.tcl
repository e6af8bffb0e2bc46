# =====================================================================
# eco.tcl : ECO 2 on the routed base top
# =====================================================================

source [file dirname [info script]]/corners.tcl
source flow/eco/eco.tcl

read_top_design $::env(INPUT)
read_top_corners $report_corners
read_top_constraints $func_sdc

# Layers as in the base's routing stage
set_routing_layers -signal $signal_layer_low-$signal_layer_high -clock M4-$signal_layer_high
set_dont_use $layout_dont_use
foreach {layer adjustment} $route_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

set block [ord::get_db_block]

# Fill goes, so that new cells find free sites; the finish stage puts
# it back. The decoupling cells stay where the base has them.
lassign [eco_remove_fill] fill_removed decaps_before
set base_cells [eco_cell_count]

# The change, inside one session of incremental global routing
global_route -start_incremental
set change [eco_apply eco2 $::env(CHANGE) clk_core]
set new_cells [dict get $change new_cells]
eco_seed_places $new_cells
eco_legalize $new_cells
global_route -end_incremental -congestion_report_file $::env(REPORTS)/congestion.rpt

# Repair of the new logic on its global routes, base cells kept
estimate_parasitics -global_routing
set setup_global [worst_slack -max -scene ss]
set hold_global  [worst_slack -min -scene ff]
global_route -start_incremental
# Pins keep their logic and gates are not copied, so that the repair
# adds few cells; hold is repaired only where it fails.
set ::eco_hold_corner    {-scene ff}
set ::eco_repair_options {-skip_pin_swap -skip_gate_cloning}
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
set setup_repaired [worst_slack -max -scene ss]
set hold_repaired  [worst_slack -min -scene ff]

# Detailed routing as in the base's routing stage; it goes on from the
# wires that the change left.
detailed_route -output_drc $::env(REPORTS)/route_drc.rpt

# The base's decoupling cells are all kept.
if {[eco_decap_count] != $decaps_before} {
    error "eco: [eco_decap_count] decap cells left of the base's $decaps_before"
}

# Checkpoint
write_db $::env(CHECKPOINT)

set violations 0
set notch 0
if {[file exists $::env(REPORTS)/route_drc.rpt]} {
    set source [open $::env(REPORTS)/route_drc.rpt]
    set text [read $source]
    close $source
    set violations [regexp -all -line {violation type} $text]
    set notch [regexp -all -line {srcs: .*obstruction:} $text]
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
puts $report [format "%-32s %10d" "  of them at the notch pins" $notch]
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
