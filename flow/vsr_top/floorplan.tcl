# =====================================================================
# floorplan.tcl : L-shaped top outline, slices, macros and pins
# =====================================================================

source [file dirname [info script]]/views.tcl
read_top_views lef

read_verilog $::env(NETLIST)
link_design vsr_top

set block [ord::get_db_block]

proc snap_down {value grid} {
    expr {floor($value / $grid + 1e-9) * $grid}
}

proc snap_up {value grid} {
    expr {ceil($value / $grid - 1e-9) * $grid}
}

proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            dict set found [$inst getName] $inst
        }
    }
    lmap name [lsort -dictionary [dict keys $found]] { dict get $found $name }
}

# Outline
# Four slices stand in the west arm with equal channels between them,
# and one channel along their east side up to the notch. The slice
# pitch is kept on a grid common to the rows and the M4 tracks, so that
# every copy lands on the same tracks.
set slices [instances_of vsr_slice]
if {[llength $slices] != 4} {
    error "expected four vsr_slice instances, found [llength $slices]"
}
set slice_master [[lindex $slices 0] getMaster]
set slice_width  [microns [$slice_master getWidth]]
set slice_height [microns [$slice_master getHeight]]

set slice_pitch  [snap_up [expr {$slice_height + $channel_target}] $slice_grid_y]
set channel      [expr {$slice_pitch - $slice_height}]

# The outline follows from the slice: four slices at the slice pitch set
# the height, and the slice with its east channel fills the west arm,
# whose width is the share of the die's width that the notch leaves. It
# is frozen at each RTL freeze (plan, section 16): at the freeze of
# release 1.1 the slice of 156.600 x 94.230 um, slice pitch 105.84 um and
# a 10 um east channel at 0.6 of the width gave 277.668 x 411.750 um
# (315.252 x 411.750 um at release 1.0). A slice that no longer fits
# stops the stage below.
set die_height   411.750
set die_width    277.668
if {abs($die_height - [snap_up [expr {3 * $slice_pitch + $slice_height}] $row_height]) > 0.001 ||
    $die_width < [expr {($slice_width + $channel_target) / $notch_x_share}] - 0.2} {
    error "the slice of [format %.3f $slice_width] x [format %.3f $slice_height] um no longer fits the frozen outline"
}
set notch_x      [snap_down [expr {$notch_x_share * $die_width}] $site_width]
set notch_y      [snap_down [expr {$notch_y_share * $die_height}] $row_height]
set east_channel [expr {$notch_x - $slice_width}]

if {$channel > $channel_limit || $east_channel > $channel_limit} {
    error [format "channels of %.3f and %.3f um exceed %.1f um" $channel $east_channel $channel_limit]
}
puts [format "outline %.3f x %.3f um, notch from (%.3f, %.3f), slice channels %.3f um, east channel %.3f um" \
    $die_width $die_height $notch_x $notch_y $channel $east_channel]

# The core leaves out the row under the notch's south edge, whose
# supply rail would lie on the die boundary and be dropped by the grid.
set outline [list 0 0 $die_width 0 $die_width $notch_y $notch_x $notch_y $notch_x $die_height 0 $die_height]
set core_notch_y [expr {$notch_y - $row_height}]
set core [list 0 0 $die_width 0 $die_width $core_notch_y $notch_x $core_notch_y $notch_x $die_height 0 $die_height]
initialize_floorplan -die_area $outline -core_area $core -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Slices
# Slice 0 is placed south and slice 3 north, all in R0, flush with the
# west edge so that no sliver of rows is left beside them.
set index 0
foreach slice $slices {
    set y [expr {$index * $slice_pitch}]
    place_macro -macro_name [$slice getName] -location [list 0 $y] -orientation R0
    $slice setPlacementStatus FIRM
    incr index
}

# Reorder buffer
# The two halves stand in a column below the notch, east of the merge.
# Their pins are on the west edge, so R0 faces them to the merge and to
# the primitive pins beside the inner corner.
set column_x [snap_down [expr {$notch_x + $macro_column_gap}] $slice_grid_x]
set top_y    [expr {$notch_y - $macro_halo}]
foreach memory [instances_of fakeregfile_128x64] {
    set height [microns [[$memory getMaster] getHeight]]
    set y      [snap_down [expr {$top_y - $height}] $slice_grid_y]
    place_macro -macro_name [$memory getName] -location [list $column_x $y] -orientation R0
    $memory setPlacementStatus FIRM
    set top_y [expr {$y - $macro_stack_gap}]
}

# Draw table
# On the south side in the same column, pins facing west to the draw
# sequencer, which stands above the draw-stream pins.
foreach memory [instances_of fakeram_256x64] {
    set y [snap_up $draw_table_lift $slice_grid_y]
    place_macro -macro_name [$memory getName] -location [list $column_x $y] -orientation R0
    $memory setPlacementStatus FIRM
}

# Pins
# Each group is placed on the tracks of its layer, in the order given,
# from a start point along its edge. Edge pins touch the die boundary;
# notch pins touch the notch's inner edges.
set pin_length 0.384

proc track_near {layer_name axis value} {
    set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
    if {$axis eq "x"} {
        set origin [lindex [$grid getGridPatternX 0] 0]
        set step   [lindex [$grid getGridPatternX 0] 2]
    } else {
        set origin [lindex [$grid getGridPatternY 0] 0]
        set step   [lindex [$grid getGridPatternY 0] 2]
    }
    set dbu [ord::microns_to_dbu $value]
    ord::dbu_to_microns [expr {$origin + round(double($dbu - $origin) / $step) * $step}]
}

proc port_bits {patterns} {
    set names {}
    foreach pattern $patterns {
        set bits {}
        foreach port [get_ports $pattern] {
            lappend bits [get_full_name $port]
        }
        lappend names {*}[lsort -dictionary $bits]
    }
    return $names
}

# Places names along an edge: south and notch_south run east from
# start, west and notch_west run north. Returns the next free position.
proc place_pin_row {names edge layer start pitch fixed} {
    global pin_length
    set pin_width [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $layer] getWidth]]
    set position $start
    foreach name $names {
        switch $edge {
            south       { set x [track_near $layer x $position]; set y [expr {$pin_length / 2}] }
            notch_south { set x [track_near $layer x $position]; set y [expr {$fixed - $pin_length / 2}] }
            west        { set y [track_near $layer y $position]; set x [expr {$pin_length / 2}] }
            notch_west  { set y [track_near $layer y $position]; set x [expr {$fixed - $pin_length / 2}] }
        }
        if {$edge in {south notch_south}} {
            set size [list $pin_width $pin_length]
        } else {
            set size [list $pin_length $pin_width]
        }
        place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size
        set position [expr {$position + $pitch}]
    }
    return $position
}

# L2 port: west edge, centred on the channel between slices 1 and 2.
# The group is wider than the channel, so it runs on M6 over the
# slices' edges, which is free of slice wiring.
set l2_names  [port_bits {l2_req_valid l2_req_ready l2_req_tag* l2_req_addr* l2_ret_valid l2_ret_tag* l2_ret_data*}]
set l2_centre [expr {$slice_pitch + $slice_height + $channel / 2}]
set l2_start  [expr {$l2_centre - [llength $l2_names] * $west_pin_pitch / 2}]
place_pin_row $l2_names west $pin_layer_over_slice $l2_start $west_pin_pitch 0

# South edge, west to east: scan and test, clock and reset of the core,
# draw stream, register clock and register port.
set position [expr {$notch_x + $pin_group_gap}]
set position [place_pin_row [port_bits {scan_en scan_mode scan_in* scan_out*}] south $pin_layer_vertical $position $south_pin_pitch 0]
set position [expr {$position + $pin_group_gap}]
set position [place_pin_row [port_bits {rst_n clk_core}] south $pin_layer_vertical $position $pin_group_gap 0]
set position [place_pin_row [port_bits {draw_valid draw_ready draw_data*}] south $pin_layer_vertical $position $south_pin_pitch 0]
set position [expr {$position + $pin_group_gap}]
set position [place_pin_row [port_bits {clk_reg}] south $pin_layer_vertical $position $pin_group_gap 0]
set position [place_pin_row [port_bits {reg_req reg_we reg_addr* reg_wdata* reg_ack reg_rdata*}] south $pin_layer_vertical $position $south_pin_pitch 0]
if {$position > $die_width - $pin_group_gap} {
    error "south pins run past the die's east edge"
}

# Primitive output: both inner edges of the notch, from the corner.
set corner_gap 1.0
set prim_names [port_bits {prim_valid prim_ready prim_record*}]
set half [expr {[llength $prim_names] / 2}]
place_pin_row [lrange $prim_names 0 [expr {$half - 1}]] notch_south $pin_layer_vertical \
    [expr {$notch_x + $corner_gap}] $notch_pin_pitch $notch_y
place_pin_row [concat [lrange $prim_names $half end] [port_bits {prim_hint*}]] notch_west $pin_layer_horizontal \
    [expr {$notch_y + $corner_gap}] $notch_pin_pitch $notch_x

# Arbiter
# The arbiter is held to the corner end of the L2 channel, where the
# slices' request ports and the channel meet. Other cells may share
# the region.
set arbiter [odb::dbRegion_create $block arbiter]
$arbiter setRegionType INCLUSIVE
odb::dbBox_create $arbiter \
    [ord::microns_to_dbu [expr {$slice_width - $arbiter_reach}]] \
    [ord::microns_to_dbu [expr {$l2_centre - $arbiter_reach}]] \
    [ord::microns_to_dbu [expr {$notch_x + $arbiter_reach / 2}]] \
    [ord::microns_to_dbu [expr {min($l2_centre + $arbiter_reach / 2, $notch_y - $row_height)}]]
set arbiter_cells [odb::dbGroup_create $arbiter arbiter]
foreach inst [get_cells -hierarchical u_arb.*] {
    $arbiter_cells addInst [sta::sta_to_db_inst $inst]
}
puts "arbiter region holds [llength [$arbiter_cells getInsts]] cells"

# Rows and taps
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Report
set report [open $::env(REPORTS)/floorplan.rpt w]
puts $report [format "%-28s %10.3f x %.3f um" "die bounding box" $die_width $die_height]
puts $report [format "%-28s %10.3f, %.3f um" "notch corner" $notch_x $notch_y]
puts $report [format "%-28s %10.3f um" "channels between slices" $channel]
puts $report [format "%-28s %10.3f um" "channel east of slices" $east_channel]
puts $report [format "%-28s %10.3f x %.3f um" "slice" $slice_width $slice_height]
close $report

# Checkpoint
write_db  $::env(CHECKPOINT)
write_def [file rootname $::env(CHECKPOINT)].def
