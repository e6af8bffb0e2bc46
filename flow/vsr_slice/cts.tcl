# =====================================================================
# cts.tcl : slice clock tree and timing repair after it
# =====================================================================

source flow/platform.tcl
source flow/session.tcl
source flow/spares.tcl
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
# The tree builder would give the memories a tree of their own, clocked
# apart from the registers. Their clock pins come off the net before the
# tree and go onto a buffer of their own after it.
set block [ord::get_db_block]
set memory_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[regexp {^[wr]?clk$} [[$iterm getMTerm] getName]]} {
            dict lappend memory_pins $inst [list $iterm [$iterm getNet]]
            $iterm disconnect
        }
    }
}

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

# Leaf nets
# A leaf net is one that drives register clock pins, reached from the
# memories' former net through buffers alone, not through clock gates.
proc leaf_nets {root} {
    set leaves {}
    set pending [list $root]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set registers 0
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master]} {
                set output [$inst findITerm Y]
                if {[$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            } elseif {[string match SDFH* $master] || [string match DFF* $master]} {
                incr registers
            }
        }
        if {$registers > 0} {
            lappend leaves $net
        }
    }
    return $leaves
}

proc net_driver_location {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return [instance_location [$iterm getInst]]
        }
    }
    return {}
}

proc instance_location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc iterm_location {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Memories on the register tree
# Each memory's clock pins take 25 fF apiece, too much for a register
# leaf. A buffer of their own beside the pins hangs on the net that
# drives the nearest leaf buffer, so the memory stands one buffer down
# the tree as the registers of that leaf do.
set memory_buffer [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set halo          [ord::microns_to_dbu 2.0]
set memory_leaves {}
dict for {inst entries} $memory_pins {
    lassign [lindex $entries 0] first_pin root
    lassign [iterm_location $first_pin] pin_x pin_y
    set nearest  ""
    set distance 0
    foreach net [leaf_nets $root] {
        lassign [net_driver_location $net] x y
        set length [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$nearest eq "" || $length < $distance} {
            set nearest  $net
            set distance $length
        }
    }
    set leaf_buffer [[$nearest getFirstOutput] getInst]
    set trunk       [[$leaf_buffer findITerm A] getNet]
    set name        [$inst getName]
    set buffer      [odb::dbInst_create $block $memory_buffer ${name}_clock_buffer]
    set clock_net   [odb::dbNet_create $block ${name}_clock]
    $clock_net setSigType CLOCK
    [$buffer findITerm A] connect $trunk
    [$buffer findITerm Y] connect $clock_net
    foreach entry $entries {
        [lindex $entry 0] connect $clock_net
    }

    # Beside the pin edge, outside the halo; legalization moves it onto a row.
    set box [$inst getBBox]
    if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
        set x [expr {[$box xMin] - $halo - [$memory_buffer getWidth]}]
    } else {
        set x [expr {[$box xMax] + $halo}]
    }
    $buffer setLocation $x $pin_y
    $buffer setPlacementStatus PLACED
    lappend memory_leaves [list $name [$trunk getName] [$leaf_buffer getName] [microns $distance]]
}

# Constraints behind the tree
# The port budgets count from the tree's mean arrival, which the SDC
# takes once the tree is built.
read_tree_constraints constraints/vsr_slice.sdc
estimate_parasitics -placement

set setup_tree [worst_slack -max -corner ss]
set hold_tree  [worst_slack -min -corner ff]

# Timing repair
# The hold margin covers the top's flat timing, which reads hold inside
# a block a few picoseconds worse than the block alone. A wider one
# would pad thousands of scan paths, which meet hold by 5 to 20 ps.
set cells_before [llength [$block getInsts]]
repair_timing -setup -setup_margin 15
set setup_cells [expr {[llength [$block getInsts]] - $cells_before}]
set cells_before [llength [$block getInsts]]
repair_timing -hold -hold_margin 5
set hold_cells [expr {[llength [$block getInsts]] - $cells_before}]

# Legalization
# The spare cells keep their free sites beside them.
spare_padding
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Reports
lassign [cell_figures] cells cell_area utilization
set report [open $::env(REPORTS)/cts.rpt w]
puts $report [format "%-28s %10d" "placed cells" $cells]
puts $report [format "%-28s %10.1f um2" "cell area" $cell_area]
puts $report [format "%-28s %10.1f %%" "utilization" $utilization]
puts $report [format "%-28s %10d" "clock tree cells" $tree_cells]
puts $report [format "%-28s %10d" "setup repair cells" $setup_cells]
puts $report [format "%-28s %10d" "hold repair cells" $hold_cells]
puts $report [format "%-28s %10.1f ps" "setup slack at tree, ss" $setup_tree]
puts $report [format "%-28s %10.1f ps" "hold slack at tree, ff" $hold_tree]
puts $report [format "%-28s %10.1f ps" "worst setup slack, ss" [worst_slack -max -corner ss]]
puts $report [format "%-28s %10.1f ps" "total negative slack, ss" [total_negative_slack -max -corner ss]]
puts $report [format "%-28s %10.1f ps" "worst hold slack, ff" [worst_slack -min -corner ff]]
puts $report [format "%-28s %10.1f ps" "worst hold slack, ss" [worst_slack -min -corner ss]]
foreach entry $memory_leaves {
    lassign $entry name trunk leaf_buffer distance
    puts $report [format "%-28s on %s beside %s, %.1f um from it" "clock of $name" $trunk $leaf_buffer $distance]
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
