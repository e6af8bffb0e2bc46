# =====================================================================
# place.tcl : top placement, scan stitching and legalization
# =====================================================================

source [file dirname [info script]]/views.tcl
source flow/scan.tcl
source flow/spares.tcl

read_db $::env(INPUT)
read_top_views liberty
read_sdc $func_sdc

set block [ord::get_db_block]

# Layers and cells
set_routing_layers -signal $signal_layer_low-$signal_layer_high -clock M4-$signal_layer_high
set_dont_use $layout_dont_use

# Arbiter
# Scan substitution made the arbiter's flops anew, outside the group
# that the floorplan gave the arbiter, so they join it again here.
set arbiter_cells [$block findGroup arbiter]
foreach inst [$block getInsts] {
    if {[string match u_arb.* [$inst getName]] && [$inst getGroup] eq "NULL"} {
        $arbiter_cells addInst $inst
    }
}

# Ports
buffer_ports -buffer_cell BUFx2_ASAP7_75t_L

# Global placement
global_placement -timing_driven -routability_driven -density $place_density
estimate_parasitics -placement
repair_design

# Spare cells
# ECO 2 changes the D-input logic of one register, the register block's
# read data bit 2, which takes the new sticky flag, and brings back the
# merge's reorder count, which synthesis drops while the top leaves it
# unread, beside the queues' occupancy registers that step it. The
# spares are dealt to both places, about 150 um apart. They are made
# before stitching, so that the spare flops join the clk_core chains.
# The database escapes the brackets of a register's bit, hence the ?.
spare_cells top [list {u_mrg.queue_fill* u_mrg.rob_total*} {u_regs.rdata_hold??2??$*}]

# Scan chains
# The top's own chains are the scan_out bits that the netlist ties off.
# The last of them takes the register domain's flops, the others the
# core's, cut into bands by location. A flop's domain is found by
# following its clock pin back through clock gates and buffers.
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set source [$driver getInst]
        set input [$source findITerm CLK]
        if {$input eq "NULL"} {
            set input [$source findITerm A]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

set top_chains {}
foreach port [lsort -dictionary [lmap bterm [$block getBTerms] {$bterm getName}]] {
    if {![regexp {^scan_out\[(\d+)\]$} $port -> chain]} {
        continue
    }
    set net [[$block findBTerm $port] getNet]
    set tied [expr {$net eq "NULL"}]
    if {!$tied} {
        foreach iterm [$net getITerms] {
            if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
                set tied 1
            }
        }
    }
    if {$tied} {
        lappend top_chains $chain
    }
}
set top_chains [lsort -integer $top_chains]
set reg_chain  [lindex $top_chains end]
set core_chain_list [lrange $top_chains 0 end-1]

set domain_flops [dict create clk_core {} clk_reg {}]
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        dict lappend domain_flops [clock_port $inst] $inst
    }
}
foreach domain [dict keys $domain_flops] {
    if {$domain ni {clk_core clk_reg}} {
        error "[llength [dict get $domain_flops $domain]] scan flops have no clock from clk_core or clk_reg"
    }
}

set listing [open $::env(REPORTS)/scan_chains.txt w]
foreach {domain chains} [list clk_core $core_chain_list clk_reg [list $reg_chain]] {
    set flops [dict get $domain_flops $domain]
    if {[llength $flops] > [llength $chains] * $scan_chain_limit} {
        puts $listing "over limit: [llength $flops] $domain flops exceed [llength $chains] chains of $scan_chain_limit"
    }
    foreach chain $chains order [scan_order $flops [llength $chains]] {
        set input_port scan_in\[$chain\]
        set port_net [[$block findBTerm $input_port] getNet]
        if {$port_net eq "NULL"} {
            set port_net [odb::dbNet_create $block $input_port]
            [$block findBTerm $input_port] connect $port_net
        }
        set previous [odb::dbNet_create $block scan_chain_${chain}_head]
        scan_port_buffer $input_port BUFx2_ASAP7_75t_L $port_net $previous
        foreach inst $order {
            [$inst findITerm SI] connect $previous
            set previous [scan_output_net $inst]
        }
        if {[scan_first_stage [lindex $order end]]} {
            error "chain $chain ends on a synchronizer's first stage"
        }
        scan_port_buffer scan_out\[$chain\] BUFx2_ASAP7_75t_L $previous [scan_free_output scan_out\[$chain\]]
        puts $listing "chain $chain $domain [llength $order] flops"
    }
}
close $listing
global_connect
estimate_parasitics -placement
repair_design

# Legalization
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Reports
set cell_area 0.0
set cells     0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
        set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        incr cells
    }
}
set report [open $::env(REPORTS)/place.rpt w]
puts $report [format "%-28s %10d" "placed cells" $cells]
puts $report [format "%-28s %10.1f um2" "cell area" $cell_area]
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
check_placed_design $func_sdc $::env(REPORTS)/checks.rpt

# Checkpoint
write_db      $::env(CHECKPOINT)
write_def     [file rootname $::env(CHECKPOINT)].def
write_verilog [file rootname $::env(CHECKPOINT)].v
