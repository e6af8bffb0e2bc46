# =====================================================================
# cts.tcl : slice clock tree and timing repair after it
# =====================================================================

source flow/platform.tcl
source flow/session.tcl
source flow/spares.tcl
source flow/scan.tcl
source flow/memory_clock.tcl
source flow/decap.tcl
source flow/gating.tcl
read_db $::env(INPUT)
read_corners {ss ff}
read_sdc constraints/vsr_slice.sdc

# Layers and cells
set_routing_layers -signal M2-M5 -clock M2-M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFF* DHL* DLL*}

# Clock wires
# The platform prices clock wires at 51 ohm/um; the tree runs on M5,
# which has 19.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Memory clock pins
# Each memory clock pin gets a buffer of its own behind its wrapper's
# clock gate, before the tree is built.
set block         [ord::get_db_block]
set memory_pins   {fakeram_256x128 {clk} fakeram7_128x64 {clk} fakeregfile_64x64 {rclk wclk} fakeregfile_128x64 {rclk wclk}}
set memory_leaves [memory_gate_buffers $memory_pins BUFx8_ASAP7_75t_L 2.0]

# Tree
# Buffers only, no inverters, so that no leaf is inverted. The skew
# bound keeps the registers at the ports near the mean arrival, which
# the port budgets count from. The slew aim at the slow corner leaves
# room under the 60 ps that clock pins may see at the typical one.
set_max_transition -clock_path 55 [get_clocks clk_core]
set cells_before [llength [$block getInsts]]
clock_tree_synthesis \
    -root_buf  BUFx16f_ASAP7_75t_L \
    -buf_list  {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -max_skew  25 \
    -apply_ndr none
set tree_cells [expr {[llength [$block getInsts]] - $cells_before}]
set memory_moves [memory_gates_up [lsort -unique [lmap entry $memory_leaves {lindex $entry 2}]]]

# Constraints behind the tree
# The port budgets count from the tree's mean arrival, which the SDC
# takes once the tree is built.
read_tree_constraints constraints/vsr_slice.sdc
estimate_parasitics -placement

# Scan chains in the order of the clock tree (flow/scan.tcl), before
# any hold repair, so that no scan hop needs a buffer that a longer hop
# to a flop on the same branch of the tree makes needless.
set scan_hold_before [scan_hold_violations 0]
lassign [scan_order_by_tree clk_core $::env(REPORTS)/scan_chains.txt] scan_flops scan_unreached scan_wire_before scan_wire_after
estimate_parasitics -placement
set scan_hold_after [scan_hold_violations 0]

set setup_tree [worst_slack -max -corner ss]
set hold_tree  [worst_slack -min -corner ff]

# Timing repair
# The constraints' 10 ps hold uncertainty is the margin against the
# clock. The repair's own hold margin covers only the measured step from
# the flow's analysis to sign-off's (run record 'Hold repair at its
# cause'): at release 1.0 the route stage's repair left +8.2 ps at FF and
# sign-off found +7.0 ps, at the top +9.9 and +8.1 ps; in the first
# layouts of release 1.1 extraction took up to 2.4 ps from the slack on
# the global routes. So 3 ps. Ends that meet that margin get no padding
# (-hold_missed_only): without it the repair keeps slack in hand at ends
# that already meet hold, and at the top it put 1,638 buffers on the 5
# ends that missed.
set cells_before [llength [$block getInsts]]
repair_timing -setup -setup_margin 15
set setup_cells [expr {[llength [$block getInsts]] - $cells_before}]
set cells_before [llength [$block getInsts]]
repair_timing -hold -hold_margin 3 -hold_missed_only
set hold_cells [expr {[llength [$block getInsts]] - $cells_before}]

# Legalization
# The spare cells keep their free sites beside them.
spare_padding
detailed_placement
check_placement -verbose

# Decoupling capacitance
# In the free sites nearest the clock tree, the flops and the memory
# pins, before routing, and fixed there (flow/decap.tcl). 21.5 pF
# supplies a share of the workload's switching charge per cycle at the
# power aim of release 1.1 (run record 'Decoupling capacitance').
insert_decap_cells 21500 $::env(REPORTS)/decap.rpt
check_placement -verbose
check_decap_cells
estimate_parasitics -placement

# Reports
lassign [report_gate_enables -corner $::env(REPORTS)/cts_gating.rpt] gates gate_setup gate_hold
lassign [cell_figures] cells cell_area utilization
set report [open $::env(REPORTS)/cts.rpt w]
puts $report [format "%-28s %10d" "placed cells" $cells]
puts $report [format "%-28s %10.1f um2" "cell area" $cell_area]
puts $report [format "%-28s %10.1f %%" "utilization" $utilization]
puts $report [format "%-28s %10d" "clock tree cells" $tree_cells]
puts $report [format "%-28s %10d" "setup repair cells" $setup_cells]
puts $report [format "%-28s %10d" "hold repair cells" $hold_cells]
puts $report [format "%-28s %10d" "scan flops reordered" $scan_flops]
puts $report [format "%-28s %10d" "scan flops off the tree" $scan_unreached]
puts $report [format "%-28s %10.0f um" "scan wire, placement order" $scan_wire_before]
puts $report [format "%-28s %10.0f um" "scan wire, tree order" $scan_wire_after]
puts $report [format "%-28s %10d" "scan hops under hold, before" $scan_hold_before]
puts $report [format "%-28s %10d" "scan hops under hold, after" $scan_hold_after]
puts $report [format "%-28s %10.1f ps" "setup slack at tree, ss" $setup_tree]
puts $report [format "%-28s %10.1f ps" "hold slack at tree, ff" $hold_tree]
puts $report [format "%-28s %10.1f ps" "worst setup slack, ss" [worst_slack -max -corner ss]]
puts $report [format "%-28s %10.1f ps" "total negative slack, ss" [total_negative_slack -max -corner ss]]
puts $report [format "%-28s %10.1f ps" "worst hold slack, ff" [worst_slack -min -corner ff]]
puts $report [format "%-28s %10.1f ps" "worst hold slack, ss" [worst_slack -min -corner ss]]
puts $report [format "%-28s %10d" "clock gates" $gates]
puts $report [format "%-28s %10.1f ps" "gate enable setup, ss" $gate_setup]
puts $report [format "%-28s %10.1f ps" "gate enable hold, ff" $gate_hold]
foreach entry $memory_leaves {
    lassign $entry name pin gate
    puts $report [format "%-28s behind %s, with a buffer of its own" "clock of $name/$pin" $gate]
}
foreach entry $memory_moves {
    lassign $entry gate net trunk
    puts $report [format "%-28s from %s up to %s" "gate $gate" $net $trunk]
}
close $report
file delete -force $::env(REPORTS)/cts_clock.rpt
foreach corner {ss ff} {
    report_clock_skew -corner $corner -digits 1 >> $::env(REPORTS)/cts_clock.rpt
    report_clock_latency -corner $corner -digits 1 >> $::env(REPORTS)/cts_clock.rpt
}
report_checks -path_delay max -corner ss -group_path_count 10 -sort_by_slack -format full -fields {slew cap fanout} -digits 1 > $::env(REPORTS)/cts_paths.rpt
report_checks -path_delay min -corner ff -group_path_count 10 -sort_by_slack -format full -fields {slew cap fanout} -digits 1 > $::env(REPORTS)/cts_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $::env(REPORTS)/cts_electrical.rpt

# Checkpoint
write_db $::env(CHECKPOINT)
