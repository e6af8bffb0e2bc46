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

# Test enables of the clock gates
# The register clock gates that synthesis inferred (named clockgate$N)
# come with their test enable tied low. It goes onto the scan enable, so
# that shift mode clocks every flop behind them. The gates of the RTL's
# clock gate wrapper keep the test enable that the RTL gives them. A gate
# whose test enable is tied low and that clocks a flop is an error; the
# memory wrappers' gates clock only memories.
proc scan_gate_test_enables {enable_port} {
    set block [ord::get_db_block]
    set enable_net [[$block findBTerm $enable_port] getNet]
    set moved 0
    set kept  0
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        set test_enable [$inst findITerm SE]
        if {[string match {clockgate$*} [$inst getName]]} {
            $test_enable disconnect
            $test_enable connect $enable_net
            incr moved
            continue
        }
        incr kept
        if {![scan_net_tied_low [$test_enable getNet]]} {
            continue
        }
        set output [[$inst findITerm GCLK] getNet]
        foreach iterm [$output getITerms] {
            if {[$iterm getIoType] eq "INPUT" && ![[[$iterm getInst] getMaster] isBlock]} {
                error "clock gate [$inst getName] has its test enable tied low and clocks [[$iterm getInst] getName]"
            }
        }
    }
    return [list $moved $kept]
}

proc scan_net_tied_low {net} {
    if {$net eq "NULL"} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT" && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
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

# Order by the clock tree
# Once the clock tree is built, each chain keeps its flops but takes
# them in the order of a depth-first walk of the tree: the flops of one
# clock net in a nearest-neighbour path, then the subtrees behind that
# net's buffers and gates from west to east. Two flops next to each
# other on a chain then share the longest part of their clock paths, so
# that the hop between them sees little skew and, beyond the common
# point, little derate. Hops between subtrees are longer than those
# between nearest neighbours, but need no hold buffer. Flops that no
# clock port reaches through buffers and gates keep their old place at
# the chain's end, and are counted.

# The chains as stitched: a list of {chain flops output-buffer
# between-buffers}, found by following each head net to the scan input
# or scan output buffer that it reaches, through the buffers that
# placement's repair may have put on a flop's output.
proc scan_trace_chains {} {
    set block  [ord::get_db_block]
    set chains {}
    set heads  {}
    foreach net [$block getNets] {
        if {[regexp {^scan_chain_(\d+)_head$} [$net getName] -> chain]} {
            lappend heads [list $chain $net]
        }
    }
    foreach entry [lsort -integer -index 0 $heads] {
        lassign $entry chain net
        set order   {}
        set between {}
        while 1 {
            lassign [scan_next_stage $net] kind inst buffers
            if {$kind eq ""} {
                error "chain $chain: [$net getName] reaches no single scan input or scan output"
            }
            lappend between {*}$buffers
            if {$kind eq "tail"} {
                break
            }
            lappend order $inst
            set net [[$inst findITerm QN] getNet]
        }
        lappend chains [list $chain $order $inst $between]
    }
    return $chains
}

# What a scan net reaches through buffers: {flop INST BUFFERS} for one
# scan input, {tail INST BUFFERS} for the buffer of a scan output port,
# or an empty kind where it reaches none or more than one.
proc scan_next_stage {net} {
    set found   {}
    set buffers {}
    set pending [list $net]
    while {[llength $pending]} {
        set net     [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* $master]} {
                lappend found [list flop $inst]
            } elseif {[string match BUF* $master]} {
                set output [[$inst findITerm Y] getNet]
                if {$output eq "NULL"} {
                    continue
                }
                set port 0
                foreach bterm [$output getBTerms] {
                    if {[string match scan_out* [$bterm getName]]} {
                        set port 1
                    }
                }
                if {$port} {
                    lappend found [list tail $inst]
                } else {
                    lappend buffers $inst
                    lappend pending $output
                }
            }
        }
    }
    if {[llength $found] != 1} {
        return {}
    }
    return [list {*}[lindex $found 0] $buffers]
}

# Nearest-neighbour path through a list of {x y inst}, from the westmost.
proc scan_path_order {points} {
    set points [lsort -integer -index 0 $points]
    if {[llength $points] < 3} {
        return $points
    }
    set result [list [lindex $points 0]]
    set rest   [lrange $points 1 end]
    while {[llength $rest]} {
        lassign [lindex $result end] x y
        set best 0
        set best_distance -1
        set index 0
        foreach point $rest {
            set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best_distance $distance
                set best $index
            }
            incr index
        }
        lappend result [lindex $rest $best]
        set rest [lreplace $rest $best $best]
    }
    return $result
}

# Rank of each scan flop in the depth-first walk of the clock trees from
# the given ports, as a dictionary of instance names.
proc scan_tree_ranks {clock_ports} {
    set block [ord::get_db_block]
    set ranks {}
    set rank  0
    foreach port $clock_ports {
        set stack [list [[$block findBTerm $port] getNet]]
        while {[llength $stack]} {
            set net   [lindex $stack end]
            set stack [lrange $stack 0 end-1]
            if {$net eq "NULL"} {
                continue
            }
            set flops    {}
            set children {}
            foreach iterm [$net getITerms] {
                if {[$iterm getIoType] ne "INPUT"} {
                    continue
                }
                set inst   [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                    lappend flops [list {*}[scan_location $inst] $inst]
                } elseif {[string match BUF* $master]} {
                    lappend children [list {*}[scan_location $inst] [[$inst findITerm Y] getNet]]
                } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                    lappend children [list {*}[scan_location $inst] [[$inst findITerm GCLK] getNet]]
                }
            }
            foreach point [scan_path_order $flops] {
                dict set ranks [[lindex $point 2] getName] $rank
                incr rank
            }
            # Pushed from east to west, so that the west subtree comes first.
            foreach child [lsort -integer -decreasing -index 0 $children] {
                lappend stack [lindex $child 2]
            }
        }
    }
    return $ranks
}

# Stitches each chain again in the order of the clock trees. Returns
# {flops unreached wire_before wire_after} and lists the chains in REPORT.
proc scan_order_by_tree {clock_ports report} {
    set block  [ord::get_db_block]
    set ranks  [scan_tree_ranks $clock_ports]
    set chains [scan_trace_chains]
    set listing [open $report w]
    set flops 0
    set unreached 0
    set wire_before 0
    set wire_after  0
    set removed 0
    foreach entry $chains {
        lassign $entry chain order tail between
        set ranked {}
        set rest   {}
        foreach inst $order {
            if {[dict exists $ranks [$inst getName]]} {
                lappend ranked [list [dict get $ranks [$inst getName]] $inst]
            } else {
                lappend rest $inst
            }
        }
        set new [concat [lmap entry [lsort -integer -index 0 $ranked] {lindex $entry 1}] $rest]
        incr flops [llength $new]
        incr unreached [llength $rest]
        incr wire_before [scan_chain_wire $order]
        incr wire_after  [scan_chain_wire $new]
        if {[scan_first_stage [lindex $new end]]} {
            error "chain $chain ends on a synchronizer's first stage"
        }

        set previous [$block findNet scan_chain_${chain}_head]
        foreach inst $new {
            set input [$inst findITerm SI]
            $input disconnect
            $input connect $previous
            set previous [scan_output_net $inst]
        }
        set input [$tail findITerm A]
        $input disconnect
        $input connect $previous

        # Buffers that drove only scan inputs now drive nothing.
        incr removed [scan_remove_unloaded $between]

        puts $listing "chain $chain [llength $new] flops, [format %.0f [microns [scan_chain_wire $new]]] um from flop to flop, [llength $rest] not reached from a clock port"
        foreach inst $new {
            puts $listing "  [$inst getName]"
        }
    }
    puts $listing "buffers left without loads and removed: $removed"
    close $listing
    return [list $flops $unreached [microns $wire_before] [microns $wire_after]]
}

# Removes those of the given buffers that drive nothing, and then their
# drivers if they are among them too. Returns the count.
proc scan_remove_unloaded {buffers} {
    set block [ord::get_db_block]
    set names [lmap inst $buffers {$inst getName}]
    set removed 0
    set changed 1
    while {$changed} {
        set changed 0
        foreach name $names {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                continue
            }
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL" && [llength [$output getITerms]] > 1} {
                continue
            }
            if {$output ne "NULL" && [llength [$output getBTerms]]} {
                continue
            }
            odb::dbInst_destroy $inst
            if {$output ne "NULL"} {
                odb::dbNet_destroy $output
            }
            incr removed
            set changed 1
        }
    }
    return $removed
}

proc scan_chain_wire {order} {
    set wire 0
    set last {}
    foreach inst $order {
        set location [scan_location $inst]
        if {$last ne ""} {
            incr wire [expr {abs([lindex $location 0] - [lindex $last 0]) + abs([lindex $location 1] - [lindex $last 1])}]
        }
        set last $location
    }
    return $wire
}

# Scan inputs whose hold slack is below LIMIT ps.
proc scan_hold_violations {limit} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            if {[get_property [get_pins [$inst getName]/SI] slack_min] < $limit} {
                incr count
            }
        }
    }
    return $count
}
