# =====================================================================
# checks.tcl : placed-design checks that stop the flow
# =====================================================================

# Constraints read again with their warnings caught. A constraint whose
# object list matches nothing only warns in the timer, so the text of
# the warnings decides.
proc check_constraints {sdc} {
    sta::redirect_string_begin
    read_sdc $sdc
    set text [sta::redirect_string_end]
    set failures {}
    foreach line [split $text "\n"] {
        if {[regexp -nocase {not found|no match|matches nothing} $line]} {
            lappend failures "constraint matches nothing: [string trim $line]"
        }
    }
    return $failures
}

# Unconstrained endpoints
# check_setup does not count a path-delay bound (set_max_delay from an
# asynchronous input) as a check, so an endpoint that it names passes
# when the timer still finds a bounded path to it.
proc check_endpoints {} {
    sta::redirect_string_begin
    check_setup -verbose -unconstrained_endpoints
    set text [sta::redirect_string_end]
    set failures {}
    foreach line [split $text "\n"] {
        set name [string trim $line]
        if {$name eq "" || [regexp {^\[?(WARNING|Warning|INFO)} $name]} {
            continue
        }
        set object [get_ports -quiet $name]
        if {[llength $object] == 0} {
            set object [get_pins -quiet $name]
        }
        set bounded 0
        if {[llength $object] > 0} {
            foreach path [find_timing_paths -to $object -path_delay max -group_path_count 1] {
                if {abs([get_property $path slack]) < 1e20} {
                    set bounded 1
                }
            }
        }
        if {!$bounded} {
            lappend failures "unconstrained endpoint: $name"
        }
    }
    return $failures
}

# Macros: placed, fixed, inside the core and clear of each other
proc check_macros {} {
    set block    [ord::get_db_block]
    set core     [$block getCoreArea]
    set failures {}
    set boxes    {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set name [$inst getName]
        set box  [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend failures "macro not fixed: $name"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend failures "macro outside the core: $name"
        }
        foreach {other other_box} $boxes {
            if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
                [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
                lappend failures "macros overlap: $name and $other"
            }
        }
        lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $failures
}

# Supplies: every supply pin on a net, and each supply net in one piece
proc check_supplies {} {
    set block    [ord::get_db_block]
    set failures {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                continue
            }
            if {[$iterm getNet] eq "NULL"} {
                lappend failures "unconnected supply pin: [$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net} message]} {
            lappend failures "supply net $net: $message"
        }
    }
    return $failures
}

# All four, written to a report; any failure stops the stage.
proc check_placed_design {sdc report} {
    set failures [concat [check_constraints $sdc] [check_endpoints] [check_macros] [check_supplies]]
    set file [open $report w]
    foreach failure $failures {
        puts $file $failure
    }
    puts $file "placed-design checks: [llength $failures] failures"
    close $file
    if {[llength $failures] > 0} {
        error "placed-design checks: [llength $failures] failures, first: [lindex $failures 0]"
    }
}
