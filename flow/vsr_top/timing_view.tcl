# =====================================================================
# timing_view.tcl : Liberty view of the routed top at one corner
# =====================================================================

source flow/platform.tcl
source [file dirname [info script]]/settings.tcl

read_db $::env(INPUT)
if {[info exists ::env(LAYOUT_TOOL_SETTINGS)]} {
    source $::env(LAYOUT_TOOL_SETTINGS)
}
read_timing $::env(CORNER)
read_liberty $slice_view_dir/vsr_slice_$::env(CORNER).lib

# Constraints of the built tree, without their set_driving_cell lines,
# which would count a port driver into every arc of the view.
set ::clock_tree_built 1
set source [open $::env(SDC)]
set text   [read $source]
close $source
set copy [file rootname $::env(VIEW)].sdc
set output [open $copy w]
puts $output [join [lsearch -all -inline -not -regexp [split $text \n] {^\s*set_driving_cell\M}] \n]
close $output
read_sdc $copy
set_propagated_clock [all_clocks]

# Parasitics of the final stage's one extraction
read_spef $::env(SPEF)

write_timing_model -library_name vsr_top_$::env(CORNER) -cell_name vsr_top $::env(VIEW)
puts [format "vsr_top view at %s, ports without drivers: worst setup slack %.1f ps, worst hold slack %.1f ps" \
    $::env(CORNER) [worst_slack -max] [worst_slack -min]]
