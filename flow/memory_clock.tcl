# =====================================================================
# memory_clock.tcl : clock buffers between the memory clock gates and
# the memories' clock pins
# =====================================================================

# Each memory port's clock comes through a clock gate in its wrapper
# (plan, section 12), an ICGx1 that the port's access enable opens. A
# memory clock pin takes about 25 fF, which an ICGx1 drives with an edge
# several times slower than the clock tree's. A buffer of its own stands
# beside each pin, between the gate and the pin, before the tree is
# built; the tree builder then balances the gate, the buffer and the
# memory against the registers. A memory clock pin that no gate drives
# is an error: every memory port is gated.
#
# memory_gate_buffers PINS BUFFER HALO: PINS is a dictionary of memory
# master names and their clock pin names, BUFFER the buffer master, HALO
# the distance in microns from the memory's edge. Returns one line for
# each buffer: memory, pin, gate.
proc memory_gate_buffers {pins buffer_name halo} {
    set block  [ord::get_db_block]
    set buffer_master [[ord::get_db] findMaster $buffer_name]
    if {$buffer_master eq "NULL"} {
        error "no buffer master $buffer_name"
    }
    set lines {}
    set memories {}
    foreach inst [$block getInsts] {
        if {[dict exists $pins [[$inst getMaster] getName]]} {
            dict set memories [$inst getName] $inst
        }
    }
    foreach name [lsort [dict keys $memories]] {
        set inst [dict get $memories $name]
        foreach pin [dict get $pins [[$inst getMaster] getName]] {
            set iterm [$inst findITerm $pin]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                error "$name/$pin is not connected"
            }
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
                error "$name/$pin is not driven by a clock gate"
            }
            if {[llength [$net getITerms]] != 2} {
                error "the gated clock of $name/$pin has [expr {[llength [$net getITerms]] - 1}] loads, not one"
            }
            set buffer [odb::dbInst_create $block $buffer_master ${name}_${pin}_buffer]
            set pin_net [odb::dbNet_create $block ${name}_${pin}]
            $pin_net setSigType CLOCK
            $iterm disconnect
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $pin_net
            $iterm connect $pin_net

            # Beside the pin, outside the halo, on the side of the
            # memory's pin edge; legalization moves it onto a row.
            set box     [$inst getBBox]
            set pin_box [$iterm getBBox]
            set pin_x   [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
            set pin_y   [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
            set gap     [ord::microns_to_dbu $halo]
            if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
                set x [expr {[$box xMin] - $gap - [$buffer_master getWidth]}]
            } else {
                set x [expr {[$box xMax] + $gap}]
            }
            $buffer setLocation $x $pin_y
            $buffer setPlacementStatus PLACED
            lappend lines [list $name $pin [[$driver getInst] getName]]
        }
    }
    return $lines
}

# The memories hold their inputs 50 ps after the clock edge by their
# timing models, far longer than a register's 7 ps, so the paths into
# them need that much more delay. Each memory's clock gate moves one
# level up the built tree, onto the net that drives its leaf buffer, so
# that the memory's clock comes one buffer delay earlier than the
# registers' around it. The paths into the memory lose that time for
# setup and gain it for hold; the paths out of it gain it for setup.
# Returns one line for each gate: gate, old net, new net.
proc memory_gates_up {gates} {
    set block [ord::get_db_block]
    set lines {}
    foreach name $gates {
        set gate  [$block findInst $name]
        set clock [$gate findITerm CLK]
        set net   [$clock getNet]
        set driver [[$net getFirstOutput] getInst]
        if {![string match BUF* [[$driver getMaster] getName]]} {
            error "the clock of gate $name comes from [$driver getName], not from a tree buffer"
        }
        set trunk [[$driver findITerm A] getNet]
        $clock disconnect
        $clock connect $trunk
        lappend lines [list $name [$net getName] [$trunk getName]]
    }
    return $lines
}
