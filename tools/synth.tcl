# =====================================================================
# synth.tcl : gatesyn script for one level of the design
# =====================================================================
# gatesyn tools/synth.tcl -top T -netlist N -sdc S -reports D -threads N
#                         -libs {..} -dont_use {..} -tie_high {C P} -tie_low {C P}
#                         [-clock_gating {CELL LEAST MOST}] files..

set options [dict create -threads 1 -dont_use {} -sdc_dir /opt/signoff -effort medium -clock_gating {}]
while {[string match -* [lindex $argv 0]]} {
    set argv [lassign $argv name value]
    dict set options $name $value
}
set files $argv
foreach name {-top -netlist -sdc -reports -libs -tie_high -tie_low} {
    if {![dict exists $options $name]} { error "synth.tcl needs $name" }
}
set reports [dict get $options -reports]
file mkdir $reports [file dirname [dict get $options -netlist]]

# Libraries
set_thread_count [dict get $options -threads]
read_liberty -dont_use [dict get $options -dont_use] {*}[dict get $options -libs]
set_tie_cells -per_port -high [dict get $options -tie_high] -low [dict get $options -tie_low]

# The layout buffers every port itself.
set_port_buffer -none

# Registers
# Every register of the source stays, under its own name and polarity, so
# that the sign-off RTL check and the equivalence checker can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_tap_names

# Design and constraints
read_rtl -top [dict get $options -top] -ignore_assertions {*}$files
read_sdc -read_dir [dict get $options -sdc_dir] [dict get $options -sdc]

# Register clock gating
# Registers that share an enable, LEAST of them or more, lose their
# recirculating multiplexers and get a clock gate of the kit, one for
# each MOST registers at most; layout builds no tree behind a gate within
# that limit. The gates' test enables are tied low here and go onto the
# scan enable in the scan stage, so that shift mode clocks every flop.
if {[llength [dict get $options -clock_gating]]} {
    lassign [dict get $options -clock_gating] gate least most
    set_clock_gating -cells $gate -min_bits $least -max_bits $most
}

# Build
synthesize -effort [dict get $options -effort] -stages $reports/stages
write_netlist [dict get $options -netlist]

# Reports
report_cell_usage -flat > $reports/cells.rpt
report_design_area > $reports/area.rpt
report_results > $reports/results.rpt
write_register_record $reports/registers.tsv
report_checks -path_count 20 -group_path_count 5 > $reports/paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
