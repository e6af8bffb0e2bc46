# =====================================================================
# eco.tcl : functional ECO on a routed database
# =====================================================================

# A change list of flow/eco/eco_diff.py (eco_gates, eco_flops and
# eco_rewire) is copied into the routed database of the base revision.
# New gates take a spare gate of their function where one is free, else
# they are new cells named PREFIX_<n>; new registers take a spare flop,
# else a new scan flop on a nearby clock leaf and scan chain. The cells
# that the change leaves without loads are removed, the new cells are
# legalized with every other cell locked, and only the touched nets are
# routed again. Objects are found by query, never by the names of one
# run.

source flow/spares.tcl

# Cells that hold state, or are blocks, and cells without logic
proc eco_is_register {inst} {
    set master [$inst getMaster]
    return [expr {[$master isBlock] || [regexp {^(SDF|DFF|ICG|DHL|DLL|ASYNC)} [$master getName]]}]
}

proc eco_is_physical {inst} {
    return [regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]
}

# Fill goes, so that new cells find free sites; the finish stage puts it
# back. The decoupling cells stay: they are cells of the base, placed
# FIRM by its clock tree stage, and legalization places no new cell over
# them. (The router's remove_fillers would take them too, since their
# masters are spacers as the fillers' are.) Returns the fill and decap
# cells counted.
proc eco_remove_fill {} {
    set removed 0
    set decaps  0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match FILLER* $master]} {
            odb::dbInst_destroy $inst
            incr removed
        } elseif {[string match DECAP* $master]} {
            incr decaps
        }
    }
    return [list $removed $decaps]
}

# Decoupling cells of the database, for the reports
proc eco_decap_count {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match DECAP* [[$inst getMaster] getName]]} {
            incr count
        }
    }
    return $count
}

# A netlist's instance name as the database holds it: the base's
# register names carry escaped brackets, as its DEF and SPEF write them,
# so a new register's name is escaped the same way, or the parasitics
# written for it do not match the layout's name.
proc eco_db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

# Instance by the name that a netlist gives; the database may hold the
# name with its brackets escaped.
proc eco_find_inst {name} {
    set block [ord::get_db_block]
    if {[dict exists $::eco_renamed $name]} {
        set name [dict get $::eco_renamed $name]
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        error "eco: no instance $name in the base database"
    }
    return $inst
}

proc eco_signal_iterms {inst type} {
    set iterms {}
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$mterm getIoType] eq $type} {
            lappend iterms $iterm
        }
    }
    return $iterms
}

# Loads of a net: input pins and output ports
proc eco_load_count {net} {
    if {$net eq "NULL"} {
        return 0
    }
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} {
            incr loads
        }
    }
    return $loads
}

proc eco_dead {inst} {
    foreach iterm [eco_signal_iterms $inst OUTPUT] {
        if {[eco_load_count [$iterm getNet]] > 0} {
            return 0
        }
    }
    return 1
}

# Logic cells that may be swept: not registers, blocks, fill, taps,
# spares or ties of spares.
proc eco_sweepable {inst} {
    return [expr {![eco_is_register $inst] && ![eco_is_physical $inst] && ![spare_instance [$inst getName]]
                  && [llength [eco_signal_iterms $inst OUTPUT]] > 0}]
}

proc eco_touch {net} {
    if {$net ne "NULL"} {
        dict set ::eco_touched [$net getName] 1
    }
}

proc eco_new_net {} {
    set name "$::eco_prefix\_net_$::eco_net_index"
    incr ::eco_net_index
    return [odb::dbNet_create [ord::get_db_block] $name]
}

# The database's net for a reference of the change list:
# {port NAME}, {pin INSTANCE PIN} or {new NET}.
proc eco_net {ref} {
    set block [ord::get_db_block]
    switch -- [lindex $ref 0] {
        port {
            set bterm [$block findBTerm [lindex $ref 1]]
            if {$bterm eq "NULL"} {
                error "eco: no port [lindex $ref 1]"
            }
            set net [$bterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block [lindex $ref 1]]
                $bterm connect $net
            }
        }
        pin {
            set iterm [[eco_find_inst [lindex $ref 1]] findITerm [lindex $ref 2]]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [eco_new_net]
                $iterm connect $net
            }
        }
        new {
            set key [lindex $ref 1]
            if {![dict exists $::eco_nets $key]} {
                dict set ::eco_nets $key [eco_new_net]
            }
            set net [dict get $::eco_nets $key]
        }
        default {
            error "eco: unknown reference $ref"
        }
    }
    return $net
}

proc eco_connect {iterm net} {
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        if {[$old isDoNotTouch]} {
            $old setDoNotTouch 0
        }
        eco_touch $old
        $iterm disconnect
    }
    $iterm connect $net
    eco_touch $net
}

proc eco_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Function of a cell: its master's name without the drive strength
proc eco_function {master_name} {
    regsub {x[0-9]+(p[0-9]+)?f?_ASAP7_75t_[LRS]$} $master_name "" function
    return $function
}

proc eco_pin_names {master} {
    set names {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            lappend names [$mterm getName]
        }
    }
    return [lsort $names]
}

# A spare is free while its outputs drive nothing and, for a flop, its
# data input is still on a spare tie.
proc eco_free_spares {kind} {
    set free {}
    foreach inst [spare_instances] {
        set name [$inst getName]
        if {[string match spare_tie_* $name]} {
            continue
        }
        set flop [string match spare_flop_* $name]
        if {$flop != ($kind eq "flop")} {
            continue
        }
        if {$flop} {
            set d [[$inst findITerm D] getNet]
            if {$d eq "NULL" || ![string match spare_tie_* [$d getName]]} {
                continue
            }
        } elseif {![eco_dead $inst]} {
            continue
        }
        lappend free $inst
    }
    return $free
}

# The clock net of a register reaches the clock port through buffers
# alone.
proc eco_ungated_clock {net port} {
    set seen 0
    while {$net ne "NULL" && $seen < 64} {
        if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] $port] >= 0} {
            return 1
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
        incr seen
    }
    return 0
}

proc eco_nearest_flop {x y filter} {
    set nearest ""
    set distance 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]] || [spare_instance [$inst getName]]} {
            continue
        }
        lassign [eco_centre $inst] ix iy
        set length [expr {abs($ix - $x) + abs($iy - $y)}]
        if {$nearest ne "" && $length >= $distance} {
            continue
        }
        if {[{*}$filter $inst]} {
            set nearest $inst
            set distance $length
        }
    }
    if {$nearest eq ""} {
        error "eco: no flop to take a clock leaf or scan position from"
    }
    return $nearest
}

proc eco_on_ungated_leaf {inst} {
    return [eco_ungated_clock [[$inst findITerm CLK] getNet] $::eco_clock_port]
}

# Centroid of the placed instances that the references name
proc eco_reference_centre {refs} {
    set x 0
    set y 0
    set count 0
    foreach ref $refs {
        if {[lindex $ref 0] ne "pin"} {
            continue
        }
        # New registers are not in the database yet.
        if {[catch {eco_find_inst [lindex $ref 1]} inst]} {
            continue
        }
        lassign [eco_centre $inst] ix iy
        incr x $ix
        incr y $iy
        incr count
    }
    if {$count == 0} {
        return [spare_centre [spare_instances]]
    }
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# eco_apply PREFIX CHANGE CLOCK_PORT: the change list into the database.
# Returns a dict of figures and names.
proc eco_apply {prefix change clock_port} {
    global eco_gates eco_flops eco_rewire
    set ::eco_prefix     $prefix
    set ::eco_net_index  0
    set ::eco_gate_index 0
    set ::eco_nets       [dict create]
    set ::eco_renamed    [dict create]
    set ::eco_touched    [dict create]
    set ::eco_clock_port $clock_port
    set block [ord::get_db_block]
    set db    [ord::get_db]
    source $change

    # Cells without loads before the change stay: only what the change
    # leaves dead is swept.
    set dead_before [dict create]
    foreach inst [$block getInsts] {
        if {[eco_sweepable $inst] && [eco_dead $inst]} {
            dict set dead_before [$inst getName] 1
        }
    }

    # Every place before the change, for the count of moved cells
    set places [dict create]
    foreach inst [$block getInsts] {
        if {![eco_is_physical $inst]} {
            dict set places [$inst getName] [$inst getLocation]
        }
    }

    set all_refs {}
    foreach entry $eco_gates {
        foreach pin [lindex $entry 2] {
            lappend all_refs [lindex $pin 1]
        }
    }
    foreach entry $eco_rewire {
        lappend all_refs [list pin [lindex $entry 0] [lindex $entry 1]]
    }
    lassign [eco_reference_centre $all_refs] centre_x centre_y

    # Registers: a spare flop where one is free, renamed to the new
    # register, else a new scan flop on a nearby leaf and chain.
    set new_cells   {}
    set used_spares {}
    set spare_flops [eco_free_spares flop]
    foreach entry $eco_flops {
        lassign $entry name cell pins
        set d_ref ""
        set q_key ""
        foreach pin $pins {
            lassign $pin pin_name ref
            switch -- $pin_name {
                D   { set d_ref $ref }
                QN  { set q_key [lindex $ref 1] }
                CLK {
                    if {$ref ne [list port $clock_port]} {
                        error "eco: register $name is clocked by $ref, not by $clock_port"
                    }
                }
                default { error "eco: register $name has pin $pin_name, which the stage does not handle" }
            }
        }
        if {![regexp {^DFFHQNx} $cell] || $d_ref eq "" || $q_key eq ""} {
            error "eco: register $name ($cell) is not a plain flop with D and QN"
        }
        # The spare nearest to the register's cone
        set spare ""
        set distance 0
        foreach candidate $spare_flops {
            lassign [eco_centre $candidate] sx sy
            set length [expr {abs($sx - $centre_x) + abs($sy - $centre_y)}]
            if {$spare eq "" || $length < $distance} {
                set spare $candidate
                set distance $length
            }
        }
        if {$spare ne ""} {
            set spare_flops [lsearch -all -inline -not -exact $spare_flops $spare]
            lappend used_spares "[$spare getName] as $name"
            $spare rename [eco_db_name $name]
            dict set ::eco_renamed $name [$spare getName]
            dict set ::eco_nets $q_key [[$spare findITerm QN] getNet]
            eco_connect [$spare findITerm D] [eco_net $d_ref]
            continue
        }
        # A new scan flop beside the nearest flop on an ungated leaf,
        # spliced into that flop's chain ahead of it
        set flop [odb::dbInst_create $block [$db findMaster [regsub {^DFFHQN} $cell SDFH]] [eco_db_name $name]]
        set near [eco_nearest_flop $centre_x $centre_y eco_on_ungated_leaf]
        lassign [eco_centre $near] nx ny
        $flop setLocation $nx $ny
        $flop setPlacementStatus PLACED
        eco_connect [$flop findITerm CLK] [[$near findITerm CLK] getNet]
        eco_connect [$flop findITerm SE]  [[$near findITerm SE] getNet]
        set chain_in [[$near findITerm SI] getNet]
        set q_net [eco_net [list new $q_key]]
        eco_connect [$flop findITerm QN] $q_net
        eco_connect [$flop findITerm SI] $chain_in
        eco_connect [$near findITerm SI] $q_net
        eco_connect [$flop findITerm D]  [eco_net $d_ref]
        lappend new_cells $flop
    }

    # Gates: a free spare of the same function and pins, else a new cell
    set spare_gates [eco_free_spares gate]
    foreach entry $eco_gates {
        lassign $entry name cell pins
        set master [$db findMaster $cell]
        if {$master eq "NULL"} {
            error "eco: no master $cell"
        }
        set gate ""
        foreach candidate $spare_gates {
            set candidate_master [$candidate getMaster]
            if {[eco_function [$candidate_master getName]] eq [eco_function $cell]
                && [eco_pin_names $candidate_master] eq [eco_pin_names $master]} {
                set gate $candidate
                break
            }
        }
        if {$gate ne ""} {
            set spare_gates [lsearch -all -inline -not -exact $spare_gates $gate]
            $gate setDoNotTouch 0
            lappend used_spares "[$gate getName] as $name"
        } else {
            set gate [odb::dbInst_create $block $master "$prefix\_$::eco_gate_index"]
            incr ::eco_gate_index
            lappend new_cells $gate
        }
        foreach pin $pins {
            lassign $pin pin_name ref
            eco_connect [$gate findITerm $pin_name] [eco_net $ref]
        }
    }

    # Changed register pins
    foreach entry $eco_rewire {
        lassign $entry name pin ref
        eco_connect [[eco_find_inst $name] findITerm $pin] [eco_net $ref]
    }

    # Dead logic
    set removed {}
    set sweeping 1
    while {$sweeping} {
        set sweeping 0
        foreach inst [$block getInsts] {
            if {![eco_sweepable $inst] || [dict exists $dead_before [$inst getName]] || ![eco_dead $inst]} {
                continue
            }
            foreach iterm [$inst getITerms] {
                eco_touch [$iterm getNet]
            }
            lappend removed [$inst getName]
            odb::dbInst_destroy $inst
            set sweeping 1
        }
    }
    # Nets left with nothing on them
    set dropped_nets 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            dict unset ::eco_touched [$net getName]
            odb::dbNet_destroy $net
            incr dropped_nets
        }
    }

    set ::eco_used_spares $used_spares
    return [dict create new_cells $new_cells used_spares $used_spares removed $removed \
        places $places dropped_nets $dropped_nets]
}

# First places of the new cells: the mean of the placed cells on their
# nets, taken again a few times so that chains of new cells settle.
proc eco_seed_places {new_cells} {
    set placed [dict create]
    foreach inst $new_cells {
        if {[$inst getPlacementStatus] ne "NONE" && [$inst getPlacementStatus] ne "UNPLACED"} {
            dict set placed [$inst getName] 1
        }
    }
    lassign [spare_centre [spare_instances]] default_x default_y
    for {set round 0} {$round < 4} {incr round} {
        foreach inst $new_cells {
            if {[dict exists $placed [$inst getName]] && $round == 0} {
                continue
            }
            set x 0
            set y 0
            set count 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND CLOCK}} {
                    continue
                }
                set others [$net getITerms]
                if {[llength $others] > 24} {
                    continue
                }
                foreach other $others {
                    set other_inst [$other getInst]
                    if {$other_inst eq $inst} {
                        continue
                    }
                    set status [$other_inst getPlacementStatus]
                    if {$status in {NONE UNPLACED}} {
                        continue
                    }
                    lassign [eco_centre $other_inst] ox oy
                    incr x $ox
                    incr y $oy
                    incr count
                }
            }
            if {$count == 0} {
                set x $default_x
                set y $default_y
                set count 1
            }
            set width [[$inst getMaster] getWidth]
            set height [[$inst getMaster] getHeight]
            $inst setLocation [expr {$x / $count - $width / 2}] [expr {$y / $count - $height / 2}]
            $inst setPlacementStatus PLACED
        }
    }
}

# Legalization of the new cells alone: every other cell is locked
# while the placer runs, and gets its status back after it.
proc eco_legalize {new_cells} {
    set block [ord::get_db_block]
    set new [dict create]
    foreach inst $new_cells {
        dict set new [$inst getName] 1
    }
    set statuses {}
    foreach inst [$block getInsts] {
        if {[dict exists $new [$inst getName]]} {
            continue
        }
        set status [$inst getPlacementStatus]
        if {$status eq "PLACED"} {
            lappend statuses $inst
            $inst setPlacementStatus LOCKED
        }
    }
    spare_padding
    detailed_placement
    foreach inst $statuses {
        $inst setPlacementStatus PLACED
    }
    # The nets of the new cells are routed again.
    foreach inst $new_cells {
        foreach iterm [$inst getITerms] {
            eco_touch [$iterm getNet]
        }
    }
}

# Cells whose place differs from the base's
proc eco_moved {places} {
    set block [ord::get_db_block]
    set moved {}
    dict for {name location} $places {
        set inst [$block findInst $name]
        if {$inst ne "NULL" && [$inst getLocation] ne $location} {
            lappend moved $name
        }
    }
    return $moved
}

# The wires of the touched nets go, so that the router routes them anew.
proc eco_clear_wires {} {
    set block [ord::get_db_block]
    set cleared 0
    foreach name [dict keys $::eco_touched] {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr cleared
        }
    }
    return $cleared
}

# Timing repair of the change alone. The new cells, the spares that
# took logic and the drivers of nets that gained loads may be sized and
# buffered; every other cell is kept under dont_touch while the repairs
# run. Cells that the repairs add are renamed PREFIX_<n> after the new
# gates. Returns the added and the resized cells.
proc eco_repair {new_cells setup_margin hold_margin} {
    set block [ord::get_db_block]
    set free [dict create]
    foreach inst $new_cells {
        dict set free [$inst getName] 1
    }
    foreach line $::eco_used_spares {
        dict set free [lindex $line 0] 1
    }
    foreach name [dict keys $::eco_touched] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [eco_sweepable [$driver getInst]]
            && ![string match clk* [$net getName]]} {
            dict set free [[$driver getInst] getName] 1
        }
    }
    set kept {}
    set masters [dict create]
    set before [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        dict set before $name 1
        if {[eco_is_physical $inst]} {
            continue
        }
        dict set masters $name [[$inst getMaster] getName]
        if {![dict exists $free $name] && ![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend kept $inst
        }
    }
    # Nets that the change did not touch are kept too, or the repairs
    # buffer base nets that meet their limits narrowly.
    set kept_nets {}
    foreach net [$block getNets] {
        if {![$net isSpecial] && ![$net isDoNotTouch] && ![dict exists $::eco_touched [$net getName]]} {
            $net setDoNotTouch 1
            lappend kept_nets $net
        }
    }
    set new_names [lmap inst $new_cells {$inst getName}]
    set count [llength [$block getInsts]]
    repair_design
    puts "eco repair: [expr {[llength [$block getInsts]] - $count}] cells from repair_design"
    set count [llength [$block getInsts]]
    # No cell moves: only the new and resized cells are legalized.
    repair_timing -setup -setup_margin $setup_margin -skip_cell_moves {*}$::eco_repair_options
    puts "eco repair: [expr {[llength [$block getInsts]] - $count}] cells from setup repair"
    set count [llength [$block getInsts]]
    # Hold is repaired only where it fails: padding the ends that meet
    # it narrowly would cost more cells than the change itself.
    if {[worst_slack -min {*}$::eco_hold_corner] < 0} {
        repair_timing -hold -hold_margin $hold_margin -hold_missed_only -skip_cell_moves
    }
    puts "eco repair: [expr {[llength [$block getInsts]] - $count}] cells from hold repair"
    foreach inst $kept {
        $inst setDoNotTouch 0
    }
    foreach net $kept_nets {
        $net setDoNotTouch 0
    }
    set added {}
    set resized {}
    set removed {}
    set now [dict create]
    foreach inst [$block getInsts] {
        dict set now [$inst getName] 1
    }
    dict for {name value} $before {
        if {![dict exists $now $name]} {
            lappend removed $name
        }
    }
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name]} {
            $inst rename "$::eco_prefix\_$::eco_gate_index"
            incr ::eco_gate_index
            lappend added $inst
        } elseif {[dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName]} {
            lappend resized $inst
        }
        if {![dict exists $before $name] || ([dict exists $masters $name]
                && [dict get $masters $name] ne [[$inst getMaster] getName])} {
            foreach iterm [$inst getITerms] {
                eco_touch [$iterm getNet]
            }
        }
    }
    set kept_new {}
    foreach name $new_names {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} {
            lappend kept_new $inst
        }
    }
    return [dict create new_cells [concat $kept_new $added] added $added resized $resized removed $removed]
}

# Cells of the level: blocks, taps and fill aside
proc eco_cell_count {} {
    set cells 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock] && ![eco_is_physical $inst]} {
            incr cells
        }
    }
    return $cells
}
