# =====================================================================
# route.tcl : top global routing, repair and detailed routing
# =====================================================================

source [file dirname [info script]]/corners.tcl
source flow/spares.tcl

read_top_design $::env(INPUT)
read_top_corners $report_corners
read_top_constraints $func_sdc

set block [ord::get_db_block]

# Layers and cells
set_routing_layers -signal $signal_layer_low-$signal_layer_high -clock M4-$signal_layer_high
set_dont_use $layout_dont_use
foreach {layer adjustment} $route_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Register file pins
# The register files' M4 pins are small squares beside their own supply
# stripes. A via dropped on such a pin spreads M4 beyond it, onto the
# stripes' spacing, so M5 is closed over the pin column and the router
# reaches the pins along M4.
set m5 [[ord::get_db_tech] findLayer M5]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $planar_pin_memories} {
        continue
    }
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} {
            lappend pins [$iterm getBBox]
        }
    }
    set x_low  [tcl::mathfunc::min {*}[lmap box $pins {$box xMin}]]
    set x_high [tcl::mathfunc::max {*}[lmap box $pins {$box xMax}]]
    set y_low  [tcl::mathfunc::min {*}[lmap box $pins {$box yMin}]]
    set y_high [tcl::mathfunc::max {*}[lmap box $pins {$box yMax}]]
    set reach  [ord::microns_to_dbu $pin_column_reach]
    odb::dbObstruction_create $block $m5 [expr {$x_low - $reach}] $y_low [expr {$x_high + $reach}] $y_high
}

# Global routing
# It stops with an error where overflow is left, and the congestion
# report then names the places.
global_route -congestion_report_file $::env(REPORTS)/congestion.rpt -guide_file $::env(REPORTS)/route.guide
estimate_parasitics -global_routing

set report [open $::env(REPORTS)/route.rpt w]
puts $report "after global routing"
report_stage_figures $report

# Repairs on the global routes
global_route -start_incremental
repair_design -slew_margin $route_design_margin -cap_margin $route_design_margin
repair_timing -setup -setup_margin $setup_margin

# Port inputs
# An input's delay counts from the mean clock arrival, which moves with
# the extracted tree, so the port inputs lose more hold after detailed
# routing than the other ends: an l2_ret_data input repaired to +10 ps
# here ended at +0.6 ps. The hold repair takes the clk_core inputs'
# early delay port_hold_extra ps before the constraints' (-5 ps for the
# data ports, 0 for the scan inputs), and the constraints are read
# again after it.
set core_edge  [at_mean_arrival clk_core]
set data_ports [get_ports -filter "direction == input" {l2_* draw_* prim_*}]
set scan_ports {}
set chain_count [llength [get_ports scan_in*]]
for {set chain 0} {$chain < $chain_count - 1} {incr chain} {
    lappend scan_ports [get_ports "scan_in\[$chain\]"]
}
set_input_delay {*}$core_edge -min [expr {-5.0 - $port_hold_extra}] $data_ports
set_input_delay {*}$core_edge -min [expr {-$port_hold_extra}] $scan_ports
set before_hold [llength [$block getInsts]]
repair_timing -hold -hold_margin $hold_margin -hold_missed_only
set hold_buffers [expr {[llength [$block getInsts]] - $before_hold}]
read_top_constraints $func_sdc
# The spare cells keep their free sites beside them.
spare_padding
detailed_placement
check_placement -verbose
global_route -end_incremental
estimate_parasitics -global_routing

puts $report "\nafter repair on the global routes"
report_stage_figures $report
puts $report [format "%-28s %10d" "hold buffers" $hold_buffers]
report_clock_figures $report $report_corners
flush $report
report_checks -path_delay max -scenes ss -group_path_count 10 -sort_by_slack -format full -fields {slew cap fanout} -digits 1 > $::env(REPORTS)/global_setup.rpt
report_checks -path_delay min -scenes ff -group_path_count 10 -sort_by_slack -format full -fields {slew cap fanout} -digits 1 > $::env(REPORTS)/global_hold.rpt

# Detailed routing
# Only a layout that nearly meets timing is worth the router's time.
# The router takes the die's notch for an obstruction, so that no wire
# enters it, and then counts the pins on the notch's edges, which touch
# it, as violations that no wire mends.
set setup_slack [worst_slack -max -scene ss]
set hold_slack  [worst_slack -min -scene ff]
if {$setup_slack < -$route_setup_limit || $hold_slack < -$route_hold_limit} {
    close $report
    error [format "setup slack %.1f ps and hold slack %.1f ps are too far off to route in detail" $setup_slack $hold_slack]
}
detailed_route -output_drc $::env(REPORTS)/route_drc.rpt
set listing [open $::env(REPORTS)/route_drc.rpt]
set text [read $listing]
close $listing
set violations [regexp -all -line {violation type} $text]
set notch [regexp -all -line {srcs: .*obstruction:} $text]

puts $report "\nafter detailed routing"
puts $report [format "%-28s %10d" "router violations" $violations]
puts $report [format "%-28s %10d" "  of them at the notch pins" $notch]
close $report

# Checkpoint
write_db  $::env(CHECKPOINT)
write_def [file rootname $::env(CHECKPOINT)].def
