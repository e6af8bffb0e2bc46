# =====================================================================
# scan.tcl : scan-flop substitution and stitching by location
# =====================================================================

# Synchronizers
# The wrappers vsr_sync and vsr_rstsync name their stages sync_meta and
# sync_q. Those flops stay plain and off the chains.
proc scan_synchronizer_flop {inst} {
    return [regexp {(^|\.)sync_(meta|q)(\$|$)} [$inst getName]]
}

proc scan_first_stage {inst} {
    return [regexp {(^|\.)sync_meta(\$|$)} [$inst getName]]
}

# Substitution
# Each DFFHQNx<n> becomes SDFHx<n> under the same name, with D, CLK and QN
# on the same nets and SE on the scan enable. The masters differ in their
# pins, so the instance is made anew rather than swapped.
proc scan_substitute_flops {enable_port} {
    set block [ord::get_db_block]
    set db    [ord::get_db]
    set enable_net [[$block findBTerm $enable_port] getNet]
    if {$enable_net eq "NULL"} {
        set enable_net [odb::dbNet_create $block $enable_port]
        [$block findBTerm $enable_port] connect $enable_net
    }

    set substituted 0
    set kept 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} [$master getName] -> size suffix]} {
            continue
        }
        if {[scan_synchronizer_flop $inst]} {
            incr kept
            continue
        }
        set twin [$db findMaster SDFHx${size}_$suffix]
        set name [$inst getName]
        set pins {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                dict set pins [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        set scan_flop [odb::dbInst_create $block $twin $name]
        dict for {pin net} $pins {
            [$scan_flop findITerm $pin] connect $net
        }
        [$scan_flop findITerm SE] connect $enable_net
        incr substituted
    }
    return [list $substituted $kept]
}

# Stitching
# Flops are cut into bands of equal count from south to north, one chain
# a band. Each chain starts at the east end of its band, runs west along
# the band's lower half and comes back east along the upper half, so
# that both ends lie near the pins on the east edge. SDFH has only QN, so
# every stage inverts.
proc scan_location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_order {flops chain_count} {
    set placed {}
    foreach inst $flops {
        lassign [scan_location $inst] x y
        lappend placed [list $x $y $inst]
    }
    set placed [lsort -integer -index 1 [lsort -integer -index 0 $placed]]
    set length [expr {int(ceil([llength $placed] / double($chain_count)))}]
    set chains {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set band  [lrange $placed [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
        set half  [expr {[llength $band] / 2}]
        set lower [lsort -integer -decreasing -index 0 [lrange $band 0 [expr {$half - 1}]]]
        set upper [lsort -integer -index 0 [lrange $band $half end]]
        lappend chains [lmap entry [concat $lower $upper] {lindex $entry 2}]
    }
    return $chains
}

proc scan_output_net {inst} {
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan_QN]
        $output connect $net
    }
    return $net
}

# A buffer at each scan port, as at every other port, placed at its pin.
proc scan_port_buffer {port_name buffer_master input_net output_net} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_master] ${port_name}_buffer]
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm Y] connect $output_net
    set pin [lindex [[$block findBTerm $port_name] getBPins] 0]
    set box [$pin getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    return $buffer
}

# Constant drivers that the netlist gave the scan outputs are removed.
proc scan_free_output {port_name} {
    set block [ord::get_db_block]
    set port  [$block findBTerm $port_name]
    set net   [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $port_name]
        $port connect $net
        return $net
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![string match TIE* [[$inst getMaster] getName]]} {
            error "$port_name is driven by [$inst getName], not by a tie cell"
        }
        odb::dbInst_destroy $inst
    }
    return $net
}

proc scan_stitch {chain_count max_length input_bus output_bus buffer_master report} {
    set block [ord::get_db_block]
    set flops {}
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }
    set listing [open $report w]
    # The chains are still stitched, so the layout goes on, and the
    # excess is reported for the floorplan and scan check to fail on.
    if {[llength $flops] > $chain_count * $max_length} {
        set excess "[llength $flops] scan flops exceed $chain_count chains of $max_length"
        puts "Warning: $excess"
        puts $listing "over limit: $excess"
    }
    set chain 0
    foreach order [scan_order $flops $chain_count] {
        set input_port  ${input_bus}\[$chain\]
        set output_port ${output_bus}\[$chain\]

        set port_net [[$block findBTerm $input_port] getNet]
        if {$port_net eq "NULL"} {
            set port_net [odb::dbNet_create $block $input_port]
            [$block findBTerm $input_port] connect $port_net
        }
        set previous [odb::dbNet_create $block scan_chain_${chain}_head]
        scan_port_buffer $input_port $buffer_master $port_net $previous

        set wire 0
        set last_location {}
        foreach inst $order {
            [$inst findITerm SI] connect $previous
            set previous [scan_output_net $inst]
            set location [scan_location $inst]
            if {$last_location ne ""} {
                incr wire [expr {abs([lindex $location 0] - [lindex $last_location 0]) + abs([lindex $location 1] - [lindex $last_location 1])}]
            }
            set last_location $location
        }
        if {[scan_first_stage [lindex $order end]]} {
            error "chain $chain ends on a synchronizer's first stage"
        }
        scan_port_buffer $output_port $buffer_master $previous [scan_free_output $output_port]

        puts $listing "chain $chain [llength $order] flops, [format %.0f [microns $wire]] um from flop to flop, $input_port to $output_port"
        foreach inst $order {
            puts $listing "  [$inst getName]"
        }
        incr chain
    }
    close $listing
}
