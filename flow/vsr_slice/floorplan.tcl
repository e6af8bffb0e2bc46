# =====================================================================
# floorplan.tcl : slice outline, memories, pins and taps
# =====================================================================

source flow/platform.tcl
read_technology
read_timing ss
read_verilog $::env(NETLIST)
link_design vsr_slice
read_sdc constraints/vsr_slice.sdc

set block [ord::get_db_block]
set db    [ord::get_db]

proc master_area {master} {
    return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

proc on_grid {value pitch} {
    return [expr {ceil($value / $pitch - 1e-6) * $pitch}]
}

# Memories by master name
proc find_macro {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one $master_name, found [llength $found]"
    }
    return [lindex $found 0]
}

set position_ram [find_macro fakeram_256x128]
set tag_ram      [find_macro fakeram7_128x64]
set stream_fifo  [find_macro fakeregfile_64x64]
set index_fifo   [find_macro fakeregfile_128x64]
set memories     [list $position_ram $tag_ram $stream_fifo $index_fifo]

# Standard-cell area after scan substitution
# Each DFFHQNx<n> becomes SDFHx<n> after the floorplan, so the outline is
# sized for the scan cells.
set cell_area  0.0
set macro_area 0.0
set flops      0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        continue
    }
    if {[regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} [$master getName] -> size suffix]} {
        set master [$db findMaster SDFHx${size}_$suffix]
        incr flops
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
}

# Outline
# The position memory stands alone on the west edge and sets the height,
# with room for rows above and below it. The width gives the cells 46%
# utilization over the core that the memories leave free.
foreach lib [$db getLibs] {
    if {[set found [$lib findSite $::env(PLACE_SITE)]] ne "NULL"} {
        set site $found
    }
}
set site_width     [microns [$site getWidth]]
set row_height     [microns [$site getHeight]]
set core_margin    1.08
set macro_margin   4.0
set halo           2.0
set pin_channel    10.0
set shared_channel 10.0

set core_height [on_grid [expr {[microns [[$position_ram getMaster] getHeight]] + 2 * $macro_margin}] $row_height]

# The width gives the standard cells after scan substitution 46% of the
# core less the memories, over the core height; taps, filler and decap
# are not in the netlist yet, so they stay out of it. The width is frozen
# at each RTL freeze (plan, section 16): at the freeze of release 1.1,
# 5,490.2 um2 of standard cells after scan substitution, at 46% of the
# core less the 2,280.6 um2 of memories, over the core height of
# 92.07 um, gave 154.44 um (176.958 um at release 1.0). The area of each
# run is still reported against it.
set core_width  154.440

# The memory row along the north edge, with its channels, and a logic
# column beside it, is the least width.
set row_width 0.0
foreach inst $memories {
    set row_width [expr {$row_width + [microns [[$inst getMaster] getWidth]]}]
}
set least_width [expr {$row_width + $shared_channel + 2 * $halo + 2 * $pin_channel + 15.0}]
set core_width  [on_grid [expr {max($core_width, $least_width)}] $site_width]

set die_width  [expr {$core_width  + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]] \
    -site      [$site getName]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Memories
# Macro pins lie on the west edge of the unturned macro. The position
# memory is mirrored (MY) so its read data leaves east, straight to the
# output queue at the pins. The tag memory faces it across a shared
# channel, which holds the tag compare. The index and stream FIFOs face
# east, each into a channel of its own for its steering and hold buffers.
set core_left   $core_margin
set core_bottom $core_margin
set core_top    [expr {$core_margin + $core_height}]

# place_macro puts the pins on tracks, which can lift a macro past the
# core's top edge: it then goes one M4 pitch lower.
proc place_memory {inst x y orientation core_top} {
    while 1 {
        $inst setPlacementStatus PLACED
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
        set box [$inst getBBox]
        if {[microns [$box yMax]] <= $core_top} {
            break
        }
        set y [expr {$y - 0.048}]
    }
    return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc memory_height {inst} {
    return [microns [[$inst getMaster] getHeight]]
}

set position_y   [expr {$core_bottom + ($core_height - [memory_height $position_ram]) / 2}]
set position_box [place_memory $position_ram $core_left $position_y MY $core_top]

set tag_x   [expr {[lindex $position_box 2] + $shared_channel}]
set tag_box [place_memory $tag_ram $tag_x [expr {$core_top - [memory_height $tag_ram]}] R0 $core_top]

set index_x   [expr {[lindex $tag_box 2] + 2 * $halo}]
set index_box [place_memory $index_fifo $index_x [expr {$core_top - [memory_height $index_fifo]}] MY $core_top]

set stream_x [expr {[lindex $index_box 2] + $pin_channel}]
place_memory $stream_fifo $stream_x [expr {$core_top - [memory_height $stream_fifo]}] MY $core_top]

# Pins
# Every signal pin is on the east edge on M4, the clock mid-edge. From
# north to south: the L2 port beside the FIFOs that its returns fill, the
# draw descriptors, configuration and scan, then the records, progress
# and counters to the merge.
set clock_y [expr {$die_height / 2}]
place_pin -pin_name clk_core -layer M4 -location [list $die_width $clock_y] -force_to_die_boundary

set edge_groups {
    l2          {l2_req_* l2_ret_*}
    descriptors {drw_* cfg_* rst_n scan_*}
    merge       {out_* sts_*}
}
set total_pins 0
dict for {name patterns} $edge_groups {
    set ports [get_ports $patterns]
    dict set edge_ports $name $ports
    incr total_pins [llength $ports]
}
set edge_top $die_height
set clock_gap 1.0
dict for {name ports} $edge_ports {
    set length [expr {$die_height * [llength $ports] / double($total_pins)}]
    set edge_bottom [expr {max(0.0, $edge_top - $length)}]
    set names [lmap port $ports {get_full_name $port}]
    if {$edge_bottom < $clock_y && $edge_top > $clock_y} {
        set lower [lsearch -all -inline -not -exact $names clk_core]
        set_io_pin_constraint -pin_names $lower -region right:[format %.3f $edge_bottom]-[format %.3f $edge_top]
    } else {
        set_io_pin_constraint -pin_names $names -region right:[format %.3f $edge_bottom]-[format %.3f $edge_top]
    }
    set edge_top $edge_bottom
}
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks \
    -exclude top:* -exclude bottom:* -exclude left:* \
    -exclude right:[format %.3f [expr {$clock_y - $clock_gap}]]-[format %.3f [expr {$clock_y + $clock_gap}]]

# Rows and taps
# The halo keeps rows, and so cells, off every memory edge. Taps stand
# 25 um apart along each row, inside the kit's 30 um.
tapcell \
    -distance       25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master  TAPCELL_ASAP7_75t_L \
    -halo_width_x   $halo \
    -halo_width_y   $halo

# Report
set report [open $::env(REPORTS)/floorplan.rpt w]
puts $report [format "%-24s %10.2f um2" "standard-cell area" $cell_area]
puts $report [format "%-24s %10d" "flip-flops" $flops]
puts $report [format "%-24s %10.2f um2" "memory area" $macro_area]
puts $report [format "%-24s %10.2f x %.2f um" "core" $core_width $core_height]
puts $report [format "%-24s %10.2f x %.2f um" "die" $die_width $die_height]
puts $report [format "%-24s %10.1f %%" "utilization" [expr {100.0 * $cell_area / ($core_width * $core_height - $macro_area)}]]
foreach inst $memories {
    set box [$inst getBBox]
    puts $report [format "%-24s %-18s %-3s %8.3f %8.3f %8.3f %8.3f" [[$inst getMaster] getName] [$inst getName] [$inst getOrient] \
        [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
close $report

write_db $::env(CHECKPOINT)
