# =====================================================================
# spares.tcl : spare gates and flops for functional ECOs
# =====================================================================

# Each level keeps spare gates and scan flops beside the registers whose
# D-input logic its functional ECO changes (plan, section 17): the skip
# unit in the slice, the register block's read data and the merge's
# occupancy registers at the top. A metal-only change can then rewire
# them without moving other cells, and the free sites kept beside them
# take any new cells with little displacement.
#
# The spares are made after global placement, once the logic that they
# serve has a place, and before scan stitching, so that the spare flops
# join the chains as other flops do. Their names are spare_<kind>_<n>,
# spare_flop_<n> and spare_tie_<n>; the top's spare request entry in the
# L2 port already has registers named spare_addr, spare_tag and
# spare_valid, so spares are told apart by these exact forms, never by
# spare_* alone.

# Kinds: four of each, in the LVT library, none of the *xp* or *x1p*
# sizes that the flow's cell list bars.
set spare_gate_kinds {
    inv   INVx1_ASAP7_75t_L
    nand2 NAND2x1_ASAP7_75t_L
    nor2  NOR2x1_ASAP7_75t_L
    and2  AND2x2_ASAP7_75t_L
    or2   OR2x2_ASAP7_75t_L
    aoi22 AOI22x1_ASAP7_75t_L
    oai22 OAI22x1_ASAP7_75t_L
    xor2  XOR2x1_ASAP7_75t_L
}
set spare_gates_per_kind 4
set spare_flop_count     4
# The scan flop that flow/scan.tcl substitutes for DFFHQNx1.
set spare_flop_master    SDFHx1_ASAP7_75t_L
set spare_tie_master     TIELOx1_ASAP7_75t_L
# One tie cell for every two spare gates, and for every two spare flops,
# keeps each tie net to six input pins at most.
set spare_gates_per_tie  2
set spare_flops_per_tie  2
# Sites kept free on each side of every spare at legalization.
set spare_padding_sites  2
# Spares start on a grid around the centroid, three rows apart, and
# legalization moves them to the nearest free sites with their padding.
set spare_grid_columns   6
set spare_grid_pitch_x   1.62
set spare_grid_pitch_y   0.81
# Side of the square, centred on the spares, in which free sites are
# counted.
set spare_box_side       10.0

proc spare_instance {name} {
    return [regexp {^spare_(inv|nand2|nor2|and2|or2|aoi22|oai22|xor2|flop|tie)_\d+$} $name]
}

proc spare_instances {} {
    set spares {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[spare_instance [$inst getName]]} {
            lappend spares $inst
        }
    }
    return $spares
}

proc spare_centre {insts} {
    set x 0.0
    set y 0.0
    foreach inst $insts {
        set box [$inst getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    return [list [expr {round($x / [llength $insts])}] [expr {round($y / [llength $insts])}]]
}

# The net that drives a spare flop's scan enable: that of the scan flop
# nearest to the centre, which the repairs have already put on a leaf of
# the scan_en tree. It must lead back to the scan_en port through
# buffers and an even number of inverters.
proc spare_scan_enable_net {x y} {
    set nearest  ""
    set distance 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]] || [spare_instance [$inst getName]]} {
            continue
        }
        set box [$inst getBBox]
        set length [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        if {$nearest eq "" || $length < $distance} {
            set nearest  $inst
            set distance $length
        }
    }
    if {$nearest eq ""} {
        error "spare flops: no scan flop to take the scan enable from"
    }
    set net [[$nearest findITerm SE] getNet]
    set trace $net
    set inversions 0
    while {[lsearch -exact [lmap bterm [$trace getBTerms] {$bterm getName}] scan_en] < 0} {
        set driver [$trace getFirstOutput]
        if {$driver eq "NULL"} {
            error "spare flops: the scan enable of [$nearest getName] has no driver on [$trace getName]"
        }
        set master [[[$driver getInst] getMaster] getName]
        if {[string match INV* $master]} {
            incr inversions
        } elseif {![string match BUF* $master]} {
            error "spare flops: the scan enable of [$nearest getName] passes $master"
        }
        set trace [[[$driver getInst] findITerm A] getNet]
    }
    if {$inversions % 2} {
        error "spare flops: the scan enable of [$nearest getName] is inverted"
    }
    return $net
}

proc spare_place {inst x y} {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

proc spare_tie {index} {
    set block [ord::get_db_block]
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster $::spare_tie_master] spare_tie_$index]
    set net [odb::dbNet_create $block spare_tie_${index}_low]
    [$tie findITerm L] connect $net
    return [list $tie $net]
}

# spare_cells LEVEL GROUPS: spares for the level. GROUPS is a list of
# groups, each a list of glob patterns of instance names; the spares
# are dealt to the groups in turn, kind by kind, and each group's share
# is centred on the centroid of the instances that its patterns match.
# Gate inputs and flop data inputs are tied low, gate outputs are left
# open. The flops take the ungated clk_core port net, so the clock tree
# takes them as ordinary sinks, and the scan enable; the stitcher then
# gives them their scan input and output.
proc spare_cells {level groups} {
    set block [ord::get_db_block]
    set db    [ord::get_db]

    # Centroid of the logic that each group serves
    set centres {}
    foreach patterns $groups {
        set served {}
        foreach inst [$block getInsts] {
            foreach pattern $patterns {
                if {[string match $pattern [$inst getName]]} {
                    lappend served $inst
                    break
                }
            }
        }
        if {[llength $served] == 0} {
            error "spare cells of $level: no instance matches $patterns"
        }
        lappend centres [list {*}[spare_centre $served] [llength $served]]
    }
    set group_count [llength $groups]

    set clock_port [$block findBTerm clk_core]
    if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
        error "spare cells of $level: no clk_core port net"
    }
    set clock_net [$clock_port getNet]

    # Gates, interleaved by kind so that each tie serves a mix of them,
    # each group of gates after its tie cell in placement order.
    set gates {}
    for {set n 0} {$n < $::spare_gates_per_kind} {incr n} {
        foreach {kind master} $::spare_gate_kinds {
            lappend gates [list spare_${kind}_$n $master [expr {$n % $group_count}]]
        }
    }
    set orders    [lrepeat $group_count {}]
    set counts    [lrepeat $group_count 0]
    set tie_nets  {}
    set tie_index 0
    set group_tie [lrepeat $group_count ""]
    foreach entry $gates {
        lassign $entry name master_name group
        if {[lindex $counts $group] % $::spare_gates_per_tie == 0} {
            lassign [spare_tie $tie_index] tie tie_net
            lset orders $group [concat [lindex $orders $group] [list $tie]]
            lset group_tie $group $tie_net
            lappend tie_nets $tie_net
            incr tie_index
        }
        set tie_net [lindex $group_tie $group]
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "spare cells of $level: no master $master_name"
        }
        set gate [odb::dbInst_create $block $master $name]
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
                [$gate findITerm [$mterm getName]] connect $tie_net
            }
        }
        lset orders $group [concat [lindex $orders $group] [list $gate]]
        lset counts $group [expr {[lindex $counts $group] + 1}]
    }

    # Flops, with tie cells for their data inputs, and the scan enable
    # of the scan flop nearest to their group's centre
    set flop_master [$db findMaster $::spare_flop_master]
    set flop_counts [lrepeat $group_count 0]
    for {set n 0} {$n < $::spare_flop_count} {incr n} {
        set group [expr {$n % $group_count}]
        if {[lindex $flop_counts $group] % $::spare_flops_per_tie == 0} {
            lassign [spare_tie $tie_index] tie tie_net
            lset orders $group [concat [lindex $orders $group] [list $tie]]
            lset group_tie $group $tie_net
            lappend tie_nets $tie_net
            incr tie_index
        }
        lassign [lindex $centres $group] centre_x centre_y
        set flop [odb::dbInst_create $block $flop_master spare_flop_$n]
        [$flop findITerm CLK] connect $clock_net
        [$flop findITerm D]   connect [lindex $group_tie $group]
        [$flop findITerm SE]  connect [spare_scan_enable_net $centre_x $centre_y]
        lset orders $group [concat [lindex $orders $group] [list $flop]]
        lset flop_counts $group [expr {[lindex $flop_counts $group] + 1}]
    }

    # Starting grid around each group's centroid
    set pitch_x [ord::microns_to_dbu $::spare_grid_pitch_x]
    set pitch_y [ord::microns_to_dbu $::spare_grid_pitch_y]
    set ::spare_groups {}
    foreach order $orders centre $centres {
        lassign $centre centre_x centre_y
        set rows   [expr {int(ceil([llength $order] / double($::spare_grid_columns)))}]
        set left   [expr {$centre_x - $pitch_x * $::spare_grid_columns / 2}]
        set bottom [expr {$centre_y - $pitch_y * $rows / 2}]
        set index 0
        foreach inst $order {
            set column [expr {$index % $::spare_grid_columns}]
            set row    [expr {$index / $::spare_grid_columns}]
            spare_place $inst [expr {$left + $column * $pitch_x}] [expr {$bottom + $row * $pitch_y}]
            incr index
        }
        lappend ::spare_groups [lmap inst $order {$inst getName}]
    }

    # The layout tool's repairs resize, remove and rebuild cells made by
    # hand, and buffer or merge tie cells, so the gates, the ties and
    # their nets are kept under dont_touch. The flops stay free: the clock
    # tree builder stops on a sink under dont_touch, and the repairs may
    # size them as any other flop.
    set kept {}
    foreach order $orders {
        foreach inst $order {
            if {![string match SDFH* [[$inst getMaster] getName]]} {
                lappend kept [$inst getName]
            }
        }
    }
    set_dont_touch $kept
    set_dont_touch [lmap net $tie_nets {$net getName}]
    spare_padding

    foreach order $orders centre $centres {
        lassign $centre centre_x centre_y served
        puts [format "spare cells of %s: %d cells around (%.2f, %.2f) um, centroid of %d instances" \
            $level [llength $order] [microns $centre_x] [microns $centre_y] $served]
    }
}

# Padding keeps free sites beside every spare in each legalization.
# Each stage that legalizes sets it again, so that the cells of later
# repairs do not take those sites.
proc spare_padding {} {
    set names [lmap inst [spare_instances] {$inst getName}]
    if {[llength $names] > 0} {
        set_placement_padding -instances [get_cells $names] \
            -left $::spare_padding_sites -right $::spare_padding_sites
    }
}

# Spare gates, spare flops and free sites (those under no cell but
# fill) in the square of spare_box_side centred on the centroid of the
# given spares, all of them by default.
proc spare_figures {{spares {}}} {
    set block  [ord::get_db_block]
    if {[llength $spares] == 0} {
        set spares [spare_instances]
    }
    set gates  0
    set flops  0
    foreach inst $spares {
        set name [$inst getName]
        if {[string match spare_flop_* $name]} {
            incr flops
        } elseif {![string match spare_tie_* $name]} {
            incr gates
        }
    }
    if {[llength $spares] == 0} {
        return [list 0 0 0 0.0 0.0]
    }
    lassign [spare_centre $spares] x y
    set half [ord::microns_to_dbu [expr {$::spare_box_side / 2.0}]]
    set box  [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]

    # Row area in the square, less the area of the cells in it
    set site_area 0
    set row_area  0
    foreach row [$block getRows] {
        set site [$row getSite]
        set site_area [expr {[$site getWidth] * [$site getHeight]}]
        set row_area  [expr {$row_area + [spare_overlap [$row getBBox] $box]}]
    }
    set cell_area 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [[$inst getMaster] isFiller]} {
            continue
        }
        set cell_area [expr {$cell_area + [spare_overlap [$inst getBBox] $box]}]
    }
    set free [expr {$site_area > 0 ? ($row_area - $cell_area) / $site_area : 0}]
    return [list $gates $flops $free [microns $x] [microns $y]]
}

proc spare_overlap {rect box} {
    lassign $box x0 y0 x1 y1
    set dx [expr {min([$rect xMax], $x1) - max([$rect xMin], $x0)}]
    set dy [expr {min([$rect yMax], $y1) - max([$rect yMin], $y0)}]
    if {$dx <= 0 || $dy <= 0} {
        return 0
    }
    return [expr {wide($dx) * $dy}]
}

# The lines for a stage's placement report, one for each group of
# spares made in this session, else one for all of them.
proc spare_report_line {} {
    set block [ord::get_db_block]
    set groups {}
    if {[info exists ::spare_groups]} {
        foreach names $::spare_groups {
            lappend groups [lmap name $names {$block findInst $name}]
        }
    } else {
        lappend groups [spare_instances]
    }
    set lines {}
    foreach spares $groups {
        lassign [spare_figures $spares] gates flops free x y
        lappend lines [format "%-28s %d gates, %d flops, %d free sites in the %.0f um square at (%.1f, %.1f) um" \
            "spare cells" $gates $flops $free $::spare_box_side $x $y]
    }
    return [join $lines \n]
}
