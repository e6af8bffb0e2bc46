# =====================================================================
# session.tcl : timing corners and cell figures of later stages
# =====================================================================

# Each corner reads its own cell libraries and the memories' typical
# views. Repair after the clock tree sees setup at the slow corner and
# hold at the fast one in the same session.
proc read_corners {corners} {
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib $::env([string toupper $corner]_LIB_FILES) {
            read_liberty -corner $corner $lib
        }
    }
    source $::env(PLATFORM_DIR)/setRC.tcl
}

# Constraints behind the clock tree
# The shift mode times rst_n into the reset synchronizer for hold, from
# the tree's mean arrival, where the functional mode leaves it false for
# hold. The stages read the functional constraints with that check, so
# that hold repair covers both modes.
proc read_tree_constraints {sdc} {
    set ::clock_tree_built 1
    set source [open $sdc]
    set lines  [split [read $source] \n]
    close $source
    set pattern {^\s*set_false_path\s+-hold\s+-from\s+\$reset_port\s*$}
    if {[lsearch -regexp $lines $pattern] < 0} {
        error "$sdc has no hold false path from \$reset_port"
    }
    set lines [lsearch -all -inline -not -regexp $lines $pattern]
    lappend lines {set_input_delay {*}$outside -min 0 $reset_port}
    set copy [file join $::env(REPORTS) [file rootname [file tail $sdc]]_tree.sdc]
    set output [open $copy w]
    puts $output [join $lines \n]
    close $output
    read_sdc $copy
    set_propagated_clock [all_clocks]
}

# Instances, cell area and utilization of the free core, taps and fill aside
proc cell_figures {} {
    set block      [ord::get_db_block]
    set cell_area  0.0
    set macro_area 0.0
    set cells      0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            set cell_area [expr {$cell_area + $area}]
            incr cells
        }
    }
    set core      [$block getCoreArea]
    set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
    return [list $cells $cell_area [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]
}
