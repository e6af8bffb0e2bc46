# =====================================================================
# flat_timing.tcl : top and slices timed flat, in each mode
# =====================================================================

source flow/platform.tcl

set corners {ss ff tt}
set slices  {u_slice0 u_slice1 u_slice2 u_slice3}

# Parasitics of a corner in a folder: sign-off's, else the flow's file
# of the corner, else the flow's one file for all corners.
proc corner_spef {folder corner design} {
    foreach name [list [string toupper $corner].spef ${design}_$corner.spef $design.spef] {
        if {[file exists $folder/$name]} {
            return $folder/$name
        }
    }
    error "no parasitics of $design at $corner in $folder"
}

# Netlists and libraries
define_corners {*}$corners
foreach corner $corners {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
}
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design vsr_top

# Parasitics
foreach corner $corners {
    read_spef -corner $corner [corner_spef $::env(TOP_SPEF_DIR) $corner vsr_top]
    foreach slice $slices {
        read_spef -corner $corner -path $slice [corner_spef $::env(SLICE_SPEF_DIR) $corner vsr_slice]
    }
}

# Worst slack of the paths through the given pins, or of all paths.
proc path_slack {side corner {through {}} {between {}}} {
    set options [list -path_delay $side -scenes $corner -group_path_count 1 -format end]
    if {[llength $through]} {
        lappend options -through $through
    }
    if {[llength $between]} {
        lappend options -from $between -to $between
    }
    with_output_to_variable text [list report_checks {*}$options]
    set worst ""
    foreach {line slack} [regexp -all -inline -line {^\S.*\s(-?[0-9.]+) \((?:MET|VIOLATED)\)$} $text] {
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

set inputs  {}
set outputs {}
foreach slice $slices {
    foreach pin [get_pins $slice/*] {
        if {[get_property $pin direction] eq "input"} {
            lappend inputs $pin
        } else {
            lappend outputs $pin
        }
    }
}

# Figures of each mode
# The registers column takes only paths between registers. A port's
# delay counts from the mean clock arrival at the registers, which flat
# timing takes over the slices' registers too, so port paths are judged
# by the top's own sign-off and shown here only in the column all.
set report [open $::env(REPORTS)/flat_timing.rpt w]
puts $report [format "%-6s %-6s %-6s %12s %12s %12s %12s" mode corner check all registers into_slices out_of_slices]
foreach entry $::env(MODES) {
    lassign [split $entry :] mode sdc
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    foreach corner $corners {
        foreach {check side} {setup max hold min} {
            puts $report [format "%-6s %-6s %-6s %12s %12s %12s %12s" $mode $corner $check \
                [path_slack $side $corner] [path_slack $side $corner {} [all_registers]] \
                [path_slack $side $corner $inputs] [path_slack $side $corner $outputs]]
        }
        # The worst paths of the mode and corner, each in a file named
        # flat_MODE_CORNER_KIND.rpt, all of which check_flat_timing.py
        # expects: setup and hold, the ten worst of each path group over
        # all paths, worst first, in full with slew, load and input pins;
        # registers_setup and registers_hold, the same between registers
        # only; into_setup, into_hold, out_setup and out_hold, the five
        # worst of each group through the slices' input or output pins.
        foreach {check side} {setup max hold min} {
            report_checks -path_delay $side -scenes $corner -group_path_count 10 -sort_by_slack -format full \
                -fields {slew capacitance input_pins} -digits 1 \
                > $::env(REPORTS)/flat_${mode}_${corner}_${check}.rpt
            report_checks -path_delay $side -scenes $corner -from [all_registers] -to [all_registers] \
                -group_path_count 10 -sort_by_slack -format full -fields {slew capacitance input_pins} -digits 1 \
                > $::env(REPORTS)/flat_${mode}_${corner}_registers_${check}.rpt
        }
        report_checks -path_delay max -scenes $corner -through $inputs -group_path_count 5 -format full -digits 1 \
            > $::env(REPORTS)/flat_${mode}_${corner}_into_setup.rpt
        report_checks -path_delay min -scenes $corner -through $inputs -group_path_count 5 -format full -digits 1 \
            > $::env(REPORTS)/flat_${mode}_${corner}_into_hold.rpt
        report_checks -path_delay max -scenes $corner -through $outputs -group_path_count 5 -format full -digits 1 \
            > $::env(REPORTS)/flat_${mode}_${corner}_out_setup.rpt
        report_checks -path_delay min -scenes $corner -through $outputs -group_path_count 5 -format full -digits 1 \
            > $::env(REPORTS)/flat_${mode}_${corner}_out_hold.rpt
    }
}
with_output_to_variable skew [list report_clock_skew -digits 1]
puts $report "\n$skew"

# Hierarchical figures of the same layout, from the top's final report
puts $report "hierarchical figures (top with the slice's timing views):"
set source [open $::env(HIER_REPORTS)/final.rpt]
puts $report [read $source]
close $source
close $report
