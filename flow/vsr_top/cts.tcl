# =====================================================================
# cts.tcl : top clock trees, timing repair and legalization
# =====================================================================

source [file dirname [info script]]/corners.tcl
source flow/scan.tcl
source flow/spares.tcl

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
# The tree builder would put the memories on the slices' macro tree,
# far from their registers' latency, so their clock pins leave the
# net here and join the register tree once it is built.
set memory_pins {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $memory_clock_pins $master_name]} {
        continue
    }
    foreach pin [dict get $memory_clock_pins $master_name] {
        set iterm [$inst findITerm $pin]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        lappend memory_pins [list $iterm [$net getName]]
        $iterm disconnect
    }
}

# Trees
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -max_skew $clock_max_skew -max_slew $clock_max_slew

# The port a clock net comes from through tree buffers alone, or an
# empty string where a gate or another cell stands on the way.
proc clock_source_port {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set source [$driver getInst]
        if {![string match BUF* [[$source getMaster] getName]]} {
            return ""
        }
        set net [[$source findITerm A] getNet]
    }
    return ""
}

# Memories on the register tree
# Each memory gets a clock buffer of its own at its clock pins. The
# buffer is driven by the net that drives the leaf buffer of the nearest
# register whose clock comes from the same port through tree buffers
# alone, so the memory stands one buffer down the tree as that register
# does, without loading its leaf.
set leaf_registers {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm CLK] getNet]
    set port [clock_source_port $net]
    if {$port ne "" && [$net getBTerms] eq ""} {
        dict lappend leaf_registers $port [list {*}[scan_location $inst] $net]
    }
}
set memory_buffer_master [[ord::get_db] findMaster $memory_clock_buffer]
set memory_clock_nets {}
foreach entry $memory_pins {
    lassign $entry iterm port
    set memory [[$iterm getInst] getName]
    set box [$iterm getBBox]
    set x [$box xMin]
    set y [$box yMin]
    if {![dict exists $memory_clock_nets $memory]} {
        set best {}
        set best_distance {}
        foreach candidate [dict get $leaf_registers $port] {
            lassign $candidate register_x register_y net
            set distance [expr {abs($register_x - $x) + abs($register_y - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
        set leaf_buffer [[$best getFirstOutput] getInst]
        set trunk [[$leaf_buffer findITerm A] getNet]
        set buffer [odb::dbInst_create $block $memory_buffer_master ${memory}_clock_buffer]
        set net [odb::dbNet_create $block ${memory}_clock]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $trunk
        [$buffer findITerm Y] connect $net
        $buffer setLocation [expr {$x - [$memory_buffer_master getWidth] - [ord::microns_to_dbu $macro_halo]}] $y
        $buffer setPlacementStatus PLACED
        dict set memory_clock_nets $memory $net
        puts [format "%s clock buffer on %s, beside leaf buffer %s, %.1f um from its register" $memory \
            [$trunk getName] [$leaf_buffer getName] [microns $best_distance]]
    }
    $iterm connect [dict get $memory_clock_nets $memory]
}

# Constraints of the built tree
read_top_constraints $func_sdc
estimate_parasitics -placement

set report [open $::env(REPORTS)/cts.rpt w]
puts $report "after the tree"
report_clock_figures $report $report_corners

# Repairs
repair_design
repair_timing -setup -setup_margin $setup_margin
set before_hold [llength [$block getInsts]]
repair_timing -hold -hold_margin $hold_margin
set hold_buffers [expr {[llength [$block getInsts]] - $before_hold}]

# Legalization
# The spare cells keep their free sites beside them.
spare_padding
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Reports
puts $report "\nafter repair and legalization"
report_stage_figures $report
puts $report [format "%-28s %10d" "hold buffers" $hold_buffers]
report_clock_figures $report $report_corners
close $report
report_checks -path_delay max -scenes ss -group_path_count 10 -sort_by_slack -format full -fields {slew cap fanout} -digits 1 > $::env(REPORTS)/cts_setup.rpt
report_checks -path_delay min -scenes ff -group_path_count 10 -sort_by_slack -format full -fields {slew cap fanout} -digits 1 > $::env(REPORTS)/cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $::env(REPORTS)/cts_electrical.rpt

# Checkpoint
write_db      $::env(CHECKPOINT)
write_def     [file rootname $::env(CHECKPOINT)].def
write_verilog [file rootname $::env(CHECKPOINT)].v
