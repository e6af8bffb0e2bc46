# =====================================================================
# decap.tcl : decoupling capacitance in the free sites of a legalized
#             layout, near the cells that draw the clock edge's charge
# =====================================================================

# A stage script sources this file after flow/spares.tcl and calls
#
#     insert_decap_cells TARGET_FF REPORT ?options?
#
# on a legalized database, before global routing. The decaps are placed
# FIRM, so that a later detailed_placement treats them as fixed and
# neither moves them nor places cells over them; then
# check_decap_cells confirms that every decap stands on a row's site
# grid, in the row's orientation, over no other cell and outside the
# spare cells' padding.
#
# The kit's Liberty files have no DECAP cells, so the figures below
# were measured with ngspice on the kit's extracted netlists at the
# typical corner (0.7 V, 25 C): supply capacitance at 100 MHz and
# leakage power. tests/decap/measure_decap.py makes them again and,
# with --check, compares them with this table. The run record
# 'Decoupling capacitance', section 'Cell capacitance', lists every
# corner.

# Master, capacitance in fF, leakage in nW, largest first.
set decap_cell_figures {
    DECAPx10_ASAP7_75t_L  5.420  0.0236
    DECAPx6_ASAP7_75t_L   3.285  0.0140
    DECAPx4_ASAP7_75t_L   2.215  0.0096
    DECAPx2_ASAP7_75t_L   1.146  0.0070
    DECAPx1_ASAP7_75t_L   0.566  0.0023
}

# Cells whose neighbourhood takes the decaps first: the clock tree (the
# drivers of clock nets, and the clock gates), the flops, and the
# signal pins of the memories.
set decap_flop_patterns   {SDF* DFF* ASYNC_DFF*}
set decap_gate_patterns   {ICG*}
set decap_memory_patterns {fakeram* fakeregfile*}

# Instance names are decap_<n>.
set decap_prefix decap_

proc decap_match {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc decap_instance {name} {
    return [regexp "^${::decap_prefix}\\d+\$" $name]
}

proc decap_instances {} {
    set decaps {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[decap_instance [$inst getName]]} {
            lappend decaps $inst
        }
    }
    return $decaps
}

# Rows as a list of {y height x_start site_width site_count orient}
# sorted by y and x.
proc decap_rows {} {
    set block [ord::get_db_block]
    set rows {}
    foreach row [$block getRows] {
        if {[$row getDirection] ne "HORIZONTAL"} {
            error "decap: row [$row getName] is not horizontal"
        }
        set site    [$row getSite]
        set spacing [$row getSpacing]
        if {$spacing != [$site getWidth]} {
            error "decap: row [$row getName] has a site spacing of $spacing, not the site width [$site getWidth]"
        }
        lassign [$row getOrigin] x y
        lappend rows [list $y [$site getHeight] $x $spacing [$row getSiteCount] [$row getOrient]]
    }
    if {[llength $rows] == 0} {
        error "decap: the block has no rows"
    }
    set rows [lsort -integer -index 2 $rows]
    set rows [lsort -integer -index 0 $rows]
    return $rows
}

# Per row, the occupied spans in DBU: every placed instance, each
# instance's halo, every placement blockage, and the padding that
# spare_padding keeps beside the spare cells.
proc decap_occupied {rows} {
    set block  [ord::get_db_block]
    set bottom [lindex $rows 0 0]
    set pitch  [lindex $rows 0 1]
    set by_y {}
    set index 0
    foreach row $rows {
        lassign $row y height
        if {$height != $pitch || ($y - $bottom) % $pitch != 0} {
            error "decap: rows are not on one pitch of $pitch at y = $y"
        }
        dict lappend by_y $y $index
        incr index
    }
    set spans [lrepeat [llength $rows] {}]

    set rects {}
    set padding [expr {[info exists ::spare_padding_sites] ? $::spare_padding_sites : 0}]
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
            continue
        }
        set box [$inst getBBox]
        set x0 [$box xMin]
        set y0 [$box yMin]
        set x1 [$box xMax]
        set y1 [$box yMax]
        set halo [$inst getHalo]
        if {$halo ne "NULL"} {
            set x0 [expr {$x0 - [$halo xMin]}]
            set y0 [expr {$y0 - [$halo yMin]}]
            set x1 [expr {$x1 + [$halo xMax]}]
            set y1 [expr {$y1 + [$halo yMax]}]
        }
        lappend rects [list $x0 $y0 $x1 $y1 [spare_instance [$inst getName]]]
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend rects [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] 0]
    }

    foreach rect $rects {
        lassign $rect x0 y0 x1 y1 spare
        set first [expr {$bottom + max(0, ($y0 - $bottom) / $pitch) * $pitch}]
        for {set y $first} {$y < $y1} {incr y $pitch} {
            if {$y + $pitch <= $y0 || ![dict exists $by_y $y]} {
                continue
            }
            foreach index [dict get $by_y $y] {
                lassign [lindex $rows $index] - - row_x site_width count
                set row_end [expr {$row_x + $site_width * $count}]
                set left  $x0
                set right $x1
                if {$spare} {
                    set left  [expr {$left - $padding * $site_width}]
                    set right [expr {$right + $padding * $site_width}]
                }
                if {$right <= $row_x || $left >= $row_end} {
                    continue
                }
                lset spans $index [concat [lindex $spans $index] [list [list $left $right]]]
            }
        }
    }
    return $spans
}

# Free runs of sites as {row_index first_site site_count}, from the
# occupied spans of each row; a partly covered site counts as occupied.
proc decap_free_runs {rows spans} {
    set runs {}
    set index 0
    foreach row $rows span_list $spans {
        lassign $row y height row_x site_width count
        set position 0
        foreach span [lsort -integer -index 0 $span_list] {
            lassign $span left right
            set low  [expr {($left - $row_x) / $site_width}]
            if {$left < $row_x} {
                set low 0
            }
            set high [expr {($right - $row_x + $site_width - 1) / $site_width}]
            if {$low > $position} {
                lappend runs [list $index $position [expr {$low - $position}]]
            }
            set position [expr {max($position, min($high, $count))}]
        }
        if {$position < $count} {
            lappend runs [list $index $position [expr {$count - $position}]]
        }
        incr index
    }
    return $runs
}

# Points near which decaps go first, as {x y kind}: the centres of the
# clock tree cells and flops, and of the memories' signal pins.
proc decap_anchors {} {
    set block   [ord::get_db_block]
    set anchors {}
    set clock_cells {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT" && ![[[$iterm getInst] getMaster] isBlock]} {
                dict set clock_cells [[$iterm getInst] getName] 1
            }
        }
    }
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
            continue
        }
        set master [$inst getMaster]
        set name   [$master getName]
        if {[$master isBlock]} {
            if {![decap_match $name $::decap_memory_patterns]} {
                continue
            }
            foreach iterm [$inst getITerms] {
                if {[$iterm getSigType] ni {SIGNAL CLOCK} || [$iterm getNet] eq "NULL"} {
                    continue
                }
                set box [$iterm getBBox]
                lappend anchors [list [expr {([$box xMin] + [$box xMax]) / 2}] \
                    [expr {([$box yMin] + [$box yMax]) / 2}] memory]
            }
            continue
        }
        if {[dict exists $clock_cells [$inst getName]] || [decap_match $name $::decap_gate_patterns]} {
            set kind clock
        } elseif {[decap_match $name $::decap_flop_patterns]} {
            set kind flop
        } else {
            continue
        }
        set box [$inst getBBox]
        lappend anchors [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $kind]
    }
    return $anchors
}

# Manhattan distance from each run's centre to the nearest anchor, in
# DBU. The anchors go into a grid of square bins; a breadth-first pass
# over the bins gives each bin its ring distance to the nearest bin
# with an anchor, and each run's search starts at that ring and stops
# once a further ring cannot hold a nearer anchor. A run with no anchor
# within REACH gets the distance FAR, so that such runs come last.
proc decap_run_distances {rows runs anchors bin reach far} {
    set core [[ord::get_db_block] getCoreArea]
    set columns [expr {[$core xMax] / $bin + 2}]
    set lines   [expr {[$core yMax] / $bin + 2}]
    set grid {}
    set ring_of {}
    set queue {}
    foreach anchor $anchors {
        lassign $anchor x y
        set i [expr {min(max($x / $bin, 0), $columns - 1)}]
        set j [expr {min(max($y / $bin, 0), $lines - 1)}]
        if {![dict exists $grid $i,$j]} {
            dict set ring_of $i,$j 0
            lappend queue [list $i $j]
        }
        dict lappend grid $i,$j [list $x $y]
    }
    set reach_rings [expr {$reach / $bin + 1}]
    set head 0
    while {$head < [llength $queue]} {
        lassign [lindex $queue $head] i j
        incr head
        set ring [expr {[dict get $ring_of $i,$j] + 1}]
        if {$ring > $reach_rings + 1} {
            continue
        }
        foreach {di dj} {-1 -1 -1 0 -1 1 0 -1 0 1 1 -1 1 0 1 1} {
            set ni [expr {$i + $di}]
            set nj [expr {$j + $dj}]
            if {$ni < 0 || $nj < 0 || $ni >= $columns || $nj >= $lines || [dict exists $ring_of $ni,$nj]} {
                continue
            }
            dict set ring_of $ni,$nj $ring
            lappend queue [list $ni $nj]
        }
    }

    set distances {}
    foreach run $runs {
        lassign $run index first count
        lassign [lindex $rows $index] y height row_x site_width
        set x [expr {$row_x + ($first * 2 + $count) * $site_width / 2}]
        set y [expr {$y + $height / 2}]
        set column [expr {$x / $bin}]
        set line   [expr {$y / $bin}]
        if {![dict exists $ring_of $column,$line]} {
            lappend distances $far
            continue
        }
        set best -1
        for {set ring [dict get $ring_of $column,$line]} {$ring <= $reach_rings + 1} {incr ring} {
            if {$best >= 0 && ($ring - 1) * $bin > $best} {
                break
            }
            # The ring's perimeter: its bottom and top lines, then its
            # left and right columns between them.
            set cells {}
            for {set i [expr {$column - $ring}]} {$i <= $column + $ring} {incr i} {
                lappend cells $i,[expr {$line - $ring}]
                if {$ring > 0} {
                    lappend cells $i,[expr {$line + $ring}]
                }
            }
            for {set j [expr {$line - $ring + 1}]} {$j < $line + $ring} {incr j} {
                lappend cells [expr {$column - $ring}],$j [expr {$column + $ring}],$j
            }
            foreach cell $cells {
                if {![dict exists $grid $cell]} {
                    continue
                }
                foreach point [dict get $grid $cell] {
                    lassign $point px py
                    set distance [expr {abs($px - $x) + abs($py - $y)}]
                    if {$best < 0 || $distance < $best} {
                        set best $distance
                    }
                }
            }
        }
        if {$best < 0 || $best > $reach} {
            set best $far
        }
        lappend distances $best
    }
    return $distances
}

# insert_decap_cells TARGET_FF REPORT ?-keep_share S? ?-max_density D?
#     ?-bin MICRONS? ?-reach MICRONS?
#
# Fills the free runs of sites nearest to the clock tree, the flops and
# the memory pins with the largest decaps that fit, until TARGET_FF of
# capacitance is placed, and writes REPORT. Room for the later repairs:
# each run keeps the share S of its sites free (0.5 by default), half
# at each end beside its neighbours, so that every cell keeps free
# sites beside it for sizing and for the buffers that repair inserts
# near it; and no decap is placed once the cells and decaps would
# cover more than the share D of the row area (0.70 by default). Runs
# with no anchor within -reach (20 um) come last, by row and site; the
# anchors' grid has bins of -bin (2.16 um).
# Returns the capacitance placed, in fF.
proc insert_decap_cells {target_ff report args} {
    set options [dict create -keep_share 0.5 -max_density 0.70 -bin 2.16 -reach 20.0]
    foreach {option value} $args {
        if {![dict exists $options $option]} {
            error "insert_decap_cells: unknown option $option"
        }
        dict set options $option $value
    }
    set keep_share  [dict get $options -keep_share]
    set max_density [dict get $options -max_density]
    if {$keep_share < 0 || $keep_share >= 1 || $max_density <= 0 || $max_density > 1} {
        error "insert_decap_cells: -keep_share must lie in \[0, 1) and -max_density in (0, 1]"
    }
    set start [clock milliseconds]
    set db    [ord::get_db]
    set block [ord::get_db_block]
    if {[llength [decap_instances]] > 0} {
        error "insert_decap_cells: the block already has decap cells"
    }

    # Masters, largest first
    set masters {}
    foreach {name capacitance leakage} $::decap_cell_figures {
        set master [$db findMaster $name]
        if {$master eq "NULL"} {
            error "insert_decap_cells: no master $name"
        }
        lappend masters [list $name $master $capacitance $leakage]
    }

    set rows  [decap_rows]
    set spans [decap_occupied $rows]
    set runs  [decap_free_runs $rows $spans]
    set site_width [lindex $rows 0 3]
    set row_sites 0
    foreach row $rows {
        incr row_sites [lindex $row 4]
    }
    set free_sites 0
    foreach run $runs {
        incr free_sites [lindex $run 2]
    }
    set masters [lmap entry $masters {
        lassign $entry name master capacitance leakage
        set width [$master getWidth]
        if {$width % $site_width != 0} {
            error "insert_decap_cells: $name is not a whole number of sites wide"
        }
        list $name $master $capacitance $leakage [expr {$width / $site_width}]
    }]
    set smallest [tcl::mathfunc::min {*}[lmap entry $masters {lindex $entry 4}]]

    # Ranking: nearest first, then by row and site, so that the order
    # is the same in every run.
    set anchors [decap_anchors]
    if {[llength $anchors] == 0} {
        error "insert_decap_cells: no clock tree cell, flop or memory pin to place decaps near"
    }
    set kinds {}
    foreach anchor $anchors {
        dict incr kinds [lindex $anchor 2]
    }
    set far       [expr {wide(1) << 40}]
    set distances [decap_run_distances $rows $runs $anchors [ord::microns_to_dbu [dict get $options -bin]] \
        [ord::microns_to_dbu [dict get $options -reach]] $far]
    set ranked {}
    foreach run $runs distance $distances {
        lassign $run index first count
        lappend ranked [list $distance $index $first $count]
    }
    set ranked [lsort -integer -index 2 $ranked]
    set ranked [lsort -integer -index 1 $ranked]
    set ranked [lsort -integer -index 0 $ranked]

    # Filling
    set taken_limit [expr {int(floor($max_density * $row_sites)) - ($row_sites - $free_sites)}]
    set taken       0
    set placed_ff   0.0
    set serial      0
    set counts      {}
    set placed_distances {}
    set held        ""
    foreach entry $ranked {
        if {$placed_ff >= $target_ff} {
            break
        }
        lassign $entry distance index first count
        set keep  [expr {int(ceil($keep_share * $count))}]
        set left  [expr {$keep / 2}]
        set usable [expr {$count - $keep}]
        if {$usable < $smallest} {
            continue
        }
        lassign [lindex $rows $index] y height row_x - - orient
        set position [expr {$first + $left}]
        foreach entry_master $masters {
            lassign $entry_master name master capacitance leakage sites
            while {$usable >= $sites && $placed_ff < $target_ff} {
                if {$taken + $sites > $taken_limit} {
                    set held density
                    break
                }
                set inst [odb::dbInst_create $block $master ${::decap_prefix}$serial]
                if {$inst eq "NULL"} {
                    error "insert_decap_cells: could not make ${::decap_prefix}$serial"
                }
                $inst setOrient $orient
                $inst setLocation [expr {$row_x + $position * $site_width}] $y
                $inst setPlacementStatus FIRM
                incr serial
                incr position $sites
                incr usable  -$sites
                incr taken   $sites
                set placed_ff [expr {$placed_ff + $capacitance}]
                dict incr counts $name
                lappend placed_distances $distance
            }
            if {$held ne ""} {
                break
            }
        }
        if {$held ne ""} {
            break
        }
    }
    if {$placed_ff < $target_ff && $held eq ""} {
        set held "free sites"
    }
    global_connect

    # Report
    set dbu      [$block getDbUnitsPerMicron]
    set site_area [expr {double($site_width) * [lindex $rows 0 1] / $dbu / $dbu}]
    set output [open $report w]
    puts $output [format "%-34s %10.1f fF" "target capacitance" $target_ff]
    puts $output [format "%-34s %10.1f fF" "placed capacitance" $placed_ff]
    if {$held ne ""} {
        puts $output [format "%-34s %s" "target not reached, held by" $held]
    }
    puts $output [format "%-34s %10.2f" "kept share of each free run" $keep_share]
    puts $output [format "%-34s %10.2f" "density limit" $max_density]
    puts $output [format "%-34s %10.1f um2" "row area" [expr {$row_sites * $site_area}]]
    puts $output [format "%-34s %10.1f um2" "free area before" [expr {$free_sites * $site_area}]]
    puts $output [format "%-34s %10.1f um2" "decap area" [expr {$taken * $site_area}]]
    puts $output [format "%-34s %10.1f %%" "density before" [expr {100.0 * ($row_sites - $free_sites) / $row_sites}]]
    puts $output [format "%-34s %10.1f %%" "density after" [expr {100.0 * ($row_sites - $free_sites + $taken) / $row_sites}]]
    puts $output [format "%-34s %10d" "free runs" [llength $runs]]
    foreach kind {clock flop memory} {
        puts $output [format "%-34s %10d" "anchors: $kind" [expr {[dict exists $kinds $kind] ? [dict get $kinds $kind] : 0}]]
    }
    if {[llength $placed_distances] > 0} {
        set sorted [lsort -integer $placed_distances]
        set middle [lindex $sorted [expr {[llength $sorted] / 2}]]
        puts $output [format "%-34s %10.2f um" "distance to nearest anchor, median" [expr {double($middle) / $dbu}]]
        puts $output [format "%-34s %10.2f um" "distance to nearest anchor, most" [expr {double([lindex $sorted end]) / $dbu}]]
    }
    puts $output ""
    puts $output [format "%-22s %7s %12s %12s %12s" master count "cap fF" "area um2" "leak nW"]
    set total_leak 0.0
    set total_count 0
    foreach entry_master $masters {
        lassign $entry_master name master capacitance leakage sites
        set count [expr {[dict exists $counts $name] ? [dict get $counts $name] : 0}]
        set area  [expr {$count * $sites * $site_area}]
        puts $output [format "%-22s %7d %12.1f %12.2f %12.3f" $name $count [expr {$count * $capacitance}] $area [expr {$count * $leakage}]]
        set total_leak [expr {$total_leak + $count * $leakage}]
        incr total_count $count
    }
    puts $output [format "%-22s %7d %12.1f %12.2f %12.3f" total $total_count $placed_ff [expr {$taken * $site_area}] $total_leak]
    puts $output ""
    puts $output "Capacitance and leakage per cell: ngspice on the kit's extracted netlists,"
    puts $output "typical corner (0.7 V, 25 C); the kit's Liberty files have no DECAP cells."
    puts $output [format "%-34s %10.1f s" "run time" [expr {([clock milliseconds] - $start) / 1000.0}]]
    close $output
    puts [format "insert_decap_cells: %d cells, %.1f fF of %.1f fF, %.1f um2, in %.1f s" $total_count $placed_ff \
        $target_ff [expr {$taken * $site_area}] [expr {([clock milliseconds] - $start) / 1000.0}]]
    return $placed_ff
}

# check_decap_cells: each decap stands on a row, on the row's site
# grid, in the row's orientation, inside the row, FIRM, over no other
# placed cell and outside the spare cells' padding. Returns the number
# of decaps; a fault raises an error that lists the first ones.
proc check_decap_cells {} {
    set block  [ord::get_db_block]
    set rows   [decap_rows]
    set pitch  [lindex $rows 0 1]
    set bottom [lindex $rows 0 0]
    set by_y {}
    foreach row $rows {
        dict lappend by_y [lindex $row 0] $row
    }
    set padding [expr {[info exists ::spare_padding_sites] ? $::spare_padding_sites : 0}]
    set site_width [lindex $rows 0 3]

    # Index of every other placed instance by row line
    set others {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] in {NONE UNPLACED} || [decap_instance [$inst getName]]} {
            continue
        }
        set box [$inst getBBox]
        set x0 [$box xMin]
        set x1 [$box xMax]
        if {[spare_instance [$inst getName]]} {
            set x0 [expr {$x0 - $padding * $site_width}]
            set x1 [expr {$x1 + $padding * $site_width}]
        }
        set first [expr {$bottom + max(0, ([$box yMin] - $bottom) / $pitch) * $pitch}]
        for {set y $first} {$y < [$box yMax]} {incr y $pitch} {
            if {$y + $pitch > [$box yMin]} {
                dict lappend others $y [list $x0 $x1 [$inst getName]]
            }
        }
    }
    set decaps [decap_instances]
    foreach inst $decaps {
        set box [$inst getBBox]
        dict lappend others [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
    }
    dict for {y spans} $others {
        dict set others $y [lsort -integer -index 0 $spans]
    }

    set faults {}
    set status_faults {}
    foreach inst $decaps {
        set name [$inst getName]
        set box  [$inst getBBox]
        set x0 [$box xMin]
        set x1 [$box xMax]
        set y  [$box yMin]
        if {[$inst getPlacementStatus] ne "FIRM"} {
            lappend status_faults "$name is [$inst getPlacementStatus], not FIRM"
        }
        if {[$box yMax] - $y != $pitch} {
            lappend faults "$name is not one row high"
        }
        set on_row 0
        if {[dict exists $by_y $y]} {
            foreach row [dict get $by_y $y] {
                lassign $row - - row_x row_site count orient
                if {$x0 >= $row_x && $x1 <= $row_x + $row_site * $count} {
                    set on_row 1
                    if {($x0 - $row_x) % $row_site != 0} {
                        lappend faults "$name at x = $x0 is off the site grid of its row"
                    }
                    if {[$inst getOrient] ne $orient} {
                        lappend faults "$name is [$inst getOrient] on a row of $orient"
                    }
                }
            }
        }
        if {!$on_row} {
            lappend faults "$name at ($x0, $y) is on no row"
        }
        # Overlap with the spans of its line, found from a binary search
        # for the last span that starts before the decap ends, and the
        # 64 spans before it: a span further back that reached the decap
        # would itself cover more than 60 placed cells.
        set spans [dict get $others $y]
        set low 0
        set high [expr {[llength $spans] - 1}]
        while {$low < $high} {
            set middle [expr {($low + $high + 1) / 2}]
            if {[lindex $spans $middle 0] < $x1} {
                set low $middle
            } else {
                set high [expr {$middle - 1}]
            }
        }
        set covered {}
        for {set index $low} {$index >= 0 && $index > $low - 64} {incr index -1} {
            lassign [lindex $spans $index] s0 s1 other
            if {$other ne $name && $s0 < $x1 && $s1 > $x0} {
                lappend covered $other
            }
        }
        if {[llength $covered] > 0} {
            lappend faults "$name overlaps [join [lsort $covered] {, }]"
        }
    }
    # Faults of place first, so that a listing cut at ten shows them.
    set faults [concat $faults $status_faults]
    if {[llength $faults] > 0} {
        error "check_decap_cells: [llength $faults] fault(s): [join [lrange $faults 0 9] {; }]"
    }
    puts "check_decap_cells: [llength $decaps] decaps on the site grid, FIRM, over no other cell"
    return [llength $decaps]
}
