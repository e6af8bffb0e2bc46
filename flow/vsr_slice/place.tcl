# =====================================================================
# place.tcl : slice global placement, scan stitching and legalization
# =====================================================================

source flow/platform.tcl
source flow/scan.tcl
source flow/spares.tcl
read_db $::env(INPUT)
read_timing ss
read_sdc constraints/vsr_slice.sdc

# Layers and cells
set_routing_layers -signal M2-M5 -clock M2-M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFF* DHL* DLL*}

# Ports
buffer_ports -buffer_cell BUFx2_ASAP7_75t_L

# Global placement
global_placement -timing_driven -density 0.60
estimate_parasitics -placement
repair_design

# Spare cells
# Spare gates and scan flops beside the skip unit's registers whose
# D-input logic ECO 1 changes: those that a draw-end code steps,
# loads or ends, found by comparing each register's next-state logic
# before and after the change. The run-length decoder already gives
# the reserved code its own kind and is not changed. They are made
# before stitching, so that the spare flops join the chains.
set eco_registers {
    u_skip.slot_pos* u_skip.share_pos* u_skip.share_rest* u_skip.run_*
    u_skip.next_* u_skip.failed* u_skip.end_chunk* u_skip.chunk_visible*
    u_skip.frontier* u_skip.event_* u_skip.base_value* u_skip.cur_*
    u_skip.queue_* u_skip.vis_* u_skip.sts_culled* u_skip.sts_error*
}
spare_cells slice [list $eco_registers]

# Scan chains
# One chain for each scan_in port, at most 1,500 flops each, stitched by
# location, then the new scan wires are repaired like any other.
set chain_count [llength [get_ports scan_in*]]
scan_stitch $chain_count 1500 scan_in scan_out BUFx2_ASAP7_75t_L $::env(REPORTS)/scan_chains.txt

# The port buffers lose the brackets of their ports' names: an instance
# name with bare brackets loses its parasitics between the SPEF and the
# netlist.
foreach port [get_ports {scan_in* scan_out*}] {
    set name [get_full_name $port]
    [[ord::get_db_block] findInst ${name}_buffer] rename [string map {[ _ ] {}} $name]_buffer
}
global_connect
estimate_parasitics -placement
repair_design

# Legalization
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Reports
set block      [ord::get_db_block]
set cell_area  0.0
set macro_area 0.0
set cells      0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![string match TAPCELL* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
set core      [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]

set report [open $::env(REPORTS)/place.rpt w]
puts $report [format "%-28s %10d" "placed cells" $cells]
puts $report [format "%-28s %10.1f um2" "cell area" $cell_area]
puts $report [format "%-28s %10.1f %%" "utilization" [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]
puts $report [format "%-28s %10.1f ps" "worst setup slack" [worst_slack -max]]
puts $report [format "%-28s %10.1f ps" "total negative slack" [total_negative_slack -max]]
puts $report [spare_report_line]
close $report
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full -fields {slew cap fanout} -digits 1 > $::env(REPORTS)/place_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $::env(REPORTS)/place_electrical.rpt

# Checks that stop the flow
# Unconstrained endpoints, constraints that match nothing, misplaced
# macros and unconnected supplies end the stage before its checkpoint.
source flow/checks.tcl
check_placed_design constraints/vsr_slice.sdc $::env(REPORTS)/checks.rpt

# Checkpoint
write_db      $::env(CHECKPOINT)
write_def     [file rootname $::env(CHECKPOINT)].def
write_verilog [file rootname $::env(CHECKPOINT)].v
