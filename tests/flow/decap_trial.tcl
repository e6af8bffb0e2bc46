# =====================================================================
# decap_trial.tcl : decaps on a level's clock-tree database, then the
#                   route stage's steps up to detailed routing
# =====================================================================

# Environment:
#   LEVEL      slice or top
#   INPUT      the level's CTS database (a copy, never the flow's own)
#   REPORTS    folder for the reports and the databases written here
#   TARGET_FF  decap capacitance to place; 0 runs the same steps
#              without decaps, for comparison
#   DETAILED   1 to run detailed routing after the repairs (optional)
#   STATUS     placement status given to the decaps after their checks
#              (optional; FIRM as the proc places them by default), to
#              show what legalization does with PLACED decaps
#
# The steps are those of the level's route.tcl: decaps first, then
# global routing with the stage's layers and adjustments, repair on the
# global routes, legalization and incremental global routing. After the
# legalization, which moves the repair cells, check_decap_cells and
# check_placement must pass and no decap may have moved.

set level  $::env(LEVEL)
set target $::env(TARGET_FF)
set out    $::env(REPORTS)
file mkdir $out

if {$level eq "slice"} {
    source flow/platform.tcl
    source flow/session.tcl
    source flow/spares.tcl
    source flow/decap.tcl
    read_db $::env(INPUT)
    read_corners {ss ff}
    # read_tree_constraints writes its SDC copy into REPORTS.
    read_tree_constraints constraints/vsr_slice.sdc
    set_routing_layers -signal M2-M5 -clock M2-M5
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFF* DHL* DLL*}
    set_global_routing_layer_adjustment M2-M5 0.25
    set scene_option -corner
} elseif {$level eq "top"} {
    source flow/vsr_top/settings.tcl
    source flow/vsr_top/corners.tcl
    source flow/spares.tcl
    source flow/decap.tcl
    read_top_design $::env(INPUT)
    read_top_corners $report_corners
    read_top_constraints $func_sdc
    set_routing_layers -signal $signal_layer_low-$signal_layer_high -clock M4-$signal_layer_high
    set_dont_use $layout_dont_use
    foreach {layer adjustment} $route_adjustment {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    # The register files' pin columns, as route.tcl closes them on M5.
    set m5 [[ord::get_db_tech] findLayer M5]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ni $planar_pin_memories} {
            continue
        }
        set pins {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND}} {
                lappend pins [$iterm getBBox]
            }
        }
        set reach [ord::microns_to_dbu $pin_column_reach]
        odb::dbObstruction_create [ord::get_db_block] $m5 \
            [expr {[tcl::mathfunc::min {*}[lmap box $pins {$box xMin}]] - $reach}] \
            [tcl::mathfunc::min {*}[lmap box $pins {$box yMin}]] \
            [expr {[tcl::mathfunc::max {*}[lmap box $pins {$box xMax}]] + $reach}] \
            [tcl::mathfunc::max {*}[lmap box $pins {$box yMax}]]
    }
    set scene_option -scene
} else {
    error "LEVEL must be slice or top"
}
set block [ord::get_db_block]

# Decaps
if {$target > 0} {
    insert_decap_cells $target $out/decap.rpt
    check_placement -verbose
    check_decap_cells
    if {[info exists ::env(STATUS)]} {
        foreach inst [decap_instances] {
            $inst setPlacementStatus $::env(STATUS)
        }
    }
}
set before {}
foreach inst [decap_instances] {
    dict set before [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}

# Global routing
global_route -congestion_report_file $out/congestion.rpt
estimate_parasitics -global_routing
set setup_global [worst_slack -max {*}$scene_option ss]
set hold_global  [worst_slack -min {*}$scene_option ff]

# Repair on the global routes and legalization, as route.tcl has them
set cells_before [llength [$block getInsts]]
global_route -start_incremental
if {$level eq "slice"} {
    repair_design
    repair_timing -setup -setup_margin 10
    repair_timing -hold -hold_margin 5
} else {
    repair_design -slew_margin $route_design_margin -cap_margin $route_design_margin
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin $hold_margin
}
set repair_cells [expr {[llength [$block getInsts]] - $cells_before}]
spare_padding
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $out/congestion_repair.rpt
estimate_parasitics -global_routing

# Decaps after the legalization
set moved 0
set lost  0
dict for {name place} $before {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        incr lost
    } elseif {[list {*}[$inst getLocation] [$inst getOrient]] ne $place} {
        incr moved
    }
}
set check_after "not run"
if {$target > 0} {
    if {[catch check_decap_cells message]} {
        set check_after "FAIL, $message"
    } else {
        set check_after "PASS"
    }
}

set report [open $out/trial.rpt w]
puts $report [format "%-34s %s" "level" $level]
puts $report [format "%-34s %10.1f fF" "target" $target]
puts $report [format "%-34s %10d" "decaps" [dict size $before]]
puts $report [format "%-34s %10d" "decaps moved by legalization" $moved]
puts $report [format "%-34s %10d" "decaps lost" $lost]
puts $report [format "%-34s %s" "check_decap_cells after" [string range $check_after 0 300]]
puts $report [format "%-34s %10d" "repair cells at global route" $repair_cells]
puts $report [format "%-34s %10.1f ps" "setup slack at global route, ss" $setup_global]
puts $report [format "%-34s %10.1f ps" "hold slack at global route, ff" $hold_global]
puts $report [format "%-34s %10.1f ps" "setup slack repaired, ss" [worst_slack -max {*}$scene_option ss]]
puts $report [format "%-34s %10.1f ps" "hold slack repaired, ff" [worst_slack -min {*}$scene_option ff]]
close $report
if {$moved > 0 || $lost > 0 || [string match FAIL* $check_after]} {
    error "decap trial: $moved decaps moved and $lost lost in legalization; check_decap_cells after it: $check_after"
}
write_db $out/global.odb

# Detailed routing
if {[info exists ::env(DETAILED)] && $::env(DETAILED)} {
    if {$level eq "slice"} {
        detailed_route -output_drc $out/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M5 -verbose 1
    } else {
        detailed_route -output_drc $out/route_drc.rpt
    }
    set violations 0
    if {[file exists $out/route_drc.rpt]} {
        set source [open $out/route_drc.rpt]
        set violations [regexp -all -line {violation type} [read $source]]
        close $source
    }
    set report [open $out/trial.rpt a]
    puts $report [format "%-34s %10d" "router violations" $violations]
    close $report
    write_db $out/route.odb
}
