# =====================================================================
# corners.tcl : corners, wire values and clock figures of the top
# =====================================================================

source [file dirname [info script]]/views.tcl
source [file dirname [info script]]/closure.tcl

# The design, with the settings of the layout tool's own where the
# make flow names a file of them.
proc read_top_design {odb} {
    read_db $odb
    if {[info exists ::env(LAYOUT_TOOL_SETTINGS)]} {
        source $::env(LAYOUT_TOOL_SETTINGS)
    }
}

# Cells, memories and the slice at each corner, then the wire values.
# Every corner shares the one set of wire values that ASAP7 has.
proc read_top_corners {corners} {
    global slice_view_dir upper_layer_rc upper_layer_cap
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib $::env([string toupper $corner]_LIB_FILES) {
            read_liberty -corner $corner $lib
        }
        read_liberty -corner $corner $slice_view_dir/vsr_slice_$corner.lib
    }
    source $::env(PLATFORM_DIR)/setRC.tcl
    foreach {layer resistance} $upper_layer_rc {
        set_layer_rc -layer $layer -resistance $resistance -capacitance $upper_layer_cap
    }
}

# Constraints of the built tree
# The port budgets then count from the registers' mean clock arrival.
proc read_top_constraints {sdc} {
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
}

# Insertion delay of the slice's own tree at a corner: its view's
# max_clock_tree_path for a rising edge at the given slew, between the
# table's points.
proc slice_insertion_delay {corner slew} {
    global slice_view_dir
    set file [open $slice_view_dir/vsr_slice_$corner.lib]
    set text [read $file]
    close $file
    set start [string first {pin("clk_core")} $text]
    set end   [string first {pin(} $text [expr {$start + 1}]]
    set pin   [string range $text $start $end]
    set at    [string first {max_clock_tree_path} $pin]
    if {$at < 0 || ![regexp -start $at {cell_rise\((\w+)\)[^"]*"([^"]*)"} $pin -> template values]} {
        return 0.0
    }
    set values [split $values ,]
    if {$template eq "scalar"} {
        return [lindex $values 0]
    }
    set at [string first "lu_table_template($template)" $text]
    regexp -start $at {index_1\("([^"]*)"} $text -> points
    set points [split $points ,]
    set last [expr {[llength $points] - 1}]
    for {set index 0} {$index < $last} {incr index} {
        if {$slew <= [lindex $points [expr {$index + 1}]]} {
            break
        }
    }
    set index [expr {min($index, $last - 1)}]
    lassign [lrange $points $index [expr {$index + 1}]] low high
    lassign [lrange $values $index [expr {$index + 1}]] low_value high_value
    set share [expr {double($slew - $low) / ($high - $low)}]
    return [expr {$low_value + $share * ($high_value - $low_value)}]
}

# Arrival of the rising clock edge at a pin, midway between early and
# late, at a corner.
proc clock_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {[regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return [expr {($early + $late) / 2}]
    }
    return ""
}

# Clock figures: skew and mean latency of the top's registers, and the
# slices' registers reached through their pins and their own trees.
proc report_clock_figures {file corners} {
    set slices [lsort [lmap inst [get_cells u_slice*] {get_full_name $inst}]]
    foreach corner $corners {
        set mean [mean_clock_arrival clk_core $corner]
        puts $file [format "%-28s %10.1f ps" "clk_core mean latency $corner" $mean]
        foreach slice $slices {
            set pin_arrival [clock_arrival $slice/clk_core $corner]
            if {$pin_arrival eq ""} {
                continue
            }
            set slew  [get_property [get_pins $slice/clk_core] slew_max]
            set inner [slice_insertion_delay $corner $slew]
            set total [expr {$pin_arrival + $inner}]
            puts $file [format "%-28s %10.1f ps  (pin %.1f, inside %.1f, %+.1f against the mean)" \
                "$slice latency $corner" $total $pin_arrival $inner [expr {$total - $mean}]]
        }
    }
    set worst_slew 0.0
    foreach pin [all_registers -clock_pins] {
        set worst_slew [expr {max($worst_slew, [get_property $pin slew_max])}]
    }
    puts $file [format "%-28s %10.1f ps" "register clock slew, worst" $worst_slew]
    with_output_to_variable skew [list report_clock_skew -digits 1]
    puts $file $skew
    with_output_to_variable latency [list report_clock_latency -digits 1]
    puts $file $latency
}

# Figures common to every stage after the tree.
proc report_stage_figures {file} {
    set block [ord::get_db_block]
    set cells 0
    set buffers 0
    set cell_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
            continue
        }
        incr cells
        set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        if {[string match BUF* $name] || [string match HB* $name]} {
            incr buffers
        }
    }
    puts $file [format "%-28s %10d" "cells" $cells]
    puts $file [format "%-28s %10d" "buffers" $buffers]
    puts $file [format "%-28s %10.1f um2" "cell area" $cell_area]
    puts $file [format "%-28s %10.1f ps" "worst setup slack ss" [worst_slack -max -scene ss]]
    puts $file [format "%-28s %10.1f ps" "total negative slack ss" [total_negative_slack -max -scene ss]]
    puts $file [format "%-28s %10.1f ps" "worst hold slack ff" [worst_slack -min -scene ff]]
    puts $file [format "%-28s %10.1f ps" "worst hold slack ss" [worst_slack -min -scene ss]]
}
