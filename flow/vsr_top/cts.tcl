# =====================================================================
# cts.tcl : top clock trees, timing repair and legalization
# =====================================================================

source [file dirname [info script]]/corners.tcl
source flow/scan.tcl
source flow/spares.tcl
source flow/memory_clock.tcl
source flow/decap.tcl
source flow/gating.tcl

read_top_design $::env(INPUT)
read_top_corners $report_corners
read_sdc $func_sdc
set_wire_rc -clock -layer $clock_wire_layer

set block [ord::get_db_block]

# Layers and cells
set_routing_layers -signal $signal_layer_low-$signal_layer_high -clock M4-$signal_layer_high
set_dont_use $layout_dont_use

# Scan port buffers
# Placement names these after their ports, brackets and all, and
# sign-off's timer cannot find such an instance from its parasitics.
foreach inst [$block getInsts] {
    if {[regexp {^(scan_(?:in|out))\[(\d+)\]_buffer$} [$inst getName] -> port bit]} {
        $inst rename ${port}_${bit}_buffer
    }
}

# Test-control ports
# Case analysis keeps buffer_ports off these two, so each gets its
# buffer here, at its pin.
foreach port {scan_en scan_mode} {
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    insert_buffer -net $port -buffer_cell $port_buffer -buffer_name ${port}_buffer -net_name ${port}_buffered \
        -location [list [microns [$box xMin]] [microns [$box yMin]]]
}

# Memory clock pins
# Each memory clock pin gets a buffer of its own behind its wrapper's
# clock gate, before the trees are built.
set memory_leaves [memory_gate_buffers $memory_clock_pins $memory_clock_buffer $macro_halo]
foreach entry $memory_leaves {
    puts "clock of [lindex $entry 0]/[lindex $entry 1] behind [lindex $entry 2], with a buffer of its own"
}

# Trees
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -max_skew $clock_max_skew -max_slew $clock_max_slew
foreach entry [memory_gates_up [lsort -unique [lmap entry $memory_leaves {lindex $entry 2}]]] {
    puts "gate [lindex $entry 0] from [lindex $entry 1] up to [lindex $entry 2]"
}

# Constraints of the built tree
read_top_constraints $func_sdc
estimate_parasitics -placement

# Scan chains in the order of the clock trees (flow/scan.tcl), before
# any hold repair, so that no scan hop needs a buffer that a longer hop
# to a flop on the same branch of a tree makes needless.
set scan_hold_before [scan_hold_violations 0]
lassign [scan_order_by_tree {clk_core clk_reg} $::env(REPORTS)/scan_chains.txt] scan_flops scan_unreached scan_wire_before scan_wire_after
estimate_parasitics -placement
set scan_hold_after [scan_hold_violations 0]

set report [open $::env(REPORTS)/cts.rpt w]
puts $report "after the tree"
report_clock_figures $report $report_corners

# Repairs
repair_design
repair_timing -setup -setup_margin $setup_margin
set before_hold [llength [$block getInsts]]
repair_timing -hold -hold_margin $hold_margin -hold_missed_only
set hold_buffers [expr {[llength [$block getInsts]] - $before_hold}]

# Legalization
# The spare cells keep their free sites beside them.
spare_padding
detailed_placement
optimize_mirroring
check_placement -verbose

# Decoupling capacitance, in the free sites nearest the clock trees, the
# flops and the memory pins, fixed before routing (flow/decap.tcl).
insert_decap_cells $decap_target_ff $::env(REPORTS)/decap.rpt
check_placement -verbose
check_decap_cells
estimate_parasitics -placement

# Reports
puts $report "\nafter repair and legalization"
report_stage_figures $report
puts $report [format "%-28s %10d" "hold buffers" $hold_buffers]
lassign [report_gate_enables -scenes $::env(REPORTS)/cts_gating.rpt] gates gate_setup gate_hold
puts $report [format "%-28s %10d" "clock gates" $gates]
puts $report [format "%-28s %10.1f ps" "gate enable setup, ss" $gate_setup]
puts $report [format "%-28s %10.1f ps" "gate enable hold, ff" $gate_hold]
puts $report [format "%-28s %10d" "scan flops reordered" $scan_flops]
puts $report [format "%-28s %10d" "scan flops off the trees" $scan_unreached]
puts $report [format "%-28s %10.0f um" "scan wire, placement order" $scan_wire_before]
puts $report [format "%-28s %10.0f um" "scan wire, tree order" $scan_wire_after]
puts $report [format "%-28s %10d" "scan hops under hold, before" $scan_hold_before]
puts $report [format "%-28s %10d" "scan hops under hold, after" $scan_hold_after]
report_clock_figures $report $report_corners
close $report
report_checks -path_delay max -scenes ss -group_path_count 10 -sort_by_slack -format full -fields {slew cap fanout} -digits 1 > $::env(REPORTS)/cts_setup.rpt
report_checks -path_delay min -scenes ff -group_path_count 10 -sort_by_slack -format full -fields {slew cap fanout} -digits 1 > $::env(REPORTS)/cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $::env(REPORTS)/cts_electrical.rpt

# Checkpoint
write_db      $::env(CHECKPOINT)
write_def     [file rootname $::env(CHECKPOINT)].def
write_verilog [file rootname $::env(CHECKPOINT)].v
