# =====================================================================
# gating.tcl : the enable-to-gate paths of the clock gates
# =====================================================================

# Synthesis gates the clocks of registers that share an enable (tools/
# synth.tcl): each gate's enable must settle while the clock is low, so
# its path ends at the gate's clock pin, earlier than at the registers
# behind it. These reports read those paths on the placed layout with
# its clock tree, before routing: the worst setup paths at the slow
# corner and hold paths at the fast one, and the worst slack of each.

# The enable pins of every clock gate.
proc gate_enable_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]]} {
            lappend pins [get_pins [$inst getName]/ENA]
        }
    }
    if {![llength $pins]} {
        error "the design has no clock gate"
    }
    return $pins
}

# report_gate_enables SCENE_OPTION FILE: SCENE_OPTION is -corner at the
# slice and -scenes at the top. Returns {gates setup_ss hold_ff} in ps.
proc report_gate_enables {scene_option file} {
    set pins [gate_enable_pins]
    report_checks -path_delay max $scene_option ss -to $pins -group_path_count 10 -sort_by_slack \
        -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $file
    report_checks -path_delay min $scene_option ff -to $pins -group_path_count 10 -sort_by_slack \
        -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $file
    set setup ""
    set hold  ""
    foreach pin $pins {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && ($setup eq "" || $slack < $setup)} {
            set setup $slack
        }
        set slack [get_property $pin slack_min]
        if {$slack ne "" && ($hold eq "" || $slack < $hold)} {
            set hold $slack
        }
    }
    if {$setup eq "" || $hold eq ""} {
        error "no timed path ends at a clock gate's enable"
    }
    return [list [llength $pins] $setup $hold]
}
